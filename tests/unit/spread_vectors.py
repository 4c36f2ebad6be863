#!/usr/bin/env python3
"""Moments, tags and push cycles for tb_spread_unit, with the model's figure and record cycle of each."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
from model import bitexact, spread_timing  # noqa: E402
from model.bitexact import Window  # noqa: E402

DIRECTED = os.path.join(ROOT, "tests", "cases", "spread", "directed.txt")
FULL_POWER = 2 ** 32 - 1

# the specification's latency of a group's last record after its last push
ISOLATED_LATENCY = 78
PASS_LATENCY = 288
PAIR_LATENCY = 512
PAIR_QUEUE_PEAK = 6

FIRST_PUSH = 10
IDLE_GAP = 100
RESET_CYCLES = 5

# a pass that does not follow the one before at once waits for an IFFT
IFFT_CYCLES = 4096


class CaseError(ValueError):
    pass


def read_directed(path, P):
    """Tap powers, window, threshold and figure of the specification, per directed line."""
    cases = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields, _, stated = line.partition("=")
            fields = fields.split()
            if len(fields) < 4:
                raise CaseError(f"{path}:{number}: need a label, start, length and threshold")
            label, start, length, threshold = fields[0], *(int(field) for field in fields[1:4])
            power = np.zeros(P.N_TAP, dtype=np.int64)
            for tap in fields[4:]:
                where, _, value = tap.partition(":")
                first, _, last = where.partition("-")
                try:
                    first, last, value = int(first), int(last or first), int(value)
                except ValueError:
                    raise CaseError(f"{path}:{number}: cannot read tap {tap!r}") from None
                if not 0 <= first <= last < P.N_TAP or not 0 <= value <= FULL_POWER:
                    raise CaseError(f"{path}:{number}: no such tap or power {tap!r}")
                power[first:last + 1] = value
            cases.append(dict(label=label, power=power, window=Window(start, length),
                              threshold=threshold, stated=int(stated) if stated.strip() else None))
    if not cases:
        raise CaseError(f"{path}: no case")
    return cases


class Tags:
    """Layer, rank, group and slot of the vectors of one engine, in transform-back order."""

    def __init__(self, rng, P):
        self.per_group = 2 * P.N_SEL
        self.n_sel = P.N_SEL
        self.engine = int(rng.integers(2))
        self.group = int(rng.integers(16))
        self.slot = int(rng.integers(1 << 16))
        self.index = 0

    def next(self):
        vector = self.index % self.per_group
        tag = (2 * self.engine + vector // self.n_sel, vector % self.n_sel, self.group, self.slot)
        self.index += 1
        if self.index % self.per_group == 0:
            self.group = (self.group + 1) % 16
            self.slot = (self.slot + (self.group == 0)) % (1 << 16)
        return tag

    def rest_of_group(self):
        return -self.index % self.per_group


def leakage(delay, P):
    """Tap powers of one path: 48 pilots padded to 64, so every tap sees the band edges."""
    pilots = np.arange(P.PILOTS_PER_GROUP)
    taps = np.arange(P.N_TAP)
    field = np.exp(2j * np.pi * np.outer(taps - delay, pilots) / P.N_TAP).sum(axis=1) / len(pilots)
    return np.abs(field) ** 2


def group_paths(rng, P):
    """Path delays in taps of the channel that every beam of a group sees, and a window fitted to them."""
    first = rng.uniform(0, P.N_TAP)
    delays = first + np.sort(rng.uniform(0, rng.choice([1, 4, 12, 24]), rng.integers(1, 7)))
    fitted = Window(int(first - 2) % P.N_TAP, min(int(delays[-1] - first) + 5, P.N_TAP))
    return delays, fitted


def channel_taps(rng, delays, P):
    """One beam: faded paths with an exponential profile, their leakage, noise, and a threshold
    some times the noise."""
    profile = np.exp(-(delays - delays[0]) / rng.uniform(1, 8)) * rng.exponential(1.0, len(delays))
    power = sum(gain * leakage(delay, P) for gain, delay in zip(profile, delays))
    noise = power.sum() / 10 ** (rng.uniform(-5, 30) / 10) / P.N_TAP
    power = power + noise * rng.exponential(1.0, P.N_TAP)
    scale = 2.0 ** rng.uniform(8, 32) / power.max()
    power = np.minimum(np.floor(power * scale), FULL_POWER).astype(np.int64)
    return power, int(noise * scale * rng.uniform(2, 10))


def random_taps(rng, delays, P):
    """One vector's powers and threshold, mostly from the group's channel."""
    kind = rng.choice(["channel"] * 6 + ["sparse", "dense", "small", "full"])
    if kind == "channel":
        return channel_taps(rng, delays, P)
    power = np.zeros(P.N_TAP, dtype=np.int64)
    if kind == "sparse":
        taps = rng.choice(P.N_TAP, rng.integers(1, 6), replace=False)
        power[taps] = rng.integers(1, int(rng.choice([16, 1 << 12, 1 << 24, FULL_POWER])), len(taps))
        threshold = int(rng.choice([0, 1, power.max() // 2 + 1]))
    elif kind == "dense":
        power[:] = rng.integers(0, FULL_POWER, P.N_TAP)
        threshold = int(rng.integers(0, FULL_POWER))
    elif kind == "small":
        power[:] = rng.integers(0, 16, P.N_TAP)
        threshold = int(rng.integers(0, 4))
    else:
        power[:] = FULL_POWER - rng.integers(0, 2, P.N_TAP)
        threshold = 0
    return power, threshold


def random_window(rng, fitted, P):
    choice = rng.choice(["reset", "fitted", "fitted", "full", "any", "any", "one"],
                        p=[0.2, 0.2, 0.15, 0.15, 0.13, 0.12, 0.05])
    if choice == "reset":
        return Window.reset(P)
    if choice == "fitted":
        return fitted
    start = int(rng.integers(P.N_TAP))
    if choice == "full":
        return Window(start, P.N_TAP)
    if choice == "one":
        return Window(start, 1)
    return Window(start, int(rng.integers(1, P.N_TAP + 1)))


def entry(label, power, threshold, window, tag, P):
    moments = [int(m) for m in bitexact.spread_moments(power, threshold, window, P)]
    steps = bitexact.spread_steps(*moments, P)
    return dict(label=label, moments=moments, tag=tag, figure=steps["figure"], steps=steps)


def random_group(label, rng, tags, P):
    """The vectors up to the end of the group, which share a channel and a window as in the engine."""
    count = tags.rest_of_group() or tags.per_group
    delays, fitted = group_paths(rng, P)
    window = random_window(rng, fitted, P)
    return [entry(label, *random_taps(rng, delays, P), window, tags.next(), P) for _ in range(count)]


def stalled_pushes(rng, start, count):
    """Pushes spread out by stalls inside the transform back, some of them exactly one figure long."""
    pushes, cycle = [], start
    for _ in range(count):
        cycle += spread_timing.VECTOR_CYCLES
        if rng.random() < 0.4:
            cycle += int(rng.choice([1, 13, 14, 15, int(rng.integers(1, 40)), int(rng.integers(40, 400))]))
        pushes.append(cycle)
    return pushes


def schedule(args, P):
    """Every push in order, as (push cycle, entry), and the cycle of each reset."""
    rng = np.random.default_rng(args.seed)
    tags = Tags(rng, P)
    pushes, resets = [], []
    cycle = FIRST_PUSH

    # directed cases one at a time, the unit idle before each
    directed = []
    for case in read_directed(args.directed, P):
        item = entry(case["label"], case["power"], case["threshold"], case["window"], tags.next(), P)
        if case["stated"] is not None and item["figure"] != case["stated"]:
            raise CaseError(f"{case['label']}: the model gives {item['figure']}, "
                            f"the specification {case['stated']}")
        directed.append(item)
    if tags.rest_of_group():
        directed += random_group("directed_fill", rng, tags, P)
    for item in directed:
        pushes.append((cycle, item))
        cycle += IDLE_GAP

    # one pass, then two passes back to back
    for label, passes in (("single_pass", 1), ("back_to_back", 2)):
        start = cycle
        for number in range(passes):
            group = random_group(label, rng, tags, P)
            pass_start = start + number * spread_timing.VECTOR_CYCLES * len(group)
            pushes += list(zip(spread_timing.pass_pushes(pass_start, P), group))
        cycle = pushes[-1][0] + IFFT_CYCLES

    # fifteen pushes on consecutive cycles fill the queue deeper than any schedule of the
    # engine, and the group's last push waits until its record can meet the limit
    group = random_group("deep_queue", rng, tags, P)
    pushes += [(cycle + index, item) for index, item in enumerate(group[:-1])]
    deep_last = cycle + len(group) * P.SPREAD_CYCLES - (P.SPREAD_LIMIT - 20)
    pushes.append((deep_last, group[-1]))
    cycle = deep_last + IFFT_CYCLES

    # a reset in mid-pass, and the next group from the first cycle after it
    group = random_group("cut_by_reset", rng, tags, P)
    cut = spread_timing.pass_pushes(cycle, P)[:10]
    pushes += list(zip(cut, group))
    reset_at = cut[-1] + 30
    resets.append(reset_at)
    group = random_group("after_reset", rng, tags, P)
    pushes += list(zip(spread_timing.pass_pushes(reset_at + RESET_CYCLES - spread_timing.VECTOR_CYCLES, P),
                       group))
    cycle = pushes[-1][0] + IFFT_CYCLES

    # random groups, passes alone or two back to back, with and without stalls
    paired = False
    for _ in range(args.groups):
        group = random_group("random", rng, tags, P)
        pair = not paired and rng.random() < 0.4
        start = pushes[-1][0] if pair else cycle
        if rng.random() < 0.5:
            times = stalled_pushes(rng, start, len(group))
        else:
            times = spread_timing.pass_pushes(start, P)
        pushes += list(zip(times, group))
        paired = pair
        cycle = times[0] - spread_timing.VECTOR_CYCLES + IFFT_CYCLES + int(rng.integers(0, 3000))
        cycle = max(cycle, pushes[-1][0] + spread_timing.VECTOR_CYCLES)
    return pushes, resets


def is_group_last(tag, P):
    layer, rank, _, _ = tag
    return layer % 2 == 1 and rank == P.N_SEL - 1


def record_times(pushes, resets, P):
    """Record cycle of every push from the timing model, None where a reset takes the entry,
    and the worst group latency after each record."""
    runs, current = [], []
    bounds = iter(sorted(resets) + [None])
    bound = next(bounds)
    for cycle, item in pushes:
        while bound is not None and cycle >= bound:
            runs.append((current, bound))
            current, bound = [], next(bounds)
        current.append((cycle, item))
    runs.append((current, None))

    times = []
    for run, reset in runs:
        records = spread_timing.record_cycles([cycle for cycle, _ in run], P)
        for (cycle, item), record in zip(run, records):
            if reset is not None and record >= reset - 2:
                if record <= reset + 2:
                    raise CaseError(f"a record falls at the reset in cycle {reset}")
                record = None
            times.append((cycle, item, record))

    # worst latency, in record order, which is push order, cleared by each reset
    worst, result = 0, []
    resets_left = sorted(resets)
    for cycle, item, record in times:
        while resets_left and cycle >= resets_left[0]:
            worst = 0
            resets_left.pop(0)
        if record is not None and is_group_last(item["tag"], P):
            latency = record - cycle
            if latency > P.SPREAD_LIMIT:
                raise CaseError(f"{item['label']}: latency {latency} above the limit")
            worst = max(worst, latency)
        result.append((cycle, item, record, worst))
    return result


def check_timing_figures(P):
    """The timing model must repeat the specification's latencies, or the expected cycles mean nothing."""
    single = spread_timing.record_cycles([0], P)[0]
    passes, _ = spread_timing.group_latency([0], P)
    pair, peak = spread_timing.group_latency([0, P.N_TAP * 2 * P.N_SEL], P)
    found = (single, passes, pair, peak)
    stated = (ISOLATED_LATENCY, [PASS_LATENCY], [PASS_LATENCY, PAIR_LATENCY], PAIR_QUEUE_PEAK)
    if found != stated:
        raise CaseError(f"timing model gives {found}, the specification {stated}")


