# 24: release run of release 2.0

`make release` ran once in a clean clone of `ac049d1` with an empty
`build/` of its own, from 23:41 UTC on 2026-12-21 to 03:42 UTC on
2026-12-22 (4 h 1 min). The RTL of that commit last changed in `d19e0ec` (the release 2
RTL of runs 22 and 23). Nothing else ran on the machine until the seeds had
finished; after that, out-of-context runs of four units ran beside the
1,000-slot run (run 25). It printed "release: failed: none", and every part passed in
that one run, with one seed of four missing `sdram_clk` (below).

| Part | Result |
|---|---|
| CI (`make test`) | 7 of 7 in about 9 minutes: lint, pins (108), pytest (104), sim-short (unit 16 of 16, top-level 8 of 8), synth, pack, planted bugs (10 rows: 8 caught, 2 equivalent with their reasons) |
| Murphi models | `link_credit` (4,853,988 states) and `link_rx_pipe` (40,434 states) pass, and all 12 bad variants are caught |
| model report | 40 points and the release 2 tables (tap window in both data modes, delay-spread figure with the reset and the fitted window, path at 0 µs, figure bias), no miss, figures equal to `runs/model-accuracy.md` |
| `top-scenarios` | 54 of 54, the 8 window scenarios included |
| `trace-core-reset` | 17 of 17 |
| `core-full` | 1,000 slots with window 60,23 and the data mode on, 49,410,000 output words of 49,410,000, every slot within 98,306 cycles, loop worst 229, figure latency worst 288 in both engines, 12 checks, 644 s |
| `xcheck` | 11 checks, 203,167 core cycles, no unknown control output, 1,446 s |
| netlist runs | the three transforms (3 checks each), the `DP16KD` model (8 checks), `chest_core` one slot (8 checks), `proto_top` two slots bit-exact at the pins (6 checks) |
| coverage | 99.0 % of 2,866 line points (29 unhit, 41 excluded), and 98.4 % of the 250 line points in lines changed since the release 1.0 RTL `cf14b4e` (4 unhit), against 90 % for each |
| `pnr-seeds` | the committed seed 3 and seeds 1 and 4 meet every clock, setup and hold; seed 2 misses `sdram_clk` by 0.27 ns (below) |
| `crossings-seeds` | every crossing listed (33 rows), synchronized and inside its bound on seeds 3, 1, 2 and 4 |
| `bit` | packs from seed 3, 1,601,407 bytes, SHA-256 `5358a1082dadc08f…` |
| `top-full` | window 60,23 (wrapped) with the data mode on: 1,000 of 1,000 slots bit-exact at the pins, one every 2.0000 ms (longest gap 2.0000 ms), 1,581.12 Mb/s, worst slot 99,071 core cycles at the core input, loop worst 230, figure latency worst 288 in both engines, 387,000 output blocks without a fault, 2 s simulated in 14,340 s (3 h 59 min) |

## Seeds

| Seed | Wire length placed | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 569,193 | 1,158 | 1,869 | 54.44 | 149.79 | 172.83 | 136.33 | 231.64 | 0.67 |
| 1 | 575,475 | 1,379 | 2,112 | 51.56 | 149.03 | 180.83 | 146.03 | 205.42 | 0.61 |
| 2 | 614,573 | 2,378 | 3,205 | 54.92 | 149.84 | 178.03 | **120.90** | 229.52 | **-0.27** |
| 4 | 590,930 | 1,257 | 2,087 | 54.83 | 154.44 | 175.53 | 128.52 | 230.79 | 0.22 |

Frequencies are in MHz against 50 MHz for `core_clk` and 125 MHz for the
others. No seed has a hold violation. Seeds 3 and 1 gave the wire lengths
and frequencies of run 22, which ran the same RTL and flow in another
clone, and seed 3's floorplan, fan-out and loop tables are identical to
run 22's byte for byte, so `doc/floorplan.rst` now describes this
placement:

![](placement.png)

The release target is every clock on the committed seed and one of the
three others, with all four reported, so it is met by seeds 3, 1 and 4.
Seed 2 misses `sdram_clk` on the path of known issue 1 of the README:
from the flop behind the controller's first skid (`u_sdram.u_first`),
through that skid's `in_ready`, the controller's `host_ready`, the request
skid's `out_ready` (with the answer FIFO's room) and its `load_out`, to the
enable of the request skid's spare word (`u_req_skid.spare_data`), 8.27 ns
against 8 ns. The logic is five LUTs and 1.50 ns; the other 6.77 ns is
routing, because HeAP put the first skid's ready at column 69, the
controller's `host_ready` at 102 and the spare word back at 73, all in rows
2 to 5. Seed 4 keeps 0.22 ns and seed 3 0.67 ns on the same path (7.78 and
7.34 ns). Release 2 changed nothing on this path (`rtl/host/sdram_ctrl.sv`
and `chest_skid` are those of release 1.1); the larger engines only move
the placement. A fix would take the request skid's ready from one flop
beside it, for example a registered room signal of the controller, so
that the long hop ends at a flop or a single LUT. That is an RTL change
and needs a release run of its own, so it was not made in release 2.0.

## Not run

- The DELAYF step and the board: nothing here was loaded on a board.
- `top-phase` and `lanes-phase` are not part of the release target; the
  16 phase cases run among the 54 scenarios.
