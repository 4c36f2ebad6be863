# 08: forwarded clock phase at the input link

The top-level scenario `clock-centred` puts the forwarded clock 1 ns after
the data edges. The input link trained, then dropped every slot on CRC
errors. The cause was in the simulation, not in `link_rx`, and no RTL was
changed. After the fixes below the link trains and runs bit-exact at every
phase we swept, with and without 1 ns of pair skew.

## Cause

The far-end source `lvds_source` drove each pin after `#(skew_ps[d])`. For
an unskewed pair that is a run-time `#0`, and Verilator shows a change made
after a run-time `#0` to edge-triggered processes only at the next time step
with any activity. In `clock-centred` every pair is unskewed, so DELAYF saw
each data edge at the next event anywhere in the design: an edge of one of
the other clocks, or at the latest the forwarded clock edge 1 ns later. The
data edges therefore moved by 0 to 1 ns with the phase of unrelated clocks,
and a centre found in training was wrong a few microseconds later. At 500 ps
the spread is half as wide, which is why the default phase passed. We did
not trace why lanes 2, 9, 14 and 15 were the ones that failed.

The two cell models had faults of their own, from the same scheduler.
IDDRX2F noted data changes in `always @(D)`, a level-sensitive block whose
body reads no signal. Verilator runs such a block as combinational logic, so
it never ran and the setup and hold window never fired (every lane reported
0 window violations). DELAYF used `always @(A) Z <= #(delay_ns) A`, whose
right side Verilator reads when the delay ends, so above one bit of delay
(tap 80) a one-bit pulse was lost. Neither broke `clock-centred` by itself
(table below), but training saw eyes of zero width and no run showed margin.

A scratch probe of one lane driven like the old source, DELAYF at setting 3
(75 ps), clock 1 ns after the data: the pin changed at 3,038,000 ps and the DELAYF output
at 3,039,075 ps, 75 ps after the forwarded clock edge instead of 75 ps after
the pin.

```
slots sent 2: 0 good, 2 dropped, 0 missing, 0 bad; input link CRC 2, frame 2
lane 0: delay setting 5, window violations 0
```

The first line is `clock-centred` on the tree of commit `cbd89ab`, the second the first
forms of the models with the fixed source, where the window never fired.

## Fix

- `lvds_source` skips a zero delay and drives the pin at once (`3bfe152`).
- IDDRX2F and DELAYF use edge-triggered processes only. DELAYF forks one
  process per edge of `A` that holds the value and delay of that edge, and
  IDDRX2F samples at the edge and judges the window 1 ps after the hold time,
  so a change exactly at the hold time is not raced (`4a53fef`).
- The IDDRX2F window is the speed grade 7 setup and hold of the Trellis
  database, 365 and 55 ps, in place of an assumed 150 and 150 ps
  (`c337f65`). The input link budget already used these figures.

The behaviour that the models describe (128 taps, 25 ps nominal step, a
step on the falling edge of `MOVE`, `LOADN` reloading `DEL_VALUE`, `Q0` the
earliest sample) was not changed against the ECP5 and ECP5-5G High-Speed I/O
Interface technical note. Only the way they simulate changed.

| Models | Source | `clock-centred` | Trained taps |
|---|---|---|---|
| first forms | zero delays as `#0` | fail, 0 of 2 slots, CRC 2, frame 2 (`cbd89ab`) | data 73, frame 5 |
| edge-triggered, window 365/55 | zero delays as `#0` | fail, 0 of 2 slots, CRC 3 | all 74 |
| first forms | zero delays skipped | pass, 2 of 2 slots | all 5 |
| edge-triggered, window 365/55 | zero delays skipped | pass, 2 of 2 slots (`1597cbc`) | all 74 |

The two middle rows were built from the working tree of the time, with the
source or the two models replaced by their earlier versions, so they name no
commit. That working tree also held uncommitted testbench changes of other
work.

## Sweep at the pins

`make top-phase TB=build/tb TB_JOBS=4` in a clean export of commit
`1597cbc`, two slots a scenario. Skew is spread evenly over the data pairs
from 0 (pair 0) to 1,000 ps (pair 15), and the frame pair has none. Trained
taps are given for pairs 0 to 15 and then the frame pair. Wall times are on
a machine with a load of 22 to 55 on 15 cores.