def branch_counts(rows):
    counts = dict(entries=0, none=0, rounded_up=0, rounded_up_inexact=0, zero_variance=0)
    for _, item, _, _ in rows:
        steps = item["steps"]
        counts["entries"] += 1
        if "mean" not in steps:
            counts["none"] += 1
            continue
        if steps["centre"] != steps["mean"] >> 12:
            counts["rounded_up"] += 1
            counts["rounded_up_inexact"] += steps["remainder"] != 0
        counts["zero_variance"] += steps["variance"] == 0
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--directed", default=DIRECTED)
    args = parser.parse_args()

    P = bitexact.load_params()
    try:
        check_timing_figures(P)
        pushes, resets = schedule(args, P)
        rows = record_times(pushes, resets, P)
    except CaseError as error:
        sys.exit(f"spread_vectors: {error}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "entries.txt"), "w") as text:
        text.write("# written by tests/unit/spread_vectors.py\n")
        text.write("# label push m0 m1 m2 layer rank group slot figure record worst\n")
        for cycle in resets:
            text.write(f"reset {cycle} {RESET_CYCLES}\n")
        for cycle, item, record, worst in rows:
            fields = [cycle, *item["moments"], *item["tag"], item["figure"],
                      -1 if record is None else record, worst]
            text.write(" ".join([item["label"], *(str(field) for field in fields)]) + "\n")
    counts = branch_counts(rows)
    print(f"{args.out}: {len(rows)} entries, {len(resets)} reset, "
          + ", ".join(f"{name} {value}" for name, value in counts.items() if name != "entries"))


if __name__ == "__main__":
    main()
