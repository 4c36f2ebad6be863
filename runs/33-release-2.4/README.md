# 33: release run of release 2.4

Release 2.4 mends one defect of the input link's status counts. The core
side kept a three-stage copy of the link's event toggles (`u_events_core`
and `toggles_last` in `link_rx`) on the estimator's reset, while the
toggles on `link_rx_clk` are cleared only by the input link's reset. After
an estimator soft reset alone the copy restarted at 0, and `running_core`,
which also takes the estimator's reset but crosses in two stages, was
already high when the toggles arrived. Every toggle that stood at 1 was
then counted again, so a kind with an odd number of events since the input
link's last reset moved by one at the reset. A resync toggle at 1 raised a
fault as well.

`30948fb` moves the copy onto the board and lock reset that the counters
take. The running flag that gates the count could not simply keep the
estimator's reset, because it is low while the estimator is held and an
event in that time would be lost, so it gets a two-stage synchronizer of its
own on the same reset (`u_running_events`). It still crosses a stage ahead
of the toggles, so a reset of the input link shows as not running before
its toggles clear. The fault's falling-edge term and the other status
levels keep the estimator's reset. The crossing table of the clock and
reset plan lists the new synchronizer with the toggles.

`make release` ran once in a clean clone of `e4afb8e`, whose RTL is that of
`30948fb`, with an empty `build/` of its own, from 17:53 UTC on 2026-12-24.
From 17:19 a 1,000-slot run at the pins (`make top-full`) ran in a clean
clone of `30948fb`.

## Seen to fail before the mend

Each new scenario ran on `50b01d0` (the RTL of release 2.3) in a clean
clone with the scenario files of `e4afb8e`, and on the mended RTL in the
working tree of `30948fb` and again in the release run. The two runs of
run 32 were on `c072fa0`, whose RTL is that of release 2.3. The held cases
force the estimator's reset input for 20 µs from the testbench
(`reset_domain core_clk`), because a soft reset over the host port lasts
only 16 cycles.

| Scenario | What it does | 50b01d0 | 30948fb |
|---|---|---|---|
| `frame_error_core_reset` | a frame pattern error, then an estimator soft reset alone | frame 0 to 2, 12 passed, 1 failed (run 32) | 13 passed |
| `crc_error_core_reset` | three CRC errors, each in block 0 of a slot, then an estimator soft reset alone | CRC 0 to 4, 18 passed, 1 failed | 19 passed |
| `gap_core_reset` | three sequence gaps the same way, the reset in mid-slot | gaps 0 to 4, 15 passed, 1 failed | 16 passed |
| `frame_error_twice_core_held` | a frame pattern error, then a second one 10 µs into a 20 µs hold of the estimator's reset input | frame 0 to 1, 13 passed, 1 failed | 14 passed |
| `frame_error_core_held` | one frame pattern error inside such a hold | 15 passed | 15 passed |
| `frame_error_link_rx_core_reset` | the input link reset before the estimator's (CI) | 13 passed (run 32) | 13 passed |

```
FAIL input link crc moved by 4 (00000000 to 00000004), expected 3
FAIL input link gaps moved by 4 (00000003 to 00000443), expected 3
FAIL input link frame moved by 1 (00000000 to 00000001), expected 2
```

The gap check prints the whole of `0010`, whose gap field is bits 15:8.
One gap event moves that field by one: a copy of the scenario without the
reset, not committed, read `00000333` at the end. A single error inside the hold passes on
the old RTL too, because the toggle goes from 0 to 1 while the copy is
held at 0 and is seen once after the release. The second error in
`frame_error_twice_core_held` turns a toggle at 1 back to 0 inside the
hold, which the old copy never sees.

The aligned status, whose core side copy keeps the estimator's reset,
still falls for the length of an estimator reset while the link stays
aligned, so the CRC and gap scenarios do not check `alignment_lost`.

## Results

| Part | Result |
|---|---|
| CI (`make test`) | 7 of 7: lint, pins (108), pytest (126), sim-short (unit 25 of 25, top-level 9 of 9), synth, pack, planted bugs (10 rows: 8 caught, 2 equivalent with their reasons) |
| Murphi models | `link_credit` (4,853,988 states) and `link_rx_pipe` (90,864 states) pass, and all 14 bad variants are caught |
| model report | figures equal to `runs/model-accuracy.md` |
| `top-scenarios` | 71 of 71, the four new scenarios and `frame_error_core_reset` among them |
| `trace-core-reset` | 17 of 17 |
| `core-full` | 1,000 slots with window 60,23 and the data mode on, 49,410,000 output words of 49,410,000, every slot within 98,306 cycles, loop worst 229, figure latency worst 288, 12 checks, 2,863 s |
| `xcheck` | 11 checks, 200,780 core cycles, no unknown control output, 4,759 s |
| netlist runs | the three transforms (3 checks each), the `DP16KD` model (14 checks) and its planted half swap, which fails as it must, `chest_core` one slot (8 checks), `proto_top` two slots bit-exact at the pins (6 checks) |
| planted-fault runs | `tb-host-request-planted` 7 of 7 fail their named check; `tb-format-overfill` fails on `figure_room`; `link-overrun-planted` fails in both link models; `tb-sdram-ctrl-planted` stops on the DQ contention assertion; `credit_nohunt` fails as it must |
| coverage | 99.0 % of 2,947 line points (30 unhit, 41 excluded), and 97.5 % of the 407 line points in lines changed since the release 1.0 RTL `cf14b4e` (10 unhit), against 90 % for each; no known failure is listed |
| `pnr-seeds` | all four seeds meet every clock, setup and hold (below) |
| `crossings-seeds` | every crossing listed (33 rows), synchronized and inside its bound on seeds 3, 1, 2 and 4 |
| `dq-enable-seeds` | the DQ output enable within its 12.86 ns bound on all four seeds, worst 8.96 ns (below) |
| `dq-enable-planted` | seed 3 misses the 4.86 ns bound of an enable that rises with the data by 2.80 ns, as it must |
| `bit` | packs from seed 3, 1,600,189 bytes, SHA-256 `cdbcf0981240025a…` |
| `top-full` | not finished (below) |

