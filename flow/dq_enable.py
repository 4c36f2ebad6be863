#!/usr/bin/env python3
"""Routed delay of the SDRAM DQ output enable, from its flop to every DQ pad.

nextpnr does not time paths to pads, and its SDF has no delay through the
I/O buffer, so we add PADDT to PAD from the Trellis timing database for the
I/O type that the LPF gives each pin. Every delay is the slow-corner figure.
"""
import argparse
import collections
import json
import os
import re
import sys

TRIPLE = re.compile(r"^(-?[\d.]*):(-?[\d.]*):(-?[\d.]*)$")


class SdfError(Exception):
    pass


def tokens(text):
    index, size = 0, len(text)
    while index < size:
        char = text[index]
        if char.isspace():
            index += 1
        elif char in "()":
            yield char
            index += 1
        elif char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise SdfError("unterminated string")
            yield text[index:end + 1]
            index = end + 1
        else:
            atom = []
            while index < size and not text[index].isspace() and text[index] not in "()":
                if text[index] == "\\" and index + 1 < size:
                    index += 1
                atom.append(text[index])
                index += 1
            yield "".join(atom)


def parse_tree(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise SdfError("unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise SdfError("unbalanced '('")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["DELAYFILE"]:
        raise SdfError("no DELAYFILE")
    return stack[0][0]


def slow(value):
    if not isinstance(value, list) or len(value) != 1 or not isinstance(value[0], str):
        raise SdfError(f"expected a delay triple, got {value!r}")
    match = TRIPLE.match(value[0])
    if not match or match.group(3) == "":
        raise SdfError(f"expected a delay triple, got ({value[0]})")
    return float(match.group(3))


def read_sdf(path):
    """Wires, cell arcs and clock-to-out arcs of one SDF, delays in ps."""
    tree = parse_tree(open(path).read())
    scale = None
    wires = {}                                   # sink -> (source, ps)
    arcs = collections.defaultdict(list)         # cell output -> [(cell input, ps)]
    launches = {}                                # cell output -> (clock pin, ps)
    for entry in tree[1:]:
        if not isinstance(entry, list) or not entry:
            raise SdfError(f"unexpected {entry!r} in DELAYFILE")
        if entry[0] == "TIMESCALE":
            scale = entry[1]
        if entry[0] != "CELL":
            continue
        instance = None
        for part in entry[1:]:
            if part[0] == "INSTANCE":
                instance = part[1] if len(part) > 1 else ""
            elif part[0] == "DELAY":
                for block in part[1:]:
                    if block[0] != "ABSOLUTE":
                        raise SdfError(f"{block[0]} delays in {instance} are not read")
                    for item in block[1:]:
                        if item[0] == "INTERCONNECT":
                            source, sink = item[1], item[2]
                            wires[sink] = (source, max(slow(item[3]), slow(item[-1])))
                        elif item[0] == "IOPATH":
                            start, end = item[1], item[2]
                            delay = max(slow(item[3]), slow(item[-1]))
                            if isinstance(start, list):
                                if len(start) != 2 or start[0] != "posedge":
                                    raise SdfError(f"IOPATH from {start} in {instance}")
                                launches[f"{instance}/{end}"] = (f"{instance}/{start[1]}", delay)
                            elif start == "CLK":
                                launches[f"{instance}/{end}"] = (f"{instance}/{start}", delay)
                            else:
                                arcs[f"{instance}/{end}"].append((f"{instance}/{start}", delay))
                        else:
                            raise SdfError(f"{item[0]} in {instance} is not read")
            elif part[0] not in ("CELLTYPE", "TIMINGCHECK"):
                raise SdfError(f"{part[0]} in CELL {instance} is not read")
    if scale != "1ps":
        raise SdfError(f"timescale {scale}, expected 1ps")
    return wires, arcs, launches


def io_types(lpf, port):
    types = {}
    pattern = re.compile(r'IOBUF\s+PORT\s+"(' + re.escape(port) + r'\[\d+\])"(.*);')
    for line in open(lpf):
        match = pattern.search(line)
        if match:
            setting = re.search(r"IO_TYPE=(\S+)", match.group(2))
            if setting:
                types[match.group(1)] = setting.group(1)
    return types


def paddt(database, speed, io_type):
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
    cells = json.load(open(path))
    for entry in cells.get(f"PIO:IOTYPE={io_type}", []):
        if entry.get("type") == "IOPath" and entry["from_pin"] == "PADDT" and entry["to_pin"] == "PAD":
            return max(entry["rising"][2], entry["falling"][2])
    raise SdfError(f"no PADDT to PAD delay for {io_type} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place-and-route folder holding routed.sdf, or an SDF")
    parser.add_argument("--bound", type=float, required=True, help="ns from the launching edge")
    parser.add_argument("--clock", default="sdram_clk_int")
    parser.add_argument("--port", default="sdram_dq")
    parser.add_argument("--width", type=int, default=32)
    parser.add_argument("--lpf", default="constraints/proto_top.lpf")
    parser.add_argument("--database", default="/usr/local/share/trellis/database")
    parser.add_argument("--speed", default="7")
    parser.add_argument("--count", type=int, default=4, help="pins listed")
    args = parser.parse_args()

    sdf = os.path.join(args.run, "routed.sdf") if os.path.isdir(args.run) else args.run
    try:
        wires, arcs, launches = read_sdf(sdf)
        types = io_types(args.lpf, args.port)
        pad_delay = {}
        for io_type in sorted(set(types.values())):
            pad_delay[io_type] = paddt(args.database, args.speed, io_type)
    except (OSError, ValueError, KeyError, IndexError, SdfError) as error:
        sys.exit(f"dq_enable: {error}")

    # Walk back from each T input through wires and cell arcs to a flop of
    # the clock, keeping the longest way.
    def back(pin, depth):
        if depth > 8:
            raise SdfError(f"no flop within 8 cells of {pin}")
        if pin in launches:
            clock_pin, delay = launches[pin]
            driver = wires.get(clock_pin)
            if driver is None or not re.match(rf"\$gbuf\${re.escape(args.clock)}[$/]", driver[0]):
                raise SdfError(f"{pin} is launched by {driver[0] if driver else 'no clock'}, not {args.clock}")
            return driver[1] + delay, [(pin, delay, "clock to out")]
        if pin in arcs:
            worst = None
            for start, delay in arcs[pin]:
                total, steps = back(start, depth + 1)
                if worst is None or total + delay > worst[0]:
                    worst = (total + delay, steps + [(pin, delay, "cell")])
            return worst
        if pin not in wires:
            raise SdfError(f"{pin} has no driver in the SDF")
        source, delay = wires[pin]
        total, steps = back(source, depth)
        return total + delay, steps + [(pin, delay, "wire")]

    results = []
    failures = []
    for bit in range(args.width):
        name = f"{args.port}[{bit}]"
        if name not in types:
            failures.append(f"{name} has no IO_TYPE in {args.lpf}")
            continue
        tristate = f"{name}$tr_io/T"
        if tristate not in wires:
            failures.append(f"{tristate} is not in the SDF")
            continue
        try:
            total, steps = back(tristate, 0)
        except SdfError as error:
            failures.append(str(error))
            continue
        pad = pad_delay[types[name]]
        results.append(((total + pad) / 1000, name, steps, pad))
    if failures:
        for failure in failures[:8]:
            print(f"dq_enable: {failure}")
        sys.exit(f"dq_enable: {len(failures)} of {args.width} pins of {args.port} not timed in {sdf}")

    results.sort(reverse=True)
    flops = sorted({steps[0][0].rsplit("/", 1)[0] for _, _, steps, _ in results})
    print(f"| Pin | Clock to out ns | Wires ns | Cells ns | PADDT to PAD ns | Total ns |")
    print("|---|---|---|---|---|---|")
    for total, name, steps, pad in results[:args.count]:
        parts = collections.Counter()
        for _, delay, kind in steps:
            parts[kind] += delay / 1000
        print(f"| `{name}` | {parts['clock to out']:.3f} | {parts['wire']:.3f} | {parts['cell']:.3f} "
              f"| {pad / 1000:.3f} | {total:.3f} |")
    worst, name = results[0][0], results[0][1]
    print(f"\nDQ enable from {', '.join(f'`{flop}`' for flop in flops)}: worst {worst:.2f} ns at {name}, "
          f"best {results[-1][0]:.2f} ns, bound {args.bound:.2f} ns, margin {args.bound - worst:.2f} ns")
    if worst > args.bound:
        sys.exit(f"dq_enable: {name} misses the bound by {worst - args.bound:.2f} ns in {sdf}")


if __name__ == "__main__":
    main()
