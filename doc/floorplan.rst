Floorplan
=========

The prototype has no region constraints. HeAP places the whole design from
the pin plan and the netlist, with parallel refinement and the committed
seed. ``flow/pnr.sh`` has it spread the cells to a density of 0.8
(``--placer-heap-beta 0.8``), and this page describes where the units land
in the release run (run 17, seed 3). The tables come from
``flow/floorplan.py``, ``flow/loop_paths.py`` and ``flow/fanout.py``, which
every place-and-route run writes into its folder (``floorplan.md``,
``loop_paths.md``, ``fanout.md``), so another seed can be read the same way.

.. image:: ../runs/17-release/placement.png

The device is 127 tiles wide and 96 high (the Trellis tile grid). X counts from the left (bank 6 and
the input link) and Y from the top (banks 0 and 1, SDRAM and the RGMII
receive group). Block RAM sits in rows of EBR tiles across the die, and the
multipliers sit in the DSP rows, so a unit's EBR and multiplier sites are
named by their rows and the span of their columns.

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
     - 3 to 26
     - 13 to 66
     - 8 (4 to 17, rows 22 and 46)
     - 16 (4 to 96)
   * - beam transforms 0 to 3
     - 5,161 each
     - 3 to 50
     - 3 to 66
     -
     - 6 each (4 to 50)
   * - input link
     - 7,158
     - 3 to 39
     - 66 to 92
     - 2 (22 to 24, row 82)
     -
   * - delay engine 0
     - 18,411
     - 26 to 89
     - 14 to 88
     - 28 (4 to 78, rows 22, 46, 70)
     - 16 (17 to 114)
   * - SDRAM controller
     - 953
     - 35 to 113
     - 2 to 5
     -
     -
   * - delay engine 1
     - 18,412
     - 31 to 93
     - 6 to 72
     - 28 (19 to 87, rows 22 and 46)
     - 16 (32 to 115)
   * - trace capture
     - 937
     - 52 to 116
     - 2 to 32
     - 1 (60, row 22)
     -
   * - filters 0 to 3
     - 5,606 to 5,638 each
     - 58 to 118
     - 47 to 92
     - 5 each (28 to 84, rows 70 and 82)
     - 9 each (9 to 119)
   * - ``noise_select``
     - 9,892
     - 80 to 121
     - 11 to 59
     -
     - 5 (101 to 114)
   * - host port
     - 5,048
     - 80 to 123
     - 3 to 25
     - 8 (102 to 118, row 22)
     -
   * - ``out_format``
     - 1,396
     - 103 to 123
     - 50 to 86
     -
     -
   * - output link
     - 1,632
     - 105 to 124
     - 13 to 93
     - 2 (116 to 118, row 82)
     -
   * - clocking
     - 85
     - 93 to 124
     - 39 to 93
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
engines across the middle, and the filters, ``out_format`` and the output
link on the right.

Block RAM and multipliers
-------------------------

The delay engines hold 56 of the 97 block RAMs (corner turn and tap buffers,
28 each) and take most of the EBR sites of rows 22, 46 and 70 in the left
and middle columns. The filters hold their coefficient tables and lane FIFOs
in 20 more, on rows 70 and 82, and the host port and trace capture use row
22 under the top edge. The multiplier columns are wide for most units:
with 113 of 156 multipliers in use, HeAP takes whatever DSP site is free
near each product, and a unit's multipliers often end up in two or three
rows. The worst ``core_clk`` path of the run (16.93 ns of 20 ns) is in the
host command path, not in a product, so these long hops stay inside one
cycle.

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
     - 3.80 ns
   * - delay engine 1
     - ``noise_select``
     - 109
     - 3.17 ns
   * - ``noise_select``
     - delay engine 0
     - 100
     - 3.03 ns
   * - ``noise_select``
     - delay engine 1
     - 100
     - 2.50 ns

``noise_select`` sits on the right of the engines (centre at X 102, Y 31,
against X 53 and 60 for the engines), beside the host port and to the
right of the filters that take its beam selection. The longest of these
nets still arrives in under 4 ns.

The loop deadline of 2,048 core cycles is counted in cycles, which the
placement of ``noise_select`` does not change. Its placement bears only on
the single-cycle timing of these nets.

Heaviest fan-out
----------------

The gate enables of the units become clock enables in the prototype. Each
delay engine registers its enable three times (corner-turn writer, IFFT side,
FFT back side), and the transforms inside combine the enable with their
pipeline state, which gives the nets below.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Worst arrival
   * - IFFT enable of each engine (``u_de.u_ifft``)
     - 3,450
     - 11.18 and 9.07 ns
   * - FFT back enable of each engine (``u_de.u_fft``)
     - 3,448
     - 11.12 and 9.97 ns
   * - transform enable of each beam transform
     - 2,215
     - 8.05 to 8.81 ns
   * - enable of each filter
     - 1,112 or 1,113
     - 6.28 to 7.14 ns
   * - ``ls_en``
     - 1,009
     - 7.72 ns
   * - ``en_ifft`` of each engine
     - 414
     - 6.05 and 6.79 ns

The arrival is the worst at any endpoint of the net, from the launching
flop, against the 20 ns of ``core_clk``.
