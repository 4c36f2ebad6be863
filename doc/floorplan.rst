Floorplan
=========

Each delay engine is held in its own half of the die by a pre-place
script (``flow/regions.py``): engine 1 in rows 2 to 46 with EBR row 22 and
engine 0 in rows 47 to 94 with EBR row 70, both in columns 24 to 97. HeAP
places everything else freely from the pin plan and the netlist, with its
serial refinement, the committed seed and a density limit of 0.8
(``flow/pnr.sh``). This page describes where the units land for the
committed seed 3 of the release run of release 2.0 (run 24, commit
``ac049d1``). The tables
come from ``flow/floorplan.py``, ``flow/loop_paths.py`` and
``flow/fanout.py``, which every place-and-route run writes into its folder
(``floorplan.md``, ``loop_paths.md``, ``fanout.md``), so another seed can be
read the same way.

.. image:: ../runs/24-release-2.0/placement.png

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
minutes (run 20). Release 2 adds the moments, the figure unit and the
figure queue to each engine inside the same regions; the wire length after
placement of seed 3 rose by 4 % (569,193 against 546,176) and the seed
still routes in under an hour (runs 22 and 24). The regions bound only the engines. The filters,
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
     - 3 to 18
     - 17 to 59
     - 8 (4 to 17, rows 22, 46)
     - 16 (4 to 31)
   * - beam transform 1
     - 4,503
     - 3 to 22
     - 6 to 63
     -
     - 6 (9 to 22)
   * - input link
     - 7,154
     - 3 to 31
     - 62 to 92
     - 2 (10 to 10, rows 70, 82)
     -
   * - beam transform 0
     - 4,503
     - 4 to 31
     - 15 to 61
     -
     - 6 (4 to 40)
   * - beam transform 2
     - 4,503
     - 11 to 44
     - 4 to 48
     -
     - 6 (23 to 44)
   * - beam transform 3
     - 4,503
     - 19 to 51
     - 2 to 47
     -
     - 6 (32 to 53)
   * - delay engine 0
     - 17,594
     - 26 to 85
     - 49 to 90
     - 28 (24 to 71, rows 70, 82)
     - 20 (26 to 70)
   * - SDRAM controller
     - 956
     - 33 to 111
     - 2 to 6
     -
     -
   * - top
     - 4,801
     - 6 to 118
     - 5 to 91
     -
     -
   * - delay engine 1
     - 17,594
     - 36 to 88
     - 7 to 43
     - 28 (26 to 91, rows 22, 46)
     - 20 (36 to 97)
   * - filter 1
     - 5,637
     - 65 to 110
     - 59 to 92
     - 5 (69 to 96, rows 70, 82)
     - 9 (70 to 88)
   * - filter 2
     - 5,631
     - 66 to 121
     - 42 to 73
     - 5 (62 to 91, rows 22, 46, 70)
     - 9 (59 to 97)
   * - trace capture
     - 999
     - 58 to 110
     - 3 to 21
     - 1 (64 to 64, row 22)
     -
   * - filter 0
     - 5,606
     - 69 to 111
     - 59 to 88
     - 5 (80 to 100, row 70)
     - 9 (83 to 115)
   * - filter 3
     - 5,639
     - 68 to 120
     - 43 to 73
     - 5 (64 to 93, rows 46, 70)
     - 9 (74 to 118)
   * - chest_core other
     - 2,884
     - 12 to 123
     - 11 to 92
     -
     -
   * - ``noise_select``
     - 9,991
     - 74 to 122
     - 7 to 52
     -
     - 5 (105 to 114)
   * - host port
     - 5,014
     - 77 to 123
     - 3 to 26
     - 8 (105 to 120, row 22)
     -
   * - ``out_format``
     - 1,989
     - 108 to 123
     - 52 to 84
     -
     -
   * - output link
     - 1,638
     - 106 to 124
     - 19 to 93
     - 2 (114 to 116, row 82)
     -
   * - clocking
     - 85
     - 65 to 124
     - 35 to 93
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
``out_format`` holds the figure FIFOs of release 2 and grew from 1,396 to
1,989 logic cells; it still sits beside the output link.

Block RAM and multipliers
-------------------------

The delay engines hold 56 of the 97 block RAMs (corner turn and tap
buffers, 28 each). Engine 1 takes the EBR sites of rows 22 and 46 and engine
0 those of rows 70 and 82, in the middle columns. The filters hold their
coefficient tables and lane FIFOs in 20 more, and the host port and trace
capture use row 22 under the top edge. The feedback lines of the transforms
of 8 words and more, the figure queue of each engine and the figure FIFOs
of ``out_format`` are distributed RAM inside the logic of their unit. Each
engine uses 20 multipliers: the 16 of release 1 and the four of its moment
products. The multiplier columns are wide for most units: with 121 of 156
multipliers in use, HeAP takes whatever DSP site is free near each product,
and a unit's multipliers often end up in two or three rows. The worst
``core_clk`` path of the run (18.37 ns of 20 ns) is in the host register
read, not in a product, so these long hops stay inside one cycle.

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
     - 4.21 ns
   * - delay engine 1
     - ``noise_select``
     - 109
     - 2.96 ns
   * - ``noise_select``
     - delay engine 0
     - 114
     - 4.10 ns
   * - ``noise_select``
     - delay engine 1
     - 114
     - 2.62 ns

``noise_select`` sits to the right of the engines (centre at X 105, Y 30,
against X 45 and 63 for the engines), beside the host port. Engine 0 in the
bottom half is the farther of the two, and its nets still arrive in under
4.3 ns. The 14 endpoints that ``noise_select`` drives into each engine
beyond the 100 of release 1 are the window of release 2 (start, length and
data mode), which travels in the ``thr`` record.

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
     - 6.49 and 5.82 ns
   * - FFT back enable of each engine (``u_de.u_fft``)
     - 1,445
     - 6.05 and 6.35 ns
   * - transform enable of each beam transform
     - 1,359
     - 6.13 to 8.89 ns
   * - enable of each filter
     - 1,112 or 1,113
     - 4.81 to 6.12 ns
   * - ``ls_en``
     - 1,009
     - 6.55 ns

The arrival is the worst at any endpoint of the net, from the launching
flop, against the 20 ns of ``core_clk``.
