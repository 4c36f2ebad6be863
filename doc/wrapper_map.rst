Wrapper map
===========

``chest_core`` reaches memories, clock gates and the clock divider only
through four cells. Each cell has the ports of its ASIC form, and
``rtl/fpga/`` holds the prototype form that the FPGA build uses in its place.
The RTL around a cell is the same in both builds.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cell
     - Ports
     - ASIC form
     - Prototype form
   * - ``chest_ram_1r1w #(DEPTH, WIDTH)``
     - ``clk``, ``wen_n``, ``waddr``, ``wdata``, ``ren_n``, ``raddr``, ``rdata``
     - two-port macro, read data registered one cycle after ``ren_n``
     - inferred array, EBR (DP16KD) from 64 words up, distributed RAM below
   * - ``chest_ram_1rw #(DEPTH, WIDTH)``
     - ``clk``, ``cen_n``, ``wen_n``, ``addr``, ``wdata``, ``rdata``
     - single-port macro, ``rdata`` unchanged in a write cycle
     - as above, one port
   * - ``chest_clkgate``
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - latch-based clock gate
     - wire from ``clk`` to ``gclk``
   * - ``chest_clkdiv4``
     - ``clk``, ``rst_n``, ``phase_en``
     - divide-by-4 clock for ``noise_select``
     - free-running count with a one-cycle ``phase_en`` pulse every fourth
       cycle

The prototype RAM picks its resource with a ``ram_style`` attribute set from
``DEPTH``, so the 64-word rule holds whatever yosys would have chosen on cost.
Yosys maps the EBR cells onto DP16KD in 1,024 × 18 tiles and adds about 80
flip-flops and 50 to 140 LUTs per instance for its read and write collision
logic. That logic is never exercised, because no unit reads and writes one
address in one cycle. The RAM cell checks this in simulation and reports an
error if it happens.

A gated register keeps its enable in RTL (``if (en)``) behind the gate, so the
pass-through gate of the prototype gives the same behaviour as the ASIC gate.
Every unit is clocked from the ``gclk`` of its gate. The divider pulse is also the enable of ``noise_select`` and qualifies every
transfer on its ports, so ``delay_engine`` takes ``phase_en`` as well.

Instances
---------

The table lists every cell instance below ``chest_core`` at present, with its
path from ``chest_core``. EBR counts are per instance, as yosys maps them, and
the last column covers every copy.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell, size
     - Prototype
     - EBR, all copies
   * - ``u_ls.g_layer[0..3].u_pilots``
     - 1r1w, 768 × 32
     - 2 DP16KD
     - 8
   * - ``g_engine[0..1].u_de.g_layer_in[0..1].u_corner``
     - 1r1w, 3,072 × 36
     - 6 DP16KD
     - 24
   * - ``g_engine[0..1].u_de.u_taps``
     - 1r1w, 8,192 × 36
     - 16 DP16KD
     - 32
   * - ``g_filter[0..3].u_ff.u_pilots``
     - 1r1w, 1,024 × 34
     - 2 DP16KD
     - 8
   * - ``g_filter[0..3].u_ff.u_coef``
     - 1r1w, 1,152 × 34
     - 3 DP16KD
     - 12
   * - ``g_filter[0..3].u_ff.u_even``, ``u_odd``
     - 1r1w, 32 × 32
     - 16 DPR16X4 each
     -
   * - ``g_filter[0..3].u_ff.g_lane[0..2].u_lane.u_window``
     - 1r1w, 16 × 34
     - 9 DPR16X4
     -
   * - ``g_filter[0..3].u_ff_fifo.u_store``
     - 1r1w, 32 × 86
     - 44 DPR16X4
     -
   * - ``u_ls_gate``
     - clock gate of ``ls_sep``
     - pass-through
     -
   * - ``g_beam[0..3].u_gate``
     - clock gate of ``beam_xform``
     - pass-through
     -
   * - ``g_engine[0..1].u_de.u_gate_write``, ``u_gate_ifft``, ``u_gate_back``
     - clock gates of the corner-turn writers, the IFFT side and the
       transform back
     - pass-through
     -
   * - ``u_ns.u_gate``
     - clock gate of ``noise_select``
     - pass-through
     -
   * - ``g_filter[0..3].u_gate``
     - clock gate of ``freq_filter``
     - pass-through
     -
   * - ``u_of_gate``
     - clock gate of ``out_format``
     - pass-through
     -
   * - ``u_div``
     - divider of ``noise_select``
     - ``phase_en`` pulse
     -

That is 84 EBR in all. The corner turn of an engine holds two banks of
32 beams × 48 pilots for each of its two layers, and the tap buffer two banks
of 64 vectors × 64 taps. No unit uses ``chest_ram_1rw`` yet.

Registers that are not cells
----------------------------

The delay lines of ``chest_fft`` are plain registers, 63 words of 36 bits in
a 64-point transform and 31 words in a 32-point one. A line built on
``chest_ram_1r1w`` would read and write the same address in every cycle,
which the cell rule forbids, and lines this short are flip-flops in the ASIC
too. The boundary FIFOs (``de_fifo``, two or four entries) are registers for
the same reason.

A few small arrays are plain registers in the RTL, because they are flip-flops
in the ASIC as well. Yosys maps them onto distributed RAM in the prototype,
which changes nothing at the ports, since each is written and read on one
clock with a registered read.

.. list-table::
   :header-rows: 1

   * - Array
     - Size
     - Prototype
   * - ``tag_store`` of ``chest_fft`` (in ``g_beam[0..3].u_bx``,
       ``g_engine[0..1].u_de.u_ifft`` and ``u_fft``)
     - 4 frame tags
     - distributed RAM
   * - ``tap_meta`` of ``delay_engine``
     - 2 entries, one per tap buffer bank
     - distributed RAM

The figures above were taken from the RTL at commit ``afd94c3`` and from the
routed design of run 05 (``build/flow/pnr-2``, stage ``d2e50fef5e92f1ce``),
which has the same memories.
