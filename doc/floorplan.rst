Floorplan
=========

Each delay engine is held in its own half of the die by a pre-place
script (``flow/regions.py``): engine 1 in rows 2 to 46 with EBR row 22 and
engine 0 in rows 47 to 94 with EBR row 70, both in columns 24 to 97. HeAP
places everything else freely from the pin plan and the netlist, with its
serial refinement, the committed seed and a density limit of 0.8
(``flow/pnr.sh``). This page describes where the units land for the
committed seed 3 of run 20, on the RTL and flow of ``9bcc749``. The tables
come from ``flow/floorplan.py``, ``flow/loop_paths.py`` and
``flow/fanout.py``, which every place-and-route run writes into its folder
(``floorplan.md``, ``loop_paths.md``, ``fanout.md``), so another seed can be
read the same way.

.. image:: ../runs/20-release-1.1-seeds/placement.png

The device is 127 tiles wide and 96 high (the Trellis tile grid). X counts
from the left (bank 6 and the input link) and Y from the top (banks 0 and 1,
SDRAM and the RGMII receive group). Block RAM sits in rows of EBR tiles
across the die, and the multipliers sit in the DSP rows 10, 34, 58 and 82,
so a unit's EBR and multiplier sites are named by their rows and the span
of their columns.

Why the engines have regions
----------------------------

Left free, HeAP spread the two engines over most of the die, interleaved
with each other across columns 26 to 93, and the router could not clear the
overuse where they met. Router2 stalled at about 12,000 overused wires
(run 18), router1 took 73 minutes on seed 3 even with the feedback lines in
RAM (run 19), and on the RTL of release 1.0 two seeds of four did not finish
in four hours (run 17). Each engine already kept most of its block
RAMs in one EBR row, engine 1 in row 22 and engine 0 in row 70, so each
region is the half of the die around that row. With the regions the wire
length after placement fell by 18 % and every seed routes in 27 to 37
minutes (run 20). The regions bound only the engines. The filters,
``noise_select`` and the beam transforms still place where HeAP puts them,
inside a region or not.

Where the units sit
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Columns X
     - Rows Y
     - EBR (columns, rows)
     - Multipliers (columns)
   * - ``ls_sep``
     - 2,520
     - 5 to 26
     - 23 to 64
     - 8 (8 to 19, rows 22, 46, 70)
     - 16 (4 to 36)
   * - input link
     - 7,158
     - 3 to 36
     - 60 to 92
     - 2 (8 to 10, row 82)
     -
   * - beam transform 1
     - 4,518
     - 3 to 28
     - 31 to 66
     -
     - 6 (13 to 44)
   * - beam transform 0
     - 4,518
     - 8 to 33
     - 15 to 59
     -
     - 6 (8 to 41)
   * - beam transform 2
     - 4,518
     - 3 to 42
     - 5 to 48
     -
     - 6 (4 to 36)
   * - beam transform 3
     - 4,518
     - 14 to 48
     - 2 to 38
     -
     - 6 (17 to 58)
   * - delay engine 0
     - 15,206
     - 30 to 86
     - 50 to 90
     - 28 (19 to 96, rows 70, 82)
     - 16 (31 to 70)
   * - SDRAM controller
     - 958
     - 43 to 106
     - 2 to 5
     -
     -
   * - delay engine 1
     - 15,207
     - 37 to 87
     - 6 to 43
     - 28 (24 to 82, rows 22, 46)
     - 16 (40 to 97)
   * - top
     - 4,541
     - 6 to 121
     - 6 to 90
     -
     -
   * - trace capture
     - 990
     - 57 to 122
     - 2 to 24
     - 1 (62 to 62, row 22)
     -
   * - filter 0
     - 5,606
     - 63 to 114
     - 28 to 73
     - 5 (22 to 64, rows 22, 46)
     - 9 (69 to 91)
   * - filter 3
     - 5,636
     - 64 to 107
     - 47 to 89
     - 5 (60 to 82, rows 70, 82)
     - 9 (63 to 96)
   * - filter 1
     - 5,638
     - 66 to 111
     - 53 to 76
     - 5 (58 to 78, row 70)
     - 9 (69 to 106)
   * - filter 2
     - 5,635
     - 78 to 114
     - 45 to 92
     - 5 (69 to 87, rows 70, 82)
     - 9 (96 to 118)
   * - host port
     - 5,051
     - 81 to 123
     - 2 to 26
     - 8 (102 to 118, row 22)
     -
   * - ``noise_select``
     - 9,892
     - 81 to 122
     - 16 to 54
     -
     - 5 (105 to 115)
   * - chest_core other
     - 2,884
     - 15 to 124
     - 17 to 83
     -
     -
   * - ``out_format``
     - 1,396
     - 104 to 123
     - 59 to 88
     -
     -
   * - output link
     - 1,632
     - 101 to 123
     - 16 to 93
     - 2 (114 to 116, row 82)
     -
   * - clocking
     - 85
     - 95 to 124
     - 41 to 86
     -
     -


