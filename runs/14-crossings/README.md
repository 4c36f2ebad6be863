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
| run 05, static seed 2 | `build/flow/pnr-2/d2e50fef5e92f1ce` | RTL of `418c24e` | every clock met but `sdram_clk` (124.41 MHz) |
| release netlist, HeAP seed 1 | `build/flow/pnr-1/efac91aebf8a93ac` | RTL of `5a05d23`, synthesis `5d0098986df88c60` | `link_rx_clk` 103.58 MHz, fails |
| release netlist, HeAP seed 2 (committed) | `build/flow/pnr-2/17f063a8653e3c85` | as seed 1 | `link_rx_clk` 100.83 and `sdram_clk` 105.24 MHz, fail |

The release netlist was routed by `make pnr-seeds` (HeAP, started 21:12),
and seeds 3 and 4 were still routing when this record was written. No seed
meets timing, so there is no passing seed to check yet. Each check is one
command, here for seed 1:

```
python3 flow/crossings.py build/flow/pnr-1/efac91aebf8a93ac
```

Run 05 was checked with the crossing list of commit `5d6bb43` and the
release seeds with that of `6b5ef36`, which follows the link fixes of
`5a05d23`. A check takes about a minute, most of it in nextpnr loading the
routed design and dumping its routed arcs (373,234 on run 05).

| Run | Rows | Failures | Exit |
|---|---|---|---|
| run 05, seed 2 | 34 | 4 on 2 rows | 1 |
| release, seed 1 | 33 | 0 | 0 |
| release, seed 2 | 33 | 0 | 0 |

## Results

Figures in ns. For `skew` and `reset` rows the figure is the spread of
arrival times across the bits of one synchronizer or reset chain, for the
others the worst delay plus setup. The bound shown is that of the worst pair
of clocks in the row.

| From | To | Signals | Kind | Pins | Run 05 | Seed 1 | Seed 2 | Bound |
|---|---|---|---|---|---|---|---|---|
| core_clk | link_tx_clk | output store write pointer | skew | 3 | 0.19 | 0.26 | 0.16 | 20.00 |
| core_clk | link_tx_clk | output store words | ram | 2 | | | | |
| core_clk | link_tx_clk | output block descriptors | held | 10 | 0.94 | 0.94 | 0.94 | 16.00 |
| link_tx_clk | core_clk | output store read pointer | skew | 3 | 0.16 | 0.05 | 0.01 | 8.00 |
| link_tx_clk | core_clk | running, training, epoch | sync | 6 | **failed**, 1.62 | 1.12 | 1.32 | 20.00 |
| link_tx_clk | core_clk | event toggles | sync | 4 | 1.54 | 1.09 | 1.17 | 20.00 |
| pin lvds_out_credit | link_tx_clk | credit messages | async | 1 | | | | |
| link_rx_clk | core_clk | input store write pointer | skew | 4 | 0.12 | 0.14 | 1.23 | 8.00 |
| link_rx_clk | core_clk | input block payload | ram | 2 | | | | |
| link_rx_clk | core_clk | input block descriptors | held | 101 | 8.35 | 7.68 | 8.61 | 40.00 |
| link_rx_clk | core_clk | status levels | sync | 5 | 1.68 | 1.80 | 1.96 | 20.00 |
| link_rx_clk | core_clk | DELAYF taps and word selects | sync | 187 | 1.88 | 2.08 | 2.63 | 20.00 |
| link_rx_clk | core_clk | event toggles | sync | 6 | 1.91 | 1.67 | 1.87 | 20.00 |
| link_rx_clk | core_clk | clock activity | sync | 1 | 1.79 | 1.05 | 0.91 | 20.00 |
| core_clk | link_rx_clk | input store read pointer | skew | 4 | 0.24 | 0.31 | 0.67 | 20.00 |
| core_clk | link_rx_clk | restart token, epoch, open | skew | 6 | 0.65 | 0.90 | 1.23 | 20.00 |
| core_clk | link_rx_clk | retrain request | sync | 1 | 1.31 | 5.50 | 5.50 | 8.00 |
| core_clk | link_rx_clk | link domain resets | reset | 38, 40 | 1.14 | 0.21 | 0.00 | 8.00 |
| core_clk | link_rx_clk | clock activity count reset (run 05 only) | reset | 3 | **failed**, 0.05 | | | 8.00 |
| rgmii_rx_clk | core_clk | command slot write pointer | skew | 3 | 0.16 | 0.27 | 0.37 | 8.00 |
| rgmii_rx_clk | core_clk | command frame store | ram | 4 | | | | |
| rgmii_rx_clk | core_clk | frame error toggles | sync | 3 | 1.40 | 1.34 | 1.60 | 20.00 |
| core_clk | rgmii_rx_clk | command slot read pointer | skew | 3 | 0.31 | 0.50 | 0.28 | 20.00 |
| core_clk | sdram_clk | four FIFO pointers | skew | 19 | 0.68 | 0.62 | 0.61 | 20.00 |
| core_clk | sdram_clk | host SDRAM requests | held | 60 | 0.94 | 0.94 | 0.94 | 16.00 |
| core_clk | sdram_clk | trace words, response frames | ram | 5 | | | | |
| sdram_clk | core_clk | four FIFO pointers | skew | 19 | 0.86 | 0.50 | 0.53 | 8.00 |
| sdram_clk | core_clk | SDRAM answers | held | 36 | 0.94 | 0.94 | 0.94 | 40.00 |
| sdram_clk | core_clk | ready, running, trace done | sync | 3 | 2.07 | 1.52 | 1.35 | 20.00 |
| four domains | core_clk | domain in reset | sync | 4 | 1.78 | 1.74 | 1.82 | 20.00 |
| five domains | five domains | FIFO side resets | reset | 26 | 0.00 | 0.20 | 0.02 | 8.00 |
| pin, PLL lock, ref_clk, core_clk | six domains | domain resets | reset | 48 | 0.50 | 0.00 | 0.00 | 8.00 |
| PLL lock | ref_clk | lock filter | async | 1 | | | | |
| ref_clk | link_tx_eclk, link_tx_clk | gearbox start | held | 12 | 3.68 | 2.85 | 3.10 | 160.00 |

