Interface timing budgets
========================

Each of the four external interfaces has one budget below. It names the cells
that launch and capture each signal with their settings as the LPF and the
RTL set them, then adds up the figures of our side, the board and the far
end to the margin that is left. Figures come from three places:

- (db) the Trellis timing database for speed grade 7 (``cells.json``), which
  holds the I/O buffer, I/O register and DDR cell delays that nextpnr uses.
  We take the slow corner, and the fast corner where a hold needs it.
- (a) assumed figures. The board, the far ends and the clock tree insertion
  of the I/O cells are not in any reference we hold. Each must be checked
  against the board and the far end's own data before the interface is
  qualified.
- (req) the requirements: the 500 Mb/s link rate and the 1 ns pair skew of
  the input link, which is itself an assumed board figure.

Nothing here has been measured on a board, and nextpnr does not time the
paths through the I/O cells, so these sums are the only check of them.

The budgets hold for releases 1.1 and 2.0 alike. Release 2 changes no pin,
I/O cell, LPF setting or interface clock (``constraints/`` and the link,
SDRAM and RGMII RTL are those of release 1.1), and its output link carries
387 blocks a slot instead of 386 at the same line rate. Release 2.2 raises
the SDRAM DQ output enable a cycle before the write data, as the SDRAM
budget describes.

Input link
----------

.. list-table:: Cells and settings
   :header-rows: 1

   * - Signal
     - Cells and settings
   * - ``lvds_in_data[15:0]``, ``lvds_in_frame``
     - bank 6, ``IO_TYPE=LVDS DIFFRESISTOR=100``, DELAYF
       (``DEL_MODE="USER_DEFINED"``, ``DEL_VALUE=0``, moved by ``LOADN`` and
       ``MOVE`` from ``ingress_lane``), IDDRX2F on the bank 6 edge clock
   * - ``lvds_in_clk``
     - PCLKT6_0 (H2), ``IO_TYPE=LVDS DIFFRESISTOR=100``, ECLKSYNCB (``STOP``
       tied low) to the edge clock, CLKDIVF ``DIV "2.0"`` to
       ``link_rx_clk``
   * - ``lvds_in_credit``
     - A/B pair at V1, ``IO_TYPE=LVDS``, driven by a fabric flip-flop on
       ``core_clk``, 25 Mb/s, so its timing is not budgeted

Every data and frame pair is centred on its own eye by the DELAYF search of
``ingress_train``, so static skew between the forwarded clock and a pair does
not enter the per-bit budget. What remains is what changes after training.

.. list-table:: Per-bit budget at the IDDRX2F, in ps
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Bit time at 500 Mb/s
     - 2,000
     - req
   * - IDDRX2F setup and hold to the edge clock, 365 and 55
     - -420
     - db
   * - Far-end data jitter and intersymbol interference, peak to peak
     - -400
     - a
   * - Forwarded clock jitter, peak to peak
     - -100
     - a
   * - Centre placement, half a DELAYF step and the edge rounding
     - -40
     - derived from the search
   * - Drift of the DELAYF and the board after training
     - -200
     - a
   * - Margin, split either side of the centre
     - 840
     -

