"""Build and parse host command and response frames of the RGMII host port."""

import struct
import zlib
from dataclasses import dataclass, field

ETHERTYPE = 0x88B5
BOARD_MAC = bytes.fromhex("025143484501")
HOST_MAC = bytes.fromhex("02000000aa01")
KIND_COMMAND = 0x43
KIND_RESPONSE = 0x52
MAX_PAYLOAD = 1500
MIN_FRAME = 64

REG_WRITE, REG_READ, SDRAM_WRITE, SDRAM_READ = 1, 2, 3, 4
OPCODES = {"reg_write": REG_WRITE, "reg_read": REG_READ,
           "sdram_write": SDRAM_WRITE, "sdram_read": SDRAM_READ}
WRITES = (REG_WRITE, SDRAM_WRITE)
STATUS = {0: "ok", 1: "refused", 2: "address", 3: "no_room", 4: "not_ready"}

# register word addresses
REG_ID, REG_CONTROL, REG_STATUS, REG_THR_FACTOR = 0x0000, 0x0001, 0x0002, 0x0003
REG_NOISE_BOUND = 0x0004
REG_TAP_WINDOW = 0x0007
REG_SAT = 0x0008
REG_LOOP_WORST = 0x000D
REG_LINK_IN, REG_LINK_OUT = 0x0010, 0x0018
REG_TRACE_CONTROL, REG_TRACE_VALUE = 0x0020, 0x0021
REG_TRACE_STATUS, REG_TRACE_TRIGGER = 0x0022, 0x0023
REG_ERRORS = 0x0030
PILOT_BASE, COEF_BASE = 0x1000, 0x2000
ID_VALUE = 0x43480002
TAP_WINDOW_RESET = 0x0000403A
TRACE_SLOT_WORDS = 98304


class FrameError(ValueError):
    """A frame that does not parse."""


@dataclass
class Command:
    opcode: int
    address: int
    count: int
    data: list = field(default_factory=list)

    def words(self):
        head = [(self.opcode << 24) | (self.count & 0xFFFF), self.address]
        return head + (list(self.data) if self.opcode in WRITES else [])


@dataclass
class Result:
    opcode: int
    status: int
    done: int
    address: int
    data: list

    @property
    def ok(self):
        return self.status == 0


@dataclass
class Response:
    sequence: int
    results: list
    source: bytes
    destination: bytes


def reg_write(address, values):
    values = list(values) if isinstance(values, (list, tuple)) else [values]
    return Command(REG_WRITE, address, len(values), values)


def reg_read(address, count=1):
    return Command(REG_READ, address, count)


def sdram_write(address, values):
    return Command(SDRAM_WRITE, address, len(values), list(values))


def sdram_read(address, count=1):
    return Command(SDRAM_READ, address, count)


def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ethernet(destination, source, payload):
    """Frame with padding and FCS, without preamble."""
    body = destination + source + struct.pack(">H", ETHERTYPE) + payload
    body += bytes(max(0, MIN_FRAME - 4 - len(body)))
    return body + fcs(body)


def payload_words(payload):
    return [struct.unpack(">I", payload[i:i + 4])[0] for i in range(0, len(payload) - 3, 4)]


def command_payload(sequence, commands, kind=KIND_COMMAND):
    words = [((sequence & 0xFFFF) << 16) | (kind << 8) | len(commands)]
    for command in commands:
        words += command.words()
    payload = b"".join(struct.pack(">I", w & 0xFFFFFFFF) for w in words)
    if len(payload) > MAX_PAYLOAD:
        raise FrameError(f"payload of {len(payload)} bytes is over {MAX_PAYLOAD}")
    return payload


def command_frame(sequence, commands, destination=BOARD_MAC, source=HOST_MAC):
    return ethernet(destination, source, command_payload(sequence, commands))


def response_words(commands):
    """Words a full answer to the commands takes, kind word included."""
    return 1 + sum(2 + (0 if c.opcode in WRITES else c.count) for c in commands)


