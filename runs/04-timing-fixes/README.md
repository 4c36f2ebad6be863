# 04: full design with the first timing fixes

The causes named in runs 02 and 03 were fixed in the RTL: a reset
synchronizer per input lane in `link_rx`, the next-selected-beam search of
`delay_engine` in two register stages, the corner-turn read registered per
layer, and a flop stage between the SDRAM command registers and the I/O
cells. The netlist (synthesis stage `52b7af71e9efbe52`) came from the working
tree of commit `b92828d`, and was placed and routed by hand with the options
of `flow/pnr.sh` under `build/flow/explore/r04/`, static placer seed 2 and
HeAP seeds 1 and 4 side by side.

## Results

Static placer, seed 2, after routing:

| Clock | Target MHz | Fmax MHz | Setup slack ns | Hold violations | Result |
|---|---|---|---|---|---|
| core_clk | 50.00 | 56.33 | 2.25 | 0 | met |
| link_rx_clk | 125.00 | 142.01 | 0.96 | 0 | met |
| link_tx_clk | 125.00 | 165.73 | 1.97 | 0 | met |
| ref_clk | 25.00 | 286.04 | 36.50 | 0 | met |
| rgmii_rxc | 125.00 | 175.96 | 2.32 | 0 | met |
| sdram_clk_int | 125.00 | 125.17 | 0.01 | 0 | met |

| Clock | Run 02, static seed 2 | Run 04, static seed 2 |
|---|---|---|
| core_clk | 55.85 | 56.33 |
| link_rx_clk | 101.74 | 142.01 |
| sdram_clk_int | 146.63 | 125.17 |

| Resource | Used | Device |
|---|---|---|
| LUT (TRELLIS_COMB) | 63,719 | 83,640 |
| FF | 52,820 | 83,640 |
| EBR (DP16KD) | 97 | 208 |
| MULT18X18D | 113 | 156 |
| I/O | 108 | 365 sites |

Every clock met on this seed, the first run to do so. The per-lane reset
took `link_rx_clk` from 102 to 142 MHz. The placer's estimate before routing
was far lower (`core_clk` 45.6, `link_rx_clk` 104.8, `sdram_clk_int`
96.9 MHz), and routing recovered all of it.

## What is left thin

`sdram_clk_int` met by 0.01 ns. Its worst path runs inside trace capture,
from the queue head to the write-ready logic (7.99 ns). The worst
`core_clk` path is the noise product of `noise_select`, 17.75 ns from the
noise sum through the shift-and-add tree of the constant product:

```
core_clk | core_clk | 17.75 | 20.00 | u_core.u_ns.noise_total_TRELLIS_FF_Q_35 | u_core.u_ns.noise_product_TRELLIS_FF_Q_38
sdram_clk_int | sdram_clk_int | 7.99 | 8.00 | u_host.u_trace.queue_head_TRELLIS_FF_Q | u_host.u_trace.write_ready_..._TRELLIS_FF_Q_1
```

The noise product was split into three 17-bit slices merged a phase later
(commit `418c24e`), which the next run checks.

## Not checked

This was one seed on a netlist from a working tree, so it is not the release
check, which `make pnr-seeds` runs on a committed tree. The two HeAP seeds
were still routing when this record was written. Hold violations are counts
from the nextpnr log, which gives no hold slack.

![placement, static seed 2](placement.png)

Colours as in run 02.