The pair skew is taken by the delay line and the bit slip, so it must fit the
delay range at every phase of the forwarded clock. We write the clock phase
as the time from the data edges to the clock edges at our pins (the
testbench's ``clock_phase``), and take the clock path through PCLKT6_0 and
ECLKSYNCB to be as long as the data path through the DELAYF at tap 0 (a).
Another value of that difference only moves every row to another phase,
modulo one bit.

For a pair that arrives ``s`` after the earliest one, a data edge sits on
the sampling edge at a delay of (phase − s) modulo 2,000 ps. The search
skips an edge that is cut at tap 0 (closer than half the 420 ps window),
scans to the end of the first complete edge, and takes the centre half a bit
below it if that is at tap 0 or above, else half a bit above it. The range is
127 steps of 25 ps nominal, and we assume no step is below 20 ps (a), which
leaves 2,540 ps. The table gives the earliest pair (s = 0) and a pair 1 ns
late, with taps at the nominal step.

.. list-table:: Pair skew of 1 ns against the DELAYF range, in ps
   :header-rows: 1

   * - Clock phase
     - s = 0: first complete edge
     - s = 0: centre (tap)
     - s = 1,000: first complete edge
     - s = 1,000: centre (tap)
     - Word offset between the pairs
     - Scan reach
     - Range left at 20 ps steps
   * - 0
     - 2,000
     - 1,000 (40)
     - 1,000
     - 0 (0)
     - 0 bits
     - 2,210
     - 330
   * - just below 210
     - 2,210
     - 1,210 (48)
     - 1,210
     - 210 (8)
     - 0 bits
     - 2,420
     - 120
   * - 250
     - 250
     - 1,250 (50)
     - 1,250
     - 250 (10)
     - 0 bits
     - 1,460
     - 1,080
   * - 500
     - 500
     - 1,500 (60)
     - 1,500
     - 500 (20)
     - 0 bits
     - 1,710
     - 830
   * - 750
     - 750
     - 1,750 (70)
     - 1,750
     - 750 (30)
     - 0 bits
     - 1,960
     - 580
   * - 1,000
     - 1,000
     - 0 (0)
     - 2,000
     - 1,000 (40)
     - 1 bit
     - 2,210
     - 330
   * - just below 1,210
     - 1,210
     - 210 (8)
     - 2,210
     - 1,210 (48)
     - 1 bit
     - 2,420
     - 120
   * - 1,250
     - 1,250
     - 250 (10)
     - 250
     - 1,250 (50)
     - 1 bit
     - 1,460
     - 1,080
   * - 1,500
     - 1,500
     - 500 (20)
     - 500
     - 1,500 (60)
     - 1 bit
     - 1,710
     - 830
   * - 1,750
     - 1,750
     - 750 (30)
     - 750
     - 1,750 (70)
     - 1 bit
     - 1,960
     - 580

The worst phases lie just below 210 and 1,210 ps, where one pair's edge is
cut at tap 0 by a few ps. Its scan then runs to the end of the next edge,
one bit plus a whole window above tap 0 (2,000 + 420 = 2,420 ps), which
leaves 120 ps of the range at 20 ps steps. Two pairs never differ by more
than one bit, which the modulo-4 word marker covers. Pairs with skew between
0 and 1 ns fall between the two columns. At 0 and 1,000 ps the data edge of
an unskewed pair sits on the sampling edge, its centre lands at tap 0 or a
whole bit up, and a pair skewed by a few ps lands at the other end of the
range and a bit later in the word. Drift after training can then not be
followed below tap 0. The phase sweep of the
top-level testbench (run 08) trains and runs bit-exact at the eight phases
in 250 ps steps, with and without 1 ns of pair skew.

The 420 ps window is that of the cell alone. Jitter that the 16-word eye
check sees widens every edge by its peak-to-peak value, so at the worst
phases the scan has to reach 2,420 ps plus that jitter. At 20 ps steps the
range absorbs only 120 ps of it, less than the 400 ps of data jitter and the
500 ps of data and clock jitter in the budget above, so the range does not
cover the budget's own jitter at the smallest assumed step. At those phases
a pair whose check sees more than 120 ps finds no complete edge within the
128 taps, and training fails and repeats until a scan finds one. The
nominal 25 ps step leaves 3,175 − 2,420 = 755 ps, and every step of 23 ps or
more (127 × 23 = 2,921 ps) covers the whole 500 ps. The phase sweeps drive
the pairs without jitter, so they do not show this.

When the training scan sees only one edge of the eye, which happens at about
60 % of the phases, it takes half a bit as 40 taps. At an actual DELAYF step
of 20 or 30 ps instead of the 25 ps assumed, that puts the centre 200 ps
from the middle of the eye, against the 40 ps counted for centre placement
above. This is an open item of the budget while the step at speed grade 7
stays an assumed figure.

Output link
-----------

.. list-table:: Cells and settings
   :header-rows: 1

   * - Signal
     - Cells and settings
   * - ``lvds_out_data[7:0]``, ``lvds_out_frame``
     - A/B pairs of bank 3, ``IO_TYPE=LVDS``, ODDRX2F on ``link_tx_eclk``
       (250 MHz, PLL CLKOP through ECLKSYNCB) and ``link_tx_clk`` (CLKDIVF
       ``DIV "2.0"``), reset by ``link_tx_gear_rst``
   * - ``lvds_out_clk``
     - the same cell with the fixed pattern ``0101``, so its edges line up
       with the data edges
   * - ``lvds_out_credit``
     - C/D pair at W22, ``IO_TYPE=LVDS DIFFRESISTOR=100``, oversampled five
       times a bit by ``credit_receiver``, so its timing is not budgeted

The forwarded clock is edge-aligned, and the far end centres each pair with
its own delay, so the budget is the eye of one pair.

.. list-table:: Per-bit budget at the far end, in ps
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Bit time at 500 Mb/s
     - 2,000
     - req
   * - Spread of the ODDRX2F and LVDS buffer delays between pairs (1,131 to
       1,141 and 1,011 to 1,013)
     - -12
     - db
   * - Data invalid around the clock at an edge-aligned DDR output, 160 each
       side
     - -320
     - a
   * - PLL output jitter, peak to peak
     - -100
     - a
   * - Far-end setup and hold window
     - -400
     - a
   * - Far-end delay step, half a step each side of 25 ps
     - -25
     - a
   * - Margin, about 570 each side
     - 1,143
     -

Board skew between pairs (up to 1 ns, assumed as on the input link) is taken
by the far end's per-pair delay and bit slip and does not reduce the eye.
The 160 ps figure is the vendor's edge-aligned DDR output figure at the
family's top rate ("ECP5 and ECP5-5G High-Speed I/O Interface", DDR clock to
out constraints for transmit interfaces), assumed to hold at 500 Mb/s.

