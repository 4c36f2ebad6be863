# 21: release run of release 1.1

`make release` ran once in a clean clone of `4e8fe18` with an empty
`build/` of its own, from 18:23 to 23:21 UTC on 2026-12-21, beside
simulations and two place-and-route runs of the release 2 RTL on the same
machine. Every part passed in that one run:

| Part | Result |
|---|---|
| CI (`make test`) | 7 of 7: lint, pins (108), pytest (103), sim-short (unit 13 of 13, top-level 7 of 7), synth, pack, planted bugs (6 caught) |
| Murphi models | `link_credit` (4,853,988 states) and `link_rx_pipe` (40,434 states) pass, and all 12 bad variants are caught |
| model report | 40 points, no miss, figures equal to `runs/model-accuracy.md` |
| `top-scenarios` | 46 of 46 |
| `trace-core-reset` | 17 of 17 |
| `core-full` | 1,000 slots, every slot within 98,306 cycles, loop worst 229, 1,702 s |
| `xcheck` | 11 checks, 202,987 core cycles, no unknown control output, 3,725 s |
| netlist runs | the three transforms, the `DP16KD` model (8 checks), `chest_core` one slot (8 checks), `proto_top` two slots bit-exact at the pins (5 checks) |
| coverage | 95.3 % of 2,758 line points, 129 unhit, 41 excluded |
| `pnr-seeds` | all four seeds meet every clock, setup and hold (below) |
| `crossings-seeds` | every crossing listed, synchronized and inside its bound on seeds 3, 1, 2 and 4 |
| `bit` | packs from seed 3, 1,556,448 bytes, SHA-256 `42032d27a3d49c1b…` |
| `top-full` | 1,000 of 1,000 slots bit-exact at the pins, one every 2.0000 ms (longest gap 2.0000 ms), 1,577.02 Mb/s, worst slot 99,071 core cycles at the core input, loop worst 230, 386,000 output blocks without a fault, 2 s simulated in 17,729 s (4 h 55 min) |

| Seed | Wire length placed | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 546,176 | 1,741 | 3,072 | 51.92 | 149.12 | 187.30 | 154.99 | 211.15 | 0.74 |
| 1 | 547,157 | 1,592 | 2,751 | 54.88 | 152.28 | 183.89 | 137.63 | 222.67 | 0.73 |
| 2 | 544,962 | 2,150 | 3,420 | 55.49 | 156.54 | 177.78 | 156.76 | 209.95 | 1.61 |
| 4 | 553,460 | 1,580 | 2,733 | 54.72 | 153.37 | 182.58 | 126.61 | 215.01 | 0.10 |

The four seeds gave the wire lengths, the maximum frequencies and the
bitstream checksum of run 20, which ran the same commit's RTL and flow in
another clone, so a seed names one result from any clone, whatever else
runs beside it. Only the router times differ with the load. The placement is that
of run 20:

![](placement.png)

The failure of `credit_nohunt` in the log is the credit receiver with its
hunt removed, which the credit-framing test must and did stop.

Release 1.0's own release run failed place and route, so release 1.1 is
the first release whose every part passed in one run.