The extent of a unit is the 5th to 95th percentile of its logic cells, so a
few cells pulled towards the pins do not stretch it over the die. ``top``
holds the I/O registers and the small glue of ``proto_top``, which spread
along every edge.

The pins set the frame. The input link fills the left edge around bank 6,
the output link the right edge around bank 3, and the SDRAM controller and
host port the top edge. The estimator follows its data from left to right:
least squares and the beam transforms next to the input link, the two delay
engines one above the other in the middle, and the filters,
``noise_select``, ``out_format`` and the output link on the right.

Block RAM and multipliers
-------------------------

The delay engines hold 56 of the 97 block RAMs (corner turn and tap
buffers, 28 each). Engine 1 takes the EBR sites of rows 22 and 46 and engine
0 those of rows 70 and 82, in the middle columns. The filters hold their
coefficient tables and lane FIFOs in 20 more, and the host port and trace
capture use row 22 under the top edge. The feedback lines of the transforms
of 8 words and more are distributed RAM inside the logic of their unit. The
multiplier columns are wide for most units: with 113 of 156 multipliers in
use, HeAP takes whatever DSP site is free near each product, and a unit's
multipliers often end up in two or three rows. The worst ``core_clk`` path
of the run (19.26 ns of 20 ns) is in the host command path, not in a
product, so these long hops stay inside one cycle.

Threshold feedback
------------------

The loop from the last tap of a group through ``noise_select`` and back to the
threshold compare is registered at both unit boundaries, so each crossing
between ``noise_select`` and an engine is one net from a flop to a flop or to
a short cone of logic. The table gives the endpoints of the nets between the
units and the worst arrival at them, against the 20 ns of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst arrival
   * - delay engine 0
     - ``noise_select``
     - 109
     - 4.06 ns
   * - delay engine 1
     - ``noise_select``
     - 109
     - 3.35 ns
   * - ``noise_select``
     - delay engine 0
     - 100
     - 4.18 ns
   * - ``noise_select``
     - delay engine 1
     - 100
     - 2.48 ns

``noise_select`` sits to the right of the engines (centre at X 109, Y 33,
against X 48 and 59 for the engines), beside the host port. Engine 0 in the
bottom half is the farther of the two, and its nets still arrive in under
4.2 ns.

The loop deadline of 2,048 core cycles is counted in cycles, which the
placement of ``noise_select`` does not change. Its placement bears only on
the single-cycle timing of these nets.

Heaviest fan-out
----------------

The gate enables of the units become clock enables in the prototype. Each
delay engine registers its enable three times (corner-turn writer, IFFT side,
FFT back side), and the transforms inside combine the enable with their
pipeline state, which gives the nets below. With the feedback lines of 8
words and more in distributed RAM, the transform enables drive 1,359 to
1,447 loads, where they drove 2,215 to 3,450 in release 1.0.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Worst arrival
   * - IFFT enable of each engine (``u_de.u_ifft``)
     - 1,447
     - 6.97 and 6.22 ns
   * - FFT back enable of each engine (``u_de.u_fft``)
     - 1,445
     - 7.48 and 6.95 ns
   * - transform enable of each beam transform
     - 1,359
     - 5.37 to 7.64 ns
   * - enable of each filter
     - 1,112 or 1,113
     - 4.74 to 6.48 ns
   * - ``ls_en``
     - 1,009
     - 7.85 ns

The arrival is the worst at any endpoint of the net, from the launching
flop, against the 20 ns of ``core_clk``.