RGMII
-----

.. list-table:: Cells and settings
   :header-rows: 1

   * - Signal
     - Cells and settings
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - bank 1, ``IO_TYPE=LVCMOS33``, IDDRX1F on ``rgmii_rx_clk``
   * - ``rgmii_rxc``
     - PCLKT1_0 (D13), ``IO_TYPE=LVCMOS33``, global clock ``rgmii_rx_clk``
   * - ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - bank 4, ``IO_TYPE=LVCMOS33 SLEWRATE=FAST`` (default drive), ODDRX1F
       on ``sdram_clk``
   * - ``rgmii_txc``
     - the same cell and settings with D0 = 1 and D1 = 0, so TXC rises with
       the first nibble
   * - ``mdc``, ``mdio``, ``phy_rst_n``
     - static (MDC held low, MDIO never driven), not budgeted

The PHY runs in its internal-delay mode (a), so it delays RXC by about 2 ns
against the receive data and delays TXC by about 2 ns inside itself. Each
bit lasts 4 ns.

.. list-table:: RGMII budget, in ns
   :header-rows: 1

   * - Item
     - Setup
     - Hold
     - Source
   * - Receive: data valid around RXC at our pins
     - 1.0
     - 1.0
     - a
   * - Receive: needed by a centred IDDRX1F clocked from a PCLK pin, with
       the clock tree insertion
     - 0.5
     - 0.7
     - a
   * - Receive margin
     - 0.5
     - 0.3
     -
   * - Transmit: TXC delay in the PHY (1.5 to 2.5) less the skew between
       TXC and TXD from identical ODDRX1F and buffers (0.3)
     - 1.2
     - 1.2
     - a
   * - Transmit: needed by the PHY
     - 1.0
     - 0.8
     - a
   * - Transmit margin
     - 0.2
     - 0.4
     -

The database gives the IDDRX1F setup and hold at its clock pin (0.353 and
0.215 ns), but not the insertion delay from PCLKT1_0 to the I/O cells, so
the receive row needs the data sheet's generic DDR input figure. If the
board needs more, a DELAYG on each receive input is the place to add it.

SDRAM
-----

.. list-table:: Cells and settings
   :header-rows: 1

   * - Signal
     - Cells and settings
   * - ``sdram_clk``
     - bank 0, ``IO_TYPE=LVCMOS33 SLEWRATE=FAST``, ODDRX1F on ``sdram_clk``
       with D0 = 0 and D1 = 1, so the SDRAM clock rises half a cycle after
       our launching edge
   * - commands, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``, ``sdram_cke``
     - banks 0 and 1, ``IO_TYPE=LVCMOS33 SLEWRATE=FAST``, ODDRX1F on
       ``sdram_clk`` with both inputs equal, fed by one fabric flip-flop per
       pin
   * - ``sdram_dq[31:0]`` out
     - as the commands. The output enable comes from one fabric flip-flop
       (``dq_enable``) through a LUT and PADDT of each pin, and rises a
       cycle before the first word of a write.
   * - ``sdram_dq[31:0]`` in
     - IDDRX1F on the rising edge of ``sdram_clk`` (Q0), taken
       ``READ_LATENCY`` = 6 cycles after the READ enters the pin stage. The
       phase-shifted ``sdram_read_clk`` is not used.