The tightest figure against its bound is the retrain request at 5.50 of
8.00 ns on both release seeds, a single flip-flop of the register file on
`core_clk` that reaches the input link's synchronizer on the left edge.

## Failures on run 05, cause and fix

The clock activity count of `link_rx` was cleared by `core_reg_rst_n`
straight from `core_clk`, with no synchronizer on `link_rx_clk`:

```
line 392 (register reset of the clock activity count): u_link_rx.activity_count_TRELLIS_FF_Q.LSR is not the reset of a reset synchronizer
```

Its release could leave the 3-bit count at any value for a cycle. The
`training` flag of the output link was the decode `kind == TRAIN` of the
framer's state and entered `u_status_sync` without a register:

```
line 304 (running, training, epoch (levels)): logic between u_link_tx.u_framer.resync_asked_..._TRELLIS_FF_Q and u_link_tx.u_status_sync.stage_TRELLIS_FF_Q_3.DI
```

Commit `5a05d23` fixed both in the link RTL: the count now releases through
`u_activity_rst` on `link_rx_clk`, and running and training leave the framer
from flip-flops. On the release netlist the first check then reported the new
synchronizer as an unlisted crossing and the old row as not found, and the
list of `6b5ef36` moved the count's reset into the row of the link domain
resets. Both release seeds pass every row.

## The check on bad input

On the routed design of run 05, with the crossing list of `5d6bb43` changed:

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

## After commit 544a8dd

Commit `544a8dd` removed the input link's reset synchronizer at the clocks,
so the lanes take the reset level from `clock_reset` directly. The list of
commit `04f40e7` adds those crossings. It was checked only for structure, on
the packed but unplaced netlist of synthesis `da82f8a4ec55625e`
(`nextpnr-ecp5 --pack-only --write`), with every routed delay set to zero by
a scratch script, since no seed of that netlist had routed. Every crossing is
then listed, and one row fails:

```
line 488 (input link reset level, for the status register): logic between sys_rst_n$tr_io and u_host.u_domain_sync.stage_TRELLIS_FF_Q.DI
```

The status copy of the input link's reset is now the AND of the board reset,
the PLL lock, the gearbox start and the soft reset bit, formed in a LUT in
front of `u_domain_sync`. A glitch can be read as one cycle of the link in
reset (`0002` bit 17), and the bit no longer shows the clock monitor's hold.
The fix is to take the status from a flip-flop, for example the link
domain's own synchronized reset. With that list the routed seeds 1 and 2
above fail the new row as not found, because their netlist predates the
change.

## Not checked

Seeds 3 and 4 of the release netlist were still routing, so they were not
checked. No seed of the release netlist meets timing yet, so the check has
not run on two passing seeds. The release run checks every routed seed with:

```
make pnr-seeds
make crossings-seeds
```

`crossings-seeds` fails unless the committed seed and at least one other
were checked and all passed, and `make release` calls it after `pnr-seeds`
(commit `e48bcd7`). Min-corner delays are not used, so a skew figure is the
spread of slow-corner arrivals, and clock insertion delays are left out
because the clocks of a crossing are unrelated. The check cannot see whether
a held word really is held. That rests on the RTL argument given with each
row in the clock plan and on the testbenches.

## Final RTL, seed 2 (run 15)

On the routed design of run 15 (commit `544a8dd`, committed seed 2, which
meets every clock), with the crossing list of that commit:

```
make crossings CROSSINGS_RUN=build/flow/pnr-2/0c9d70819e79a653
```

It exits 1 with 3 failures, all in one row of 34:

