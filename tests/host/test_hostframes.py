"""Host frame builder and parser against the byte layout of the interface specification."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hostframes as hf  # noqa: E402

# the example frames of the "Host frames" section
EXAMPLE_COMMAND = bytes.fromhex(
    "025143484501" "02000000aa01" "88b5" "00014302"
    "02000001" "00000000" "01000001" "00000003" "00000180"
    + "00" * 22 + "60813b4e")
EXAMPLE_RESPONSE = bytes.fromhex(
    "02000000aa01" "025143484501" "88b5" "00015202"
    "02000001" "00000000" "43480001" "01000001" "00000003"
    + "00" * 22 + "e015b298")
EXAMPLE_ID = 0x43480001       # the example answers with the ID of release 1


def test_example_command_frame():
    frame = hf.command_frame(1, [hf.reg_read(hf.REG_ID), hf.reg_write(hf.REG_THR_FACTOR, 0x0180)])
    assert frame == EXAMPLE_COMMAND
    sequence, commands = hf.parse_command(frame)
    assert sequence == 1
    assert [(c.opcode, c.address, c.count, c.data) for c in commands] == [
        (hf.REG_READ, 0, 1, []), (hf.REG_WRITE, 3, 1, [0x180])]


def test_example_response_frame():
    response = hf.parse_response(EXAMPLE_RESPONSE)
    assert response.sequence == 1
    assert response.source == hf.BOARD_MAC and response.destination == hf.HOST_MAC
    assert [(r.opcode, r.status, r.done, r.address, r.data) for r in response.results] == [
        (hf.REG_READ, 0, 1, 0, [EXAMPLE_ID]), (hf.REG_WRITE, 0, 1, 3, [])]


def test_round_trip_of_every_opcode():
    commands = [hf.reg_write(0x20, [1, 2, 3]), hf.reg_read(0x30, 7),
                hf.sdram_write(0x12345, list(range(50))), hf.sdram_read(0x7FFFF0, 16)]
    sequence, parsed = hf.parse_command(hf.command_frame(0xBEEF, commands))
    assert sequence == 0xBEEF
    assert [(c.opcode, c.address, c.count, c.data) for c in parsed] == \
        [(c.opcode, c.address, c.count, c.data) for c in commands]
    assert hf.response_words(commands) == 1 + 2 + 9 + 2 + 18


def test_bad_frames_are_refused():
    with pytest.raises(hf.FrameError, match="FCS"):
        hf.parse_command(EXAMPLE_COMMAND[:-1] + b"\x00")
    with pytest.raises(hf.FrameError, match="runt"):
        hf.parse_command(EXAMPLE_COMMAND[:40])
    unknown = hf.ethernet(hf.BOARD_MAC, hf.HOST_MAC, bytes.fromhex("00024301 09000001 00000000"))
    with pytest.raises(hf.FrameError, match="opcode"):
        hf.parse_command(unknown)
    short = hf.ethernet(hf.BOARD_MAC, hf.HOST_MAC, bytes.fromhex("00034301 01000010 00000000"))
    with pytest.raises(hf.FrameError, match="past the payload"):
        hf.parse_command(short)
    with pytest.raises(hf.FrameError, match="kind"):
        hf.parse_response(EXAMPLE_COMMAND)
    with pytest.raises(hf.FrameError, match="over 1500"):
        hf.command_frame(0, [hf.sdram_write(0, [0] * 400)])


def test_table_frames_fit_and_cover_the_tables():
    pilots = hf.pilot_frames([(k, -k) for k in range(3072)])
    coefs = hf.coefficient_frames([(k, -k) for k in range(1152)])
    assert len(pilots) == 9 and len(coefs) == 7
    for frames, base, words in ((pilots, hf.PILOT_BASE, 3072), (coefs, hf.COEF_BASE, 2304)):
        covered = []
        for frame in frames:
            assert len(frame) <= 1518
            _, commands = hf.parse_command(frame)
            covered += list(range(commands[0].address, commands[0].address + commands[0].count))
        assert covered == list(range(base, base + words))
    _, commands = hf.parse_command(coefs[0])
    assert commands[0].data[2:4] == [1, (-1) & 0x1FFFF]


def test_trace_addresses():
    assert hf.trace_slot_address(63, 98303) == 64 * 98304 - 1 < 1 << 23
