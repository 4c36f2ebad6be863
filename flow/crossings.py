#!/usr/bin/env python3
"""Clock crossings of a routed proto_top against the crossing list of the clock plan."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOC = ROOT / "doc" / "clock_reset.rst"
TIMING = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")) / "ECP5/timing/speed_7/cells.json"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]

KINDS = {"skew", "sync", "held", "reset", "async", "ram"}


class CheckError(Exception):
    pass


# nextpnr side

def dump_delays(path):
    """Runs inside nextpnr: routed delay of every arc, keyed by driver."""
    arcs, unrouted = {}, []
    for name, net in ctx.nets:  # noqa: F821
        driver = net.driver
        if driver.cell is None:
            continue
        if len(net.users) and not len(net.wires):
            unrouted.append(name)
        users = []
        for user in net.users:
            users.append([user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)])  # noqa: F821
        arcs.setdefault(driver.cell.name, {})[driver.port] = users
    Path(path).write_text(json.dumps({"unrouted": unrouted, "arcs": arcs}))


def routed_delays(run):
    routed = run / "routed.json"
    delays = run / "net_delays.json"
    stamp = f"{routed.stat().st_size} {routed.stat().st_mtime_ns}"
    stamp_file = run / "net_delays.stamp"
    if delays.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        cached = json.loads(delays.read_text())
        if "arcs" in cached and not cached["unrouted"]:
            return cached["arcs"]
    for stale in (delays, stamp_file):
        stale.unlink(missing_ok=True)

    # nextpnr restores placement and routing from its own JSON, and the
    # script only reads the routed delay of each arc.
    env = dict(os.environ, CROSSINGS_DELAYS=str(delays))
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(routed), "--run", str(Path(__file__).resolve()),
               "-l", str(run / "net_delays.log")]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run nextpnr-ecp5: {error}")
    if result.returncode != 0 or not delays.exists():
        raise CheckError(f"nextpnr-ecp5 could not read the routed design {routed}:\n{result.stderr[-2000:]}")
    dump = json.loads(delays.read_text())
    if dump["unrouted"]:
        raise CheckError(f"{len(dump['unrouted'])} nets of {routed} have no routing, "
                         f"for example {dump['unrouted'][0]}")
    stamp_file.write_text(stamp)
    return dump["arcs"]


# crossing list

def list_tables(text):
    """Every list-table of an RST text as title -> (line, rows of cells)."""
    tables = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        title, start, rows = match.group(1).strip(), index, []
        cell_indent = None
        while index < len(lines):
            line = lines[index]
            if line.strip() and not line.startswith(" "):
                break
            index += 1
            stripped = line.strip()
            if not stripped or stripped.startswith(":"):
                continue
            row = re.match(r"(\s*)\* - ?(.*)$", line)
            cell = re.match(r"(\s*)- ?(.*)$", line)
            if row:
                rows.append([(index, row.group(2))])
                cell_indent = len(row.group(1)) + 2
            elif cell and rows and len(cell.group(1)) == cell_indent:
                rows[-1].append((index, cell.group(2)))
            elif rows and len(line) - len(line.lstrip()) > cell_indent:
                number, previous = rows[-1][-1]
                rows[-1][-1] = (number, f"{previous} {stripped}".strip())
            else:
                raise CheckError(f"line {index}: cannot read this line of the table '{title}': {stripped}")
        tables[title] = (start, rows)
    return tables


def plain(cell):
    return cell.replace("``", "").strip()


def read_plan(doc):
    try:
        text = Path(doc).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the crossing list: {error}")
    tables = list_tables(text)
    for title in ("Clock plan", "Clock crossings"):
        if title not in tables:
            raise CheckError(f"{doc} has no list-table titled '{title}'")

    # clock plan: name, frequency and the net that carries it after routing
    clocks = {}
    _, rows = tables["Clock plan"]
    header = [plain(cell) for _, cell in rows[0]]
    for column in ("Clock", "Frequency", "Routed net"):
        if column not in header:
            raise CheckError(f"{doc}: the clock plan has no column '{column}'")
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{doc} line {row[0][0]}: clock plan row has {len(row)} cells, not {len(header)}")
        cells = {name: plain(cell) for name, (_, cell) in zip(header, row)}
        frequency = re.match(r"([\d.]+) MHz", cells["Frequency"])
        if not frequency:
            raise CheckError(f"{doc} line {row[0][0]}: no frequency in '{cells['Frequency']}'")
        for net in cells["Routed net"].split(","):
            if net.strip() and net.strip() != "none":
                clocks[net.strip()] = (cells["Clock"], 1000.0 / float(frequency.group(1)))

    crossings = []
    _, rows = tables["Clock crossings"]
    header = [plain(cell) for _, cell in rows[0]]
    expected = ["From", "To", "Signals", "Endpoints", "Kind", "Bound"]
    if header != expected:
        raise CheckError(f"{doc}: the crossing table must have the columns {', '.join(expected)}")
    names = {name for name, _ in clocks.values()}
    for row in rows[1:]:
        line = row[0][0]
        if len(row) != len(expected):
            raise CheckError(f"{doc} line {line}: crossing row has {len(row)} cells, not {len(expected)}")
        cells = dict(zip(expected, (cell for _, cell in row)))
        sources = [clock.strip() for clock in plain(cells["From"]).split(",")]
        targets = [clock.strip() for clock in plain(cells["To"]).split(",")]
        for clock in sources + targets:
            if clock not in names and not clock.startswith("pin ") and clock != "PLL lock":
                raise CheckError(f"{doc} line {line}: '{clock}' is not a clock of the plan, a pin or the PLL lock")
        patterns = re.findall(r"``([^`]+)``", cells["Endpoints"])
        if not patterns:
            raise CheckError(f"{doc} line {line}: no endpoint pattern in ``...``")
        kind = plain(cells["Kind"])
        if kind not in KINDS:
            raise CheckError(f"{doc} line {line}: kind '{kind}' is not one of {', '.join(sorted(KINDS))}")
        bound_text = plain(cells["Bound"])
        bound = re.fullmatch(r"(\d+(?:\.\d+)?) (source|destination) cycles?", bound_text)
        if bound_text == "none":
            if kind not in ("async", "ram"):
                raise CheckError(f"{doc} line {line}: a {kind} crossing needs a bound")
            bound = None
        elif not bound or kind in ("async", "ram"):
            raise CheckError(f"{doc} line {line}: bound '{bound_text}' is not 'none' or 'N source|destination cycles' for {kind}")
        elif kind == "skew" and bound.group(2) != "source" or kind == "reset" and bound.group(2) != "destination":
            raise CheckError(f"{doc} line {line}: a {kind} bound is given in "
                             f"{'source' if kind == 'skew' else 'destination'} cycles")
        crossings.append({
            "line": line, "from": sources, "to": targets, "signals": plain(cells["Signals"]),
            "patterns": [re.compile(re.escape(p).replace(r"\*", ".*")) for p in patterns],
            "endpoints": ", ".join(patterns), "kind": kind,
            "bound": (float(bound.group(1)), bound.group(2)) if bound else None,
            "bound_text": bound_text, "found": [],
        })
    return clocks, crossings


# cell timing from the Trellis database, slow corner

def cell_timing():
    try:
        cells = json.loads(TIMING.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the Trellis timing database {TIMING}: {error}")

    def paths(name, source=None, target=None):
        figures = [max(entry["rising"] + entry["falling"]) for entry in cells[name]
                   if entry["type"] == "IOPath" and (source is None or re.fullmatch(source, entry["from_pin"]))
                   and (target is None or re.fullmatch(target, entry["to_pin"]))]
        if not figures:
            raise CheckError(f"no delay {source} to {target} for {name} in {TIMING}")
        return max(figures)

    def setups(name):
        return {entry["pin"]: max(entry["setup"]) for entry in cells[name]
                if entry["type"] == "SetupHold" and isinstance(entry["pin"], str)}

    timing = {
        "ff_q": paths("SLOGICB", "CLK", "Q[01]"),
        "lut": paths("SLOGICB", "[ABCD][01]", "F[01]"),
        "carry_in": paths("SCCU2C", "[ABCD][01]", "F[01]|FCO"),
        "carry_chain": paths("SCCU2C", "FCI", "F[01]|FCO"),
        "ram_read": paths("SDPRAME", "RAD[0-3]", "F[01]"),
        "ram_launch": paths("SDPRAME", "WCK", "F[01]"),
        "mult": paths("MULT18X18D:REGS=NONE"),
        "iddrx2": paths("IOLOGIC:MODE=IDDRX2F", "CLK", "RXDATA.*"),
        "iddrx1": paths("IOLOGIC:MODE=IDDRX1F", "CLK", "RXDATA.*"),
        "io_setup": {mode: setups(f"IOLOGIC:MODE={mode}") for mode in ("ODDRX2F", "IDDRX2F", "IDDRX1F")},
        "ff_setup": {pin.rstrip("01"): figure for pin, figure in setups("SLOGICB").items()},
        "ram_setup": {re.sub(r"\d$", "", pin): figure for pin, figure in setups("SDPRAME").items()},
        "ebr": cells,
    }
    return timing


def ebr_side(cell, port):
    """Port side of a block RAM pin. In the 36-bit mode every data input
    belongs to the write port A and every data output to the read port B."""
    side = EBR_SIDE.match(port)
    if not side:
        return None
    if int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36 and side.group(1) in ("DI", "DO"):
        return "A" if side.group(1) == "DI" else "B"
    return side.group(2)


def ebr_mode(cell):
    return (f"DP16KD:REGMODE_A={cell['parameters'].get('REGMODE_A', 'NOREG')},"
            f"REGMODE_B={cell['parameters'].get('REGMODE_B', 'NOREG')}")


def ebr_launch(timing, cell, side):
    mode = ebr_mode(cell)
    figures = [max(e["rising"] + e["falling"]) for e in timing["ebr"].get(mode, [])
               if e["type"] == "IOPath" and e["from_pin"] == f"CLK{side}"]
    if not figures:
        raise CheckError(f"no read delay for {mode}")
    return max(figures)


# netlist

EBR_SIDE = re.compile(r"(AD|DI|DO|CE|OCE|WE|RST|CS)([AB])\d*$")
COMB_MODES = {"", "LOGIC", "CCU2"}
UNCLOCKED = {"TRELLIS_IO", "TRELLIS_COMB", "TRELLIS_RAMW", "DCCA", "TRELLIS_ECLKBUF", "EHXPLLL",
             "ECLKSYNCB", "CLKDIVF", "MULT18X18D"}


class Design:
    def __init__(self, path, clocks):
        try:
            top = json.loads(Path(path).read_text())["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read the routed design {path}: {error}")
        if len(top) != 1:
            raise CheckError(f"{path} holds {len(top)} modules, not one routed top")
        module = next(iter(top.values()))
        self.cells = module["cells"]
        self.clocks = clocks
        self.driver, self.sinks, self.name = {}, defaultdict(list), {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        for net, entry in module["netnames"].items():
            for bit in entry["bits"]:
                if isinstance(bit, int) and (bit not in self.name or len(net) < len(self.name[bit])):
                    self.name[bit] = net

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def mode(self, cell):
        return self.cells[cell]["parameters"].get("MODE", "").strip()

    def domain(self, cell, port):
        """Clock of the plan that drives a clock pin, through global and edge buffers."""
        bit = self.bit(cell, port)
        if bit is None:
            raise CheckError(f"{cell}.{port} has no clock")
        while bit in self.driver:
            name = self.driver[bit][0]
            kind = self.cells[name]["type"]
            if kind == "DCCA":
                bit = self.bit(name, "CLKI")
            elif kind == "TRELLIS_ECLKBUF":
                bit = self.bit(name, "ECLKI")
            else:
                break
        net = self.name.get(bit, str(bit))
        if bit in self.driver and self.cells[self.driver[bit][0]]["type"] == "TRELLIS_IO":
            net = self.driver[bit][0].replace("$tr_io", "")
        if net not in self.clocks:
            raise CheckError(f"clock net {net} of {cell}.{port} is not in the clock plan")
        return self.clocks[net][0]

    def endpoint_domain(self, cell, port):
        """Domain of a clocked input, None for pins that no clock samples."""
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return None if port == "CLK" else self.domain(cell, "CLK")
        if kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM":
            return self.domain(cell, "WCK") if port in ("WD", "WRE") or port.startswith("WAD") else None
        if kind == "DP16KD":
            side = ebr_side(self.cells[cell], port)
            return self.domain(cell, f"CLK{side}") if side else None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return None if port in ("CLK", "ECLK", "DI", "PADDI") else self.domain(cell, "CLK")
        if kind == "ECLKSYNCB" and port == "STOP":
            return self.domain(cell, "ECLKO")
        if kind == "CLKDIVF" and port in ("RST", "ALIGNWD"):
            return self.domain(cell, "CLKI")
        if kind == "MULT18X18D" and any(self.bit(cell, f"CLK{i}") is not None for i in range(4)):
            raise CheckError(f"{cell}: registered multipliers are not modelled")
        if kind not in UNCLOCKED:
            raise CheckError(f"{cell}: cell type {kind} is not modelled")
        return None


# arrival times from every launching domain, in ps

class Timer:
    def __init__(self, design, delays, timing):
        self.design, self.delays, self.timing = design, delays, timing
        self.memo = {}

    def route(self, bit, cell, port):
        source = self.design.driver[bit]
        for user, user_port, delay in self.delays.get(source[0], {}).get(source[1], []):
            if user == cell and user_port == port:
                return delay
        raise CheckError(f"no routed delay from {source[0]}.{source[1]} to {cell}.{port}")

    def at_pin(self, cell, port):
        """{domain: [min, max, through logic, launching cell]} at an input pin."""
        bit = self.design.bit(cell, port)
        if bit is None or bit not in self.design.driver:
            return {}
        wire = self.route(bit, cell, port)
        return {domain: [low + wire, high + wire, logic, start]
                for domain, (low, high, logic, start) in self.at_output(bit).items()}

    def at_output(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        name, port = self.design.driver[bit]
        cell = self.design.cells[name]
        kind, timing, result = cell["type"], self.timing, {}

        def merge(arrivals, delay, logic=True):
            for domain, (low, high, through, start) in arrivals.items():
                entry = [low + delay, high + delay, through or logic, start]
                if domain in result:
                    old = result[domain]
                    entry = [min(old[0], entry[0]), max(old[1], entry[1]), old[2] or entry[2],
                             old[3] if old[1] >= entry[1] else entry[3]]
                result[domain] = entry

        def inputs(ports):
            for pin in ports:
                if self.design.bit(name, pin) is not None:
                    yield self.at_pin(name, pin)

        if kind == "TRELLIS_FF":
            result[self.design.domain(name, "CLK")] = [timing["ff_q"]] * 2 + [False, name]
        elif kind == "DP16KD":
            side = ebr_side(cell, port)
            result[self.design.domain(name, f"CLK{side}")] = [ebr_launch(timing, cell, side)] * 2 + [False, name]
        elif kind in ("IOLOGIC", "SIOLOGIC") and port.startswith("RXDATA"):
            launch = timing["iddrx2"] if kind == "IOLOGIC" else timing["iddrx1"]
            result[self.design.domain(name, "CLK")] = [launch] * 2 + [False, name]
        elif kind == "TRELLIS_IO" or (kind == "IOLOGIC" and port == "INDD"):
            result["pin " + name.replace("$tr_io", "").split("$")[0]] = [0, 0, False, name]
        elif kind == "EHXPLLL" and port == "LOCK":
            result["PLL lock"] = [0, 0, False, name]
        elif kind == "TRELLIS_COMB" and self.design.mode(name) == "DPRAM":
            result[self.design.domain(name, "WCK")] = [timing["ram_launch"]] * 2 + [True, name]
            for arrivals in inputs("ABCD"):
                merge(arrivals, timing["ram_read"])
        elif kind == "TRELLIS_COMB" and self.design.mode(name) in COMB_MODES:
            ccu = self.design.mode(name) == "CCU2"
            for arrivals in inputs("ABCD"):
                merge(arrivals, timing["carry_in"] if ccu else timing["lut"])
            for arrivals in inputs(["FCI"]):
                merge(arrivals, timing["carry_chain"], logic=True)
        elif kind == "TRELLIS_RAMW":
            for arrivals in inputs(["A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"]):
                merge(arrivals, 0, logic=False)
        elif kind == "MULT18X18D":
            if any(self.design.bit(name, f"CLK{i}") is not None for i in range(4)):
                raise CheckError(f"{name}: registered multipliers are not modelled")
            for arrivals in inputs([p for p in cell["connections"] if re.match(r"[AB]\d+$|SIGNED|SOURCE", p)]):
                merge(arrivals, timing["mult"])
        elif kind in ("DCCA", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "EHXPLLL"):
            raise CheckError(f"clock net {self.design.name.get(bit, bit)} reaches a data pin")
        else:
            raise CheckError(f"{name}: output {port} of {kind} {self.design.mode(name)} is not modelled")
        self.memo[bit] = result
        return result

    def setup(self, cell, port):
        """Setup figure of an endpoint, None where the database has none."""
        kind = self.design.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return self.timing["ff_setup"].get(port)
        if kind == "TRELLIS_COMB":
            return self.timing["ram_setup"].get(re.sub(r"\d$", "", port))
        if kind == "DP16KD":
            figures = [max(e["setup"]) for e in self.timing["ebr"].get(ebr_mode(self.design.cells[cell]), [])
                       if e["type"] == "SetupHold" and e.get("pin") == port]
            return max(figures) if figures else None
        if kind == "IOLOGIC":
            mode = "ODDRX2F" if self.design.mode(cell) == "ODDRXN" else "IDDRX2F"
            return self.timing["io_setup"][mode].get(port)
        return None


# the check

def find_crossings(design, timer):
    found = []
    sys.setrecursionlimit(100000)
    for name, cell in design.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output" or not bits or not isinstance(bits[0], int):
                continue
            target = design.endpoint_domain(name, port)
            if target is None:
                continue
            for source, (low, high, logic, start) in timer.at_pin(name, port).items():
                if source != target:
                    found.append({"from": source, "to": target, "cell": name, "port": port, "min": low,
                                  "max": high, "logic": logic, "start": start})

    # block RAM written on one clock and read on another
    for name, cell in design.cells.items():
        if cell["type"] == "DP16KD":
            side_a, side_b = design.domain(name, "CLKA"), design.domain(name, "CLKB")
            if side_a != side_b:
                found.append({"from": side_a, "to": side_b, "cell": name, "port": "CLKB", "min": 0, "max": 0,
                              "logic": False, "start": name, "ram": True})
    return found


def synchronizer(design, cell, domain):
    """A first stage: its output goes straight to flip-flops of its own clock and nowhere else."""
    if design.cells[cell]["type"] != "TRELLIS_FF":
        return False
    sinks = design.sinks.get(design.bit(cell, "Q"), [])
    return bool(sinks) and all(design.cells[user]["type"] == "TRELLIS_FF" and port in ("DI", "M")
                               and design.domain(user, "CLK") == domain for user, port in sinks)


def reset_chain(design, cell):
    """First stage with a constant input, or a later stage fed by a flip-flop on the same reset."""
    if design.cells[cell]["type"] != "TRELLIS_FF":
        return False
    data = design.bit(cell, "DI") or design.bit(cell, "M")
    if data is None or data not in design.driver:
        return True
    driver = design.cells[design.driver[data][0]]
    if driver["type"] == "TRELLIS_COMB" and not any(
            isinstance(bit, int) for port, bits in driver["connections"].items()
            if driver["port_directions"][port] == "input" for bit in bits):
        return True
    return driver["type"] == "TRELLIS_FF" and design.bit(design.driver[data][0], "LSR") == design.bit(cell, "LSR")


def judge(design, timer, clocks, crossings, found):
    periods = {name: period for name, period in clocks.values()}
    unlisted = defaultdict(list)
    for record in found:
        for row in crossings:
            if record["from"] in row["from"] and record["to"] in row["to"] and \
                    (row["kind"] == "ram") == bool(record.get("ram")) and \
                    any(pattern.fullmatch(record["cell"]) for pattern in row["patterns"]):
                row["found"].append(record)
                break
        else:
            unlisted[(record["from"], record["to"], record["cell"].rsplit(".", 1)[0])].append(record)

    results, failures = [], []
    for row in crossings:
        records, kind = row["found"], row["kind"]
        figure, bound, verdict, problems = None, None, "met", []
        if not records:
            problems.append("not found in the routed design")
        for record in records:
            if kind in ("skew", "sync", "async"):
                if record["logic"]:
                    problems.append(f"logic between {record['start']} and {record['cell']}.{record['port']}")
                if record["port"] not in ("DI", "M") or not synchronizer(design, record["cell"], record["to"]):
                    problems.append(f"{record['cell']}.{record['port']} is not a synchronizer input")
            elif kind == "reset" and (record["port"] != "LSR" or not reset_chain(design, record["cell"])):
                problems.append(f"{record['cell']}.{record['port']} is not the reset of a reset synchronizer")

        if records and row["bound"]:
            cycles, side = row["bound"]
            # each source and destination pair against its own periods
            groups = defaultdict(list)
            for record in records:
                instance = record["cell"].rsplit(".", 1)[0] if kind in ("skew", "reset") else ""
                groups[(record["from"], record["to"], instance)].append(record)
            worst = None
            for (source, target, _), group in groups.items():
                clock = source if side == "source" else target
                if clock not in periods:
                    raise CheckError(f"line {row['line']}: {clock} has no period for a bound in {side} cycles")
                limit = cycles * periods[clock]
                if kind in ("skew", "reset"):
                    value = (max(r["max"] for r in group) - min(r["min"] for r in group)) / 1000
                else:
                    value = 0
                    for record in group:
                        setup = timer.setup(record["cell"], record["port"])
                        if setup is None and side == "destination":
                            raise CheckError(f"line {row['line']}: no setup figure for {record['cell']}.{record['port']}")
                        value = max(value, (record["max"] + (setup or 0)) / 1000)
                if value > limit:
                    problems.append(f"{source} to {target}: {value:.2f} ns is over the bound of {limit:.2f} ns")
                if worst is None or value - limit > worst[0] - worst[1]:
                    worst = (value, limit)
            figure, bound = worst
        if problems:
            verdict = "FAILED"
            failures += [f"line {row['line']} ({row['signals']}): {p}"
                         for p in sorted(set(problems))[:8]]
        results.append((row, len(records), figure, bound, verdict))

    for (source, target, prefix), records in sorted(unlisted.items()):
        worst = max(r["max"] for r in records) / 1000
        failures.append(f"unlisted crossing {source} to {target}: {len(records)} pins under {prefix}, "
                        f"worst {worst:.2f} ns, from {records[0]['start']} to {records[0]['cell']}.{records[0]['port']}")
    return results, failures


def report(run, results, failures):
    lines = ["| From | To | Signals | Kind | Pins | Routed ns | Bound ns | Result |",
             "|---|---|---|---|---|---|---|---|"]
    for row, count, figure, bound, verdict in results:
        shown = "" if figure is None else (f"{figure:.2f} skew" if row["kind"] in ("skew", "reset") else f"{figure:.2f}")
        lines.append(f"| {', '.join(row['from'])} | {', '.join(row['to'])} | {row['signals']} | {row['kind']} | {count} | {shown} | "
                     f"{'' if bound is None else f'{bound:.2f}'} | {verdict} |")
    lines.append("")
    lines += failures or ["Every crossing is listed, synchronized as listed and inside its bound."]
    text = "\n".join(lines)
    (run / "crossings.md").write_text(text + "\n")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder with the routed.json of a nextpnr run")
    parser.add_argument("--list", default=str(DOC), help="RST file with the clock plan and crossing tables")
    args = parser.parse_args()
    run = Path(args.run).resolve()
    try:
        if not (run / "routed.json").exists():
            raise CheckError(f"{run} has no routed.json, the run did not finish")
        clocks, crossings = read_plan(args.list)
        timing = cell_timing()
        design = Design(run / "routed.json", clocks)
        timer = Timer(design, routed_delays(run), timing)
        results, failures = judge(design, timer, clocks, crossings, find_crossings(design, timer))
    except CheckError as error:
        print(f"crossings: {error}")
        return 2
    print(report(run, results, failures))
    print(f"crossings: {run}: {len(failures)} failures")
    return 1 if failures else 0


if "ctx" in globals():
    dump_delays(os.environ["CROSSINGS_DELAYS"])
elif __name__ == "__main__":
    sys.exit(main())
