# 28: release run of release 2.1

`make release` ran once in a clean clone of `231fe59` with an empty
`build/` of its own and an empty HOME, from 13:28 UTC on 2026-12-22. The
RTL of that commit last changed in `8e0c7c7`. On the same machine ran
out-of-context runs of six units (run 27), from 16:40 to 17:05 a test build
and run of the top-level testbench, and from 17:14 to 17:42 `.ci/run` in
another clone.

Every part but the 1,000-slot run at the pins passed. That run was still
going when this record was written, at 17:55 UTC, with 586 of its 1,000
slots reported good at the sink and no fault. At the rate it kept once the other parts had finished, 135 slots an hour
(9 slots in 240 s at 16:31), it needs about 7.4 hours in all, against
3 h 59 min for release 2.0 on another machine (run 24),
so it ends after the hours in which this release could be recorded. The
release run has therefore not printed its summary line, and `top-full` is
an unrun test of release 2.1 (README, known issues).

| Part | Result |
|---|---|
| CI (`make test`) | 7 of 7: lint, pins (108), pytest (104), sim-short (unit 22 of 22, top-level 8 of 8), synth, pack, planted bugs (10 rows: 8 caught, 2 equivalent with their reasons) |
| Murphi models | `link_credit` (4,853,988 states) and `link_rx_pipe` (40,434 states) pass, and all 12 bad variants are caught |
| model report | 40 points, no miss, figures equal to `runs/model-accuracy.md` |
| `top-scenarios` | 55 of 55, `trace_fifo_full` (116 checks) among them |
| `trace-core-reset` | 17 of 17 |
| `core-full` | 1,000 slots with window 60,23 and the data mode on, 49,410,000 output words of 49,410,000, every slot within 98,306 cycles, loop worst 229, figure latency worst 288 in both engines, 12 checks, 3,065 s |
| `xcheck` | 11 checks, 200,780 core cycles, no unknown control output, 4,505 s |
| netlist runs | the three transforms (3 checks each), the `DP16KD` model (14 checks) and its planted half swap, which fails 9 of 14 as it must, `chest_core` one slot (8 checks), `proto_top` two slots bit-exact at the pins (6 checks) |
| planted-fault runs | `tb-host-request-planted` 7 of 7 fail their named check; `tb-format-overfill` fails on `figure_room` at 33 records held; `link-overrun-planted` fails in both link models |
| coverage | 99.0 % of 2,909 line points (29 unhit, 41 excluded), and 98.8 % of the 346 line points in lines changed since the release 1.0 RTL `cf14b4e` (4 unhit), against 90 % for each |
| `pnr-seeds` | all four seeds meet every clock, setup and hold (below) |
| `crossings-seeds` | every crossing listed (33 rows), synchronized and inside its bound on seeds 3, 1, 2 and 4 |
| `bit` | packs from seed 3, 1,593,109 bytes, SHA-256 `605105b0d9f40b68…` |
| `top-full` | not finished (above) |

The unit runs that this release added are in the 22 of `sim-short`:
`tb-host-request` (every request once and in order under random stalls),
`tb-format` (a figure FIFO held at 33 records), `tb-engine-figure-worst`
(figure latency 288 cycles, the worst case that the specification derives
inside an engine) and `tb-link-overrun` (48 blocks outstanding against a
sink of 16, 32 overruns counted).

## Seeds

| Seed | Wire length placed | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 563,669 | 3,684 | 5,520 | 70.23 | 154.44 | 167.64 | 155.16 | 221.78 | 1.53 |
| 1 | 567,216 | 5,107 | 6,996 | 69.42 | 149.70 | 179.89 | 165.48 | 211.55 | 1.32 |
| 2 | 562,814 | 2,873 | 4,596 | 72.66 | 151.26 | 173.43 | 165.45 | 217.34 | 1.39 |
| 4 | 604,720 | 7,734 | 9,220 | 71.36 | 150.35 | 190.73 | 147.67 | 211.55 | 1.23 |

Frequencies are in MHz against 50 MHz for `core_clk` and 125 MHz for the
others. No seed has a hold violation. The four seeds ran side by side with
the simulations of the release run, so the run times are longer than in
run 24. The same four seeds of the same commit, run in another clone on
another machine, gave the same wire lengths and the same frequencies to the
hundredth of a MHz. Synthesis: 58,917 LUTs, 44,746 flip-flops; the pack puts
the design at 68,213 of 83,640 logic cells (81.6 %) and 121 of 156
multipliers (seed 3).

![](placement.png)

## Before and after

Setup slack in ns, release 2.0 (run 24, `ac049d1`) against release 2.1
(here). The request path is the worst endpoint of the SDRAM request skid
and register (`flow/endpoints.py routed.sdf --clock sdram_clk_int --period 8
--under u_host.u_request`, `u_host.u_req_skid` in run 24).

| Seed | core_clk 2.0 | core_clk 2.1 | link_rx_clk 2.0 | link_rx_clk 2.1 | link_tx_clk 2.0 | link_tx_clk 2.1 | sdram_clk 2.0 | sdram_clk 2.1 | request path 2.0 | request path 2.1 | rgmii_rxc 2.0 | rgmii_rxc 2.1 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 1.63 | 5.76 | 1.32 | 1.53 | 2.21 | 2.03 | 0.67 | 1.55 | 0.67 | 1.55 | 3.68 | 3.49 |
| 1 | 0.61 | 5.60 | 1.29 | 1.32 | 2.47 | 2.44 | 1.15 | 1.96 | 1.27 | 2.39 | 3.13 | 3.27 |
| 2 | 1.79 | 6.24 | 1.33 | 1.39 | 2.38 | 2.23 | -0.27 | 1.96 | -0.27 | 3.38 | 3.64 | 3.40 |
| 4 | 1.76 | 5.99 | 1.52 | 1.35 | 2.30 | 2.76 | 0.22 | 1.23 | 0.22 | 2.90 | 3.67 | 3.27 |