| Phase ps | Skew ps | Trained taps | Slots good | Result | Wall s |
|---|---|---|---|---|---|
| 0 | 0 | all 34 | 2 of 2 | pass | 196 |
| 0 | 1,000 | 34 31 28 26 23 20 18 15 12 10 7 4 2 79 76 74, frame 34 | 2 of 2 | pass | 431 |
| 250 | 0 | all 44 | 2 of 2 | pass | 208 |
| 250 | 1,000 | 44 41 38 36 33 30 28 25 22 20 17 14 12 9 6 4, frame 44 | 2 of 2 | pass | 449 |
| 500 | 0 | all 54 | 2 of 2 | pass | 197 |
| 500 | 1,000 | 54 51 48 46 43 40 38 35 32 30 27 24 22 19 16 14, frame 54 | 2 of 2 | pass | 451 |
| 750 | 0 | all 64 | 2 of 2 | pass | 205 |
| 750 | 1,000 | 64 61 58 56 53 50 48 45 42 40 37 34 32 29 26 24, frame 64 | 2 of 2 | pass | 458 |
| 1,000 (`clock-centred`) | 0 | all 74 | 2 of 2 | pass | 207 |
| 1,000 | 1,000 | 74 71 68 66 63 60 58 55 52 50 47 44 42 39 36 34, frame 74 | 2 of 2 | pass | 395 |
| 1,250 | 0 | all 4 | 2 of 2 | pass | 201 |
| 1,250 | 1,000 | 4 1 78 76 73 70 68 65 62 60 57 54 52 49 46 44, frame 4 | 2 of 2 | pass | 418 |
| 1,500 | 0 | all 14 | 2 of 2 | pass | 162 |
| 1,500 | 1,000 | 14 11 8 6 3 0 78 75 72 70 67 64 62 59 56 54, frame 14 | 2 of 2 | pass | 336 |
| 1,750 | 0 | all 24 | 2 of 2 | pass | 168 |
| 1,750 | 1,000 | 24 21 18 16 13 10 8 5 2 0 77 74 72 69 66 64, frame 24 | 2 of 2 | pass | 272 |

Every slot was bit-exact, with no CRC or frame error. The taps match the
budget's rule (centre half a bit from the window, which sits 155 ps before
the sampling edge). Where a row wraps from tap 0 to 79, the pairs on either
side read their words one bit apart. `clock-centred` and `phase_1250_skew`
joined the CI set.

## Lanes alone

`make lanes-phase TB=build/tb TB_JOBS=3` in the same export runs
`tb_ingress_lanes` at every 25 ps of phase with no, even and random skew, at
DELAYF steps of 20, 25 and 30 ps.

| Step ps | Checks | Result | Wall s |
|---|---|---|---|
| 20 | 12,480 | pass | 211 |
| 25 | 12,480 | pass | 223 |
| 30 | 12,480 | pass | 229 |

Every case aligned on its first scan, 37.2 µs after the reset (45.3 µs for
the first case, which includes the clock monitor's hold). The largest trained
tap was 79 at 20 and 25 ps a step and 66 at 30 ps.

Run from the working tree at 250 ps steps, the same testbench failed with
the first forms of the models (408 checks, no pair saw a window in its scan)
and with a bug planted in the word select, offset -1 read as 0 (7 checks,
pairs with every word wrong).

## Not checked

- The DELAYF step at speed grade 7: the Trellis database has no DELAYF
  entry and we found no data sheet figure, so 20 to 30 ps stays assumed.
  When the scan sees one edge only, half a bit is taken as 40 taps, which is
  200 ps off centre at 20 or 30 ps a step. The input link budget still
  counts 40 ps for centre placement.
- `sdram_model` delays its clock with `always @(clk) clk_seen <=
  #(CLK_DELAY) clk`, the form that lost pulses in DELAYF. It holds only while
  the delay stays below half a clock period, and was not changed.
- The top-level sweep runs two slots a scenario, with no drift between
  training and traffic.
- Only the CI set was run besides the sweeps: `make sim-short TB=build/tb
  TB_JOBS=4` in the same export passed, unit tests 12 of 12 and top-level
  runs 7 of 7 (`clock-centred` 123 s and `phase_1250_skew` 195 s, against
  431 s for `reset-link-tx`, the longest of the set). The other top-level
  and link scenarios were not rerun with the new models.
