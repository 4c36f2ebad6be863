# 20: four seeds of release 1.1 after the SDRAM row-state change

Run 19 left seed 1 short on `sdram_clk` by 0.85 ns, on the open-row flag of
the SDRAM controller, which waited on the issue decision through eight or
nine LUTs. A close and an issue can never happen in one cycle, because a
close needs a refresh or a head request to another row and both keep issue
low, so `9bcc749` decides them apart and asserts in simulation that they
never meet. `make pnr-seeds`, `make crossings-seeds` and `make bit` ran in
a clean clone of that change with a `build/` of its own. The flow is that
of `c417dda`, unchanged.

| Seed | HeAP s | Wire length | Arcs left at 600 s | at 1,200 s | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 283 | 546,176 | 99,974 | 44,894 | 1,841 | 2,988 | 51.92 | 149.12 | 187.30 | 154.99 | 211.15 | 0.74 |
| 1 | 258 | 547,157 | 86,526 | 32,296 | 1,672 | 2,666 | 54.88 | 152.28 | 183.89 | 137.63 | 222.67 | 0.73 |
| 2 | 259 | 544,962 | 103,157 | 43,813 | 2,216 | 3,296 | 55.49 | 156.54 | 177.78 | 156.76 | 209.95 | 1.61 |
| 4 | 266 | 553,460 | 97,043 | 29,634 | 1,612 | 2,630 | 54.72 | 153.37 | 182.58 | 126.61 | 215.01 | 0.10 |

All four seeds meet every clock, setup and hold, and every crossing is
listed, synchronized as listed and inside its bound on each of them. The
four ran side by side and took 44 to 55 minutes each from the netlist to
the timing report. The bitstream packs from seed 3 (1,556,448 bytes,
SHA-256 `42032d27…`).

The open-row flag is no longer among the worst paths. The worst
`sdram_clk` path of every seed now runs from the first skid of the
controller back to the spare word of the host request skid, five LUTs and
a fan-out of 60 enables:

```
seed 3  6.45 ns  u_first state (55, 3)  -> u_req_skid spare word (100, 3)
seed 1  7.27 ns  u_first state (51, 2)  -> u_req_skid spare word (52, 4)
seed 4  7.90 ns  u_first state (53, 2)  -> u_req_skid spare word (114, 3)
```

Its margin depends on how far HeAP puts the request skid, which sits with
the request FIFO from `core_clk`, from the controller (60 columns on seed 4,
0.10 ns left). The worst `core_clk` path is still the host register read
(19.26 ns on seed 3).

The change also ran the host tests (8 of 8), the four trace scenarios and
the loop register (5 of 5) and the CI scenarios at the pins (7 of 7) in
the same clone. The placement of seed 3, which `doc/floorplan.rst`
describes:

![](placement.png)

Not run on `9bcc749`: the two runs of one seed side by side (run 19 showed
them byte-identical on the same flow), the 1,000-slot run at the pins,
coverage, and the top-level scenarios beyond CI and the trace set.
