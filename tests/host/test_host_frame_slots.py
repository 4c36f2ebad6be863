"""Host frames across a soft reset of the RGMII receive or SDRAM domain."""

import os
import subprocess
import sys
from dataclasses import dataclass

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hostframes as hf  # noqa: E402
from test_host_rtl import SOURCES  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LABEL = "host_slots"
OUT = os.path.join(ROOT, os.environ.get("TB_DIR", os.path.join("build", "tb")), LABEL)
PREAMBLE = bytes([0x55] * 7 + [0xD5])
ETHERNET_HEAD = 14

RGMII_RESET = 1 << 11
SDRAM_RESET = 1 << 12
REG_NOISE_BOUNDS = [hf.REG_NOISE_BOUND + k for k in range(3)]
RESET_VALUES = {hf.REG_ID: hf.ID_VALUE, hf.REG_THR_FACTOR: 1024,
                REG_NOISE_BOUNDS[0]: 556, REG_NOISE_BOUNDS[1]: 5296, REG_NOISE_BOUNDS[2]: 35805}
WRITABLE = {hf.REG_THR_FACTOR, *REG_NOISE_BOUNDS, hf.REG_TRACE_VALUE}

# RGMII cycles for the SDRAM domain to leave reset and the frames queued
# behind the reset to be answered
SDRAM_SETTLE = 6000

OLD_FACTOR, NEW_FACTOR = 1509, 27952


@dataclass
class Expected:
    opcode: int
    address: int
    count: int
    data: list


class Session:
    """Stimulus of one tb_host run and the answer that each frame must get.

    Frames run in the order sent. A frame that writes control bit 11 stops
    after that command and gets no response. A frame that writes control bit
    12 runs to its end and gets no response.
    """

    def __init__(self):
        self.lines = []
        self.commands = {}
        self.expected = {}
        self.registers = dict(RESET_VALUES)
        self.sdram = {}
        self.sequence = 1

    def send(self, commands, gap=None):
        sequence = self.sequence
        self.sequence += 1
        self.commands[sequence] = commands
        self.expected[sequence] = self.run(commands)
        self.lines += hf.rgmii_lines([hf.command_frame(sequence, commands)])
        self.wait(settle_cycles(commands) if gap is None else gap)
        return sequence

    def wait(self, cycles):
        if cycles > 0:
            self.lines.append(f"W {cycles:x}")

    def reset_rgmii(self):
        self.lines.append("R 3")
        self.wait(200)

    def run(self, commands):
        """Results of the frame, or None when it must get no response."""
        results = []
        answered = True
        for command in commands:
            results.append(self.execute(command))
            control = written_control(command)
            if control & RGMII_RESET:
                return None
            if control & SDRAM_RESET:
                answered = False
                self.sdram.clear()
        return results if answered else None

    def execute(self, command):
        addresses = range(command.address, command.address + command.count)
        data = []
        if command.opcode == hf.REG_WRITE:
            for address, value in zip(addresses, command.data):
                if address in WRITABLE:
                    self.registers[address] = value
        elif command.opcode == hf.REG_READ:
            data = [self.registers.get(address) for address in addresses]
        elif command.opcode == hf.SDRAM_WRITE:
            self.sdram.update(zip(addresses, command.data))
        else:
            data = [self.sdram.get(address) for address in addresses]
        return Expected(command.opcode, command.address, command.count, data)


def written_control(command):
    if command.opcode != hf.REG_WRITE:
        return 0
    offset = hf.REG_CONTROL - command.address
    return command.data[offset] if 0 <= offset < command.count else 0


def settle_cycles(commands):
    """RGMII cycles after a frame in which its response is surely out."""
    core_cycles = sum(c.count * (40 if c.opcode in (hf.SDRAM_WRITE, hf.SDRAM_READ) else 8) + 8
                      for c in commands)
    if any(written_control(c) & SDRAM_RESET for c in commands):
        return core_cycles * 5 // 2 + SDRAM_SETTLE
    return core_cycles * 5 // 2 + 1000


def words_text(words):
    return " ".join(f"{w:08x}" for w in words)


def result_words(result):
    head = (result.opcode << 24) | (result.status << 16) | result.done
    return [head, result.address] + result.data


