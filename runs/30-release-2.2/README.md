# 30: release run of release 2.2

`make release` ran once in a clean clone of `d2ed965`, the commit whose RTL
last changed, with an empty `build/` of its own, from 10:33 UTC on
2026-12-23. On the same machine ran, from 13:08, `.ci/run` in a clean clone
of `92fd259` (this RTL, with run 29's record) with an empty HOME, which
passed 7 of 7 in 22 min 14 s.

An earlier release run of `47d4ccc`, on a machine that has since been
replaced and whose logs went with it, failed two parts: the four-state run
did not compile, because Icarus has no `inside` operator and wants a cast
on an enum ternary (`a7e834a`, `d2ed965`), and line coverage failed on the
directed host test, which still expected a response for the frame whose
read an SDRAM reset cuts (`f030f78`). Both are mended in the RTL and tests
run here.

Every part but the 1,000-slot run at the pins passed. That run was still
going when this record was written, at 15:38 UTC, with 729 of its 1,000
slots reported good at the sink and no fault. It kept 110 to 155 slots an
hour (about 155 beside the simulations, 150 from 438 at 13:33 to 450 at
13:38 with nothing else running, 110 from 670 at 15:06 to 728 at 15:38),
about 146 an hour on average, so it needs about 7 hours in all and ends
after the hours in which this release could be recorded. The
release run has therefore not printed its summary line, and `top-full` is
an unfinished test of release 2.2 (README, known issues).

| Part | Result |
|---|---|
| CI (`make test`) | 7 of 7: lint, pins (108), pytest (126), sim-short (unit 24 of 24, top-level 8 of 8), synth, pack, planted bugs (10 rows: 8 caught, 2 equivalent with their reasons) |
| Murphi models | `link_credit` (4,853,988 states) and `link_rx_pipe` (90,864 states) pass, and all 14 bad variants are caught (16 of 16) |
| model report | figures equal to `runs/model-accuracy.md` |
| `top-scenarios` | 65 of 65, the ten scenarios of the release 2.2 defects among them |
| `trace-core-reset` | 17 of 17 |
| `core-full` | 1,000 slots with window 60,23 and the data mode on, 49,410,000 output words of 49,410,000, every slot within 98,306 cycles, loop worst 229, figure latency worst 288 in both engines, 12 checks, 2,204 s |
| `xcheck` | 11 checks, 200,780 core cycles, no unknown control output, 3,722 s |
| netlist runs | the three transforms (3 checks each), the `DP16KD` model (14 checks) and its planted half swap, which fails as it must, `chest_core` one slot (8 checks), `proto_top` two slots bit-exact at the pins (6 checks) |
| planted-fault runs | `tb-host-request-planted` 7 of 7 fail their named check; `tb-format-overfill` fails on `figure_room`; `link-overrun-planted` fails in both link models; `tb-sdram-ctrl-planted` stops on the DQ contention assertion; `credit_nohunt` fails as it must |
| coverage | 99.0 % of 2,948 line points (30 unhit, 41 excluded), and 97.5 % of the 400 line points in lines changed since the release 1.0 RTL `cf14b4e` (10 unhit), against 90 % for each |
| `pnr-seeds` | all four seeds meet every clock, setup and hold (below) |
| `crossings-seeds` | every crossing listed (33 rows), synchronized and inside its bound on seeds 3, 1, 2 and 4 |
| `dq-enable-seeds` | the DQ output enable within its 12.86 ns bound on all four seeds, worst 9.68 ns (below) |
| `dq-enable-planted` | seed 3 misses the 4.86 ns bound of an enable that rises with the data by 4.31 ns, as it must |
| `bit` | packs from seed 3, 1,598,194 bytes, SHA-256 `7da4e8ab012833a2…` |
| `top-full` | not finished, 729 of 1,000 slots good at 15:38 UTC (above) |

The ten scenarios and the host tests that release 2.2 adds failed on
release 2.1 (run 29): `fault_crc_slot_start`, `fault_gap_slot_start`,
`fault_resync_slot_start`, `host_retrain_mid_slot`, `far_end_fault_10`,
`_57` and `_110`, `far_end_silent_3500ns`, `_5us` and `_6500ns` among the
65 scenarios (14 to 16 checks each, no failure), and
`tests/host/test_host_frame_slots.py` (12 tests) among the 126 of pytest.

## Seeds

| Seed | Wire length placed | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 570,272 | 5,693 | 7,351 | 69.62 | 151.56 | 190.29 | 139.65 | 219.93 | 0.84 |
| 1 | 574,340 | 2,273 | 3,882 | 74.11 | 148.17 | 177.97 | 131.94 | 222.22 | 0.42 |
| 2 | 563,855 | 2,569 | 4,110 | 61.01 | 156.76 | 179.31 | 143.82 | 222.82 | 1.05 |
| 4 | 580,346 | 2,992 | 4,865 | 65.57 | 147.71 | 180.54 | 141.48 | 224.82 | 0.93 |

Frequencies are in MHz against 50 MHz for `core_clk` and 125 MHz for the
others. No seed has a hold violation. The four seeds ran side by side with
the simulations of the release run and the 1,000-slot run. Synthesis:
58,968 LUTs, 44,757 flip-flops; the pack puts the design at 68,264 of
83,640 logic cells (81.6 %), 98 of 208 block RAMs and 121 of 156
multipliers (seed 3).

![](placement.png)

## Before and after

Setup slack in ns, release 2.1 (run 28, `231fe59`) against release 2.2
(here). The request path is the worst endpoint of the SDRAM request skid
and register (`flow/endpoints.py routed.sdf --clock sdram_clk_int --period 8
--under u_host.u_request`).

| Seed | core_clk 2.1 | core_clk 2.2 | link_rx_clk 2.1 | link_rx_clk 2.2 | link_tx_clk 2.1 | link_tx_clk 2.2 | sdram_clk 2.1 | sdram_clk 2.2 | request path 2.1 | request path 2.2 | rgmii_rxc 2.1 | rgmii_rxc 2.2 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 5.76 | 5.64 | 1.53 | 1.40 | 2.03 | 2.74 | 1.55 | 0.84 | 1.55 | 1.11 | 3.49 | 3.45 |
| 1 | 5.60 | 6.51 | 1.32 | 1.25 | 2.44 | 2.38 | 1.96 | 0.42 | 2.39 | 1.31 | 3.27 | 3.50 |
| 2 | 6.24 | 3.61 | 1.39 | 1.62 | 2.23 | 2.42 | 1.96 | 1.05 | 3.38 | 1.46 | 3.40 | 3.51 |
| 4 | 5.99 | 4.75 | 1.35 | 1.23 | 2.76 | 2.46 | 1.23 | 0.93 | 2.90 | 0.93 | 3.27 | 3.55 |

Every clock is met on every seed, but two margins fell. `sdram_clk` keeps
0.42 to 1.05 ns against 1.23 to 1.96 ns in release 2.1. Its worst path is
the controller's `is_open` into its first skid's spare word on seed 1
(7.58 ns), the trace FIFO's read pointer (`rd_gray_q`, one bit into the
next, 7.16 ns) on seed 3, the trace FIFO's synchronized write pointer into
`rd_gray_q` on seed 2 (6.95 ns) and the request register's `held` into the
request skid's spare word on seed 4 (7.07 ns). Release 2.2 changes
`sdram_ctrl` (the DQ enable a cycle early) but none of those paths' logic,
so the fall is taken to come from a placement that moved; it was not
traced further. `core_clk` keeps 3.61 to 6.51 ns (61.01 to 74.11 MHz),
against 5.60 to 6.24 ns; on seed 2 its worst path runs from beam 2's
least-squares skid (`out_ready`) into the trace FIFO's RAM (16.39 ns), on
seed 4 from the trace trigger's group scan (`scan_beam`) into its
`group_valid` (15.25 ns), on seed 3 from the register bus valid into
`u_host.u_regs.core_busy` (14.36 ns) and on seed 1 from beam 1's
least-squares skid into the trace FIFO's RAM (13.49 ns). None of them is in
a unit that release 2.2 changed.

