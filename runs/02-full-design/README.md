# 02: full design, static placer, four seeds

The first place and route of the whole prototype: `proto_top` with
`clock_reset`, `link_rx`, `chest_core`, `link_tx` and `host_top`. One netlist
(synthesis stage `a87fa81a29e3555d`) went through `flow/pnr.sh` with the
static placer on seeds 1 to 4, side by side. Note that the RTL was the
working tree of that moment, which matches the first commit of the
integrated `proto_top` but not every later change of the units.

## Results

| Seed | Placement | core_clk (50) | link_rx_clk (125) | link_tx_clk (125) | sdram_clk (125) | rgmii_rxc (125) | ref_clk (25) | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | static placer did not converge, stopped after 60 min | | | | | | | |
| 2 | 52 min in all | 55.85 | **101.74** | 163.08 | 146.63 | 173.61 | 259.07 | 0 |
| 3 | 80 min in all | **49.82** | **111.12** | 138.56 | 145.14 | 184.91 | 280.98 | 0 |
| 4 | static placer did not converge, stopped after 46 min | | | | | | | |

Figures are Fmax in MHz after routing, with the target in brackets. Bold
figures miss their target. The four runs shared the machine with each other
and with simulations, so the times are long.

| Resource | Used | Device |
|---|---|---|
| LUT (TRELLIS_COMB, with carry and RAM) | 63,208 | 83,640 |
| FF | 51,155 | 83,640 |
| EBR (DP16KD) | 97 | 208 |
| MULT18X18D | 113 | 156 |
| I/O | 108 | 259 bonded |

Per unit, from the synthesis statistics (LUT counts one `LUT4` or half a
`CCU2C`, copies added up):

| Unit | Copies | LUT | FF | EBR | MULT | MULT planned |
|---|---|---|---|---|---|---|
| ls_sep (all layers in one module) | 1 | 1,183 | 889 | 8 | 16 | 4 to 16 |
| beam_xform | 4 | 9,444 | 9,092 | 0 | 24 | 24 |
| delay_engine | 2 | 16,534 | 19,928 | 56 | 32 | 32 |
| noise_select | 1 | 5,745 | 4,014 | 0 | 5 | 8 |
| freq_filter and its FIFOs | 4 | 10,154 | 8,876 | 20 | 36 | 32 |
| out_format | 1 | 531 | 116 | 0 | 0 | 0 |
| chest_core glue and skid buffers | 1 | 3,488 | 2,736 | 0 | 0 | 0 |
| link_rx | 1 | 4,202 | 2,438 | 2 | 0 | 0 |
| link_tx | 1 | 1,102 | 472 | 2 | 0 | 0 |
| host_top | 1 | 3,745 | 2,215 | 9 | 0 | 0 |
| clock_reset and top | 1 | 248 | 379 | 0 | 0 | 0 |
| total | | 56,376 | 51,155 | 97 | 113 | 112 |

The LUT total is above the requirements' estimate of 52,000, mostly in the
delay engines (16,534 against 14,000) and `noise_select` (5,745 against
3,500). The multipliers per unit match the unit figures of the
specification. Against the plan, `freq_filter` uses 9 per copy instead of 8
and `noise_select` 5 instead of 8.

## Causes

`link_rx_clk` misses on both routed seeds for the same reason. The reset
synchronizer of the input link domain drives the reset of all 17 lanes, and
the placer puts its flip-flop near the block FIFO, about 80 columns from the
lanes at the left edge:

```
0.46 clk-to-q u_link_rx.u_rx_rst.rst_n_TRELLIS_FF_Q                       (88,19)
7.74 routing  -> u_link_rx.g_lane[13].u_lane.rst_n_LUT4_D                 (5,89)
1.07 routing  -> u_link_rx.g_lane[13].u_lane.word_TRELLIS_FF_Q_3 LSR      (11,81)
```

This needs a change in `link_rx`: a reset synchronizer per lane (or a
registered copy of the reset next to each lane), so the release reaches
each lane from close by.

`core_clk` missed by 0.07 ns on seed 3 in `delay_engine`: the threshold FIFO
head feeds a chain of about 24 LUTs that finds the next selected beam
(`back_next`) before `back_vector`. It met with 2.1 ns to spare on seed 2.
That search needs a pipeline stage or a tree priority encoder in
`delay_engine`.

The static placer never spread the RAM cells on seeds 1 and 4. Its overlap
stayed at `RAM=16.5%` for thousands of iterations while the LUT and flip-flop
overlap fell, and seeds 2 and 3 reached `RAM=0.0%` after about 600
iterations:

```
seed 1: Info: overlap: COMB=4.3%, FF=0.6%, RAM=16.5%, MUL=0.0%   (iteration 5,751)
seed 2: Info: overlap: COMB=9.7%, FF=2.3%, RAM=0.0%, MUL=0.0%    (iteration 609, then SA)
```

A placer that hangs on half the seeds cannot be the release setting, so we
tried HeAP (the default) on the same netlist and seeds, see the next run.
`flow/pnr.sh` now also stops a run after 90 minutes.

## Not checked

`make bit` stops because no seed met every clock. Run by hand,
`ecppack --compress` packed the seed 2 configuration into a 1,553,259-byte
image without complaint, so the packing step itself works on this design. The 250 MHz edge
clocks have no fabric paths, so nextpnr gives no figure for them. The
placement pictures were drawn afterwards from the routed netlists, because
`flow/pnr.sh` was edited while these runs were going and bash stopped on the
changed file after nextpnr had finished.

![placement, seed 2](placement.png)

Colours: delay engines blue, filters orange, beam transforms green,
`noise_select` pink, `link_rx` light blue, `host_top` red, top-level I/O
yellow, `chest_core` glue purple, `ls_sep` brown, `link_tx` dark green, the
rest grey.