| From | To | Signals | Kind | Pins | Routed ns | Bound ns | Result |
| core_clk | link_tx_clk | output block store write pointer | skew | 3 | 0.21 skew | 20.00 | met |
| core_clk | link_tx_clk | output block store words | ram | 2 |  |  | met |
| core_clk | link_tx_clk | output block descriptors (distributed RAM read by the framer) | held | 10 | 0.94 | 16.00 | met |
| link_tx_clk | core_clk | output block store read pointer | skew | 3 | 0.39 skew | 8.00 | met |
| link_tx_clk | core_clk | running, training, epoch (levels) | sync | 6 | 1.54 | 20.00 | met |
| link_tx_clk | core_clk | cut, error, block and resync events (toggles) | sync | 4 | 1.56 | 20.00 | met |
| pin lvds_out_credit | link_tx_clk | output link credit messages, oversampled five times a bit | async | 1 |  |  | met |
| link_rx_clk | core_clk | input block store write pointer | skew | 4 | 0.23 skew | 8.00 | met |
| link_rx_clk | core_clk | input block payload | ram | 2 |  |  | met |
| link_rx_clk | core_clk | input block descriptors (distributed RAM read without a clock by the assembler, the credit counter and the store's read side) | held | 101 | 9.09 | 40.00 | met |
| link_rx_clk | core_clk | aligned, up and the other status levels | sync | 5 | 1.95 | 20.00 | met |
| link_rx_clk | core_clk | DELAYF tap and word select of each pair (levels, valid while aligned) | sync | 187 | 1.87 | 20.00 | met |
| link_rx_clk | core_clk | training, resync, overflow, gap, frame and CRC events (toggles) | sync | 6 | 1.57 | 20.00 | met |
| link_rx_clk | core_clk | clock activity (bit 2 of a free-running count) | sync | 1 | 1.66 | 20.00 | met |
| core_clk | link_rx_clk | input block store read pointer | skew | 4 | 0.42 skew | 20.00 | met |
| core_clk | link_rx_clk | restart token with its epoch, and open | skew | 6 | 0.92 skew | 20.00 | met |
| core_clk | link_rx_clk | retrain request (request and acknowledge) | sync | 1 | 5.88 | 8.00 | met |
| core_clk | link_rx_clk | clock-loss hold, core reset and register reset into the link domain resets and the reset of the clock activity count | reset | 40 | 4.04 skew | 8.00 | met |
| rgmii_rx_clk | core_clk | command frame slot write pointer | skew | 3 | 0.16 skew | 8.00 | met |
| rgmii_rx_clk | core_clk | command frame store | ram | 4 |  |  | met |
| rgmii_rx_clk | core_clk | FCS, length and lost frame events (toggles) | sync | 3 | 1.82 | 20.00 | met |
| core_clk | rgmii_rx_clk | command frame slot read pointer | skew | 3 | 0.17 skew | 20.00 | met |
| core_clk | sdram_clk | write pointers of the request FIFO, trace FIFO and response frame slots, read pointer of the response FIFO | skew | 19 | 0.47 skew | 20.00 | met |
| core_clk | sdram_clk | host SDRAM requests (distributed RAM) | held | 60 | 0.94 | 16.00 | met |
| core_clk | sdram_clk | trace words and response frames | ram | 5 |  |  | met |
| sdram_clk | core_clk | read pointers of the request FIFO, trace FIFO and response frame slots, write pointer of the response FIFO | skew | 19 | 0.79 skew | 8.00 | met |
| sdram_clk | core_clk | SDRAM answers (distributed RAM) | held | 36 | 0.94 | 40.00 | met |
| sdram_clk | core_clk | SDRAM ready and trace writer running (levels), trace done (toggle) | sync | 3 | 1.83 | 20.00 | met |
| link_rx_clk, link_tx_clk, rgmii_rx_clk, sdram_clk | core_clk | domain in reset, for the status register | sync | 3 | 2.48 | 20.00 | met |
| core_clk, link_rx_clk, link_tx_clk, rgmii_rx_clk, sdram_clk | core_clk, link_rx_clk, link_tx_clk, rgmii_rx_clk, sdram_clk | either side's reset into each side of an asynchronous FIFO | reset | 26 | 0.17 skew | 8.00 | met |
| pin sys_rst_n, PLL lock, ref_clk, core_clk | ref_clk, core_clk, link_rx_clk, link_tx_clk, rgmii_rx_clk, sdram_clk | board reset, PLL lock, gearbox start done and soft resets into the domain resets, and into the input link's own synchronizers, which take the reset level without one at the clocks | reset | 148 | 0.16 skew | 8.00 | met |
| pin sys_rst_n, PLL lock, ref_clk | core_clk | input link reset level, for the status register | async | 3 |  |  | FAILED |
| PLL lock | ref_clk | lock into the lock filter | async | 1 |  |  | met |
| ref_clk | link_tx_eclk, link_tx_clk | edge clock stop, divider and ODDRX2F resets of the gearbox start | held | 12 | 3.38 | 160.00 | met |

The failing row is the status copy of the input link reset level (register
`0002` bit 17), which `544a8dd` made a LUT in front of a `core_clk`
synchronizer. The fix is to take the status from the link's own reset
synchronizer, a flip-flop. Seeds 1, 3 and 4 of run 15 did not finish
routing, so `make crossings-seeds` could not check a second seed.
