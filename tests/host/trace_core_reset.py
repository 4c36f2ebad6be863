#!/usr/bin/env python3
"""Trace ring across an estimator soft reset in the middle of a captured slot."""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "host"))
import hostframes as hf  # noqa: E402
from test_host_rtl import RX_CYCLES_PER_SLOT, Script, arm, run_tb_host, slot_now, statuses  # noqa: E402

BUILD = os.path.join(ROOT, os.environ.get("TB_DIR", os.path.join("build", "tb")))
LABEL = "trace_core_reset"

RUN, ESTIMATOR_RESET = 1, 1 << 8
KIND_IMMEDIATE = 3
POST = 3
CUT_RING = 1
LAST_WORD = hf.TRACE_SLOT_WORDS - 1
CUT_LINE = re.compile(r"^estimator reset cut slot (\d+) after (\d+) values", re.MULTILINE)

# The register write lands about a frame and its check after the frame
# starts, in RGMII cycles. Two reads of WINDOW values each are centred on the
# cut that this predicts, so the last value before the cut is read back.
WRITE_LATENCY = 300
WINDOW = 176


def word(slot, index):
    return ((slot & 0x7FFF) << 17) | index


def describe(value):
    return f"{value:#010x} (slot {value >> 17}, value {value & 0x1FFFF})"


def build():
    """Stimulus lines, the reads of each sequence number, and the planned slots."""
    s = Script()
    s.send([hf.reg_write(hf.REG_CONTROL, RUN)])
    run_start = s.now() - 1000 + 200

    # capture from the next slot start, three slots after it
    first = arm(s, run_start, KIND_IMMEDIATE, 0, post=POST)

    # estimator reset halfway through the second slot of the capture
    cut_slot = first + CUT_RING
    s.wait(run_start + (cut_slot - 100) * RX_CYCLES_PER_SLOT + RX_CYCLES_PER_SLOT // 2 - s.now())
    predicted_cut = (RX_CYCLES_PER_SLOT // 2 + WRITE_LATENCY) * 2 // 5
    s.send([hf.reg_write(hf.REG_CONTROL, RUN | ESTIMATOR_RESET)])

    # read back once the capture has stopped at the start of slot first + 4
    s.wait((first + POST + 1 - slot_now(s, run_start)) * RX_CYCLES_PER_SLOT)
    later = [(ring, index) for ring in range(POST + 1) if ring != CUT_RING for index in (0, LAST_WORD)]
    status_sequence = s.send([hf.reg_read(hf.REG_TRACE_STATUS), hf.reg_read(hf.REG_TRACE_TRIGGER)] +
                             [hf.sdram_read(hf.trace_slot_address(ring, index)) for ring, index in later])
    window_start = predicted_cut - WINDOW
    cut_reads = [(0, 4), (window_start, WINDOW), (window_start + WINDOW, WINDOW)]
    commands = [hf.sdram_read(hf.trace_slot_address(CUT_RING, start), count) for start, count in cut_reads]
    assert hf.response_words(commands) * 4 <= hf.MAX_PAYLOAD
    cut_sequence = s.send(commands)

    plan = {"first": first, "cut_slot": cut_slot, "later": later, "cut_reads": cut_reads,
            "status": status_sequence, "cut": cut_sequence}
    return s, plan


def judge(plan, responses, cut):
    """Checks as (passed, what) pairs from the answers and the cut seen in the run."""
    checks = []
    first = plan["first"]

    # status fields
    answer = responses.get(plan["status"])
    if answer is None:
        return [(False, f"no answer to the status frame {plan['status']}")]
    checks.append((statuses(answer) == ["ok"] * len(answer.results), f"status frame results {statuses(answer)}"))
    status, trigger = answer.results[0].data[0], answer.results[1].data[0]
    checks.append((status & 0xF == 5, f"trace status {status:#x}: state {status & 7}, lost {(status >> 3) & 1}, "
                   "expected state 5 and lost 0"))
    checks.append(((status >> 8) & 0x7F == POST + 1, f"slots written {(status >> 8) & 0x7F}, expected {POST + 1}"))
    checks.append(((status >> 16) & 0x3F == POST, f"stop position {(status >> 16) & 0x3F}, expected {POST}"))
    expected = (1 << 31) | first
    checks.append((trigger == expected, f"trace trigger {trigger:#x}, expected {expected:#x} "
                   f"(triggered, ring slot 0, slot {first})"))

    # first and last value of every ring slot but the cut one
    for result, (ring, index) in zip(answer.results[2:], plan["later"]):
        read = result.data[0] if result.data else None
        expected = word(first + ring, index)
        what = (f"ring slot {ring} value {index} at SDRAM word {hf.trace_slot_address(ring, index)}: read "
                f"{describe(read) if read is not None else 'nothing'}, expected {describe(expected)}")
        checks.append((read == expected, what))

    # the cut slot up to the cut
    if cut is None:
        return checks + [(False, "the run printed no estimator reset cut")]
    cut_slot, cut_values = cut
    checks.append((cut_slot == plan["cut_slot"], f"reset cut slot {cut_slot}, planned {plan['cut_slot']}"))
    window_start = plan["cut_reads"][1][0]
    window_end = window_start + 2 * plan["cut_reads"][1][1]
    checks.append((window_start < cut_values <= window_end,
                   f"cut after {cut_values} values, read window is values {window_start} to {window_end - 1}"))
    answer = responses.get(plan["cut"])
    if answer is None:
        return checks + [(False, f"no answer to the cut slot frame {plan['cut']}")]
    checks.append((statuses(answer) == ["ok"] * len(answer.results), f"cut slot frame results {statuses(answer)}"))
    for result, (start, count) in zip(answer.results, plan["cut_reads"]):
        wrong = [(start + k, value) for k, value in enumerate(result.data)
                 if start + k < cut_values and value != word(cut_slot, start + k)]
        what = f"ring slot {CUT_RING} values {start} to {min(start + count, cut_values) - 1} before the cut"
        if wrong:
            index, value = wrong[0]
            what += (f": {len(wrong)} wrong, first at value {index}, read {describe(value)}, "
                     f"expected {describe(word(cut_slot, index))}")
        checks.append((len(result.data) == count and not wrong, what))
    return checks


def main():
    script, plan = build()
    result, tx, _ = run_tb_host(LABEL, script.lines, os.path.join(BUILD, LABEL))
    print(result.stdout, end="")

    if result.returncode != 0 or not os.path.exists(tx):
        checks = [(False, "testbench run failed")]
    else:
        responses = {}
        with open(tx) as text:
            for line in text:
                if line.strip():
                    response = hf.parse_response(bytes.fromhex(line.strip())[8:])
                    responses[response.sequence] = response
        with open(os.path.join(BUILD, "logs", f"{LABEL}.log"), errors="replace") as text:
            seen = CUT_LINE.search(text.read())
        cut = (int(seen.group(1)), int(seen.group(2))) if seen else None
        if cut:
            print(f"estimator reset cut slot {cut[0]} after {cut[1]} values")
        checks = judge(plan, responses, cut)

    for passed, what in checks:
        print(f"{'ok  ' if passed else 'FAIL'} {what}")
    failed = sum(not passed for passed, _ in checks)
    print(f"{LABEL}: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
