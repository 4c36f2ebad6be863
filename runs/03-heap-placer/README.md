# 03: full design, HeAP placer

After the static placer hung on seeds 1 and 4 (run 02), we placed the same
netlist (synthesis stage `a87fa81a29e3555d`) with `--placer heap`, the
nextpnr default, on seeds 1 to 4. These runs were started by hand with the
same options as `flow/pnr.sh` apart from the placer, under
`build/flow/explore/`, and shared the machine with run 02 and with
simulations.

## Results

| Seed | Placer | Run time | core_clk (50) | link_rx_clk (125) | link_tx_clk (125) | sdram_clk (125) | rgmii_rxc (125) | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | HeAP | 89 min | **46.31** | 136.33 | 154.39 | **97.00** | 181.75 | 0 |
| 4 | HeAP | 90 min | 50.27 | 130.21 | 157.83 | **83.82** | 190.11 | 0 |
| 2 | static (run 02) | 52 min | 55.85 | **101.74** | 163.08 | 146.63 | 173.61 | 0 |
| 3 | static (run 02) | 80 min | **49.82** | **111.12** | 138.56 | 145.14 | 184.91 | 0 |

HeAP converged where the static placer did not, but it left about a quarter
more wire (SA refinement ended at 597,868 against 475,382 and 488,511 for
the static seeds), and the router took 53 minutes against 24 to 45.

## Causes

The misses move with the placement. On both HeAP seeds the input link reset
happened to land near the lanes and `link_rx_clk` met, and seed 4 met every
clock but `sdram_clk`. Two other paths grew:

```
core_clk      21.59 ns  u_core.u_ls.g_layer[0].u_pilots.mem.0.0 -> u_core.u_ls.g_layer[0].imag_part_TRELLIS_FF_Q_32
sdram_clk_int 10.31 ns  u_host.u_sdram.first_write_TRELLIS_FF_DI -> u_host.u_sdram.u_first.out_data_TRELLIS_FF_Q_27
sdram_clk_int 11.93 ns  (seed 4) the same start point -> u_host.u_sdram.u_first.out_data_TRELLIS_FF_Q_58
```

The first reads the pilot table EBR without its output register straight
into the least-squares product, so `ls_sep` needs the registered read that
the other units already use. The second is spread along the top edge from
column 16 to column 91 in four hops of 1.7 to 3.5 ns, because the SDRAM
signals take up 57 of the 72 pins of banks 0 and 1 and the controller is
pulled across the whole edge. A register stage between the command queue
and the pin side of `sdram_ctrl` would absorb it.

## Decision

`flow/pnr.sh` keeps the static placer with the 90-minute limit, and
`flow/seed` commits seed 2, because the static seeds that converged left
less wire and routed faster. HeAP seed 4 came closest to closure, so the
choice should be looked at again once `sdram_ctrl`, `ls_sep`, `link_rx` and
`delay_engine` carry the fixes named here and in run 02. Closure depends on
those fixes more than on the placer.

## Not checked

HeAP seeds 2 and 3 were stopped while still routing, after 90 minutes, so the
comparison rests on two seeds of each placer.

![placement, HeAP seed 1](placement.png)

Colours as in run 02.