def compare(commands, expected, frame, response):
    """Differences between a response and the frame it carries the header of."""
    problems = []
    if len(response.results) != len(commands):
        problems.append(f"{len(response.results)} results for {len(commands)} commands")
    owned = {(c.opcode, c.address) for c in commands}
    for index, result in enumerate(response.results):
        if (result.opcode, result.address) not in owned:
            problems.append(f"result {index + 1} ({words_text(result_words(result)[:2])}) "
                            f"belongs to no command of the frame")
            continue
        if index >= len(commands):
            continue
        command = commands[index]
        if (result.opcode, result.address) != (command.opcode, command.address):
            problems.append(f"result {index + 1} is opcode {result.opcode:02x} at {result.address:04x}, "
                            f"command {index + 1} is opcode {command.opcode:02x} at {command.address:04x}")
            continue
        if index >= len(expected):
            continue
        want = expected[index]
        if result.status != 0 or result.done != want.count:
            problems.append(f"result {index + 1} status {result.status:02x}, {result.done} of "
                            f"{want.count} words done")
        elif any(w is not None and w != d for w, d in zip(want.data, result.data)):
            shown = " ".join("--------" if w is None else f"{w:08x}" for w in want.data)
            problems.append(f"result {index + 1} reads {words_text(result.data)}, expected {shown}")
    payload = 4 * hf.response_words(commands)
    if len(frame) != ETHERNET_HEAD + max(payload, hf.MIN_FRAME - 4 - ETHERNET_HEAD) + 4:
        problems.append(f"frame of {len(frame)} bytes for a payload of {payload}")
    return problems


def check_responses(session, wire_frames):
    """Every response against the frame whose header it carries."""
    problems = []
    answered = set()
    for number, wire in enumerate(wire_frames, 1):
        where = f"response {number}"
        if wire[:8] != PREAMBLE:
            problems.append(f"{where}: no preamble")
            continue
        try:
            response = hf.parse_response(wire[8:])
        except hf.FrameError as error:
            problems.append(f"{where}: {error}")
            continue
        sequence = response.sequence
        head = len(PREAMBLE) + ETHERNET_HEAD
        where += f", header {hf.payload_words(wire[head:head + 4])[0]:08x}"
        expected = session.expected.get(sequence)
        if sequence not in session.commands:
            problems.append(f"{where}: no frame was sent with sequence {sequence}")
        elif sequence in answered:
            problems.append(f"{where}: frame {sequence} answered twice")
        elif expected is None:
            problems.append(f"{where}: frame {sequence} must get no response, got "
                            f"{words_text(sum((result_words(r) for r in response.results), []))}")
            problems += [f"{where}: {p}" for p in compare(session.commands[sequence], [], wire[8:], response)
                         if p.startswith("result")]
        else:
            problems += [f"{where}: {p}" for p in
                         compare(session.commands[sequence], expected, wire[8:], response)]
        answered.add(sequence)
    for sequence, expected in session.expected.items():
        if expected is not None and sequence not in answered:
            problems.append(f"frame {sequence} never answered")
    return problems


@pytest.fixture(scope="module")
def testbench():
    command = [sys.executable, "tests/sim/run_tb.py", "--name", LABEL, "--top", "tb_host", "--build-only",
               *SOURCES]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return LABEL


