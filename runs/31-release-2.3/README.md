# 31: release run of release 2.3

Release 2.3 mends one case that release 2.2 left in the output link framer.
When the framer took a new epoch on the CRC word of a block, and a credit
message naming that epoch arrived in that very cycle, the new epoch started
from the age of the message before it. In the take cycle `age` still
describes that earlier message, and the refresh branch compares the new
message with the old epoch, so neither counted it. The epoch then expired
about 240 cycles after the message that named it. With one message lost
after the take, only a message arriving exactly on time kept the epoch, and
one arriving a cycle later cost a resync request, a cut slot and another
epoch at the far end. `47181db` starts the epoch at age 0 when a valid
message in the take cycle names the epoch being taken. The other registered
flags of the framer were read against the same pattern and already hold
still in the cycle after a message or a take (output link note, sender
rules), so nothing else changed.

`make release` ran once in a clean clone of `484434c`, whose RTL is that of
`47181db`, with an empty `build/` of its own, from 18:45 UTC on 2026-12-23.
From 18:31 a second 1,000-slot run at the pins (`make top-full`) ran in a
clean clone of `47181db`, and from 20:58 `.ci/run` in a clean clone of
`484434c` with an empty HOME (below).

## Seen to fail on release 2.2

`tb-egress-framer` drives the framer on a modelled block store and gives it
the case cycle by cycle: 16 blocks outstanding with nothing freed, M0 in
cycle m freeing all 16, blocks 0 to 5 back to back (block 5's CRC word in
m+1560, checked), M12 naming the next epoch in m+1440 and M13 in m+1560.
Three variants follow: M14 and M15 lost, M14 lost, and M14 lost with M15 a
cycle late (m+1801). A fourth run with a silent far end must expire 361
cycles after the last message. With the testbench and its make target of
`484434c` on the RTL of `d2ed965`, in a clean clone:

```
  FAIL TWO_LOST: resync asked in cycle m+1802, 242 cycles after M13, within 360
  FAIL ONE_LOST_LATE: resync asked in cycle m+1802, 242 cycles after M13, within 360
  FAIL ONE_LOST_LATE: epoch expired, resync asked in cycle m+1802 (242 after M13), 1 slot cuts
egress_framer: FAILED (exit code 1; closing count 32945 passed, 7 failed)
```

and on `47181db` (and in this release run):

```
TWO_LOST: m=10048, take and M13 in m+1560, resync asked in m+1921, 361 cycles after M13
ONE_LOST: m=16792, take and M13 in m+1560, no resync asked up to m+2760
ONE_LOST_LATE: m=24136, take and M13 in m+1560, no resync asked up to m+2760
egress_framer: 32952 passed, 0 failed, 0.1 s
```

The silent run asks for resync 361 cycles after its last message on both.
The case was not built at the pins. The top-level far-end model sends its
messages on its own bit clock, so placing M13 on the take cycle would need
a scenario command that steers it.

## Results

| Part | Result |
|---|---|
| CI (`make test`) | 7 of 7: lint, pins (108), pytest (126), sim-short (unit 25 of 25 with `tb-egress-framer`, top-level 8 of 8), synth, pack, planted bugs (10 rows: 8 caught, 2 equivalent with their reasons) |
| Murphi models | `link_credit` (4,853,988 states) and `link_rx_pipe` (90,864 states) pass, and all 14 bad variants are caught (16 of 16) |
| model report | figures equal to `runs/model-accuracy.md` |
| `top-scenarios` | 65 of 65, the ten scenarios of the release 2.2 defects among them |
| `trace-core-reset` | 17 of 17 |
| `core-full` | 1,000 slots with window 60,23 and the data mode on, 49,410,000 output words of 49,410,000, every slot within 98,306 cycles, loop worst 229, figure latency worst 288 in both engines, 12 checks, 1,646 s |
| `xcheck` | 11 checks, 200,780 core cycles, no unknown control output, 2,675 s |
| netlist runs | the three transforms (3 checks each), the `DP16KD` model (14 checks) and its planted half swap, which fails as it must, `chest_core` one slot (8 checks), `proto_top` two slots bit-exact at the pins (6 checks) |
| planted-fault runs | `tb-host-request-planted` 7 of 7 fail their named check; `tb-format-overfill` fails on `figure_room`; `link-overrun-planted` fails in both link models; `tb-sdram-ctrl-planted` stops on the DQ contention assertion; `credit_nohunt` fails as it must |
| coverage | 99.0 % of 2,948 line points (30 unhit, 41 excluded), and 97.5 % of the 400 line points in lines changed since the release 1.0 RTL `cf14b4e` (10 unhit), against 90 % for each |
| `pnr-seeds` | all four seeds meet every clock, setup and hold (below) |
| `crossings-seeds` | every crossing listed (33 rows), synchronized and inside its bound on seeds 3, 1, 2 and 4 |
| `dq-enable-seeds` | the DQ output enable within its 12.86 ns bound on all four seeds, worst 9.73 ns (below) |
| `dq-enable-planted` | seed 3 misses the 4.86 ns bound of an enable that rises with the data by 3.71 ns, as it must |
| `bit` | packs from seed 3, 1,599,777 bytes, SHA-256 `f604896add5e6094…` |
| `top-full` | 1,000 of 1,000 slots bit-exact at the pins, 7 checks, 17,639 s (below) |

Every part but `top-full` had finished by 20:45 UTC.

## 1,000 slots at the pins

The release run's `top-full` finished at 23:41 UTC, and the release run
printed `release: failed: none`:

