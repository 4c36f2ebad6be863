# 17: release run of the RTL of cf14b4e

`make release` in a clean clone of commit `07e7473`, whose RTL is that of
`cf14b4e`: the input link's status copy of its domain reset now comes from
the link's own reset flip-flop, and a block that finds the input store held
in reset no longer counts as an overflow. The clone's `build/flow` was the
shared stage cache, and every other folder of `build/` started empty. The
release started at 01:22 UTC and ran the 1,000-slot run at the pins first,
beside CI and then the other parts at a lower priority.

## Results

| Part | Command | Commit | Result | Wall time |
|---|---|---|---|---|
| vectors | `make tb-vectors` | `07e7473` | unit, drop, top-level and transform cases written | about 1 min |
| CI | `make test` | `07e7473` | 7 checks passed (lint, pins, pytest, sim-short, synth, pack, mutation) | about 13 min |
| Murphi models | `make model` (`formal/`) | `07e7473` | 14 passed: both designs, every one of the 12 bad variants caught (largest 11,538,336 states, 145 s) | |
| model accuracy | `make model` (`python3 -m model.report`) | `07e7473` | 40 points, 0 misses, figures equal to those committed; `runs/model-accuracy.md` now names `07e7473` | |
| every top-level scenario | `make top-scenarios` | `07e7473` | 46 of 46 pass, every slot bit-exact or dropped with its flag as the scenario expects, the 16 phase cases and the trace scenarios included | beside the other parts |
| 1,000 slots through `chest_core` | `make core-full` | `07e7473` | pass, 1,000 slots, 49,282,000 words, worst slot 98,306 cycles, loop worst 229 cycles | 793 s |
| 1,000 slots at the pins | `make top-full` | `07e7473` | pass, 1,000 of 1,000 slots bit-exact, one every 2.0000 ms (longest gap 2.0000 ms), 1,577.02 Mb/s, worst slot 99,071 core cycles at the core input, loop worst 230 cycles, 386,000 blocks at the sink with no fault, no retraining | 16,854 s (4 h 41 min, 119 µs/s) |
| four-state run | `make xcheck` | `07e7473` | pass, 202,987 core cycles after reset with no unknown control output, 6,973 register responses known, 11 checks | 3,083 s |
| netlist runs | `make netlist-fft netlist-smoke netlist-top` | `07e7473`, synthesis stage `44a6f799b84547f6` | all pass: the `DP16KD` model 8 checks, three transforms, `chest_core` one slot bit-exact (8 checks), `proto_top` two slots bit-exact at the pins (5 checks, loop worst 228) | 65 s and 604 s runs |
| line coverage | `make coverage` | `07e7473` | 99.1 % of 2,632 line points, 25 unhit, 41 excluded, 63 of 63 runs counted, passes the 90 % limit | |
| four seeds, HeAP at density 0.9 | `make pnr-seeds` | `07e7473` | failed: no seed finished routing (below) | seeds 1 to 3 stopped at 03:01, seed 4 timed out at 9,000 s |
| four seeds, HeAP at density 0.8 | `make pnr-seeds` in a clean clone with its own `build/` | `788f869` | seeds 3 and 1 meet every clock, setup and hold; seeds 2 and 4 still routing at about 11,000 s | seed 3 in 9,582 s, seed 1 in 11,875 s |
| seeds table | `python3 flow/timing.py --seeds 3 1 2 4 --committed 3` | `788f869` | seed 3 met (worst setup slack 0.06 ns), seed 1 met (0.82 ns), no hold violation; seeds 2 and 4 counted as not finished | |
| crossings | `make crossings-seeds SEED=3` | `788f869`, seeds 3 and 1 | both seeds pass: every crossing listed, synchronized as listed and inside its bound, 33 of 33 rows | about 1 min a seed |
| bitstream | `make bit SEED=3` | `788f869`, seed 3 | packs, 1,618,466 bytes, after `flow/timing.py` passed on the seed | 2 s |

The overflow fix was shown to matter with the scenario check that now reads
the counter. `cov_core_reset_output` with the `ingress_deframe.sv` of
`544a8dd` and the testbench of `07e7473` fails with `input link overflow
count 2` (10 checks passed, 1 failed, 231 s), and passes 11 of 11 on the
RTL of `cf14b4e`, as does `reset-core`.

## Place and route

The release's own `pnr-seeds` used the flow of `07e7473`: HeAP at its
default density limit of 0.9, parallel refinement, router1 and a time-out of
9,000 s. All four seeds placed, in 386 to 578 s of HeAP and wire lengths of
694,639 to 711,265, and none finished routing. Router1 brought the overused
wires down by 10 to 20 a second, much more slowly than on seed 2 of run 15,
the one seed that has finished so far, which had 22,000 left at 3,100 s:

| Seed | Overused wires at about 3,000 s of routing | Last figure | End |
|---|---|---|---|
| 1 | 102,444 | 86,240 at 3,890 s | stopped by hand |
| 2 | 97,841 | 88,564 at 3,802 s | stopped by hand |
| 3 | 99,531 | 90,016 at 3,728 s | stopped by hand |
| 4 | 84,338 | 35,621 at 7,921 s | timed out at 9,000 s |