def check_frame(frame):
    if len(frame) < MIN_FRAME:
        raise FrameError(f"runt frame of {len(frame)} bytes")
    if fcs(frame[:-4]) != frame[-4:]:
        raise FrameError("bad FCS")
    if struct.unpack(">H", frame[12:14])[0] != ETHERTYPE:
        raise FrameError("not our EtherType")
    return frame[14:-4]


def parse_command(frame):
    """The sequence number and command list of a command frame."""
    payload = check_frame(frame)
    words = payload_words(payload)
    sequence, kind, count = words[0] >> 16, (words[0] >> 8) & 0xFF, words[0] & 0xFF
    if kind != KIND_COMMAND:
        raise FrameError(f"kind {kind:#x} is not a command")
    commands, pos = [], 1
    for _ in range(count):
        if pos + 2 > len(words):
            raise FrameError("command list runs past the payload")
        opcode, number = words[pos] >> 24, words[pos] & 0xFFFF
        if opcode not in OPCODES.values():
            raise FrameError(f"unknown opcode {opcode}")
        data = words[pos + 2:pos + 2 + number] if opcode in WRITES else []
        if len(data) != (number if opcode in WRITES else 0):
            raise FrameError("write data runs past the payload")
        commands.append(Command(opcode, words[pos + 1], number, data))
        pos += 2 + len(data)
    return sequence, commands


def parse_response(frame):
    payload = check_frame(frame)
    words = payload_words(payload)
    if not words:
        raise FrameError("empty payload")
    sequence, kind, count = words[0] >> 16, (words[0] >> 8) & 0xFF, words[0] & 0xFF
    if kind != KIND_RESPONSE:
        raise FrameError(f"kind {kind:#x} is not a response")
    results, pos = [], 1
    for _ in range(count):
        if pos + 2 > len(words):
            raise FrameError("response list runs past the payload")
        head = words[pos]
        opcode, status, done = head >> 24, (head >> 16) & 0xFF, head & 0xFFFF
        number = 0 if opcode in WRITES else done
        data = words[pos + 2:pos + 2 + number]
        if len(data) != number:
            raise FrameError("read data runs past the payload")
        results.append(Result(opcode, status, done, words[pos + 1], data))
        pos += 2 + number
    return Response(sequence, results, frame[6:12], frame[0:6])


def split_writes(opcode, address, values, limit=MAX_PAYLOAD):
    """Commands of one frame each that write values from address on."""
    per_frame = (limit - 4 - 8) // 4
    return [[Command(opcode, address + i, len(values[i:i + per_frame]), values[i:i + per_frame])]
            for i in range(0, len(values), per_frame)]


def pilot_frames(entries, first_sequence=0):
    """Frames loading the pilot table, entries as (I, Q) pairs of 16 bits."""
    words = [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in entries]
    return [command_frame(first_sequence + n, cmds)
            for n, cmds in enumerate(split_writes(REG_WRITE, PILOT_BASE, words))]


def coefficient_frames(entries, first_sequence=0):
    """Frames loading the filter table, entries as (I, Q) pairs of 17 bits."""
    words = []
    for i, q in entries:
        words += [i & 0x1FFFF, q & 0x1FFFF]
    return [command_frame(first_sequence + n, cmds)
            for n, cmds in enumerate(split_writes(REG_WRITE, COEF_BASE, words))]


def trace_slot_address(ring_slot, word=0):
    return ring_slot * TRACE_SLOT_WORDS + word


def rgmii_lines(frames, gap_cycles=12):
    """Testbench stimulus: 'D bb' per byte on the wire, 'W n' for n idle cycles."""
    lines = []
    for frame in frames:
        wire = bytes([0x55] * 7 + [0xD5]) + frame
        lines += [f"D {b:02x}" for b in wire]
        lines.append(f"W {gap_cycles:x}")
    return lines