def play(testbench, name, session):
    """Run tb_host on a session and return the response frames it saw."""
    out = os.path.join(OUT, name)
    os.makedirs(out, exist_ok=True)
    stim, tx, tables, windows = (os.path.join(out, f) for f in ("stim.txt", "tx.txt", "tables.txt", "windows.txt"))
    with open(stim, "w") as text:
        text.write("\n".join(session.lines) + "\n")
    if os.path.exists(tx):
        os.remove(tx)
    command = [sys.executable, "tests/sim/run_tb.py", "--name", testbench, "--run-only",
               "--label", f"{LABEL}_{name}", "--timeout", "600",
               "--plusargs", f"+stim={stim} +tx={tx} +tables={tables} +windows={windows}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(tx) as text:
        return [bytes.fromhex(line.strip()) for line in text if line.strip()]


def judge(testbench, name, session):
    problems = check_responses(session, play(testbench, name, session))
    for problem in problems:
        print(f"{name}: {problem}")
    assert not problems, "\n".join(problems)


def read_back():
    return [hf.reg_read(hf.REG_THR_FACTOR), hf.reg_read(hf.REG_NOISE_BOUND, 3), hf.reg_read(hf.REG_ID)]


# RGMII receive reset. The first frame after an idle reset lands in slot 0 of
# the command store and the next in slot 1. The frame in slot 1 writes
# control bit 11, and the payload words of its later commands hold other
# commands or write data in slot 0.

def test_rgmii_reset_old_write(testbench):
    s = Session()
    s.send([hf.reg_read(hf.REG_ID)])
    s.reset_rgmii()
    s.send([hf.reg_read(hf.REG_ID), hf.reg_read(REG_NOISE_BOUNDS[0]), hf.reg_read(REG_NOISE_BOUNDS[1]),
            hf.reg_write(hf.REG_THR_FACTOR, OLD_FACTOR)])
    s.send([hf.reg_write(hf.REG_THR_FACTOR, NEW_FACTOR), hf.reg_write(hf.REG_CONTROL, RGMII_RESET),
            hf.reg_read(hf.REG_THR_FACTOR)])
    s.send(read_back())
    s.send(read_back())
    assert s.registers[hf.REG_THR_FACTOR] == NEW_FACTOR
    judge(testbench, "rgmii_old_write", s)


def test_rgmii_reset_old_bounds(testbench):
    s = Session()
    s.send([hf.reg_read(hf.REG_ID)])
    s.send([hf.reg_write(hf.REG_TRACE_VALUE, 0x1111)])
    s.reset_rgmii()
    s.send([hf.reg_read(hf.REG_ID)] * 4 + [hf.reg_write(hf.REG_NOISE_BOUND, [7000, 8000, 9000]),
                                           hf.reg_write(hf.REG_TRACE_VALUE, 0x3333)])
    s.send([hf.reg_write(hf.REG_NOISE_BOUND, [100, 200, 300]), hf.reg_write(hf.REG_CONTROL, RGMII_RESET),
            hf.reg_read(hf.REG_NOISE_BOUND, 3), hf.reg_write(hf.REG_TRACE_VALUE, 0x2222)])
    s.send(read_back() + [hf.reg_read(hf.REG_TRACE_VALUE)])
    assert s.registers[REG_NOISE_BOUNDS[0]] == 100 and s.registers[hf.REG_TRACE_VALUE] == 0x3333
    judge(testbench, "rgmii_old_bounds", s)


def test_rgmii_reset_old_data(testbench):
    """Slot 0 holds SDRAM write data at the offsets, which decode as a write of 0005 and a read of 0021."""
    s = Session()
    s.send([hf.reg_write(hf.REG_TRACE_VALUE, 0x4444)])
    s.reset_rgmii()
    data = [0x11111111, 0x22222222, 0x01000001, 0x00000005, 0x0000BEEF, 0x02000002, 0x00000021,
            0x55555555, 0x66666666]
    s.send([hf.reg_read(hf.REG_ID), hf.sdram_write(0x700000, data)])
    s.send([hf.reg_write(hf.REG_THR_FACTOR, NEW_FACTOR), hf.reg_write(hf.REG_CONTROL, RGMII_RESET),
            hf.reg_read(hf.REG_THR_FACTOR), hf.reg_read(hf.REG_NOISE_BOUND, 3)])
    s.send(read_back() + [hf.sdram_read(0x700000, len(data)), hf.reg_read(hf.REG_TRACE_VALUE)])
    assert s.registers[REG_NOISE_BOUNDS[1]] == 5296
    judge(testbench, "rgmii_old_data", s)


def test_rgmii_reset_last_command(testbench):
    s = Session()
    s.reset_rgmii()
    s.send([hf.reg_read(hf.REG_ID)] * 3 + [hf.reg_write(hf.REG_THR_FACTOR, OLD_FACTOR)])
    s.send([hf.reg_write(hf.REG_THR_FACTOR, NEW_FACTOR), hf.reg_write(hf.REG_CONTROL, RGMII_RESET)])
    s.send(read_back())
    judge(testbench, "rgmii_last_command", s)


def test_rgmii_reset_new_frame_in_tail(testbench):
    """A frame that arrives after the reset while the resetting frame would still run.

    The resetting frame ends in twelve 6-word reads (about 600 core cycles),
    so the next frame is sent well after the reset has ended and is whole in
    slot 0 before those reads could be over. Its write of thr_factor sits at
    the payload word of the resetting frame's next command.
    """
    s = Session()
    s.send([hf.reg_write(hf.REG_TRACE_VALUE, 0x1111)])
    s.reset_rgmii()
    s.send([hf.reg_read(hf.REG_ID)])
    s.send([hf.reg_write(hf.REG_THR_FACTOR, NEW_FACTOR), hf.reg_write(hf.REG_CONTROL, RGMII_RESET),
            hf.reg_write(hf.REG_TRACE_VALUE, 0x2222)] + [hf.reg_read(hf.REG_SAT, 6)] * 12, gap=400)
    s.send([hf.reg_read(hf.REG_ID)] * 3 + [hf.reg_write(hf.REG_THR_FACTOR, 777), hf.reg_read(hf.REG_THR_FACTOR),
                                           hf.reg_read(hf.REG_TRACE_VALUE)])
    s.send(read_back() + [hf.reg_read(hf.REG_TRACE_VALUE)])
    assert s.registers[hf.REG_THR_FACTOR] == 777 and s.registers[hf.REG_TRACE_VALUE] == 0x1111
    judge(testbench, "rgmii_new_frame_in_tail", s)


# SDRAM domain reset. The resetting frame runs eight reads after the write
# (about 64 core cycles against the 16-cycle reset), and the response store
# has served earlier frames, so its slot 0 holds an older response.

def earlier_frames(s, count):
    for n in range(count):
        s.send([hf.reg_read(hf.REG_ID), hf.reg_read(hf.REG_THR_FACTOR), hf.reg_read(hf.REG_NOISE_BOUND, 3)]
               [:1 + n % 3])


@pytest.mark.parametrize("earlier", [5, 6, 7, 8])
def test_sdram_reset_eight_reads(testbench, earlier):
    s = Session()
    earlier_frames(s, earlier)
    s.send([hf.reg_write(hf.REG_CONTROL, SDRAM_RESET)] + [hf.reg_read(hf.REG_ID)] * 8)
    s.send(read_back())
    s.send([hf.reg_read(hf.REG_ID)])
    judge(testbench, f"sdram_eight_reads_{earlier}", s)


def test_sdram_reset_later_commands_run(testbench):
    """The write after the reads still runs, and frames waiting in the command store are answered."""
    s = Session()
    earlier_frames(s, 6)
    s.send([hf.reg_write(hf.REG_CONTROL, SDRAM_RESET)] + [hf.reg_read(hf.REG_ID)] * 8 +
           [hf.reg_write(hf.REG_THR_FACTOR, 2222)], gap=0)
    s.send([hf.reg_read(hf.REG_THR_FACTOR), hf.reg_read(hf.REG_ID)], gap=0)
    s.send([hf.reg_read(hf.REG_NOISE_BOUND, 3)], gap=0)
    s.wait(SDRAM_SETTLE)
    s.send(read_back())
    assert s.registers[hf.REG_THR_FACTOR] == 2222
    judge(testbench, "sdram_later_commands", s)


def test_sdram_reset_alone(testbench):
    s = Session()
    earlier_frames(s, 4)
    s.send([hf.reg_write(hf.REG_CONTROL, SDRAM_RESET)], gap=0)
    s.send([hf.reg_read(hf.REG_ID), hf.reg_read(hf.REG_THR_FACTOR)], gap=0)
    s.wait(SDRAM_SETTLE)
    s.send(read_back())
    judge(testbench, "sdram_alone", s)


# The checker on made-up responses, so that each of its checks is seen to fire

def response_wire(sequence, results, count=None, pad=0):
    words = [(sequence << 16) | (hf.KIND_RESPONSE << 8) | (len(results) if count is None else count)]
    for result in results:
        words += result
    words += [0] * pad
    payload = b"".join(w.to_bytes(4, "big") for w in words)
    return PREAMBLE + hf.ethernet(hf.HOST_MAC, hf.BOARD_MAC, payload)


def test_checker_flags_bad_responses():
    s = Session()
    first = s.send([hf.reg_read(hf.REG_THR_FACTOR), hf.reg_write(hf.REG_THR_FACTOR, OLD_FACTOR)])
    reset = s.send([hf.reg_write(hf.REG_CONTROL, RGMII_RESET), hf.reg_read(hf.REG_ID)])
    last = s.send([hf.reg_read(hf.REG_THR_FACTOR), hf.reg_read(hf.REG_ID)])
    good = [[0x02000001, 3, 1024], [0x01000001, 3]]
    assert check_responses(s, [response_wire(first, good),
                                response_wire(last, [[0x02000001, 3, OLD_FACTOR], [0x02000001, 0, hf.ID_VALUE]])]) == []

    cases = [
        ([response_wire(first, good), response_wire(first, good)], "answered twice"),
        ([response_wire(77, good)], "no frame was sent with sequence 77"),
        ([response_wire(reset, [[0x01000001, 1]])], "must get no response"),
        ([response_wire(first, good[:1], count=1)], "1 results for 2 commands"),
        ([response_wire(first, [good[0], [0x01000001, 5]])], "belongs to no command"),
        ([response_wire(first, [good[1], good[0]])], "result 1 is opcode 01 at 0003"),
        ([response_wire(first, [[0x02040000, 3], good[1]])], "status 04, 0 of 1 words done"),
        ([response_wire(first, [[0x02000001, 3, OLD_FACTOR], good[1]])], "reads 000005e5, expected 00000400"),
        ([response_wire(first, good, pad=20)], "bytes for a payload of 24"),
        ([response_wire(first, good)[:-1] + b"\x00"], "bad FCS"),
        ([response_wire(first, good)[1:]], "no preamble"),
        ([response_wire(first, good)], f"frame {last} never answered"),
    ]
    for wire, problem in cases:
        problems = check_responses(s, wire)
        assert any(problem in p for p in problems), f"{problem!r} not among {problems}"
