# 01: host port and output link

The first run with real blocks in the top level. `proto_top` held
`clock_reset`, `link_tx` and `host_top`. The input link and `chest_core` were
not yet integrated, so their ports were tied off. Built with `make pnr SEED=1`
(static placer, seed 1).

## Results

| Clock | Target MHz | Fmax MHz | Setup slack ns | Hold violations | Result |
|---|---|---|---|---|---|
| core_clk | 50.00 | 76.89 | 6.99 | 0 | met |
| link_tx_clk | 125.00 | 124.98 | -0.00 | 0 | missed |
| ref_clk | 25.00 | 285.63 | 36.50 | 0 | met |
| rgmii_rxc | 125.00 | 188.39 | 2.69 | 0 | met |
| sdram_clk_int | 125.00 | 129.55 | 0.28 | 0 | met |
| $PACKER_GND_NET | 12.00 | | | | unconstrained |

| Resource | Used | Device |
|---|---|---|
| LUT (TRELLIS_COMB) | 4,941 | 83,640 |
| EBR (DP16KD) | 11 | 208 |
| MULT18X18D | 0 | 156 |
| I/O | 108 | 259 bonded |

| Unit | LUT | FF | EBR |
|---|---|---|---|
| host_top | 3,661 | 2,090 | 9 |
| link_tx | 760 | 350 | 2 |
| clock_reset | 52 | 36 | 0 |

The PLL was placed at `EHXPLL_UR` as planned, fed from A24, and nextpnr
derived 250 MHz for the bank 3 edge clock (`Promoted 'link_tx_eclk' to bank 3
ECLK0`).

## Causes

`link_tx_clk` missed by 0.02 ns. The worst path starts at the store RAM
output in `link_tx` and ends at the framer word register, 8.00 ns in all, of
which about 5 ns is the unregistered EBR clock-to-output:

```
link_tx_clk | link_tx_clk | 8.00 | u_link_tx.u_store_ram.mem.0.0 | u_link_tx.u_framer.tx_word_TRELLIS_FF_Q_1
```

The fix belongs in `link_tx`: register the store read data (the EBR output
register) before the framer mux.

The clock on `$PACKER_GND_NET` came from the top, which tied `link_rx_clk`
to zero while the input link was missing, so the `link_rx` reset synchronizer
in `clock_reset` had a constant clock. It goes away once `link_rx` drives
that clock.

## Not checked

Only seed 1 was run. The 250 MHz edge clock has no register-to-register
paths in the fabric, so nextpnr reports no figure for it.

![placement](placement.png)

Colours: host_top blue, link_tx orange, top-level I/O green, clock_reset pink.