Release 2.0 figures are nextpnr's slack, or the period less the period of
its frequency where run 24 gives only the frequency. `core_clk` keeps
5.60 to 6.24 ns on every seed (69.42 to 72.66 MHz), against the aim of
2 ns. `sdram_clk` keeps 1.23 to 1.96 ns. The request path, the worst `sdram_clk`
path of seeds 2, 3 and 4 in run 24, keeps 1.55 to 3.38 ns and is the worst
only on seed 3.

Worst path of each clock that release 2.1 set out to move:

| Seed | core_clk 2.0 | core_clk 2.1 | sdram_clk 2.1 |
|---|---|---|---|
| 3 | register read, `u_host.u_cmd.bus_addr` to `u_host.u_regs.bus_rdata`, 18.37 ns | the least-squares valid (`u_core.u_ls.ls_valid`) into the trace FIFO's write pointer (`u_trace.u_fifo_ctrl.wr_gray`), 14.24 ns | the request register's `held` into the request skid's output word, 6.45 ns |
| 1 | register read word `u_host.u_regs.bus_rdata` | beam 2's least-squares skid (`out_ready`) into the trace FIFO's RAM, 14.41 ns | the controller's `is_open` into its first skid's `out_ready`, 6.04 ns |
| 2 | register read word `u_host.u_regs.bus_rdata` | the register bus valid into `u_host.u_regs.core_busy`, 13.76 ns | the trace FIFO's synchronized write pointer into `rd_gray_q`, 6.04 ns |
| 4 | register read word `u_host.u_regs.bus_rdata` | a filter's pilot pointer (`u_ff.pointer_jj`) into `pilot_raddr`, 14.01 ns | the trace FIFO's read pointer (`rd_gray_q`, one bit into the next), 6.77 ns |

In run 24 the ten worst `core_clk` endpoints of every seed were bits of the
register read word (run 26). Here the worst endpoint of each of the ten
worst units (`endpoints.md` of each seed), in ns of slack:

| Unit | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| trace FIFO write (`u_host.u_trace.u_fifo_ctrl`, `u_fifo_ram`) | 5.76 | 5.59 | 6.78 | 6.50 |
| register file (`u_host.u_regs`) | 6.27 | 5.70 | 6.24 | 7.27 |
| filters (`u_ff`, pilot read address) | 6.35 | 6.65 | 6.71 | 5.99 |
| trace status (`u_host.u_trace`) | 6.56 | 6.27 | 6.30 | 6.43 |
| host command (`u_host.u_cmd`) | 6.85 | 6.91 | | |
| filter lanes (`u_lane.k1`, one hop from the coefficients) | 7.25 | 6.61 | 6.92 | 7.38 |
| group scan of the trace trigger (`g_scan`) | | 7.06 | 6.59 | 7.20 |

An empty cell means the unit was not among that seed's ten worst. The
pilot count of the beam transforms and the threshold product of
`noise_select` are among none of them.

The worst `link_rx_clk` path is the lowest margin of the design on every
seed, 1.23 to 1.53 ns across clocks: a lane's `edge_found` into its
`delay_step_in` on seeds 3, 2 and 4 (6.47 to 6.65 ns, a carry chain), and a
lane word into the deframer's CRC on seed 1 (6.68 ns). Release 2.1 did not
change the input link.

## Growth against release 1.1

Per-unit synthesis of this run (`flow/utilization.py`, LUT counted as LUT4
plus two per CCU2C), against runs 21 and 22. Those runs did not list
`host_top`, so its row has no earlier figure:

| Unit | LUT 1.1 | LUT 2.0 | LUT 2.1 | FF 2.1 | LUTRAM 2.1 | MULT 2.1 |
|---|---|---|---|---|---|---|
| delay_engine (2) | 16,537 | 19,026 | 18,448 | 14,468 | 272 | 40 |
| noise_select | 5,790 | 5,791 | 5,757 | 4,223 | 0 | 5 |
| out_format | 528 | 689 | 688 | 337 | 28 | 0 |
| chest_skid (19) | 1,343 | 1,357 | 1,357 | 2,467 | 0 | 0 |
| host_top | | | 4,206 | 2,638 | 38 | 0 |
| design | 57,215 | 59,776 | 58,917 | 44,746 | 861 | 121 |

The engines and the selection logic (`delay_engine` twice and
`noise_select`) grow by 1,878 LUTs against release 1.1 (8.4 %), against
2,490 (11.2 %) in release 2.0, so they are now under the estimate of a
tenth. An engine is 289 LUTs smaller than in release 2.0, most of it the
figure unit in its shared form (738 LUTs instead of 997).

## Not run

- `top-full` did not finish (above).
- The DELAYF step and the board: nothing here was loaded on a board.
- `top-phase` and `lanes-phase` are not part of the release target; the
  16 phase cases run among the 55 scenarios.