Seeds 1, 2 and 3 were stopped at 03:01 UTC, on course for the time-out,
to give their cores to the run below and keep `top-full` at full speed. Seed
4 ran on and timed out. `make bit` then started seed 2 again, because its
stage had not passed, and that run was stopped too. Commit `6e825cb`
makes the release pack the bitstream only from a seed that finished. During
the run the nextpnr processes were reniced by hand from the simulations'
priority to normal, which `509d25f` now does in the recipe.

Counted in router iterations rather than seconds, these seeds were no
further on than the seeds of run 15 that did not finish, so the machine's
load does not explain them. Commit `788f869` spreads the cells further
(HeAP density limit 0.8) and allows four hours. `make pnr-seeds` on that commit ran in a
clean clone with a `build/` of its own, from its own synthesis of the same
RTL (the same stage key, `44a6f799b84547f6`).

| Seed | HeAP s | Wire length | Overused wires at 3,000 s of routing | End |
|---|---|---|---|---|
| 1 | 554 | 713,749 | 83,413 | routed at 10,753 s, stage done in 11,875 s |
| 2 | 579 | 700,312 | 97,028 | still routing, 10,538 left at 10,921 s |
| 3 | 587 | 692,713 | 81,079 | routed at 8,259 s, stage done in 9,582 s |
| 4 | 425 | 702,083 | 84,524 | still routing, 2,186 left at 11,077 s |

The wire lengths are within 1 % of the same seeds at density 0.9 (seed 3
gave 694,639 there), and the overuse fell at about the same rate, so the
density limit did not change the placement much. Router1 spends most of
its time on the last 30,000 overused wires, and the seeds differ by hours
there. We did not find what makes this design's routing converge so
slowly.

Seeds 3 and 1 meet every clock, setup and hold, read by `flow/timing.py`
from the post-route timing report:

| Clock (target MHz) | Run 15 seed 2 | Run 17 seed 3 (committed) | Run 17 seed 1 |
|---|---|---|---|
| core_clk (50) | 57.90 | 59.06 | 55.15 |
| link_rx_clk (125) | 149.45 | 153.92 | 149.90 |
| link_tx_clk (125) | 174.00 | 185.22 | 176.09 |
| sdram_clk (125) | 156.23 | 125.93 | 139.31 |
| rgmii_rxc (125) | 212.13 | 210.61 | 206.53 |
| ref_clk (25) | 264.41 | 290.28 | 278.01 |
| hold violations | 0 | 0 | 0 |

Worst path of each clock on seed 3:

| Clock | Path | Delay ns |
|---|---|---|
| core_clk | host command bus address to the register file's read data | 16.93 |
| sdram_clk | response FIFO write pointer to the first skid of the SDRAM controller | 7.94 |
| link_rx_clk | training edge count of lane 10, a carry chain into its own enable | 6.50 |
| link_tx_clk | framer word kind to the transmit word | 5.40 |
| rgmii_rxc | MAC receive slot flag to the store data | 4.75 |

`sdram_clk` keeps 0.06 ns. Its worst path is the same kind as in run 15
(6.40 ns there), from the Gray write pointer of the response FIFO to the
skid's spare register, and only the placement differs.
No reset path is among the worst paths of any clock. On seed 1 the worst
`core_clk` path is the same register read (18.13 ns) and the worst
`sdram_clk` path starts at the response FIFO's synchronized read pointer
(7.18 ns).

Since seed 3 finished first and seed 2 was still far from done,
`flow/seed` now names seed 3 (commit `2472165`). The placement picture
below and `doc/floorplan.rst` are from this run.

The crossing check passes on seeds 3 and 1 with the list of `cf14b4e`, in which
the status copy of the input link reset now comes from the link's own reset
flip-flop and belongs to the row of the domain resets for the status
register (2.33 ns against 20 ns). The routed figures of every row are in
the check's output of each run (`crossings.md`), with the retrain request
the tightest at 5.69 ns on seed 3 and 6.07 ns on seed 1, of 8.00 ns.

## Not met or not run

- Seeds 2 and 4 were still routing, after about 11,000 s, when the record
  was written, so the flow did not route every seed it was given within the
  time, and they count as not finished. The timing target itself, the
  committed seed and one other, is met by seeds 3 and 1.
- The release's own `pnr-seeds`, `crossings-seeds` and `bit` failed for the
  want of a routed seed, and `make release` ended with `failed: long-parts
  crossings-seeds bit`. Every other part passed.
- `make trace-core-reset` fails on this RTL (README known issue 4) and is in
  no release set.
- `xcheck-planted`, `netlist-stub`, the reset planted faults and the phase
  sweep with `+trace_lanes` were not run again; their earlier runs are named
  in `tests/README.md`.
- The bitstream was never loaded on a board.

![placement, seed 3](placement.png)

Colours as in run 02.