We assume a 256 Mb ×32 part at CAS latency 3 (see the host note) with an
access time tAC of 5.4 ns, an output hold tOH of 2.5 ns, a turn-off time tHZ
of 5.4 ns and an input setup and hold of 1.5 and 0.8 ns (a). Let d be the
time from our clock edge to the SDRAM clock pin: ODDRX1F 0.861 to 0.865 ns
and LVCMOS33 output 1.903 to 2.433 ns (db), and 0.3 to 0.5 ns of trace (a),
so d lies between 3.06 and 3.80 ns. The
clock insertion at the capture cell and at the clock output cell is taken as
equal within 0.2 ns (a), because both are I/O cells of the top edge on the
same global clock.

.. list-table:: SDRAM budget, in ns from the edge that launches a READ or command
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - SDRAM clock edge that takes the READ
     - 4 + d
     - RTL
   * - Read data valid at the IDDRX1F from: 4 + d + 16 + tAC + 0.5 of flight
       + 1.055 of input buffer
     - 30.76 at d = 3.80
     - db, a
   * - Read data held at the IDDRX1F until: 4 + d + 24 + tOH + 0.3 of flight
       + 0.956 of input buffer
     - 34.82 at d = 3.06
     - db, a
   * - Capture edge, less 0.2 of insertion difference
     - 32 − 0.2
     - RTL, a
   * - Read setup margin, less the IDDRX1F setup of 0.353
     - 0.69
     - db
   * - Read hold margin, less the IDDRX1F hold of 0.215 and the 0.2
     - 2.40
     - db
   * - Command and write data setup at the SDRAM: half a cycle less 0.4 of
       skew between identical output cells and traces, less tIS
     - 4 − 0.4 − 1.5 = 2.1
     - a
   * - Command and write data hold at the SDRAM: half a cycle less 0.4,
       less tIH
     - 4 − 0.4 − 0.8 = 2.8
     - a
   * - Bound on the DQ output enable, from the edge a cycle before the first
       write word to the last pad: 8 + 4 + d − tIS − 0.5 of trace − 0.2 of
       insertion difference at d = 3.06
     - 12.86
     - db, a
   * - Output enable margin: the bound less the worst pin of the routed
       design, as ``make dq-enable-seeds`` prints it for each seed
     - 3.13 (release 2.3, run 31: worst 9.73 ns over four seeds)
     - SDF, db

The read setup margin is the smallest figure of the four budgets. It falls
by one nanosecond for every nanosecond of extra clock trace, and it goes
negative beyond 0.69 ns more than assumed. The PLL already provides
``sdram_read_clk`` (CLKOS3, 180° after ``sdram_clk``, in steps of 250 ps),
which would move the capture if a board needs it.

The DQ output enable has no I/O-cell register. One flip-flop drives the
tristate control of all 32 pins through the routing along banks 0 and 1 and
a LUT that nextpnr puts in front of each T input, and PADDT to PAD of the
LVCMOS33 buffer alone takes 2.16 to 2.78 ns (db). A write word that waited
for the enable would have to meet the same SDRAM edge as one from its
ODDRX1F, so the enable would have to reach the pads within
4 + 3.06 − 1.5 − 0.5 − 0.2 = 4.86 ns of its launching edge. We allow 0.2 ns
for the clock insertion difference between the fabric flip-flop and the I/O
cells (a), as between the capture and clock output cells, because the SDF
gives every global clock load a wire of zero delay. That bound is out of
reach, so the controller raises the enable in the cycle before the first
word of a write and lowers it at the edge after the last word. Every word
then leaves through its ODDRX1F with the buffer already enabled, and the
enable gets a whole cycle more, 12.86 ns.

nextpnr does not time paths to pads, so ``flow/dq_enable.py`` adds the
figure up from the routed SDF of each seed: clock to out of the flip-flop,
the wires and the LUT to each T input, and PADDT to PAD from the database
for the pin's I/O type, all at the slow corner. The worst of the 32 pins is
checked against the bound. The release runs it on every routed seed
(``make dq-enable-seeds``), and ``make dq-enable-planted`` must see the
committed seed miss the 4.86 ns bound of an enable that rose with the data.

Raising the enable a cycle early does not meet read data on the bus. A
WRITE is issued six cycles or more after a READ, so the enable rises at
least 40 ns after the edge that launches the READ. The SDRAM has let go of
the bus by 4 + d + 24 + tHZ + 0.5 of flight = 37.70 ns at d = 3.80, and our
capture edge is at 32 ns. At the other end the enable falls at the edge that
launches the next command, and read data of a READ issued right after the
write cannot appear within 4 + 3.06 + 16 = 23.06 ns of that edge, well
beyond the enable's bound. ``sdram_ctrl`` asserts in simulation that the enable is
never on from the third to the sixth cycle after a READ leaves its command
register.
