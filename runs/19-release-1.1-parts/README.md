# 19: the release 1.1 RTL through every part but the long runs

The RTL of release 1.1 carries the trace ring fix (`ec6e402`), the SDRAM
request path (`0a98663`) and the transform feedback lines in RAM
(`be358e5`). `36d8047` adds the release 2 figure unit without instantiating
it, and synthesis of main gives a netlist byte for byte equal to that of
`be358e5` (SHA-256 `6be27d76…`). The flow is that of `c417dda`: HeAP with
serial refinement, density 0.8, each delay engine in its own half of the
die (`flow/regions.py`) and router1. Each part ran in a clean clone of main
with a `build/` of its own, except where the table says otherwise. This is
not a release run: the parts ran one by one beside each other, and the
1,000-slot run at the pins, coverage and the Murphi models did not run.

## Results

| Part | Command | Commit | Result | Wall time |
|---|---|---|---|---|
| CI | `.ci/run` in a clean clone, empty HOME | `c417dda` | 7 of 7 checks (lint, pins, pytest, sim-short with 13 unit and 7 top-level runs, synth, pack, mutation) | 19 min 30 s, beside six place-and-route runs |
| four seeds | `make pnr-seeds` | `c417dda` | seeds 3, 2 and 4 meet every clock, setup and hold; seed 1 misses `sdram_clk` by 0.85 ns (below) | 41 to 52 min a seed, side by side |
| seed 3 again | `make pnr SEED=3` in a second clone | `c417dda` | `report.json`, the text configuration and the routed netlist byte for byte equal to the first run | 52 min |
| crossings | `make crossings-seeds` | `c417dda` | every crossing listed, synchronized as listed and inside its bound, on all four seeds | about 1 min a seed |
| bitstream | `make bit` in both clones | `c417dda` | packs, 1,555,578 bytes, SHA-256 `fac2d794…` from both runs of seed 3 | |
| 1,000 slots through `chest_core` | `make core-full` | main at `63c338b` | pass, 1,000 slots, 49,282,000 words, worst slot 98,306 cycles, loop worst 229 | 970 s |
| netlist runs | `make netlist-smoke netlist-top netlist-fft` | main at `63c338b` and `e314302` | `DP16KD` model 8 checks, `chest_core` one slot 8 checks, `proto_top` two slots at the pins 5 checks, three transforms 3 checks each | 77 s, 553 s |
| every top-level scenario | `make top-scenarios TB_JOBS=6` | main at `b4b186a` | 46 of 46 pass | about 40 min |
| trace ring across an estimator reset | `make trace-core-reset` | `ec6e402` | 17 of 17 | about 3 min |
| trace scenarios | `make trace-top` | RTL of `0a98663` | 5 of 5 | 26 min |
| four-state run | `make xcheck` in a clone of `ae6b152` (the RTL of `be358e5`) | | 11 of 11, no unknown control output in 202,987 cycles; the RAM words that are never written stay unknown only while their valid bits mark them empty | 46 min |
| figure unit of release 2 | `make tb-spread` | `71589da` | 26,497 of 26,497 | 15 s |
| `delay_engine` alone | `make ooc UNIT=delay_engine` | main at `c417dda` with router2, and before the RAM lines with router1 | 95.15 MHz and 98.91 MHz against 66.7 | 203 s |
| `chest_core` alone | `make ooc UNIT=chest_core` | the RTL of `be358e5` with the router1 flow of `14ca9c5` | 59.64 MHz against 66.7, missed (below) | 4,626 s |

## Place and route

| Seed | HeAP s | Wire length | Arcs left at 600 s of routing | at 1,200 s | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 319 | 548,777 | 103,960 | 35,689 | 1,825 | 3,077 | 58.37 | 153.21 | 174.00 | 140.45 | 202.18 | 0.88 |
| 1 | 316 | 527,546 | 76,579 | 2,410 | 1,216 | 2,419 | 53.04 | 147.86 | 180.02 | **112.94** | 224.42 | -0.85 |
| 2 | 321 | 540,294 | 93,993 | 26,386 | 1,486 | 2,840 | 54.55 | 154.85 | 177.90 | 134.41 | 222.97 | 0.56 |
| 4 | 321 | 538,270 | 83,541 | 17,874 | 1,406 | 2,694 | 54.13 | 142.15 | 184.64 | 129.52 | 213.81 | 0.28 |

