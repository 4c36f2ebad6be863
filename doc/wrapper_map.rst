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
     - two-port macro, read data registered one cycle after ``ren_n`` and
       held while ``ren_n`` is high, which the transform lines rely on
     - inferred array, EBR (DP16KD) from 64 words up, distributed RAM below
   * - ``chest_ram_1rw #(DEPTH, WIDTH)``
     - ``clk``, ``cen_n``, ``wen_n``, ``addr``, ``wdata``, ``rdata``
     - single-port macro, ``rdata`` takes the word at the edge that takes a
       read (``cen_n`` low, ``wen_n`` high) and holds in write and idle
       cycles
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
   * - ``g_beam[0..3].u_bx.u_fft.g_stage[0..1].g_ram_line.u_line``
     - 1r1w, 16 × 36 and 8 × 36
     - 9 DPR16X4 each
     -
   * - ``g_engine[0..1].u_de.u_ifft.g_stage[0..2].g_ram_line.u_line``, and
       the same in ``u_fft``
     - 1r1w, 32 × 36, 16 × 36 and 8 × 36
     - 18, 9 and 9 DPR16X4
     -
   * - ``g_engine[0..1].u_de.u_spread.u_queue``
     - 1r1w, 16 × 157
     - 44 DPR16X4
     -
   * - ``u_of.g_figure[0..1].u_store``
     - 1r1w, 8 × 56
     - 14 DPR16X4 each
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
     - clock gate of ``out_format``, also enabled by a figure record so that
       the figure FIFOs take records while the output is held
     - pass-through
     -
   * - ``u_div``
     - divider of ``noise_select``
     - ``phase_en`` pulse
     -

That is 84 EBR in all. The corner turn of an engine holds two banks of
32 beams × 48 pilots for each of its two layers, and the tap buffer two banks
of 64 vectors × 64 taps. No unit uses ``chest_ram_1rw`` yet.

Feedback lines
--------------

Every butterfly stage of ``chest_fft`` keeps a feedback line of DELAY words
of 36 bits, where DELAY is N/2 in the first stage and halves from stage to
stage. A line of 8 words or more is a ``chest_ram_1r1w`` cell of DELAY words
with a pointer that counts from 0 to DELAY − 1, one count per transform step.
Each step writes the new word at the pointer and reads the next address,
which holds the oldest word of the line. The read register gives that word to
the butterfly at the next step, DELAY steps after it was written, exactly as
the last register of a shift line would. In an 8-word line, for example, the
step that writes address 3 reads address 4, written seven steps before, and
the next step takes that word while it writes address 4 again.

Both enables of the cell follow the step, so the read register holds its
word while the transform is stalled. The two addresses of a step differ
whenever DELAY is 2 or more, which keeps the cell rule. The RAM words have no
reset, like the registers they replace. After a reset the pointer starts at 0
and the first DELAY steps read words that were never written, but the valid
bits of each line stay in flip-flops with a reset, so those words leave the
stage marked empty.

The 8-word limit was chosen from ``make synth`` run at each limit, with
``nextpnr-ecp5 --pack-only`` on every netlist for the LUT sites
(``TRELLIS_COMB``). Yosys lists distributed RAM apart from the LUTs, but a
DPR16X4 takes six LUT sites once packed, and the pack figure counts them.

.. list-table:: Feedback lines in cells, by the shortest line placed in a cell
   :header-rows: 1

   * - Shortest line in a cell
     - ``delay_engine`` × 2, LUT / FF / LUTRAM
     - ``beam_xform`` × 4, LUT / FF / LUTRAM
     - Whole design, LUT sites / FF
   * - none
     - 16,227 / 20,356 / 40
     - 9,544 / 9,240 / 28
     - 63,898 / 53,162
   * - 32 words
     - 16,521 / 15,912 / 112
     - 9,552 / 9,240 / 28
     - 64,640 / 48,718
   * - 16 words
     - 16,561 / 13,768 / 148
     - 9,520 / 7,096 / 64
     - 65,112 / 44,430
   * - 8 words
     - 16,537 / 12,772 / 184
     - 9,680 / 6,100 / 100
     - 65,664 / 42,438
   * - 4 words
     - 16,551 / 12,348 / 220
     - 9,692 / 5,676 / 136
     - 66,122 / 41,590
   * - 2 words
     - 16,559 / 12,208 / 256
     - 9,696 / 5,536 / 172
     - 66,566 / 41,310

Every line from 8 words up frees more flip-flop pairs than it adds LUT sites.
The 8-word lines free 996 pairs for 552 sites. Below that a line fills only a
quarter or an eighth of its 16-word DPR16X4, and the 4-word lines would free
424 pairs for 458 sites, the 2-word lines 140 pairs for 444.
With the 8-word limit, the step enable of an engine IFFT drives 1,447 loads
in the netlist instead of 3,450, that of the FFT back 1,445 instead of 3,448,
and that of a beam transform 1,359 instead of 2,215.

Registers that are not cells
----------------------------

The feedback lines of ``chest_fft`` shorter than 8 words (4, 2 and 1 words of
36 bits in every transform) are plain registers. A one-word line in
``chest_ram_1r1w`` would read and write the same address in every step,
which the cell rule forbids. The boundary FIFOs (``de_fifo``, two or four
entries) are registers too, because they present a pushed word at their head
in the next cycle, one cycle before a cell with a registered read could.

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

The feedback-line rows of the instance table come from synthesis stage
``868047fb46b5c879``, and the limit table from one synthesis and one pack at
each limit, none of them placed and routed. The other figures were taken from
the RTL at commit ``afd94c3`` and from the routed design of run 05
(``build/flow/pnr-2``, stage ``d2e50fef5e92f1ce``), which has the same block
RAM and the same other distributed RAM.
