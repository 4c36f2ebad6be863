# 15: release seeds

`make pnr-seeds SEEDS="2 1 3 4"` on commit `544a8dd`, the final RTL
(synthesis stage `da82f8a4ec55625e`, 56,700 LUTs by synthesis), with HeAP,
parallel refinement and router1 as run 06 chose. Seed 2 is the committed
seed. The four seeds ran side by side with simulations on the same machine,
so their run times are long.

This is the third netlist of the session through this flow. The first two
(commits `258aa04`, stopped during refinement, and `5a05d23`, seeds 1 and 2
routed) taught the fixes that went into `544a8dd`:

| Clock (target MHz) | `5a05d23` seed 1 | `5a05d23` seed 2 | `544a8dd` seed 2 (committed) |
|---|---|---|---|
| core_clk (50) | 58.88 | 61.15 | 57.90 |
| link_rx_clk (125) | **103.58** | **100.83** | 149.45 |
| link_tx_clk (125) | 170.30 | 163.11 | 174.00 |
| sdram_clk (125) | 148.32 | **105.24** | 156.23 |
| rgmii_rxc (125) | 212.54 | 213.04 | 212.13 |
| ref_clk (25) | 311.14 | 238.49 | 264.41 |
| hold violations | 0 | 0 | 0 |

Figures are Fmax in MHz after routing. On `544a8dd` seed 2 met every clock,
setup and hold, with `flow/timing.py` reading the post-route timing report
(`make pnr SEED=2`). It placed in 355 s plus 529 s of parallel refinement
(wire 672,346) and routed in 4,216 s. Seeds 1, 3 and 4 were still routing
when the session ended, with 38,470, 71,497 and 30,474 arcs left after
about 70 minutes of routing, so the release check of the committed seed and
one other is not met: no second seed has finished. A seed that does not
finish is counted as failed.

## Causes and fixes

On both routed seeds of `5a05d23`, `link_rx_clk` failed on the release of
the input link reset. The synchronizer of that reset in `clock_reset` sat
beside the PLL on the right edge, and its output crossed the die into the
lanes' own synchronizers on the left:

```
clk-to-q  0.46  0.46 Source u_clocks.u_link_rx_rst.rst_n_TRELLIS_FF_Q.Q
 routing  6.65  7.11 Net link_rx_rst_n (113,37) -> (29,90)
 ...
   setup  0.36  9.92 Source u_link_rx.g_lane[2].u_lane_rst.rst_n_TRELLIS_FF_Q.LSR
```

Each lane already releases its reset through a synchronizer of its own, so
`544a8dd` passes the reset level to the input link without the first one.

On seed 2, `sdram_clk` failed on the arbitration of the SDRAM controller,
which takes a host request only when no trace word waits. The trace valid
came from the writer's queue in distributed RAM through two LUTs and crossed
the die into the enables of the host request skid:

```
clk-to-q  0.46  0.46 Source u_host.u_trace.queue_head_TRELLIS_FF_Q.Q
 routing  2.44  5.92 Net u_host.trace_valid (64,5) -> (108,7)
 routing  1.59  9.50 Net u_host.u_req_skid.load_out (91,6) -> (110,7)
```

`544a8dd` puts a skid between the trace writer and the controller, so the
controller sees the trace valid from a flop. The per-block reset
synchronizers of the `sdram_clk` domain (commit `cbd89ab`) removed the reset
path that failed in run 05, and no reset path of that domain is among the
worst paths since.

Worst paths of each clock on the committed seed:

| Clock | Path | Delay ns | Logic, routing ns |
|---|---|---|---|
| core_clk | host command bus address to the register file's write decode and its carry chain | 17.27 | |
| link_rx_clk | training edge count of lane 10, a carry chain into its own enable | 6.69 | 2.50, 4.19 |
| sdram_clk | MAC receive slot flag to the SDRAM controller's first skid enables | 6.40 | 1.50, 4.90 |
| link_tx_clk | framer word kind to its next-kind decode | 5.75 | 1.50, 4.25 |

None of them is a reset path, and none crosses the die in one net.

## Gate enables

The gate enables of the delay engines and `noise_select` are registered
copies of the engine's stall decision, three per engine (corner-turn writer,
IFFT side, FFT back side) and one phase step for `noise_select`, which is
not among the 20 heaviest nets. The heaviest nets are the enables that the
transforms derive
from them with their own pipeline state (`flow/fanout.py`, `fanout.md` of
the run):

| Net | Loads | Worst arrival ns |
|---|---|---|
| IFFT enable of engine 1 (`u_de.u_ifft`) | 3,450 | 9.20 |
| IFFT enable of engine 0 | 3,450 | 8.15 |
| FFT back enable of engine 1 (`u_de.u_fft`) | 3,448 | 8.76 |
| FFT back enable of engine 0 | 3,448 | 9.32 |
| transform enable of beam transform 0 | 2,215 | 11.06 |
| enable of filter 1 | 1,112 | 6.44 |
| least-squares enable (`ls_en`) | 1,009 | 7.28 |
| `en_ifft` of engine 0 and 1 | 414 | 6.36 and 6.14 |

The worst enable path arrives at 11.06 ns of the 20 ns period of
`core_clk`, so the enables leave 8.9 ns of slack here. At the silicon's
200 MHz, nets of 3,450 loads need the tree of buffers or the duplication per
region that the architecture names, which the ASIC flow builds.

## Not checked

Seeds 1, 3 and 4 did not finish, so no second seed was timed, and the
crossing check ran on seed 2 alone (run 14 has its table). It passes 33 of
34 rows and fails the row of the input link reset level copied to the status
register (three pins), which `544a8dd` made a LUT in front of a
synchronizer. The bitstream was packed from seed 2 (`make bit`,
1,614,305 bytes) and never loaded on a board.

![placement, seed 2](placement.png)

Colours as in run 02.