No hold violation on any seed. Against release 1.0, whose seeds 3 and 1
routed in 8,258 and 10,753 s and whose seeds 2 and 4 did not finish in
four hours (run 17), every seed now routes in 20 to 31 minutes and the
whole run takes 41 to 52 minutes with four seeds side by side. The
placement of the same RTL without the regions (seed 3, the flow of
`db48cf7`) routed in 4,376 s and met every clock, with 164,719 arcs left
at 600 s, 108,734 at 1,200 s and 3,881 at 4,200 s.

Placement of the committed seed (delay engines in blue, filters in
orange, beam transforms in green, `noise_select` in pink, input link in
light blue):

![](placement.png)

The worst `sdram_clk` path of every seed is now inside the SDRAM
controller, from the slot and counter flops to the open-row flag `is_open`
through eight or nine LUTs (7.12 ns on seed 3, 8.85 ns on seed 1), all
within a few tiles of each other. The path of release 1.0 from the answer
FIFO's pointers to the first skid is no longer among the worst. Seed 1
fails on that logic depth, which placement does not fix:

```
clk-to-q  0.46  is_open flag flop                            (32, 2)
 routing  0.95  -> ras_ok cone                                (27, 4)
 ...      8 LUTs of 0.21 ns, nets of 0.38 to 1.02 ns          (24..27, 2..4)
   setup  0.36  is_open                                       (24, 4)
 8.85 ns against 8.00 ns
```

The worst `core_clk` path of every seed is the register read of the host
command bus (17.13 ns on seed 3, 18.85 ns on seed 1), as in release 1.0.

## chest_core out of context

Out of context, with HeAP, no regions and router1, the whole core reaches
59.64 MHz against the 66.7 MHz of a third above its clock. The worst path
(16.77 ns) runs from the least-squares skid of beam 0 through the pilot
count of its beam transform, a carry chain, into the write port of the
transform's tag store in distributed RAM, 26 cells deep with 10.41 ns of
routing. On the full device the same logic has the 20 ns of `core_clk`, and
the worst `core_clk` path there is the host register read, so the core
closes at 50 MHz with 2.87 ns to spare on the committed seed, but it does
not have the third of headroom that the out-of-context target asks for.

## Threads in the 1,000-slot run

The top-level testbench was built with Verilator `--threads 2` and `4`,
with and without the profile-guided build, and ran three slots of
`basic.txt` each, pinned to free cores with `taskset`:

| Threads | Profile-guided | Run wall s | Simulated µs per s |
|---|---|---|---|
| 1 | no | 110 to 114 | 62 to 65 |
| 2 | no | 169 to 176 | 41 to 42 |
| 4 | no | 289 | 25 |
| 1 | yes | 69 to 83 | 86 to 103 |
| 2 | yes | 141 to 144 | 50 |
| 4 | yes | 277 to 305 | 23 to 26 |

Every run gave the same results to the picosecond of each slot's arrival.
Threads make the run slower: Verilator split the design into 9 pieces of
parallel work covering 35 % of the run time, and the timed processes of
the testbench stay on one thread. `top-full` stays single-threaded, so a
release still needs six to seven hours.

## Not met or not run

- Seed 1 misses `sdram_clk` by 0.85 ns on the logic depth of the SDRAM
  controller's row state.
- `chest_core` misses its out-of-context target (59.64 against 66.7 MHz).
- Not run on this RTL: the 1,000-slot run at the pins, coverage, the Murphi
  models (the link is unchanged), `make model` as a whole (its report ran
  in `bf6ac0c` with figures equal to the record).
