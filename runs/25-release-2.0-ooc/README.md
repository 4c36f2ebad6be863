# 25: release 2.0 units out of context

`make ooc UNIT=<unit>` ran for four units of release 2.0 in a clean clone of
`72d43cb` (the RTL of `d19e0ec`, as in `ac049d1`), side by side, on the
committed seed 3, from 00:56 to 01:49 UTC on 2026-12-22, while the
1,000-slot run of run 24 ran on the same machine. The target is 66.7 MHz,
a third above `core_clk`, which the full device takes back. Each unit is
placed and routed alone, with no pin plan and no engine regions.

| Unit | TRELLIS_COMB | FF | RAM cells | EBR | MULT | Fmax MHz | Worst path | Whole run s |
|---|---|---|---|---|---|---|---|---|
| `spread_unit` | 1,347 | 498 | 44 | 0 | 0 | 128.22 | `remainder` to `distance`, 7.80 ns | 6 |
| `out_format` | 866 | 337 | 28 | 0 | 0 | 151.52 | `state` to the output word, 6.60 ns | 2 |
| `noise_select` | 6,054 | 4,200 | 0 | 0 | 5 | 87.44 | noise estimate through the `thr_factor` product to `threshold_product`, 11.44 ns | 76 |
| `chest_core` | 58,115 | 38,305 | 812 | 84 | 121 | **60.29** | least-squares skid of beam 2 through the pilot count of its beam transform into the transform's tag store, 16.59 ns | 3,075 |

`spread_unit`, `out_format` and `noise_select` meet the target with room.
`chest_core` misses it, as it did on release 1.1 (59.64 MHz, run 19),
on the same path: the pilot count of a beam transform (`in_group`, a chain
of carry cells and LUTs) from the least-squares skid into the tag store,
16.59 ns. Release 2 did not change that path. On the full device the same
logic closes within the 20 ns of `core_clk` on every seed (run 24), so the
miss is the out-of-context headroom only, and it is listed in the README's
known issues. nextpnr gave an error exit for `chest_core` because of the
missed frequency; routing finished.

`delay_engine` alone was not run again here; run 22 gives 100.9 MHz for
the release 2 engine on seed 1.

The `chest_core` placement, one colour a unit (engines 0 and 1 in blue and
orange, `noise_select` green, the filters light blue, vermilion, yellow and
purple, the beam transforms 0 and 2 dark red and dark green, the rest
grey). Without the regions of the full-device flow the two engines
interleave:

![](placement.png)
