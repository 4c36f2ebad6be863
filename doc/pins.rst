Pin and bank plan
=================

The prototype uses five of the eight I/O banks of the LFE5U-85F in the
CABGA554 package. The two LVDS links sit on the 2.5 V banks of the left and
right sides, and everything single-ended sits on the 3.3 V banks of the top
and bottom. The plan lives in ``flow/pinplan.py``, which writes
``constraints/proto_top.lpf`` and the tables at the end of this page from the
Trellis database (``iodb.json`` of the LFE5U-85F), so the pin names, banks,
pair positions and pin functions below come from that database and not from
a data sheet.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Bonded pins
     - Used
     - Contents
   * - 6
     - left
     - 2.5 V
     - 48 (12 A/B and 12 C/D pairs)
     - 38
     - input link: 16 data, frame and clock pairs in, credit pair out
   * - 3
     - right
     - 2.5 V
     - 48 (12 A/B and 12 C/D pairs)
     - 22
     - output link: 8 data, frame and clock pairs out, credit pair in
   * - 0
     - top
     - 3.3 V
     - 32
     - 32
     - SDRAM commands, address, masks, clock and ``sdram_dq[6:0]``
   * - 1
     - top
     - 3.3 V
     - 40
     - 32
     - ``sdram_dq[31:7]``, RGMII receive group, reference clock
   * - 4
     - bottom
     - 3.3 V
     - 14
     - 14
     - RGMII transmit group, MDC, MDIO, PHY reset, LEDs, board reset

Banks 2 and 7 are unused, and banks 5 and 8 have no general-purpose pins in
this package (bank 8 holds the configuration pins). The counts are tight at
the top and bottom. Bank 4 has exactly the 14 pins we need, and the SDRAM
needs 57 (6 clock and command, 2 bank, 13 address, 4 mask and 32 data), so it
fills bank 0 and takes 25 of the 40 pins of bank 1. The data bus is split at
``sdram_dq[7]``, with the low seven bits in bank 0 next to the bank boundary.

Input link
----------

The forwarded clock comes in on PCLKT6_0 (H2), which feeds the bank 6 edge
clock and the primary clock network directly. Note that this pin is the C
side of a C/D pair, which is fine for an input. The frame pair and the 16
data pairs take the next rows of the bank in order, alternating A/B and C/D
pairs, so all of them share the one edge clock. Every input pair has the
on-die 100 ohm termination (``DIFFRESISTOR=100``), because we assume no
termination on the board.

The credit pair is the only output of bank 6. The ECP5 has true LVDS drivers
only on the A/B pairs of the left and right banks, so the credit pair sits on
the A/B pair of row 89 (V1 and U2). We leave out the pair that carries the
VREF1_6 pin and the pair with the LLC PLL input.

Output link
-----------

The output clock, frame and eight data pairs all drive, so all ten sit on
A/B pairs of bank 3. The clock and frame are placed in the middle rows
(R23, V23) with four data pairs on each side, which keeps the skew between
the clock and the farthest data pair small. The incoming credit pair is on
the C/D pair at W22 with the same termination as the input link.

Reference clock, SDRAM and RGMII
--------------------------------

The 25 MHz reference enters on A24, the URC_GPLL1T_IN pin, which is the
dedicated input of the PLL in the upper-right corner. Its complement pin A25
is left unused. The RGMII receive clock enters on PCLKT1_0 (D13), the primary
clock pin of bank 1, with its control and data pins on the two neighbouring
pairs. SDRAM outputs and the RGMII transmit group use ``SLEWRATE=FAST``. MDIO
and the board reset have the internal pull-up.

The LEDs show, from ``led[0]`` up: the PLL locked and the output gearboxes
started, the input link up, the output link running, the estimator busy.
MDC is held low and MDIO is never driven, because the PHY takes its
internal-delay mode from its straps (an assumed board setting). The PHY leaves
reset together with the register domain, once the clocks are up.

nextpnr takes the bank VCCIO from the I/O types and skips the ``BANK`` lines
of the LPF. It also accepts an LVDS output on a C/D pair and a 3.3 V type on a
2.5 V bank without complaint, so the rules below are checked by our own
script and not by the place-and-route tool.

Checks
------

``make pins`` runs ``flow/pinplan.py check constraints/proto_top.lpf``, which
fails on any of these:

- a line of the LPF that is not a ``BANK``, ``LOCATE``, ``IOBUF`` or
  ``FREQUENCY PORT`` line of the form the generator writes (nextpnr silently
  skips a misspelled command),
- a port bit of ``proto_top`` without a site or ``IO_TYPE``, or a constraint
  for a port that does not exist, or a port that is in only one of
  ``proto_top`` and the interface specification,
- a site that is not a bonded pin of the package, a pin or LVDS complement
  used twice, or a port outside the bank that the interface specification
  gives it,
- an I/O type whose supply differs from the bank VCCIO, LVDS outside banks
  2, 3, 6 and 7, an LVDS output on anything but the A pin of an A/B pair, an
  LVDS input without termination,
- ``lvds_in_clk`` off PCLKT6_0, ``rgmii_rxc`` off a PCLKT1 pin, ``ref_clk``
  off URC_GPLL1T_IN,
- a missing or wrong ``FREQUENCY`` on ``ref_clk`` (25 MHz), ``lvds_in_clk``
  (250 MHz) or ``rgmii_rxc`` (125 MHz), a ``FREQUENCY`` on any other port,
- a number of SDRAM pins other than 57,
- an LPF or table file that differs from what the plan generates.

The planted-bug check keeps three LPF faults in its table (a wrong I/O type
twice and a removed pin) to show that this check catches them.

The routed design of run 05 (seed 2, stage ``d2e50fef5e92f1ce``) was read
back against the package pin table of the Trellis database, and all 108 I/O
cells sit on the sites of the LPF. The timing of the pins, with the I/O cell
settings of each interface, is budgeted in the interface timing budgets.

Pins
----

.. include:: pin_tables.rst
