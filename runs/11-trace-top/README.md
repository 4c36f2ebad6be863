# 11: trace capture and the loop worst register at the top level

A scenario of the top-level testbench arms a trace capture over the RGMII
port at a given time. Once the slots have passed, the testbench polls the
trace status until the capture has stopped, checks the status and trigger
registers, and reads the ring back over the RGMII port. Every word read,
and every word of the ring in the SDRAM model's memory, is compared with the
model's least-squares word of its slot (`ls.hex`, the stream exactly as
`beam_xform` receives it). The trace runs also fail on any timing error
that the SDRAM model reports. The output link is judged slot by slot as in
every other scenario. A fifth scenario reads the loop worst register (`000D`)
after three slots and compares it with the figure the testbench prints from
both engines.

The passing figures come from `make trace-top TB_JOBS=2` (5 passed,
0 failed, 54 minutes for the five runs, two at a time) and
`python3 -m pytest -q tests/host` (8 passed, 207 s), both run in an export
of commit `31ea415` (RTL of `afd94c3`) with its own build folder. Speeds
are Verilator wall-clock figures on one core of a loaded machine.

## Results

| Scenario | Trigger, slots after | Slots in the ring (trigger) | Ring words compared in the SDRAM | Words read over RGMII | Result | Simulated, wall time |
|---|---|---|---|---|---|---|
| `trace_slot` | slot number 2, 1 | 1 to 3 (2 in ring slot 1) | 294,912 | 294,912 | pass, 817 checks | 99 ms in 1,902 s |
| `trace_beam` | layer 0 beam 18, 1 | 2 to 4 (3 in ring slot 1) | 294,912 | 294,912 | pass, 817 checks | 101 ms in 1,990 s |
| `trace_threshold` | threshold 5364, 1 | 3 to 4 (3 in ring slot 0) | 196,608 | 196,608 | pass, 549 checks | 72 ms in 1,257 s |
| `trace_sustained` | slot number 9, 1 | 1 to 10 (9 in ring slot 8) | 983,040 | 10,240 | pass, 53 checks | 28 ms in 564 s |
| `loop_register` | | | | | pass, register 229 cycles, simulation 229 | 7 ms in 145 s |
| host testbench, ring wrap | slot number, 3 | 70 slots written into 64 | | 7 words at the wrap | pass | 185 ms in 184 s |

From the `trace_slot` log:

```
 11104700000: trace status 00020305, trigger 80010002
SDRAM model: 294912 writes, 294912 reads, 13200 refreshes, 0 timing errors
 99074116000: trace ring slots 0 to 2 hold slots 1 to 3, 294912 words checked in the SDRAM, 294912 read over the host port
```

The status reads state 5 (stopped), lost flag clear, 3 slots written and
stop position 2. The trigger register gives slot 2 in ring slot 1.

## Keeping up with the stream

In `trace_sustained` the ring takes ten slots back to back, 983,040 values
at one value per core cycle for 19.7 ms, across some 2,600 refreshes and
1,900 row changes. The lost flag stays clear and every word in the SDRAM
equals the model, so no value was dropped. Only the first and last 512 words
of each ring slot are read over the host port, because reading is slow:
298 ns a word (about 15 core cycles), so one ring slot takes 29 ms of
simulated time, some nine minutes here. The three trigger scenarios read
their whole ring.

## Triggers

The beam and threshold values were picked from the group headers of the
three model slots, which the testbench sends in turn (slot n carries model
slot n mod 3). Layer 0 lists beam 18 only in group 11 of model slot 0, and
only group 0 of model slot 0 has a threshold as high as 5364, so the
threshold scenario also tests equality. Both groups are far enough from the
end of their slot that the event arrives in the same slot, whatever the
exact latency of "about two groups".

## Ring wrap

The wrap is shown in the host testbench. At the top level, 64 slots are
128 ms of traffic, about 40 minutes at 55 µs a second, before any read. The
host testbench runs at about 1 ms a second. It captures 70 slots with the
slot-number trigger 66 slots in and three slots after it. The status then
gives 64 slots written and stop position 5, the trigger sits in ring slot 2,
ring slots 0 and 5 hold slots of the second pass, and ring slots 6 and 63
keep the first pass. This adds about two and a half minutes to the host
tests, which CI runs.

## Checks seen to fail

| Check | Bad input | Outcome |
|---|---|---|
| `loop_register` | RTL of `060bc6b`, before `chest_core` had the port, with the testbench of `31ea415` | `FAIL loop worst register 0, simulation 229 cycles` |
| `trace_capture` | `trace_slot` arm with `expect trace_capture 2 3` and 1,024 words read (testbench of `facad3e`) | trigger register, all 294,912 SDRAM words and all 3,072 words read reported as different, 3 failures |
| ring wrap | stop position 6 expected | `AssertionError: stop position 5` |

| Loop worst register | Commit `060bc6b` | Commit `afd94c3` |
|---|---|---|
| Register `000D` over RGMII | 0 | 229 |
| Simulation figure | 229 | 229 |
| Scenario | fails | passes |

## Not checked

* Ring slots past the stop position are not checked to be untouched.
* The trace FIFO level is not watched. The lost flag and the words are the
  only evidence that the SDRAM keeps up.
* The immediate trigger, a capture during a domain reset, and a post-trigger
  count above 1 are covered only in the host testbench.
* Scenarios other than the trace scenarios do not judge the SDRAM model's
  timing errors.
* `trace_beam` took 1,990 s against the 3,000 s limit of the scenario rule.
  With `make top-scenarios` on eight jobs of a busy machine, the full-read
  runs may reach that limit.
