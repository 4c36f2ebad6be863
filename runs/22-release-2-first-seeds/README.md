# 22: release 2 RTL on the full device, seeds 3 and 1

The release 2 RTL of `d19e0ec` (window and moments in both engines, the
figure unit, the figure FIFOs and four-word headers in `out_format`, the
window register) ran through `make synth pack` and `make pnr` for seeds 3
and 1 in a clean clone of `81429bc`, side by side, on the flow of run 20
unchanged. Synthesis stage `859efcd3ab9340b6`.

## Growth

Synthesis counts per unit (`flow/utilization.py`), both engines together.
Release 1.0 is `cf14b4e` (stage `44a6f799b84547f6`), release 1.1 is
`4e8fe18`, whose chest_fft feedback lines moved into two-port cells.

| Unit | LUT 1.0 | LUT 1.1 | LUT 2 | FF 1.0 | FF 1.1 | FF 2 | LUTRAM 2 | MULT 1.1 | MULT 2 |
|---|---|---|---|---|---|---|---|---|---|
| delay_engine (2) | 16,227 | 16,537 | 19,026 | 20,356 | 12,772 | 14,530 | 272 | 32 | 40 |
| noise_select | 5,790 | 5,790 | 5,791 | 4,102 | 4,102 | 4,200 | 0 | 5 | 5 |
| out_format | 528 | 528 | 689 | 116 | 116 | 337 | 28 | 0 | 0 |
| chest_skid (19) | 1,343 | 1,343 | 1,357 | 2,439 | 2,439 | 2,467 | 0 | 0 | 0 |
| design | 56,718 | 57,215 | 59,776 | 53,152 | 42,438 | 44,558 | 856 | 113 | 121 |

The engines and the selection logic grow by 2,490 LUTs against release
1.1 (11.2 %) and 2,800 against release 1.0 (12.7 %), so the estimate of
under a tenth is missed. An engine grows by 1,245 LUTs, of which the
figure unit is about 1,000 (`spread_unit` alone: 617 LUT4 and 189
CCU2C, 995 LUTs with a CCU2C counted as two, 496 flip-flops, 44 DPR16X4). The moment products sit on four free
multipliers an engine, two a product, because running sums over the tap order came out
1,098 LUTs larger in a synthesis of the engine alone. The pack puts the
design at 69,186 of 83,640 logic cells (82.7 %) and 121 of 156
multipliers.

## Timing

| Seed | Wire length placed | Router1 s | Whole run s | core_clk | link_rx_clk | link_tx_clk | sdram_clk | rgmii_rxc | Worst slack ns |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 569,193 | 2,041 | 3,147 | 54.44 | 149.79 | 172.83 | 136.33 | 231.64 | 0.67 |
| 1 | 575,475 | 2,432 | 3,557 | 51.56 | 149.03 | 180.83 | 146.03 | 205.42 | 0.61 |

Both seeds meet every clock, setup and hold, and `flow/crossings.py`
finds every crossing listed, synchronized and inside its bound on both
(0 failures). Wire length is 4 to 5 % above run 20 for the same seeds, and
each run took 52 to 59 minutes with two runs side by side and the
release 1.1 simulations running on the same machine. The worst
`core_clk` path is still the host register read (18.37 ns on seed 3,
19.39 ns on seed 1), and the worst `sdram_clk` path is still the first
skid of the controller to the request skid's spare word (7.34 ns on
seed 3). The worst path of every clock lies outside the release 2 logic.

![](placement.png)

Not run on this RTL: seeds 2 and 4, the bitstream, the floorplan page
(it still describes run 20) and out-of-context timing of `out_format` and
`noise_select`. `delay_engine` alone reached 100.9 MHz against 107.9 MHz
before, on seed 1 with the ooc flow, its worst path the `pwr·d²` product
into its register (9.91 ns).