```
core input slot time worst 99071 cycles over 1000 slots
output 1000 slots, one every 2.0000 ms, longest gap 2.0000 ms, 1581.12 Mb/s
slots sent 1000: 1000 good, 0 dropped, 0 missing, 0 bad; input link CRC 0, frame 0
sink: 387000 blocks, 0 faults, 0 overruns; source: 0 trainings, 0 resyncs
top_full: 7 passed, 0 failed, 17638.9 s
```

The threshold loop worst is 230 cycles and the figure latency worst 288 in
both engines. It kept about 200 slots an hour, against about 146 in run 30
on the machine of that run. The second `top-full`, in a clean clone of
`47181db` from 18:31, printed the same five lines in 17,951 s.

## Seeds

| Seed | Wire length placed | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 583,419 | 2,403 | 3,292 | 62.32 | 149.45 | 179.47 | 143.66 | 228.47 | 1.04 |
| 1 | 602,860 | 3,166 | 4,151 | 64.55 | 153.92 | 173.52 | 137.55 | 213.77 | 0.73 |
| 2 | 582,468 | 2,966 | 3,991 | 66.70 | 152.35 | 169.46 | 151.93 | 221.63 | 1.42 |
| 4 | 574,295 | 1,741 | 2,623 | 64.10 | 151.68 | 181.75 | 141.04 | 221.68 | 0.91 |

Frequencies are in MHz against 50 MHz for `core_clk` and 125 MHz for the
others. No seed has a hold violation. The four seeds ran beside the
simulations of the release run and both 1,000-slot runs. Synthesis:
58,986 LUTs, 44,757 flip-flops (`link_tx` 1,142 LUTs against 1,124 in
release 2.2, every other unit unchanged); the pack puts the design at
68,282 of 83,640 logic cells (81.6 %), 98 of 208 block RAMs and 121 of 156
multipliers. The engines and the selection logic are unchanged, so their
growth stays 1,882 LUTs (8.4 %) over release 1.1.

![](placement.png)

## Before and after

Setup slack in ns, release 2.2 (run 30, `d2ed965`) against release 2.3
(here). The request path is the worst endpoint under `u_host.u_request`
(`flow/endpoints.py routed.sdf --clock sdram_clk_int --period 8 --under
u_host.u_request`).

| Seed | core_clk 2.2 | core_clk 2.3 | link_rx_clk 2.2 | link_rx_clk 2.3 | link_tx_clk 2.2 | link_tx_clk 2.3 | sdram_clk 2.2 | sdram_clk 2.3 | request path 2.2 | request path 2.3 | rgmii_rxc 2.2 | rgmii_rxc 2.3 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 5.64 | 3.95 | 1.40 | 1.31 | 2.74 | 2.43 | 0.84 | 1.04 | 1.11 | 1.37 | 3.45 | 3.62 |
| 1 | 6.51 | 4.51 | 1.25 | 1.50 | 2.38 | 2.24 | 0.42 | 0.73 | 1.31 | 0.73 | 3.50 | 3.32 |
| 2 | 3.61 | 5.01 | 1.62 | 1.44 | 2.42 | 2.10 | 1.05 | 1.42 | 1.46 | 1.42 | 3.51 | 3.49 |
| 4 | 4.75 | 4.40 | 1.23 | 1.41 | 2.46 | 2.50 | 0.93 | 0.91 | 0.93 | 1.08 | 3.55 | 3.49 |

Only `egress_framer` changed, by one 4-bit compare and a select on the
epoch age. `link_tx_clk` keeps 2.10 to 2.50 ns; its worst path runs into
the framer's CRC term (`pair_term_q`) on seed 3, from `tx_word` to a flop
that yosys named after the freed-count carry chain on seeds 1 and 2 (5.76
and 5.90 ns), and from the resync decode into `tx_word` on seed 4. `sdram_clk` keeps 0.73 to 1.42 ns, on
the controller's first skid (seeds 3 and 4) and the request skid (seeds 1
and 2), the paths of run 30. `core_clk` keeps 3.95 to 5.01 ns (62.32 to
66.70 MHz); its worst path is the trace trigger's group scan
(`scan_beam` into `beams`, 15.49 to 16.05 ns) on seeds 3, 1 and 4 and the
register bus valid into `core_busy` on seed 2 (14.99 ns). None of these
paths is in the framer, so the moves are those of a placement that changed.

Out of context, `make ooc UNIT=egress_framer FREQ=166.7` on seeds 1 to 4
in a clean clone of `47181db` reaches 182.22 to 189.39 MHz (slack 0.51 to
0.72 ns) against 166.7 MHz, where run 30 gave 178.89 MHz on seed 3.

## DQ output enable

| Seed | Worst pin | Worst ns | Best ns | Margin ns |
|---|---|---|---|---|
| 3 | `sdram_dq[26]` | 8.57 | 5.74 | 4.29 |
| 1 | `sdram_dq[28]` | 9.73 | 5.55 | 3.13 |
| 2 | `sdram_dq[18]` | 7.44 | 4.55 | 5.42 |
| 4 | `sdram_dq[28]` | 8.90 | 5.72 | 3.96 |

## CI

`.ci/run` in a clean clone of `484434c` with an empty HOME passed 7 of 7
in 855 s (14 min 15 s), from 20:58 UTC, while both 1,000-slot runs went on.

## Not run

- The case was not run at the pins (above), and nothing here was loaded on
  a board.
- `top-phase` and `lanes-phase` are not part of the release target; the
  16 phase cases run among the 65 scenarios.
