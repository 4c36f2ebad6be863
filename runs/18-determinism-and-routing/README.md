# 18: one placement per seed, and where the router got stuck

Two runs of one seed did not give one result, and router1 needed two to
four hours a seed and sometimes more. This record is the set of runs that
found both causes. All of them place `proto_top` for seed 3 unless said
otherwise, on this machine, several at a time.

## Determinism

The netlist was made twice, in two clones in different folders, from the
RTL of `cf14b4e` (synthesis stage `44a6f799b84547f6`), and both JSON files
had the same SHA-256 (`75c2c0d6…`), so Yosys is not the cause. Four
placements of that netlist ran side by side, with `--no-route` and
`--write`:

| Run | Refinement | HeAP s | Refinement s | Wire length | Placement (SHA-256 of the JSON) | Wall time |
|---|---|---|---|---|---|---|
| A | `--parallel-refine --threads 2` | 589 | 562 | 693,952 | `8bc2abe2…` | 19 min 49 s |
| B | `--parallel-refine --threads 2` | 590 | 504 | 693,884 | `e79e7340…` | 18 min 53 s |
| C | serial (`--threads 2`) | 577 | not printed | 672,274 | `8792a9e8…` | 27 min 37 s |
| D | serial (`--threads 2`) | 589 | not printed | 672,274 | `8792a9e8…` | 26 min 55 s |

HeAP itself agreed between all four runs, iteration by iteration. The
parallel refinement parted after its fifth pass (wire length 738,066 against
737,139), so its result depends on how its threads happen to be scheduled.
The serial refinement wrote byte-identical
placements. It costs about 8 minutes more a seed and gives a shorter wire
length (3 % here). A further run with `--threads 4` followed the same
refinement path as C and D to the last pass checked, so the thread count
of HeAP does not change the result either. Commit `db48cf7` drops
`--parallel-refine` from `flow/pnr.sh`.

Router1 is single-threaded and repeats itself: two runs of the same
placement of the later RTL (below) had 137,458 arcs left in the queue at
router iteration 245,000, to the arc. The routed comparison of two whole
runs of the final flow is below.

## Where the overuse was

Router2 writes a congestion heat map for each of its iterations
(`--router2-heatmap`), by tile and by net. It was used as a probe: a run
that shows where the overused wires are after a few iterations, beside the
placement picture. `flow/congestion.py` draws a heat map and sums it over
blocks of 8 × 8 tiles.

| Run | Netlist | Placement | Router2 overused wires, iterations 1, 4, 8 and last | End |
|---|---|---|---|---|
| r2-s3 | RTL of `cf14b4e` | HeAP, parallel refinement | 100,621, 35,006, 25,375; 26,019 at 10 | stalled from iteration 7 |
| p0 | RTL of `cf14b4e` | HeAP, serial refinement | 98,518, 32,413, 21,438 at 8 | stopped at 8, falling by 3 % an iteration |
| p2 | feedback lines in RAM (`be358e5`) | HeAP, serial | 92,580, 27,433, 13,756; 12,048 at 13 | stalled at about 12,000 from iteration 10 |
| p3 | the same with the engine regions | HeAP, serial, `flow/regions.py` | 87,513, 21,120, 7,332; 3,818 at 14 | stopped by mistake at 14, still falling by 7 % an iteration |

![](placement-no-regions.png)

The placement above is run C, the release 1.0 netlist with the serial
refinement (delay engines in blue, filters in orange, beam transforms in
green, `noise_select` in pink). On the release 1.0 netlist the remaining
overuse after ten iterations sat
in the middle of the die, columns 48 to 95 and rows 24 to 79, over both
delay engines, which HeAP had spread interleaved across that area. The nets
with the most overused wires were the step enables of the engine
transforms, with 3,448 loads each (349 and 314 overused wires at iteration
9), then the four filter enables (1,112 loads) and the IFFT enables. Those
loads are almost all the feedback flip-flops of the transforms, so the
delay-line hypothesis and the enable hypothesis came to one change: lines of
8 words and more went into the two-port RAM cell (`be358e5`). That took
10,724 flip-flops off the fabric (53,162 to 42,438), cut the engine
transform enables to 1,447 loads, and left the engine enables out of the
most congested nets. Router2 then cleared more (p2) but still stalled.

With the feedback lines in RAM, the remaining overuse at iteration 8 was
still densest where the two engines meet (27,690 in the heat map, peak in
columns 56 to 79, rows 56 to 71). Held in their own halves of the die by a
pre-place script (engine 1 in rows 2 to 46 with EBR row 22, engine 0 in
rows 47 to 94 with EBR row 70, columns 24 to 97 for both, where HeAP had put
most of their block RAMs already), the engines took 18 % less wire after
placement (548,777 against 650,209), the heat map at iteration 8 halved
(14,725), and router2 went on clearing where it had stalled.

The regions and router2 then went into `flow/pnr.sh` (`aac2a40`) and ran
on all four seeds of the RTL of `be358e5` with the figure unit added
(`aac2a40`), with seed 3 run twice side by side in two clones:

| Seed | HeAP s | Wire length | Overused wires at iteration 1 | Fewest | Last |
|---|---|---|---|---|---|
| 1 | 344 | 527,546 | 86,308 | 2,091 at 21 | 3,423 at 28 |
| 2 | 334 | 540,294 | 86,071 | 3,393 at 16 | 3,461 at 20 |
| 3 | 332 | 548,777 | 87,513 | 3,818 at 14 | 4,692 at 22 |
| 3 again | 332 | 548,777 | 87,513 | 3,818 at 14 | 4,692 at 22 |
| 4 | 328 | 538,270 | 85,845 | 3,595 at 17 | 4,031 at 21 |

Every seed stalled at 2,000 to 4,000 overused wires and then climbed, so
router2 does not finish this design either, and the runs were stopped after
about 15 minutes of routing. The two runs of seed 3 agreed at every
iteration, so router2 with two threads repeats itself as far as it went.
`c417dda` goes back to router1 and keeps the regions.

| Iteration 8 without regions (p2) | Iteration 8 with regions (p3) |
|---|---|
| ![](congestion-no-regions.png) | ![](congestion-regions.png) |

For router1 on the same placements the figure is the count of arcs left
in its queue, against seconds of routing:

| Run | 600 s | 1,200 s | 1,800 s |
|---|---|---|---|
| RTL of `cf14b4e`, serial refinement (r1-sa-s3) | 213,545 | 155,078 | 125,747 (at 1,772 s) |
| feedback lines in RAM (p2-r1, and the same placement again as p4 seed 3) | 162,246 | 107,315 | 75,359 |

Not tested one at a time, for lack of time: the multiplier and EBR rows
(the band at row 34 is visible in every heat map, but no change was made
for it), a lower HeAP density, and router2's other options.
