#!/usr/bin/env python3
"""Bit-level check of the credit message framing against false decoding."""

import sys

SYNC_ZEROS = 4
GROUPS = 5


def crc4(bits):
    """CRC-4, x^4 + x + 1, initial zero, one bit at a time in wire order."""
    crc = 0
    for bit in bits:
        feedback = ((crc >> 3) & 1) ^ bit
        crc = ((crc << 1) & 0xF) ^ (feedback << 1) ^ feedback
    return crc


def to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def from_bits(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def message(data):
    """Wire bits of an eleven-bit content, first bit first."""
    body = to_bits(data, 11) + to_bits(crc4(to_bits(data, 11)), 4)
    bits = [0] * SYNC_ZEROS
    for group in range(GROUPS):
        bits += body[3 * group:3 * group + 3] + [1]
    return bits


def decode(bits):
    """Hunting decoder: four zeros after a one, then groups with a stuffed one."""
    found = []
    state, zeros, armed, body, position = "hunt", 0, False, [], 0
    for index, bit in enumerate(bits):
        if state == "hunt":
            if armed and bit == 0:
                state, zeros = "sync", 1
            armed = bit == 1
        elif state == "sync":
            if bit:
                state, armed = "hunt", True
            else:
                zeros += 1
                if zeros == SYNC_ZEROS:
                    state, body, position = "body", [], 0
        else:
            if position % 4 != 3:
                body.append(bit)
            elif not bit:
                state, armed = "hunt", False
            elif position == 4 * GROUPS - 1:
                state, armed = "hunt", True
                if crc4(body[:11]) == from_bits(body[11:]):
                    found.append((index, from_bits(body[:11])))
            position += 1
    return found


def old_message(fields):
    data = to_bits(fields, 17)
    return [0] + data + to_bits(crc4(data), 4) + [1]


def old_false_reading(fields):
    """A start, stop and CRC that pass at a wrong offset of a constant stream."""
    bits = old_message(fields)
    readings = []
    for offset in range(1, 23):
        window = [bits[(offset + i) % 23] for i in range(23)]
        if bits[offset - 1] == 1 and window[0] == 0 and window[22] == 1:
            data = window[1:18]
            if crc4(data) == from_bits(window[18:22]):
                readings.append((offset, from_bits(data)))
    return readings


def main():
    failures = []

    # constant content, decoder started at every bit offset
    for data in range(2048):
        stream = message(data) * 4
        for offset in range(24):
            found = decode(stream[offset:])
            if any(value != data for _, value in found):
                failures.append(f"content {data:03x} offset {offset}: wrong message")
            if not found or found[0][0] >= 48:
                failures.append(f"content {data:03x} offset {offset}: no lock within two messages")

    # one flipped bit anywhere in three messages gives no wrong message
    for data in range(2048):
        stream = message(data) * 3
        for flip in range(len(stream)):
            hit = list(stream)
            hit[flip] ^= 1
            if any(value != data for _, value in decode([1] + hit)):
                failures.append(f"content {data:03x} flip {flip}: wrong message")

    # The same search finds the known false readings of the old framing,
    # which shows that it can see one.
    training = sum(1 for fields in range(65536)
                   if any(value >> 16 for _, value in old_false_reading(fields)))
    example = old_false_reading((5 << 12) | 1280)
    if training != 11006:
        failures.append(f"old framing: {training} contents read as training, expected 11006")
    if (19, (1 << 16) | (5 << 12) | 4) not in example:
        failures.append(f"old framing: example not read at offset 19 ({example})")

    for line in failures[:20]:
        print(f"FAIL {line}")
    print(f"old framing: {training} of 65536 contents read as a training request at a false offset")
    print(f"{0 if failures else 1} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