Every part but `top-full` had finished by 21:06 UTC, and the release run
printed `release: failed: top-full`, because its own `top-full` had been
stopped.

## 1,000 slots at the pins

The release run's `top-full` was stopped at 18:27 UTC after 66 good slots,
so that it would not share the machine with the run in the clone of
`30948fb`, which had started 34 minutes sooner on the same RTL, testbench
and scenario. That run kept about 120 slots an hour while the release run's
simulations and seeds ran beside it, and 126 an hour from 21:37 to 22:07
UTC with the machine otherwise idle, so the whole run needs about 8 hours
here. At 22:37 UTC it had 661 of 1,000 slots good and no fault
(`slot 660 GOOD`, the last line of its log then). Release 2.3's run took 4 h 54 min
on the machine of run 31, where CI also ran about 1.5 times faster than on
this one (README, known issue 10).

## Seeds

| Seed | Wire length placed | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 586,955 | 2,722 | 4,416 | 61.76 | 153.28 | 178.60 | 153.96 | 210.08 | 1.48 |
| 1 | 573,667 | 3,307 | 4,840 | 69.98 | 150.08 | 166.42 | 146.35 | 221.88 | 1.17 |
| 2 | 581,016 | 2,362 | 4,178 | 69.18 | 155.74 | 178.13 | 170.53 | 211.64 | 1.58 |
| 4 | 573,448 | 3,355 | 5,032 | 70.47 | 153.05 | 168.80 | 158.20 | 225.63 | 1.47 |

Frequencies are in MHz against 50 MHz for `core_clk` and 125 MHz for the
others. No seed has a hold violation. The four seeds ran beside the
simulations of the release run and the 1,000-slot run. Synthesis: 58,967
LUTs, 44,759 flip-flops (`link_rx` 4,210 LUTs and 2,931 flip-flops against
4,213 and 2,929 in release 2.3); the pack puts the design at 68,263 of
83,640 logic cells (81.6 %), 98 of 208 block RAMs and 121 of 156
multipliers.

![](placement.png)

## Before and after

Setup slack in ns, release 2.3 (run 31, `484434c`) against release 2.4
(here).

| Seed | core_clk 2.3 | core_clk 2.4 | link_rx_clk 2.3 | link_rx_clk 2.4 | link_tx_clk 2.3 | link_tx_clk 2.4 | sdram_clk 2.3 | sdram_clk 2.4 | rgmii_rxc 2.3 | rgmii_rxc 2.4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 3.95 | 3.81 | 1.31 | 1.48 | 2.43 | 2.40 | 1.04 | 1.50 | 3.62 | 3.24 |
| 1 | 4.51 | 5.71 | 1.50 | 1.34 | 2.24 | 1.99 | 0.73 | 1.17 | 3.32 | 3.49 |
| 2 | 5.01 | 5.54 | 1.44 | 1.58 | 2.10 | 2.39 | 1.42 | 2.14 | 3.49 | 3.28 |
| 4 | 4.40 | 5.81 | 1.41 | 1.47 | 2.50 | 2.08 | 0.91 | 1.68 | 3.49 | 3.57 |

Only `link_rx` changed, by one two-stage synchronizer and the reset of
24 flip-flops. `core_clk` keeps 3.81 ns on seed 3, from a beam skid's
ready into the trace FIFO's block RAM (16.19 ns), and 5.54 to 5.81 ns on
the others. `link_rx_clk` keeps 1.34 to 1.58 ns on a lane's carry chain
from `edge_found` (seeds 3, 1 and 2) and from the deframer's aligned input
into the training check (seed 4). `sdram_clk` gains on every seed. Its worst
paths run from the trace FIFO's synchronized write pointer into its read
index (seeds 3 and 2), from the controller's open-row flag into its first
skid (seed 1) and into the request skid (seed 4).
None of these paths passes through the new synchronizer or the event
count, so the moves are those of a placement that changed.

## DQ output enable

| Seed | Worst pin | Worst ns | Best ns | Margin ns |
|---|---|---|---|---|
| 3 | `sdram_dq[31]` | 7.66 | 5.36 | 5.20 |
| 1 | `sdram_dq[30]` | 8.50 | 5.54 | 4.36 |
| 2 | `sdram_dq[30]` | 8.96 | 4.58 | 3.90 |
| 4 | `sdram_dq[28]` | 7.82 | 4.41 | 5.04 |

## CI

`.ci/run` in a clean clone of `e4afb8e` with an empty HOME passed 7 of 7
in 1,341 s (22 min 21 s), from 21:10 UTC, while the 1,000-slot run went on.
That is over the aim of 20 minutes (README, known issue 10).

## Not run

- `link_rx` cannot be placed out of context, because its DELAYF cells need
  top-level pins, so the new synchronizer was timed on the full device only.
- The overflow and training failure counts were not driven across an
  estimator reset. They take the same crossing as the CRC, frame and gap
  counts.
- The 1,000-slot run at the pins did not finish (above), and nothing here
  was loaded on a board.
- `top-phase` and `lanes-phase` are not part of the release target; the
  16 phase cases run among the 71 scenarios.