The worst `link_rx_clk` path is still a lane's `edge_found` into its
`delay_step_in` on every seed (6.38 to 6.77 ns, a carry chain), not the
mended deframer or training sequencer; `link_rx_clk` keeps 1.23 to 1.62 ns.
The worst `link_tx_clk` path runs into the framer's `tx_word` on seeds 1
and 2 (5.62 and 5.58 ns) and into the credit receiver on seed 4.

## DQ output enable

`flow/dq_enable.py` on each routed seed, against the bound of 12.86 ns for
an enable that rises a cycle before the first write word (interface timing
budgets, SDRAM):

| Seed | Worst pin | Worst ns | Best ns | Margin ns |
|---|---|---|---|---|
| 3 | `sdram_dq[31]` | 9.17 | 5.00 | 3.69 |
| 1 | `sdram_dq[22]` | 9.54 | 5.71 | 3.32 |
| 2 | `sdram_dq[28]` | 9.68 | 6.02 | 3.18 |
| 4 | `sdram_dq[23]` | 9.48 | 5.27 | 3.38 |

Against the 4.86 ns of an enable that rises with the data, as in release
2.1, every seed would miss by 4.3 to 4.8 ns.

## Growth against release 1.1

Per-unit synthesis of this run (`flow/utilization.py`, LUT counted as LUT4
plus two per CCU2C), against runs 21, 22 and 28:

| Unit | LUT 1.1 | LUT 2.0 | LUT 2.1 | LUT 2.2 | FF 2.2 |
|---|---|---|---|---|---|
| delay_engine (2) | 16,537 | 19,026 | 18,448 | 18,448 | 14,468 |
| noise_select | 5,790 | 5,791 | 5,757 | 5,761 | 4,223 |
| host_top | | | 4,206 | 4,211 | 2,640 |
| link_rx | | | | 4,213 | 2,929 |
| link_tx | | | | 1,124 | 485 |
| design | 57,215 | 59,776 | 58,917 | 58,968 | 44,757 |

The engines and the selection logic grow by 1,882 LUTs against release 1.1
(8.4 %), under the estimate of a tenth. Runs 21 to 28 did not list the
links.

## Mended units out of context

After the release's other parts had finished, `make ooc UNIT=... SEED=3` in
the same clone, against a third above the unit's clock:

| Unit | Aim MHz | Fmax MHz | Slack ns | Run 29 MHz |
|---|---|---|---|---|
| `ingress_deframe` | 166.7 | 205.51 | 1.13 | 184.37 |
| `ingress_train` | 166.7 | 197.63 | 0.94 | 197.63 |
| `host_cmd` | 66.7 | 85.70 | 3.32 | 84.37 |
| `egress_framer` | 166.7 | 178.89 | 0.41 | 178.89 |

`ingress_deframe` and `host_cmd` changed after run 29 (`a7e834a`,
`d2ed965`); the other two did not, and give the same figures.

## Not run

- `top-full` did not finish (above).
- Nothing here was loaded on a board, and the DELAYF step stays assumed.
- `top-phase` and `lanes-phase` are not part of the release target; the
  16 phase cases run among the 65 scenarios.
