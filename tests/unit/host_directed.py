#!/usr/bin/env python3
"""Host port cases that the host suite leaves out: bad preambles and headers, bad addresses, link registers."""

import os
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "host"))
import hostframes as hf  # noqa: E402
from test_host_rtl import run_tb_host  # noqa: E402

BUILD = os.path.join(ROOT, os.environ.get("TB_DIR", os.path.join("build", "tb")))
LABEL = "host_directed"

# tb_host drives the link status and counter inputs with these constants
LINK_IN_STATUS, LINK_OUT_STATUS, LINK_COUNTS = 0x1, 0x2, [0xA0, 0xA1, 0xA2]
REG_LINK_TRAIN, REG_LANES, N_PAIRS = 0x0014, 0x0040, 17
REG_RESPONSES_DROPPED, THR_FACTOR_RESET = 0x0036, 1024
GAP = "W 200"


def wire(frame, preamble=None):
    return [f"D {b:02x}" for b in (preamble or bytes([0x55] * 7 + [0xD5])) + frame] + [GAP]


def raw_payload(sequence, kind, count, words):
    return struct.pack(">I", (sequence << 16) | (kind << 8) | count) + \
        b"".join(struct.pack(">I", word) for word in words)


def build():
    """Stimulus lines, and the checks of each answered sequence number."""
    lines, expect = [], {}

    def send(sequence, commands, check):
        lines.extend(wire(hf.command_frame(sequence, commands)) + ["W 2000"])
        expect[sequence] = check

    def statuses(response):
        return [hf.STATUS[result.status] for result in response.results]

    # preamble faults: carrier ends in the preamble, RX_ER in the preamble,
    # and a carrier that opens with a byte other than 55; none is answered
    probe = hf.command_frame(800, [hf.reg_read(hf.REG_ID)])
    lines += [f"D {0x55:02x}"] * 4 + [GAP]
    lines += [f"D {0x55:02x}"] * 3 + [f"E {0x55:02x}"] + [f"D {b:02x}" for b in bytes([0x55] * 3 + [0xD5]) + probe]
    lines.append(GAP)
    lines += wire(probe, preamble=bytes([0x5D] + [0x55] * 6 + [0xD5]))

    # a good frame right after them is answered
    send(1, [hf.reg_read(hf.REG_ID)],
         lambda r: (statuses(r) == ["ok"] and r.results[0].data == [hf.ID_VALUE], "ID after preamble faults"))

    # header faults, counted as opcode errors (two) and a length error (one)
    read_id = [(hf.REG_READ << 24) | 1, hf.REG_ID]
    lines += wire(hf.ethernet(hf.BOARD_MAC, hf.HOST_MAC, raw_payload(801, hf.KIND_RESPONSE, 1, read_id)))
    lines += wire(hf.ethernet(hf.BOARD_MAC, hf.HOST_MAC, raw_payload(802, hf.KIND_COMMAND, 0, read_id)))
    # six commands announced, five fit in the 46-byte payload of a minimum frame
    short = raw_payload(803, hf.KIND_COMMAND, 6, read_id * 5) + bytes(2)
    assert len(short) == hf.MIN_FRAME - 18
    lines += wire(hf.ethernet(hf.BOARD_MAC, hf.HOST_MAC, short))

    # register addresses past the 16-bit space
    send(2, [hf.reg_read(0x10000), hf.reg_write(0x10000, 5), hf.reg_read(hf.REG_ID)],
         lambda r: (statuses(r) == ["address", "address", "ok"] and r.results[0].done == 0
                    and r.results[1].done == 0, "addresses past 0xFFFF"))

    # link registers, read as tb_host drives them
    def links(r):
        ok = statuses(r) == ["ok"] * 4
        data = [result.data for result in r.results]
        ok = ok and data[0] == [LINK_IN_STATUS] + LINK_COUNTS and data[2] == [LINK_OUT_STATUS] + LINK_COUNTS
        ok = ok and len(data[1]) == 1 and len(data[3]) == N_PAIRS
        return ok, f"link registers {data}"
    send(3, [hf.reg_read(hf.REG_LINK_IN, 4), hf.reg_read(REG_LINK_TRAIN), hf.reg_read(hf.REG_LINK_OUT, 4),
             hf.reg_read(REG_LANES, N_PAIRS)], links)

    # trace settings read back as written, unused bits as zero
    send(4, [hf.reg_write(hf.REG_TRACE_CONTROL, 0xFFFF_EA02), hf.reg_write(hf.REG_TRACE_VALUE, 0x8765_4321),
             hf.reg_read(hf.REG_TRACE_CONTROL), hf.reg_read(hf.REG_TRACE_VALUE)],
         lambda r: (statuses(r) == ["ok"] * 4 and r.results[2].data == [0x2A02]
                    and r.results[3].data == [0x8765_4321], f"trace settings {[x.data for x in r.results]}"))

    # writes of a read-only and of an unmapped register
    send(6, [hf.reg_write(hf.REG_ID, 0), hf.reg_write(0x0500, 1), hf.reg_read(hf.REG_ID)],
         lambda r: (statuses(r) == ["address", "address", "ok"] and r.results[0].done == 0
                    and r.results[1].done == 0 and r.results[2].data == [hf.ID_VALUE],
                    f"read-only and unmapped writes {statuses(r)}"))

    # error counters from the board reset: length 1, opcode 2
    send(5, [hf.reg_read(hf.REG_ERRORS + 1, 2)],
         lambda r: (statuses(r) == ["ok"] and r.results[0].data == [1, 2],
                    f"length and opcode counters {r.results[0].data}"))

    # An SDRAM domain reset held past 1,023 core cycles in the middle of a
    # long read ends it with not_ready. The reset empties the response store
    # after the frame has taken its slot, so the response is dropped and
    # counted, and one that arrives fails.
    lines.extend(wire(hf.command_frame(7, [hf.sdram_read(0x700000, 300)])) + ["W 9c4"])
    lines += ["R 4"] * 80 + ["W 1000"]
    expect[7] = lambda r: (False, f"answered after the SDRAM reset emptied the response store {statuses(r)}")
    optional = {7}

    # With the SDRAM domain in reset for longer than 65,535 core cycles no
    # response slot frees, so the frame is dropped unrun and counted, the
    # second drop after frame 7's. The reset starts two idle cycles after the
    # frame, before the command interpreter can take a slot.
    lines.extend(wire(hf.command_frame(8, [hf.reg_write(hf.REG_THR_FACTOR, 0x0123)]))[:-1] + ["W 2"])
    lines += ["R 4"] * 4300 + ["W 1000"]
    send(9, [hf.reg_read(hf.REG_THR_FACTOR), hf.reg_read(REG_RESPONSES_DROPPED)],
         lambda r: (statuses(r) == ["ok", "ok"] and r.results[0].data == [THR_FACTOR_RESET]
                    and r.results[1].data == [2], f"after the dropped frames {[x.data for x in r.results]}"))
    return lines, expect, optional


def main():
    lines, expect, optional = build()
    result, tx, _ = run_tb_host(LABEL, lines, os.path.join(BUILD, LABEL))
    print(result.stdout, end="")

    passed, failed = 0, []
    if result.returncode != 0 or not os.path.exists(tx):
        failed.append("testbench run failed")
    else:
        answered = {}
        with open(tx) as text:
            for line in text:
                if line.strip():
                    response = hf.parse_response(bytes.fromhex(line.strip())[8:])
                    answered.setdefault(response.sequence, []).append(response)
        if set(answered) - set(expect) or set(expect) - set(answered) - optional:
            failed.append(f"answered {sorted(answered)}, expected {sorted(expect)}")
        for sequence, check in expect.items():
            for response in answered.get(sequence, []):
                ok, what = check(response)
                if ok:
                    passed += 1
                else:
                    failed.append(f"sequence {sequence}: {what}")
    for what in failed:
        print(f"FAIL {what}")

    # The run's log carries our closing count last, so a coverage report that
    # reads it counts these checks too.
    closing = f"{passed} passed, {len(failed)} failed"
    with open(os.path.join(BUILD, "logs", f"{LABEL}.log"), "a") as log:
        log.write(closing + "\n")
    print(f"{LABEL}: {closing}")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
