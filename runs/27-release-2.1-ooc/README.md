# 27: release 2.1 units out of context

`make ooc UNIT=<unit> SEED=3` ran for six units in a clean clone of
`231fe59`, whose RTL last changed in `8e0c7c7`, from 13:29 UTC on
2026-12-22: `chest_core` on its own, and the five others one after another
beside it, while the release run of run 28 ran on the same machine. The
target is 66.7 MHz, a third above `core_clk`, which the full device takes
back. Each unit is placed and routed alone, with no pin plan and no engine
regions.

| Unit | TRELLIS_COMB | FF | RAM cells | EBR | MULT | Fmax MHz | Release 2.0 MHz | Worst path | Whole run s |
|---|---|---|---|---|---|---|---|---|---|
| `spread_unit` | 1,052 | 467 | 44 | 0 | 0 | 111.69 | 128.22 (run 25) | the step select (`take`) into the remainder register, 8.95 ns | 14 |
| `out_format` | 866 | 337 | 28 | 0 | 0 | 151.52 | 151.52 (run 25) | `state` to the output word, 6.60 ns | 4 |
| `beam_xform` | 2,657 | 1,525 | 25 | 0 | 6 | 122.73 | | a butterfly's valid in stage 1 of the transform into its twiddle product, 8.15 ns | 42 |
| `noise_select` | 6,027 | 4,223 | 0 | 0 | 5 | 92.39 | 87.44 (run 25) | the head of engine 0's input queue into the top-key register of the selection, 10.82 ns | 175 |
| `delay_engine` | 10,653 | 7,234 | 136 | 28 | 20 | 97.47 | 100.9 (seed 1, run 22) | the back power of a tap into the second moment product, 10.26 ns | 234 |
| `chest_core` | 57,253 | 38,326 | 812 | 84 | 121 | not routed | 60.29 (run 25) | router1 stopped by the flow's 4-hour limit (below) | 14,401 |

The five units other than `chest_core` meet 66.7 MHz with room.
`noise_select` gains 4.95 MHz from the threshold product split into two
registered products (`8e0c7c7`); its former worst path, through the
`thr_factor` product to `threshold_product` (11.44 ns), is gone.
`spread_unit` is the shared-subtractor form of release 2.1 (`1828f2e`):
1,052 logic cells instead of 1,347, and 111.69 MHz instead of 128.22 MHz,
with its worst path now from the step select into the remainder register. `delay_engine` was not run on seed 3 before, so its two figures are
of different seeds.

`chest_core` did not finish. `flow/pnr.sh` stops nextpnr after 14,400 s,
and `flow/timing.py` reported the timeout: router1 still had 16,504 arcs in
its queue after 12,669 s of routing, down from about 141,000 overused wires
at 2,947 s, so there is no frequency figure for it. The placement took
1,157 s (wire length 669,770), and the placer's estimate was 45.55 MHz,
which is an estimate before routing and not a timing figure. Release 2.0's
`chest_core` routed in 3,075 s in all (run 25). Without the engine regions
of the full-device flow the two engines interleave, and the unit's wire
length is above that of the whole design on seed 3 (563,669, run 28). Why
the router needs so much longer than for release 2.0 was not found. The
aim of 66.7 MHz for `chest_core` out of context is therefore not shown for
release 2.1 (README, known issues).

The picture is the placement of `delay_engine` alone, one colour a unit
(the inverse transform blue, the forward transform orange, the engine's own
logic green, the figure unit purple, the rest as listed by
`flow/placement.py`); `chest_core` has no routed netlist to draw:

![](placement.png)
