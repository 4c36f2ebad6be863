# 14: clock crossings in the routed design

`flow/crossings.py` (`make crossings`) reads a routed `proto_top`, finds
every pin whose launching cell is on another clock, and checks it against the
crossing table of the clock plan (`doc/clock_reset.rst`): each crossing must
be listed, have the synchronizer of its kind and meet its bound. Delays are
nextpnr's routed delays per arc (dumped by nextpnr from the routed JSON) and
the speed grade 7 cell delays of the Trellis database.

## Runs checked

| Run | Routed design | Netlist | Timing of the run |
|---|---|---|---|
| run 05, static seed 2 | `build/flow/pnr-2/d2e50fef5e92f1ce/routed.json` | commit `418c24e` | every clock met but `sdram_clk` (124.41 MHz) |

The check was run with the crossing list of commit `5d6bb43`:

```
python3 flow/crossings.py build/flow/pnr-2/d2e50fef5e92f1ce
```

It took about a minute, most of it in nextpnr loading the routed design and
dumping its 373,234 routed arcs, and exits 1 with 4 failures on 2 of 34
rows.

## Results

Figures in ns. For `skew` and `reset` rows the figure is the spread of
arrival times across the bits of one synchronizer or reset chain, for the
others the worst delay plus setup. The bound shown is that of the worst pair
of clocks in the row.

| From | To | Signals | Kind | Pins | Run 05 | Bound | Result |
|---|---|---|---|---|---|---|---|
| core_clk | link_tx_clk | output store write pointer | skew | 3 | 0.19 | 20.00 | met |
| core_clk | link_tx_clk | output store words | ram | 2 | | | met |
| core_clk | link_tx_clk | output block descriptors | held | 10 | 0.94 | 16.00 | met |
| link_tx_clk | core_clk | output store read pointer | skew | 3 | 0.16 | 8.00 | met |
| link_tx_clk | core_clk | running, training, epoch | sync | 6 | 1.62 | 20.00 | **failed** |
| link_tx_clk | core_clk | event toggles | sync | 4 | 1.54 | 20.00 | met |
| pin lvds_out_credit | link_tx_clk | credit messages | async | 1 | | | met |
| link_rx_clk | core_clk | input store write pointer | skew | 4 | 0.12 | 8.00 | met |
| link_rx_clk | core_clk | input block payload | ram | 2 | | | met |
| link_rx_clk | core_clk | input block descriptors | held | 101 | 8.35 | 40.00 | met |
| link_rx_clk | core_clk | status levels | sync | 5 | 1.68 | 20.00 | met |
| link_rx_clk | core_clk | DELAYF taps and word selects | sync | 187 | 1.88 | 20.00 | met |
| link_rx_clk | core_clk | event toggles | sync | 6 | 1.91 | 20.00 | met |
| link_rx_clk | core_clk | clock activity | sync | 1 | 1.79 | 20.00 | met |
| core_clk | link_rx_clk | input store read pointer | skew | 4 | 0.24 | 20.00 | met |
| core_clk | link_rx_clk | restart token, epoch, open | skew | 6 | 0.65 | 20.00 | met |
| core_clk | link_rx_clk | retrain request | sync | 1 | 1.31 | 8.00 | met |
| core_clk | link_rx_clk | link domain resets | reset | 38 | 1.14 | 8.00 | met |
| core_clk | link_rx_clk | clock activity count reset | reset | 3 | 0.05 | 8.00 | **failed** |
| rgmii_rx_clk | core_clk | command slot write pointer | skew | 3 | 0.16 | 8.00 | met |
| rgmii_rx_clk | core_clk | command frame store | ram | 4 | | | met |
| rgmii_rx_clk | core_clk | frame error toggles | sync | 3 | 1.40 | 20.00 | met |
| core_clk | rgmii_rx_clk | command slot read pointer | skew | 3 | 0.31 | 20.00 | met |
| core_clk | sdram_clk | four FIFO pointers | skew | 19 | 0.68 | 20.00 | met |
| core_clk | sdram_clk | host SDRAM requests | held | 60 | 0.94 | 16.00 | met |
| core_clk | sdram_clk | trace words, response frames | ram | 5 | | | met |
| sdram_clk | core_clk | four FIFO pointers | skew | 19 | 0.86 | 8.00 | met |
| sdram_clk | core_clk | SDRAM answers | held | 36 | 0.94 | 40.00 | met |
| sdram_clk | core_clk | ready, running, trace done | sync | 3 | 2.07 | 20.00 | met |
| four domains | core_clk | domain in reset | sync | 4 | 1.78 | 20.00 | met |
| five domains | five domains | FIFO side resets | reset | 26 | 0.00 | 8.00 | met |
| pin, PLL lock, ref_clk, core_clk | six domains | domain resets | reset | 48 | 0.50 | 8.00 | met |
| PLL lock | ref_clk | lock filter | async | 1 | | | met |
| ref_clk | link_tx_eclk, link_tx_clk | gearbox start | held | 12 | 3.68 | 160.00 | met |

## Failures, cause and fix

The clock activity count of `link_rx` is cleared by `core_reg_rst_n`
straight from `core_clk`, with no synchronizer on `link_rx_clk`:

```
line 392 (register reset of the clock activity count): u_link_rx.activity_count_TRELLIS_FF_Q.LSR is not the reset of a reset synchronizer
```

Its release can leave the 3-bit count at any value for a cycle, which the
clock monitor tolerates, but it is an unsynchronized reset release. The fix is
a `reset_sync` on `link_rx_clk` for the count in `link_rx.sv`.

The `training` flag of the output link is the decode `kind == TRAIN` of the
framer's state and enters `u_status_sync` without a register:

```
line 304 (running, training, epoch (levels)): logic between u_link_tx.u_framer.resync_asked_..._TRELLIS_FF_Q and u_link_tx.u_status_sync.stage_TRELLIS_FF_Q_3.DI
```

A glitch of the decode can show as one cycle of training in register `0018`.
The fix is a flip-flop for the flag on `link_tx_clk` in `egress_framer.sv`.
Both are RTL changes of the link units and were not made here, so both rows
stay in the list and fail until then.

## The check on bad input

On the same routed design, with the crossing list changed:

| List change | Result |
|---|---|
| row of the output store write pointer removed | exit 1, `unlisted crossing core_clk to link_tx_clk: 3 pins under u_link_tx.u_store_ctrl.u_wr_to_rd, worst 1.61 ns` |
| bound of the input block descriptors cut to 0.4 destination cycles | exit 1, `link_rx_clk to core_clk: 8.35 ns is over the bound of 8.00 ns` |

`tests/flow/test_crossings.py` repeats these cases on a small routed
two-clock design (`tests/cases/crossings/`) in CI, together with a wrong
kind, a row with no crossing, a malformed row, an unknown kind, an unknown
clock, a design with unrouted nets and a missing design.

Two older routed designs of run 03 (HeAP seeds 1 and 4) also fail the check,
by design. Their netlists predate the event synchronizers of the output link
and the retrain request, and have the trace FIFO under other names, so rows
are missing on one side or the other.

## Not checked

The release seeds have not been routed yet, so the check has not run on them.
The release run needs, on the committed tree:

```
make pnr-seeds
make crossings-seeds
```

`crossings-seeds` checks every seed that has a routed design and fails unless
the committed seed and at least one other were checked and all passed. The
top `Makefile` does not call it from `release` yet. Min-corner delays are
not used, so a skew figure is the spread of slow-corner arrivals, and clock
insertion delays are left out because the clocks of a crossing are
unrelated.
