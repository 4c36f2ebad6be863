# 06: static placer against HeAP, router1 against router2

Run 05 left one seed of the static placer converged out of four. Before the
release seeds we wanted a flow that places every seed, so we ran the netlist
of commit `cbd89ab` (run 05's RTL plus a reset synchronizer per block of the
`sdram_clk` domain) through both placers, and tried router2 on the HeAP
placements. These runs were started by hand under `build/flow/explore/`,
with the options of `flow/pnr.sh` apart from those named, on a machine shared
with several simulation jobs (load average 20 to 33 on 15 cores).

## Results

| Seed | Placer | Placement | Placer time | Wire after refinement | Router | Routing |
|---|---|---|---|---|---|---|
| 2 | static | RAM overlap stuck at 18.6 % | stopped after 25 min, 2,061 iterations | | | |
| 1 | HeAP, parallel refinement | converged | 554 s + 1,714 s | 706,312 | router2 | 23,460 wires overused after 12 iterations, stopped |
| 2 | HeAP, parallel refinement | converged | 423 s + 1,420 s | 681,447 | router2 | 29,691 overused after 11 iterations, stopped |
| 3 | HeAP, annealing | converged | 473 s + about 30 min | 683,351 | router2 | 20,716 overused after 11 iterations, stopped |
| 4 | HeAP, annealing | converged | 433 s + about 30 min | 670,409 | router2 | 21,179 overused after 8 iterations, stopped |

The static placer now stalls on seed 2 as well, the seed that converged in
runs 04 and 05, so it has failed on six seeds of seven. In every stalled run
the logic and multiplier overlap fall to a few percent while the block RAM
overlap stays at exactly 17.5 to 18.6 %:

```
Info: ⌁   group RAM pre-spacer utilisation 46.63% (target 70.00%)
Info: overlap: COMB=4.8%, FF=0.9%, RAM=18.6%, MUL=0.0%      (the same line for 2,000 iterations)
```

About 18 of the 97 DP16KD cells stay on top of others. EBR sites exist only
in a few rows of the die (rows 22, 46, 70 and 82 in these placements), and the
delay engines pull 56 of them towards the middle rows. A change of seed or of
one small block then decides whether the electrostatic spreading moves the
last ones to another row. That is our reading of the logs, not a proven
cause: we did not trace the placer's RAM legalisation, and nextpnr exposes
none of its density settings on the command line. Since the stall follows no
one part of the design, the placer is dropped.

Router2 took two to three minutes an iteration under this load and its
overuse stopped falling at about 20,000 wires, where router1 finished the
HeAP placements of run 03 in 53 minutes. The router2 runs were stopped after
about 30 minutes of routing.

## Decision

`flow/pnr.sh` now uses HeAP with parallel refinement (`--placer heap
--parallel-refine --threads 2`) and router1, with nextpnr's detailed net
timing in the report for the fan-out table. Parallel refinement took 24 to
29 minutes against about 30 for annealing, for the same wire length. HeAP
placed all four seeds, so the release seeds are run with it (run 15).

Placement estimates before routing, for comparison with the routed figures
of run 15 (MHz):

| Seed | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc |
|---|---|---|---|---|---|
| 1 | 44.64 | 75.18 | 159.29 | 97.77 | 195.89 |
| 2 | 45.06 | 72.10 | 149.16 | 104.23 | 179.60 |
| 3 | 38.68 | 69.95 | 138.87 | 86.42 | 198.65 |
| 4 | 35.12 | 72.10 | 126.41 | 96.39 | 189.47 |

In run 03 the HeAP estimates were 30 to 45 % below the routed figures.

## Not checked

No run here routed, so there is no placement picture, and the router2
figures rest on about 30 minutes of each run.
