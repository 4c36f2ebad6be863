# 05: release seeds on the committed tree

`make pnr-seeds SEEDS="2 3 5 6"` on commit `418c24e`, which adds the split
noise product of `noise_select` to the RTL of run 04 (synthesis stage
`6d052efa3bb28a2f`, place and route `d2e50fef5e92f1ce` for seed 2). Seed 2
is the committed seed. Seeds 1 and 4 were left out because the static placer
had not converged on them in run 02, and 5 and 6 were taken instead.
`PNR_TIMEOUT` was 4,500 s.

## Results

| Seed | Placement | core_clk (50) | link_rx_clk (125) | link_tx_clk (125) | sdram_clk (125) | rgmii_rxc (125) | ref_clk (25) | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 2 | converged after 1,799 spreading iterations | 65.01 | 151.31 | 162.65 | **124.41** | 158.05 | 282.09 | 0 |
| 3 | RAM overlap stuck at 18.6 %, stopped after 18 min | | | | | | | |
| 5 | RAM overlap stuck at 18.6 %, stopped after 18 min | | | | | | | |
| 6 | RAM overlap stuck at 17.5 %, stopped after 18 min | | | | | | | |

Figures are Fmax in MHz after routing. Seeds 3, 5 and 6 were stopped by
hand once they had run 2,500 spreading iterations without moving, well past
the 600 to 1,800 that the converging seeds needed, to give the machine to
seed 2.

| Clock | Run 04, seed 2 | Run 05, seed 2 |
|---|---|---|
| core_clk | 56.33 | 65.01 |
| link_rx_clk | 142.01 | 151.31 |
| sdram_clk_int | 125.17 | 124.41 |

| Resource | Used | Device |
|---|---|---|
| LUT (TRELLIS_COMB) | 63,750 | 83,640 |
| FF | 52,913 | 83,640 |
| EBR (DP16KD) | 97 | 208 |
| MULT18X18D | 113 | 156 |
| I/O | 108 | 365 sites |

## Causes

The split noise product took `core_clk` from 56.3 to 65.0 MHz. Its worst
path is now inside the first beam transform, from the least-squares skid to
the transform's tag store (15.38 ns).

`sdram_clk` missed by 0.04 ns, and the path is a reset, not the data path:
the reset synchronizer of the SDRAM clock domain feeds the slot logic of the
MAC transmitter as a plain logic input.

```
sdram_clk_int | sdram_clk_int | 8.04 | 8.00 | u_clocks.u_sdram_rst.rst_n_TRELLIS_FF_Q | u_host.u_mac_tx.slot_pop_..._TRELLIS_FF_Q
core_clk      | core_clk      | 15.38 | 20.00 | u_core.g_beam[0].u_ls_skid.out_data_TRELLIS_FF_Q_29 | u_core.g_beam[0].u_bx.u_fft.tag_store.0.6$DPRAM_COMB1
```

The fix is the one that closed `link_rx_clk` in run 04: a reset synchronizer
of its own for each block of the SDRAM clock domain (MAC transmitter, SDRAM
controller, trace writer), placed by the block. It was not made in time for
another run.

## Not checked

Only one seed converged, so the release check (the committed seed and one
of three others) fails on placement as much as on timing. HeAP converged on
every seed it was given in run 03 and out of context, so the next release
run should use it for the other seeds, or for all four. The bitstream was not
packed from this run.

![placement, static seed 2](placement.png)

Colours as in run 02.
