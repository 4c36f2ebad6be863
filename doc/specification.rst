quandary-chest specification
============================

The estimator block ``chest_core`` takes one pilot symbol a slot from 32
antennas, forms least-squares estimates for four layers, turns the antenna
dimension into 32 beams, cleans each beam in the delay domain against a
threshold set from the group's noise estimate, and interpolates the eight
strongest beams of each layer to every subcarrier. It is written as the ASIC
block that runs at 200 MHz. The prototype on the LFE5U-85F-7 (CABGA554)
carries it unchanged at 50 MHz behind wrappers, with the two LVDS links, the
RGMII host port, trace capture to SDR SDRAM and its own clocking.

Both targets have exactly 100,000 core cycles a slot (0.5 ms at 200 MHz, 2 ms
at 50 MHz), so the block is cycle-identical in both. Everything seen at the
pins and registers is in the interface specification. This document covers
the design behind it.

Slot and schedule
-----------------

A slot is 3,072 subcarriers from 32 antennas, 98,304 complex samples of
16-bit I and Q. Samples arrive subcarrier by subcarrier, the 32 antennas of
one subcarrier together, so sample ``i`` of a slot is antenna ``i mod 32`` of
subcarrier ``i div 32``. The core takes one sample a cycle with no gap between
slots, which is 98.3 % of the slot budget. Every later stage runs well below
its own limit, so the input sets the rate.

The pilots are a 4-comb. Layer ``l`` owns subcarriers ``4m + l``, so each
layer has 768 pilot subcarriers a slot. A group is 16 resource blocks, 192
subcarriers and 48 pilots per layer, and a slot has 16 groups.

.. list-table:: Schedule figures
   :header-rows: 1

   * - Quantity
     - Value
   * - Input cycles per slot
     - 98,304 of 100,000
   * - Input cycles per group
     - 48 × 128 = 6,144
   * - Beam transforms per layer and group
     - 48 of 32 points
   * - Delay transforms per engine and group
     - 64 of 64 points, 4,096 cycles
   * - Transforms back per engine and group
     - 16 of 64 points, 1,024 cycles
   * - Filter products per layer and group
     - 192 × 8 × 8 = 12,288 complex, 4,288 cycles on three complex multipliers (see the filter schedule)
   * - Output words per group
     - 8 header words and 3,072 data words of 64 bits

Fixed-point arithmetic
----------------------

All arithmetic is two's complement. The bit-exact model (``model/``) and the
RTL implement exactly the steps below, and every shift, width and constant
lives once in ``rtl/core/chest_pkg.sv``, which the model reads. Two helper
operations appear throughout. ``rnd(x, s)`` adds ``2^(s-1)`` and shifts right
arithmetically by ``s`` (nothing when ``s`` is 0). ``sat(x, w)`` clamps to the
range of a ``w``-bit signed word and counts one saturation event for its stage
when it clamps. Complex operations apply them to I and Q separately.

.. list-table:: Widths, fractions and shifts
   :header-rows: 1

   * - Constant
     - Value
     - Use
   * - ``LS_SHIFT``
     - 15
     - shift of the least-squares product
   * - ``LS_W``
     - 16
     - least-squares value, I and Q
   * - ``INT_W``
     - 18
     - transform words, I and Q
   * - ``TWIN_W``
     - 17
     - data word into a twiddle or filter product
   * - ``TW_FRAC``
     - 15
     - fractional bits of a twiddle
   * - ``PWR_W``
     - 32
     - tap power, noise estimate and threshold, unsigned
   * - ``SUM_W``
     - 40
     - vector power and window sum, unsigned
   * - ``NOISE_SHIFT``
     - 22
     - shift of the noise product
   * - ``THR_FRAC``
     - 8
     - fractional bits of ``thr_factor``
   * - ``COEF_W``
     - 17
     - filter coefficient, I and Q
   * - ``COEF_FRAC``
     - 15
     - fractional bits of a filter coefficient
   * - ``OUT_W``
     - 16
     - output sample, I and Q

The butterfly shifts, ``PWR_SHIFT`` and ``FF_SHIFT`` are set with their
headroom in the model note (Fixed-point settings), and the noise window,
``NOISE_Q`` and ``NOISE_CORR`` in its sections on the noise window and the
noise estimate.

Least squares
~~~~~~~~~~~~~

For a sample ``y`` of subcarrier ``k`` and the host's pilot entry ``p[k]``
(16-bit I and Q, scale 2^15)::

    h = sat(rnd(y * conj(p[k]), LS_SHIFT), LS_W)

The least-squares stream carries ``h`` in input order, one value a cycle. It
goes both to the beam transform of layer ``k mod 4`` and to trace capture.

Transforms
~~~~~~~~~~

The three transforms share one algorithm, a radix-2² decimation-in-frequency
pipeline with natural-order input. A transform of ``N`` points has
``log2(N)`` butterfly stages. Stage ``s`` splits a sub-transform of length
``L`` into halves, adds and subtracts them, then applies
``rnd(., SHIFT[s])`` and ``sat(., INT_W)``. The shift vectors are
``BX_SHIFT``, ``IFFT_SHIFT`` and ``FFT_SHIFT``.

Stages go in pairs. For a sub-transform of length ``L`` with index
``n = (L/2) n1 + (L/4) n2 + n3``:

1. Stage ``2p`` combines over ``n1`` to give ``k1``.
2. Outputs with ``k1 = 1`` and ``n2 = 1`` are rotated by ``-j`` (forward) or
   ``+j`` (inverse). The rotation is exact apart from saturating the negation
   of the most negative value.
3. Stage ``2p+1`` combines over ``n2`` to give ``k2``.
4. Each output is multiplied by the twiddle ``W_L^(n3 (k1 + 2 k2))``, where
   ``W_L = exp(-2πj/L)`` forward and ``exp(+2πj/L)`` inverse, unless the
   exponent is 0. The data word is first saturated to ``TWIN_W`` bits. With
   ``θ`` the angle of the twiddle, the twiddle word is
   ``round(2^TW_FRAC cos θ) + j round(2^TW_FRAC sin θ)`` with rounding half
   to even. The product is exact and then
   ``sat(rnd(., TW_FRAC), INT_W)``.
5. The ``L/4`` sub-transforms over ``n3`` follow, and output index
   ``k = k1 + 2 k2 + 4 k3``.

A 32-point transform ends with one radix-2 stage that has no twiddle. The
``TWIN_W`` limit lets the three-product complex multiplier add two data words
and still fit the 18-bit multiplier port. The exact product does not depend on
how the multiplier forms it, so the three-product form gives the same bits as
four products.

Beam transform
~~~~~~~~~~~~~~

For each pilot subcarrier of layer ``l``, the 32 antenna values
(sign-extended to ``INT_W``) go through the forward 32-point transform with
``BX_SHIFT``. Beam ``b`` is output bin ``b``.

Delay-domain engine
~~~~~~~~~~~~~~~~~~~

A vector is one beam of one layer over the 48 pilots of a group. Its taps are
the inverse 64-point transform (``IFFT_SHIFT``) of the 48 values followed by
16 zeros. The power of tap ``x`` is::

    pwr(x) = sat_u(rnd(xI^2 + xQ^2, PWR_SHIFT), PWR_W)

where ``sat_u`` clamps to the unsigned range. For each vector the engine sums
``pwr`` over all 64 taps (the vector power) and over the noise window, taps
``NW_START`` to ``NW_START + NW_LEN - 1`` (the window sum). Both sums are
``SUM_W`` bits unsigned and cannot overflow.

After the threshold ``T`` of the group arrives, the engine takes the vectors
of the selected beams, zeroes every tap with ``pwr(x) < T`` and runs the
forward 64-point transform (``FFT_SHIFT``). Points 0 to 47 are the cleaned
pilot values of that beam.

Noise estimate, threshold and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``noise_select`` collects the 128 vector powers and window sums of a group
(four layers by 32 beams). With ``S`` the sum of the ``NOISE_Q`` smallest
window sums::

    noise = sat_u(rnd(S * NOISE_CORR, NOISE_SHIFT), PWR_W)
    T     = sat_u(rnd(noise * thr_factor, THR_FRAC), PWR_W)
    class = number of host bounds b[0..2] with noise > b[i]

``thr_factor`` is a host register (16 bits, 8 fractional). For each layer the
eight beams with the largest vector power are selected, the lower beam index
winning a tie, and they are listed in ascending beam index. Rank ``r`` of a
layer is the ``r``-th selected beam in that list.

Frequency filter
~~~~~~~~~~~~~~~~

For layer ``l``, rank ``r`` and subcarrier ``n`` of the group (0 to 191), with
``Y`` the 48 cleaned pilot values of that beam::

    j  = floor((n - l) / 4)          phase p = (n - l) mod 4
    m0 = min(max(j - 3, 0), 40)      edge  e = j - m0 + 1   (0 to 8)
    acc = sum over t = 0..7 of c[class][p][e][t] * sat(Y[m0 + t], TWIN_W)
    z  = sat(rnd(acc, FF_SHIFT), OUT_W)

The coefficients are complex, ``COEF_W`` bits I and Q with ``COEF_FRAC``
fractional bits, so the table covers paths anywhere in the delay span and not
only a span symmetric about zero. The table address is
``((class * 4 + p) * 9 + e) * 8 + t`` (1,152 entries). ``acc`` is exact.

Saturation counts
~~~~~~~~~~~~~~~~~

Each stage counts its saturation events in a 16-bit counter that sticks at its
maximum, reset at each slot start and copied into a status register at the
slot trailer. The stages are least squares, beam transform, delay transform,
transform back and filter.

Units and streams
-----------------

Units pass data with ``valid`` and ``ready`` through registered skid buffers,
and a transfer happens on a cycle where both are high. Every stream carries
the slot number, the group and the drop flag of its data beside it, so no unit
needs to count the schedule of another. Each unit stops as a whole on its own
enable, which is its clock gate in the ASIC.

.. list-table:: Streams inside chest_core
   :header-rows: 1

   * - Stream
     - From, to
     - Payload
     - Order
   * - ``in``
     - pins side, ``ls_sep``
     - ``data[31:0]`` = Q, I; ``sof``, ``drop``, ``slot[15:0]``
     - input order
   * - ``ls`` (one per layer)
     - ``ls_sep``, ``beam_xform``
     - 16-bit I and Q, ``pilot[9:0]`` (0 to 767), ``antenna[4:0]``, ``drop``, ``slot``
     - input order
   * - ``bx`` (one per layer)
     - ``beam_xform``, ``delay_engine``
     - ``data[35:0]`` = Q, I of 18 bits; ``beam[4:0]``, ``pilot[5:0]`` (0 to 47), ``group[3:0]``, ``slot``, ``drop``, ``last``
     - pilot ascending, beams in any order, ``last`` on the final beam of pilot 47
   * - ``vec`` (one per engine)
     - ``delay_engine``, ``noise_select``
     - ``layer[1:0]``, ``beam[4:0]``, ``group``, ``power[39:0]``, ``window[39:0]``, ``slot``, ``drop``, ``last``
     - any order, ``last`` on the 64th vector of the group
   * - ``thr`` (one per engine)
     - ``noise_select``, ``delay_engine``
     - ``group``, ``threshold[31:0]``, ``mask[1:0][31:0]`` (selected beams of the engine's two layers)
     - one per group
   * - ``info``
     - ``noise_select``, ``freq_filter`` and ``out_format``
     - ``group``, ``slot``, ``drop``, ``noise[31:0]``, ``threshold[31:0]``, ``class[1:0]``, ``beams[3:0][7:0][4:0]`` (ascending per layer)
     - one per group
   * - ``dd`` (one per layer)
     - ``delay_engine``, ``freq_filter``
     - ``data[35:0]``, ``rank[2:0]``, ``pilot[5:0]``, ``group``, ``slot``, ``drop``, ``last``
     - rank ascending, pilots in any order, ``last`` on the final value of rank 7
   * - ``ff`` (one per layer)
     - ``freq_filter``, ``out_format``
     - ``data[63:0]``: ranks ``2i`` (low) and ``2i+1`` (high), 16-bit I and Q each, Q in the upper half; ``group``, ``slot``, ``drop``, ``last``
     - subcarrier ascending, then ``i``
   * - ``out``
     - ``out_format``, pins side
     - ``data[63:0]``, ``sos``, ``eos``
     - see the output stream in the interface specification

The engine of layers 0 and 1 is engine 0, and that of layers 2 and 3 is
engine 1. ``noise_select`` sits on the divided clock. In the prototype it runs
on ``core_clk`` with an enable every fourth cycle, and its ports are driven
and sampled on that phase with the same handshake. The divider runs through
stalls, so the handshake and not the phase count carries the data.

Because ``noise_select`` samples on the phase, a transfer on ``vec`` or
``thr`` happens on a cycle where ``valid``, ``ready`` and ``phase_en`` are all
high, and ``delay_engine`` takes ``phase_en`` for that reason. The units of
the delay domain have these ports beside their streams.

.. list-table:: Further ports of the delay-domain units
   :header-rows: 1

   * - Unit
     - Port
     - Use
   * - ``delay_engine``, ``noise_select``
     - ``phase_en``
     - pulse of ``chest_clkdiv4``, qualifies ``vec`` and ``thr`` transfers
   * - ``delay_engine``
     - ``ifft_sat_events[5:0]``, ``back_sat_events[5:0]``
     - saturation events of the delay transform (with tap power) and of the
       transform back, counted in the cycle they are reported
   * - ``noise_select``
     - ``thr_factor[15:0]``, ``class_bound[2:0][31:0]``
     - host registers, held while the estimator runs

Streams that a unit sends to two places (``bx`` and ``dd`` of an engine's two
layers, ``thr`` to both engines) are separate ports indexed by the local layer
or the engine, with ``mask[0]`` for the engine's lower layer. A ``dd`` stream
sets ``last`` on the final point of the highest selected beam of its layer,
which is rank 7 when eight beams are selected. ``noise_select`` takes one
``vec`` record a phase, engine 0 first, and holds an engine that has sent its
``last`` record until the group is finished. It sends ``thr`` to both engines
and the ``info`` record in the same phase.

The threshold of a group must reach its engine at most 2,048 core cycles after
the last tap of the group leaves the IFFT, which is when the first tap of the
next group can leave it. ``delay_engine`` asserts this in simulation
(``loop_deadline``) and keeps the worst figure in ``worst_loop`` for the
testbench. In hardware each engine times the same loop with two 16-bit
counters, because a group holds its tap bank until its threshold arrives, so
at most two loops are open and they close in order. ``chest_core`` gives the
larger of the two engines' worst figures on ``loop_worst``, and the simulation
checks in every cycle that each engine's counter equals ``worst_loop``. Most
of the loop is the 32-step beam scan of ``noise_select`` (128 core cycles).
With the divider at its normal phase and random stalls on every port, the
worst loop seen was 228 cycles (``tb_chest_core`` over one slot of the channel
set, with input gaps and output stalls). With the phase slowed to one pulse in
256 cycles the check fires and stops the run.

Each delay-domain unit registers its enable from the room left in its output
FIFOs, and each FIFO keeps one place for the word that can still arrive in
the cycle after the enable falls. The enable of a delay engine is
registered three times, for the corner-turn writers, the IFFT side and the
transform back, to split its fan-out. ``noise_select`` keeps six copies of its
enable, one for each layer's beam list, one for the window list and one for
the control and finishing steps, and each part steps on ``phase_en`` and its
own copy. The copies are loaded in every cycle with the value the enable will
have after the next phase, so they never differ.

The ``thr`` record passes two register stages behind the engine's FIFO. The
first finds the lowest selected vector in each eighth of the 64-bit mask and
the second picks the lowest eighth, so the transform back starts two cycles
after the record reaches the head of the FIFO. The same two stages run on
the vectors still to do while a vector goes through, which leaves them 62
cycles to settle, and ``delay_engine`` checks in simulation that their result
is current at the end of every vector.

The shared transform ``chest_fft`` runs one step for every enabled cycle with
``in_valid`` high. Its stages find their place in a frame by counting the
valid samples that reach them, so a caller may leave gaps anywhere, and with
``drain`` high the transform adds empty steps between frames until ``busy``
falls. ``out_valid`` is high for one enabled cycle per result, with the bin in
``out_index`` and the tag of the first sample of its frame in ``out_tag``.

A dropped slot keeps its schedule. The slot assembler fills the rest of the
slot with zero samples that carry the drop flag, every unit passes the flag
along, and ``out_format`` sends no group whose data carried it, nor any later
group of that slot, and marks the slot trailer.

Memories, clock gates and the divider
-------------------------------------

``chest_core`` reaches memory only through two wrappers with the ports of the
ASIC macros. Both give the read data after the edge that takes the address,
and enables are active low.

.. list-table:: Memory wrappers
   :header-rows: 1

   * - Wrapper
     - Ports
     - Prototype form
   * - ``chest_ram_1r1w #(DEPTH, WIDTH)``
     - ``clk``, ``wen_n``, ``waddr``, ``wdata``, ``ren_n``, ``raddr``, ``rdata``
     - PDPW16KD or DP16KD, distributed RAM below 64 words
   * - ``chest_ram_1rw #(DEPTH, WIDTH)``
     - ``clk``, ``cen_n``, ``wen_n``, ``addr``, ``wdata``, ``rdata``
     - DP16KD, distributed RAM below 64 words

A read and a write of one address in one cycle never happen in the design,
and the wrapper asserts it in simulation. The clock gate cell
``chest_clkgate`` (``clk``, ``en``, ``test_en``, ``gclk``) passes the clock in
the prototype, and each gated register also takes the enable in RTL, so both
forms behave alike. The divider cell ``chest_clkdiv4`` (``clk``, ``rst_n``,
``phase_en``) gives one enable pulse every fourth cycle in the prototype and
the divided clock in the ASIC.

Multiplier map
--------------

Every multiplier is one MULT18X18D. A complex product takes three of them,
with the data-side sum at 18 bits (see the transforms).

.. list-table:: Multipliers per unit
   :header-rows: 1

   * - Unit
     - Copies
     - Per copy
     - Use
     - Total
   * - ``ls_sep``
     - 4
     - 4
     - ``y × conj(p)`` as four real products
     - 16
   * - ``beam_xform``
     - 4
     - 6
     - two three-product twiddle multipliers
     - 24
   * - ``delay_engine``
     - 2
     - 20
     - 6 in the IFFT, 6 in the transform back, 2 for tap power at the IFFT output, 2 for the threshold compare, 4 for the moment products ``pwr·d`` and ``pwr·d²`` (release 2)
     - 40
   * - ``noise_select``
     - 1
     - 5
     - ``S × NOISE_CORR`` (44 by 16 bits, three) and ``noise × thr_factor`` (32 by 16 bits, two)
     - 5
   * - ``freq_filter``
     - 4
     - 9
     - three three-product complex multipliers
     - 36
   * - total
     -
     -
     -
     - 121 of 156 (113 in release 1)

The filter takes 9 multipliers where the requirements' table gives 8 per
copy. Two three-product lanes would need 6,272 cycles a group, more than the
6,144-cycle group period, so the third lane is needed, and 113 of the
device's 156 multipliers left room for it in release 1.

Sizes and margins
-----------------

The corner turn of an engine holds one group of its two layers, 2 × 32
beams × 48 pilots = 3,072 words of 36 bits, and is double-buffered, so
6,144 words fill 12 EBR of 512 × 36. The tap buffer holds the 64 vectors of
64 taps of a group, 4,096 words a bank, and two banks fill 16 EBR. Both
engines take 56 EBR. The requirements' figure of 48 tap-buffer RAMs is an
estimate, and the double-buffered engines need 32 for taps plus 24 for the
corner turns.

The IFFT of a group takes 64 × 64 = 4,096 cycles of the 6,144-cycle group
period, so the first tap of group ``g+1`` leaves the IFFT 2,048 cycles after
the last tap of group ``g``. That is the deadline of the threshold loop. The
worst loop measured over 1,000 slots through ``chest_core`` is 229 cycles.

On the input link a block is 66 words of 64 bits (header, 64 payload words,
CRC) for 128 samples, and a slot is 768 blocks, 50,688 words or 405.5 µs of
line time. At full real time (0.5 ms a slot) that is 6.49 Gb/s of the
8 Gb/s line, and in the prototype a fifth of the line. The block FIFO holds
8 blocks, which the core takes in 8 × 2.56 µs = 20.5 µs at 50 MHz and
5.1 µs in silicon. The credit round trip is at most about 2.5 µs (up to
0.96 µs to the next message, 0.96 µs to send it, 0.53 µs for a block and the
pipelines), so credit never holds the source in steady state.

On the output link a slot is 49,282 words of 64 bits, 98,564 words of
32 bits or 386 blocks of 258 words, which take 796.7 µs of the 2 ms slot on
the line and carry 1.573 Gb/s of estimates (release 1.0; release 2 makes it
387 blocks and 798.8 µs, below). The core bursts at 3.2 Gb/s
against the line's 4.0 Gb/s, and the far end's 16 blocks of capacity cover
33 µs against the same 2.5 µs round trip.

Trace capture writes the least-squares stream, 32 bits a core cycle or
1.6 Gb/s, into a ring of 64 slots of 393,216 bytes, 25,165,824 of the
33,554,432 bytes. The usable SDRAM bandwidth after refresh and row changes
and the FIFO depth that absorbs them are derived in the host port note.

The core's input schedule has 98,304 input cycles in a slot of 100,000. The
input link adds a one-cycle bubble per block, so a slot takes 99,072 cycles
at the core input when blocks arrive back to back, 0.9 % inside the budget.

Clocks, resets and crossings
----------------------------

The clock plan, what a reset of each clock domain alone does, and the list of
every clock crossing with its synchronizer are in the clock and reset note.
In every domain a reset is asserted asynchronously and released
synchronously, and no port takes a transfer while the logic behind it is in
reset. The link rules for resets of either end are in the link protocol
note.

chest_core ports
----------------

``chest_core`` runs on one clock, ``clk`` (``core_clk``), with the active-low
``rst_n`` asserted asynchronously and released synchronously outside the
block. Every port below is sampled or driven on ``clk``. Streams transfer on a
cycle where ``valid`` and ``ready`` are both high. The observe port and the
event outputs have no ``ready`` and show one transfer per cycle in which their
``valid`` is high.

.. list-table:: Ports of chest_core
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and its reset
   * - ``run``
     - in
     - host register, starts slots while high
   * - ``thr_factor[15:0]``
     - in
     - host register, threshold factor (8 fractional bits)
   * - ``class_bound[2:0][31:0]``
     - in
     - host registers, the three noise class bounds
   * - ``tbl_we``, ``tbl_select``, ``tbl_addr[11:0]``, ``tbl_data[33:0]``
     - in
     - table write, ``tbl_select`` 0 for the pilot table and 1 for the filter table
   * - ``tbl_error``
     - out
     - high for one cycle after a refused table write
   * - ``busy``
     - out
     - ``run`` is high or a started slot has not left ``out_format``
   * - ``in_valid``, ``in_ready``, ``in_data[31:0]``, ``in_sof``, ``in_drop``, ``in_slot[15:0]``
     - in, out, in
     - core input stream (``in`` in the stream table)
   * - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_sos``, ``out_eos``
     - out, in, out
     - core output stream, ``out_sos`` on the slot header and ``out_eos`` on the trailer
   * - ``obs_valid``, ``obs_data[31:0]``, ``obs_sof``, ``obs_drop``, ``obs_slot[15:0]``
     - out
     - least-squares stream for trace, Q in bits 31:16
   * - ``evt_slot_valid``, ``evt_slot[15:0]``
     - out
     - slot start, with the first least-squares value of the slot
   * - ``evt_group_valid``, ``evt_group[3:0]``, ``evt_group_slot[15:0]``
     - out
     - one per group, when ``noise_select`` hands out the group's info record
   * - ``evt_mask[3:0][31:0]``, ``evt_threshold[31:0]``, ``evt_noise[31:0]``
     - out
     - selected beams of each layer as masks, threshold and noise of that group
   * - ``sat_count[4:0][15:0]``
     - out
     - saturation counts of the last finished slot (see below)
   * - ``loop_worst[15:0]``
     - out
     - worst threshold loop since reset in ``clk`` cycles, both engines, sticks at 65,535
   * - ``slots_in[31:0]``, ``slots_out[31:0]``, ``slots_dropped[31:0]``
     - out
     - slots started, trailers sent and trailers with the drop flag, from reset

Starting, stopping and the tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot starts when ``ls_sep`` takes a sample with ``in_sof`` while ``run`` is
high. A started slot always runs to its 98,304th sample, even if ``run`` falls
on the way, so a slot is never cut in half inside the block. Samples that
arrive outside a slot, and a whole slot whose ``in_sof`` comes while ``run`` is
low, are taken and thrown away, so the input link never hangs on a stopped
core. An ``in_sof`` in the middle of a slot starts a new slot, which the slot
assembler never does.

A table write is refused while ``busy`` is high, and ``tbl_error`` rises in the
next cycle. To reload the tables the host clears ``run`` and waits for
``busy`` to fall, which happens when the trailer of the last started slot
leaves ``out_format``. The host keeps ``thr_factor`` and ``class_bound`` stable
while ``busy`` is high for the same reason.

.. list-table:: Table addresses
   :header-rows: 1

   * - Table
     - ``tbl_addr``
     - ``tbl_data``
   * - pilot (``tbl_select`` 0)
     - subcarrier ``k`` (0 to 3,071)
     - bits 31:16 Q and 15:0 I of ``p[k]``
   * - filter (``tbl_select`` 1)
     - ``((class * 4 + p) * 9 + e) * 8 + t``, bits 10:0
     - bits 33:17 Q and 16:0 I of the coefficient

Each ``ls_sep`` copy keeps its own 768 pilots (copy ``k mod 4``, entry
``k div 4``), so the pilot table is four 768-word RAMs. A filter table write
goes to all four ``freq_filter`` copies.

Trace taps and status
~~~~~~~~~~~~~~~~~~~~~

The four ``ls_sep`` copies step together on one enable, so their results leave
in input order and ``obs_*`` carries them without a reorder buffer. Trace
capture must take a value in every cycle that ``obs_valid`` is high, at most
one a cycle. It cannot stall the estimator.

``sat_count`` holds the counts of the stages in this order: 0 least squares,
1 beam transform, 2 delay transform with tap power, 3 transform back, 4 filter.
Our units count their own events and close the count when the last value of
the slot passes their counting stage, which is a few cycles after it passes
their rounding. The engine counts are summed in ``chest_core`` from the
engines' event outputs and closed at the last vector of group 15 (delay
transform) and at the last ``dd`` word of group 15 on both layers (transform
back). The copies of a stage are added and stick at 65,535. All five are copied
into ``sat_count`` when the trailer of the slot leaves ``out_format``, so
``sat_count`` changes once per slot together with ``slots_out``. The engine
counts follow time and not the slot tag, so an event of the next slot that
happens before the last vector of the current slot is counted with the
current slot. With the schedule at full rate the IFFT of a new slot starts
after that point, and we have not seen it happen.

Unit enables and boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ls_sep``, every ``beam_xform``, every ``freq_filter`` and ``out_format`` run
on their own ``chest_clkgate``. The enable of a unit is the room in the
buffers it writes, taken straight from their flops: the four ``ls`` skids for
``ls_sep`` (one enable for the four copies), the ``bx`` skid for a beam
transform, the filter output FIFO for a filter and the output skid for
``out_format``. Each register of a unit takes the same enable in RTL. While
the enable is low, the unit holds every register, including its output
``valid``, so an output transfers on a cycle where the unit's ``valid`` and
its enable are both high. The gate of ``ls_sep`` and of the filters is also
opened by a table write, because the tables sit behind those gates.

Every boundary that one of these units writes or reads goes through a
``chest_skid``, with one exception. A filter writes into ``ff_fifo``, 32 words
in distributed RAM with a ``chest_skid`` at its output, on the ungated clock.
``out_format`` takes four words of one layer and then serves the other three,
while a filter sends a window of 16 words in one burst. With a two-word skid a
filter would stop for most of each burst, and its 4,288 cycles a group would
grow past the 6,144 of the group period. We measured this before adding the
FIFO, when the input stalled in 44 % of the cycles with the output link free.

The ``info`` record from ``noise_select`` goes to the four filters and to
``out_format`` through one skid each, and moves only when all five have room
and ``phase_en`` is high, like every port of ``noise_select``.

Frequency filter schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

The filter keeps two banks of 8 ranks by 48 pilots (saturated to ``TWIN_W`` on
the way in, which is where the input saturations are counted) and filters one
bank while the next group fills the other. It walks the windows ``jj = j + 1``
from 0 to 48 and the ranks 0 to 7 as blocks. A round gives one block to each
of the three lanes. Each lane first loads its eight pilots ``m0`` to ``m0 + 7``
into a 16-word window RAM, and then all lanes run the four phases by eight taps
in step, so one coefficient read per cycle serves the three lanes. A lane
takes the next block only if it has the same edge ``e`` as the first lane of
the round, so a round never needs two coefficients. Results wait in a reorder
buffer of two windows and leave in the order of the ``ff`` stream. Outputs that
fall outside the group (phases of window ``jj`` = 0 below ``4 - l`` and of
``jj`` = 48 above ``3 - l``) are computed and dropped, and layer 0 skips window
0, which has no subcarrier of the group.

For example, for layers 1 to 3 the edge windows 0 to 3 take three rounds each
(rounds 0 to 11). Round 12 starts window 4 (``m0`` = 0, ``e`` = 4), and round
14 takes ranks 6 and 7 of window 4 and rank 0 of window 5 (``m0`` = 1), all
with edge 4.

.. list-table:: Filter cycles per group, with the enable high
   :header-rows: 1

   * - Layers
     - Rounds
     - Cycles
   * - 0
     - 131
     - 4,192
   * - 1 to 3
     - 134
     - 4,288

This is 192 cycles above the 4,096 of the schedule table, because the edge
windows get a round of their own and the phases outside the group are
computed. It stays within the group period of 6,144 cycles. The buffer holds
two windows, and a window leaves in 16 enabled cycles, while the next result
for the same half comes at least two rounds later. A simulation assertion
(``reorder_free``) checks this.

``out_format`` decides about a group once its info record and the first word
of all four ``ff`` streams are in view. The group is dropped if any of them
carries ``drop`` (the filter ORs ``drop`` over the whole group and its info
record), or if an earlier group of the slot was dropped. A new slot begins at
group 0, or at any group whose slot number differs from the current one.

Unit figures
~~~~~~~~~~~~

Each unit alone, through ``read_slang`` and ``synth_ecp5``, then
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67``
(seed 1). LUT is the ``TRELLIS_COMB`` count of nextpnr, which includes carry
cells and distributed RAM.

.. list-table:: Out-of-context results per copy
   :header-rows: 1

   * - Unit
     - Fmax MHz
     - LUT
     - FF
     - EBR
     - MULT18X18D
   * - ``ls_sep`` (all four copies)
     - 91.6
     - 1,161
     - 1,211
     - 8
     - 16
   * - ``beam_xform``
     - 124.6
     - 2,582
     - 2,273
     - 0
     - 6
   * - ``freq_filter``
     - 92.2
     - 2,718
     - 1,969
     - 5
     - 9
   * - ``out_format``
     - 185.0
     - 562
     - 116
     - 0
     - 0

Checks run
~~~~~~~~~~

Each unit and the whole block have been simulated in Verilator against
``model/bitexact.py``, with random gaps on every input and random stalls on
every output. ``ls_sep`` ran two slots with full-scale samples and pilots,
``beam_xform`` one slot with the drop flag raised in the middle of a pilot,
every ``freq_filter`` layer 16 groups with saturating inputs, and
``out_format`` five slots with drops signalled by the info record and by the
data. ``chest_core`` ran three slots of the medium profile at 20 dB SNR with
one dropped slot, with the output free, with random stalls, with the output
held for 10,000 cycles at a time, and with a reset in the middle of a slot
followed by a clean slot. Two single-path slots at raised gain saturate every
stage, and their five ``sat_count`` values matched the model in each slot, with
and without stalls. All output words matched, and with the output free the
input was never held back. These testbenches are development checks and are
not part of the repository.

Not run: Icarus cannot read the core RTL (struct patterns and concurrent
assertions), so a four-state run needs the synthesized netlist. The whole
block has been placed on its own in the same way, but not yet routed. After
placement nextpnr estimates 50 MHz, below the 67 MHz aim, although every unit
meets it alone (``delay_engine`` 96.9 MHz, ``noise_select`` 86.9 MHz). The
failing paths therefore run between units, and they are not yet identified.

Release 2: tap window and delay spread
--------------------------------------

Release 2 lets the host set a window on the 64 taps and adds a delay-spread
figure for every selected beam to the layer header. The engines sum three
moments of the kept taps inside the window while they read the tap buffer
for the transform back, and a serial unit in each engine turns them into the
figure over the following group period, without ever holding the engine.
``delay_engine``, ``noise_select``, ``out_format``, the register map and the
layer header change, and every other unit stays as it is. The sections above
hold for release 2 except where this section says otherwise, and with the
window's data mode off the output data words are those of release 1.0 bit for
bit, whatever the window.

Tap window
~~~~~~~~~~

The host writes the window start (0 to 63), its length (1 to 64) and a data
mode bit in one register, so a group never sees half a window. The register,
its reset value and the refused write are in the interface specification.
The offset of tap ``x`` is ``d(x) = (x - start) mod 64``, and tap ``x`` is
inside the window when ``d(x) < length``. The window wraps at 64, so it can
take in the early paths together with the band-edge leakage of a path at
0 µs, which wraps round to the top taps.

Tap ``x`` is kept when ``pwr(x) >= T``, as in release 1.0. The figure always
uses the kept taps inside the window. With the data mode off, every kept tap
goes to the transform back, exactly as in release 1.0. With the data mode on,
a kept tap goes to the transform back only if it is also inside the window,
and every other tap is zeroed. The noise estimate and the beam selection do
not change. The window sums are still taken over the fixed noise window
before the threshold, and the vector powers over all 64 taps.

The reset window is start 58 (``WINDOW_START_RESET``), the first tap after
the noise window, and length 64 (``WINDOW_LENGTH_RESET``), with the mode off.
It holds every tap, and its wrap falls in the gap between the noise window
and the earliest paths. This matters because a path at 0 µs leaks into taps
63 and 1 at -10.5 dB and into taps 62 and 2 at -13.4 dB, and these pass the
threshold at every SNR of the channel set. With start 0 the leakage at tap 63
would sit at offset 63, and taps 63, 0 and 1 at powers 9, 100 and 9 would read
16.70 taps for a channel with no spread. With start 58 the same taps sit at
offsets 5, 6 and 7 and read 0.39 taps. A host that fits a window to its
channels should start it in a gap, about two taps before the first main lobe,
and end it about two taps after the last one, because the main lobe of a path
is 1.33 taps wide on each side.

``noise_select`` takes the window register at the threshold step of each
group, as it takes ``thr_factor`` and the class bounds, and sends it to both
engines in the ``thr`` record and to the filters and ``out_format`` in the
``info`` record (the filters ignore it). Both engines and the layer header of
a group therefore use one window, and a write applies from the next group
whose threshold step follows it.

In the engine a 6-bit offset counter runs beside the tap address of the
transform back. It starts each vector at ``(0 - start) mod 64``, and the
inside test ``d < length`` is registered one cycle ahead of the threshold
compare, so the data mode adds one AND gate to the compare.

Cutting taps with the data mode also cuts the band-edge leakage that every
path spreads over all 64 taps at -10 to -34 dB, because 48 pilots are padded
to 64. With windows fitted to the channels of the set (two taps either side
of the delay span), the mode gains 0.1 to 2.6 dB of NMSE at -5 dB SNR and
loses at 10 dB and above. At 30 dB SNR the float NMSE with the mode on is
-14.5 dB (``single``) to -19.9 dB (``long``), against -30.0 to -34.9 dB with
it off, so the release 1.0 float limit does not apply with the mode on. The
accuracy report gives every point.

Moments
~~~~~~~

For each selected vector the engine sums, over the kept taps inside the
window, in the pass that reads the tap buffer for the transform back::

    M0 = sum of pwr(x)
    M1 = sum of pwr(x) * d(x)
    M2 = sum of pwr(x) * d(x)^2

The sums are unsigned and exact. ``pwr`` is below 2^32 and there are 64
taps, so ``M0`` fits ``MOMENT0_W`` = 38 bits. With ``d`` at most 63, and
63 × 64 and 3,969 × 64 below 2^12 and 2^18, ``M1`` fits ``MOMENT1_W`` = 44
bits and ``M2`` fits ``MOMENT2_W`` = 50 bits. Note that ``d`` wraps from 63
to 0 inside a vector whenever the start is not 0, so a running-sum form of
the products must follow the wrap. The products may be built by running sums
over the tap order or on free multipliers, whichever the synthesis count
shows cheaper, because any form that gives the exact sums gives the same
figure. The engine forms them on multipliers, ``pwr × d`` and ``pwr × d^2``
on two MULT18X18D each, because running sums came out larger (see the
release 2 checks). An engine therefore takes 20 multipliers in release 2,
and the design 121 of 156.

Figure
~~~~~~

The figure is the RMS delay spread of the kept taps inside the window, in
taps of 1/(64 × 120 kHz) = 130.2 ns::

    figure = sqrt(V)        V = (M2 * M0 - M1^2) / M0^2

It is an unsigned word of ``SPREAD_W`` = 14 bits with ``SPREAD_FRAC`` = 9
fractional bits, so one LSB is 1/512 tap (0.254 ns). The largest figure is
31.5 taps (two equal taps at offsets 0 and 63), code 16,128, so the word
never saturates. Code 16,383 (``SPREAD_NONE``) is reserved for a beam with
``M0`` = 0, which is a beam with no kept tap of non-zero power inside the
window.

The bit-exact model and the RTL compute the figure with the integer steps
below, with ``K`` = ``SPREAD_MEAN_FRAC`` = 12. Every division rounds down,
every quantity is unsigned, and ``M0`` = 0 gives ``SPREAD_NONE`` without the
steps::

    Q = floor(M1 * 2^K / M0)            R = M1 * 2^K - Q * M0
    f = Q mod 2^K
    if f < 2^(K-1):   c = floor(Q / 2^K),       b = f
    else:             c = floor(Q / 2^K) + 1,   b = 2^K - f - (1 if R > 0 else 0)
    S = M2 - 2 * c * M1 + c^2 * M0
    A = floor(S * 2^(2K) / M0)
    W = A - b^2
    s = floor(sqrt(W))
    F = floor((s + 2^(K - SPREAD_FRAC - 1)) / 2^(K - SPREAD_FRAC))

``Q`` is the mean offset with 12 fractional bits, ``c`` the nearest whole
offset and ``b`` the distance from ``c`` to the mean, rounded down to 12
fractional bits. ``S`` is the second moment about ``c``, which is the sum of
``pwr * (d - c)^2`` and exact. ``W`` is the variance with 24 fractional bits,
``s`` its root with 12, and ``F`` rounds ``s`` to nearest at 9 fractional
bits, with a half rounded up.

.. list-table:: Widths of the figure steps
   :header-rows: 1

   * - Quantity
     - Range
     - Bits
   * - ``Q``
     - 0 to 63 × 2^12
     - 18
   * - ``R``
     - below ``M0``
     - 38
   * - ``c``
     - 0 to 63
     - 6
   * - ``b``
     - 0 to 2,048
     - 12
   * - ``S``
     - below ``M0`` × 992.5, so below 2^48
     - 48
   * - ``A``, ``W``
     - below 992.5 × 2^24
     - 34
   * - ``s``
     - 0 to 129,024
     - 17
   * - ``F``
     - 0 to 16,128, or 16,383
     - 14

``W`` is never negative, because ``A`` is above ``(V + (mean - c)^2) × 2^24
- 1`` and ``b^2`` is at most ``(mean - c)^2 × 2^24``.

We measure about the nearest offset because the plain form
``floor(M2 × 2^18 / M0) - floor(M1 × 2^9 / M0)^2`` loses up to
``2 × mean × 2^-9`` taps² through the floor of the mean. Taps 62 and 63 at
powers 1,096 and 61 then read 0.539 taps for a true 0.223. About the nearest
offset the floor of ``b`` costs at most ``2 |mean - c| × 2^-12`` taps², and
taps on whole offsets with that mean have a variance of at least
``|mean - c| (1 - |mean - c|)``, so the cost stays small against ``V`` even
when ``V`` is small. From either side the root then errs by less than
2^-12 tap, the floor of the root by less than 2^-12, and the last rounding by
at most 2^-10. The figure is therefore within 0.75 LSB of the exact RMS
spread of the same kept taps, inside the 2 LSB that release 2 asks of it.
The model's tests and the accuracy report check the 2 LSB limit, and the
largest distance seen is 0.61 LSB in a random search and 0.57 LSB over the
channel set.

.. list-table:: Worked figures (window start 0 and length 64 unless given)
   :header-rows: 1

   * - Kept taps (tap: power)
     - ``M0``, ``M1``, ``M2``
     - ``Q``, ``R``, ``c``, ``b``
     - ``S``, ``A``, ``W``
     - ``s``, ``F``
   * - 62: 1,096, 63: 61
     - 1,157, 71,795, 4,455,133
     - 254,167, 1,101, 62, 215
     - 61, 884,537, 838,312
     - 915, 114 (0.223 taps)
   * - the same, reset window
     - 1,157, 4,689, 19,061
     - 16,599, 1,101, 4, 215
     - 61, 884,537, 838,312
     - 915, 114
   * - 63: 9, 0: 100, 1: 9
     - 118, 576, 35,730
     - 19,994, 4, 5, 485
     - 32,920, 4,680,558,904, 4,680,323,679
     - 68,412, 8,552 (16.70 taps)
   * - the same, reset window
     - 118, 708, 4,266
     - 24,576, 0, 6, 0
     - 18, 2,559,236, 2,559,236
     - 1,599, 200 (0.39 taps)
   * - 0: 7, 63: 7
     - 14, 441, 27,783
     - 129,024, 0, 32, 2,048
     - 13,895, 16,651,386,880, 16,647,192,576
     - 129,024, 16,128 (31.5 taps)
   * - 62: 1,000, 2: 1,000, 10: 5,000, start 60, length 10
     - 2,000, 8,000, 40,000
     - 16,384, 0, 4, 0
     - 8,000, 67,108,864, 67,108,864
     - 8,192, 1,024 (2.0 taps)

In the last case tap 10 lies outside the window and is left out. A single
kept tap gives 0 at any offset and any power, and a beam with no kept tap
inside the window gives 16,383.

Over the full window the figure reads high, because a strong beam keeps its
band-edge leakage above a noise-based threshold at high SNR, and noise taps
pass it at low SNR. At 30 dB SNR the strongest beam of each layer reads 1.6
taps (``edge``) to 4.7 taps (``single``) above the RMS delay of its paths,
and a lone path at 0 µs reads 5.1 taps. With a window fitted two taps either
side of the delay span the error is 0.2 to 0.8 taps at every SNR of the set,
mostly the main lobe of each path, since a lone path on the tap grid reads
0.65 taps. A host that wants the figure to track the channel therefore fits
the window, and can leave the data mode off.

Figure unit and timing
~~~~~~~~~~~~~~~~~~~~~~

When the last tap of a selected vector has passed the compare, the engine
puts the vector's moments (132 bits) with its layer, rank, group and slot
(25 bits) into a queue of ``SPREAD_QUEUE`` = 16 entries. One serial divide
and root unit per engine takes the entries in order and sends one ``spread``
record per entry to ``out_format``. The unit runs whether or not the engine's
enable is high and never holds it, because that single enable also stops the
corner turn and the IFFT, and the input has only 928 cycles of slack a slot.
Each entry takes ``SPREAD_CYCLES`` = 78 cycles, the reserved case included,
in the schedule below.

.. list-table:: Cycles of one figure
   :header-rows: 1

   * - Step
     - Cycles
   * - take the entry
     - 1
   * - ``Q``, restoring division, one quotient bit a cycle (``M1 + r`` and the
       correction of ``S`` are formed meanwhile)
     - 18
   * - ``S' = M2 - c' (M1 + r)``, one bit of ``c'`` a cycle, and ``b``
     - 6
   * - ``A' = floor(S × 2^25 / M0)``, restoring division, with ``2 b^2`` taken
       off the quotient meanwhile
     - 35
   * - ``floor(s / 4)``, restoring square root, one root bit a cycle
     - 15
   * - idle
     - 1
   * - rounding to ``F``
     - 1
   * - ``spread`` record
     - 1
   * - total
     - 78

The unit gives exactly the figure of the integer steps above, but it reaches
``S``, ``W`` and the root by forms that need fewer adders. We take the second
moment about the floor ``c'`` of the mean first. After the six whole bits of
``Q`` the divider's remainder is ``r = M1 mod M0``, so
``S' = M2 - c' (M1 + r)`` takes one addition and a shift-and-subtract pass
over the six bits of ``c'``. When the mean rounds up, ``c = c' + 1`` and
``S = S' - (2r - M0)``. The value ``2r - M0`` is the divider's remainder after
the seventh quotient bit, so it comes off the held ``M2`` in the next cycle.
For taps 63, 0 and 1 at powers 9, 100 and 9 with window start 0, ``c' = 4``
and ``r = 104`` give ``S' = 35,730 - 4 × 680 = 33,010``, and ``2r - M0 = 90``
leaves 32,920, the second moment about ``c = 5`` in the worked figures.

The divider then runs to one bit more than ``A`` needs. Its quotient register
shifts left once a step, so a value taken off it with ``k + 1`` shifts still
to come ends up ``k + 1`` places higher. We take ``b_k × b`` off in that step
for ``k`` from 11 down to 0, and the register ends at ``A' - 2 b^2``, which is
``2W`` plus the last quotient bit. ``W`` therefore needs no subtraction of its
own. The low part of the register never goes negative, because the
subtraction for ``k`` leaves ``floor(A' / 2^(k+1)) - b × floor(b / 2^k)`` in it
and ``A' >= 2 b^2``. No borrow can therefore reach the bits above it, which
still hold bits of ``Q`` until they are shifted out.

The root stops after 15 of its 17 bits, because ``F`` never reads the two
lowest bits of ``s``. Since ``isqrt(floor(W / 16)) = floor(s / 4)``, the root
runs on the top 30 bits of ``W``, and ``F`` is that root halved and rounded up
on its last bit. An entry with ``M0`` = 0 runs through the same steps. Every
subtraction of the divider then succeeds, so ``Q`` reads 2^18 - 1, which is
above the 63 × 2^12 that any kept tap can give, and the record carries
``SPREAD_NONE``.

The divider, ``S``, the quotient register and the root each keep their own
subtractor, and ``M1 + r`` has its own adder. On this device a multiplexer in
front of a shared subtractor costs a LUT a bit, about what a bit of the
subtractor costs, so sharing saves little. With the root moved onto the
divider's subtractor the unit still matched the model, but it came out 78 LUTs
larger in synthesis and 16 flip-flops smaller. A single subtractor for every
step would also need twelve cycles of its own for ``b^2``, 91 cycles a figure
in all. A group of 16 selected vectors takes 1,248 cycles of the unit, a fifth
of the 6,144-cycle group period.

We measure the latency of a group's last figure from the cycle in which the
moments of its last selected vector enter the queue to the cycle in which
that vector's ``spread`` record transfers to ``out_format``. The transform
back pushes an entry every 64 cycles, and the unit takes 78, so once it has
started on a group it is never idle until the group is done. Its last record
then comes 16 × 78 - 15 × 64 = 288 cycles after the last push, with at most
three entries waiting in the queue. Stalls inside a pass only spread the
pushes out while the unit keeps running, so they shorten the latency.

The 288 cycles are also the worst case, because the unit has always finished
a group before the first push of the next one. The engine stops as a whole
on one enable, so an output stall holds the IFFT together with the transform
back, and the next group's tap bank cannot fill while a pass waits. Counted
in enabled cycles, the last taps of two groups leave the IFFT at least 4,096
cycles apart, since the IFFT reads a group in 4,096. A group's threshold
arrives at most 2,048 cycles after its last tap (``loop_deadline``), and the
pushes of a pass follow the threshold at fixed offsets, the last one 960
cycles after the first. The first push of a group therefore comes at least
4,096 - 2,048 - 960 = 1,088 cycles after the last push of the group before,
and the unit needs only 288 of them. A unit of ``c`` cycles a figure, with
``c`` from 64 to 128, ends a group 16c - 960 cycles after its last push.
Two transform backs therefore never reach the unit back to back. The unit
alone can be driven that way, and then the second group's last record comes
32 × 78 - 31 × 64 = 512 cycles after its last push with six entries waiting
(``make tb-spread``).

``delay_engine`` asserts in simulation that the latency never exceeds
``SPREAD_LIMIT`` = 640 cycles (``spread_deadline``) and that a push never
finds the queue full (``spread_queue_room``), and it keeps the worst latency
in ``worst_spread`` for the testbench. Both checks and the latency figure sit
in ``spread_unit`` inside the engine, so they run wherever an engine does.
The limit leaves room for a unit of up to 100 cycles a figure (16 × 100 -
960 = 640). ``model/spread_timing.py`` repeats these figures from the
package values.

Every pass that runs without a stall reaches the 288 cycles. The unit run
``tb-engine-figure-worst`` drives engine 0 with no stalls, thresholds up to
1,900 cycles late and the filters held for 3,000 cycles in every second
group, to bring two passes close together. It fails unless the worst
latency equals the one-pass figure of ``model/spread_timing.py``. In that run
the worst latency was 288 cycles, and the pushes of two groups came at least
1,383 cycles apart, against the 1,088 derived above.

Figures in out_format
~~~~~~~~~~~~~~~~~~~~~

An engine sends the records of a group in the order of its transform back,
which takes the selected vectors by ascending vector index, so the eight
ranks of its lower layer come first and then the eight of its upper layer.
``out_format`` keeps one figure FIFO per engine for ``FIGURE_FIFO`` = 33
records and fills the third and fourth header words of layers 0 and 1 from
FIFO 0, and of layers 2 and 3 from FIFO 1, in the order they arrive. The
FIFO packs four figures into a 56-bit word, which is the figure field of one
header word, so a header word takes one read. It holds eight words in a
two-port cell and three more figures in the packing register, 35 figures in
all.
``out_format`` starts a group only when both FIFOs hold the 16 records of
that group, beside the info record and the first word of all four filter
streams, and a group that it discards still takes its 32 records off the
FIFOs. It asserts in simulation that each record it takes carries the group
and slot of the info record, and that a record never finds 33 figures
already held (``figure_room``).

The depth holds every record that can be in flight between an engine and
``out_format`` under an output stall. The derivation below is an upper
bound. A filter's ``dd_ready`` carries its own enable, so under a held
output the engine stops sooner than it assumes, and no engine or core run
held more than 16 records in a FIFO. Say the output is held while
``out_format`` waits to send group ``g``. The filters hold ``g`` and ``g+1``
in their two banks, so the engine can finish the transform back of both, and
it can finish the first vector of ``g+2`` before its ``dd`` FIFO fills,
because the transform back emits the first vector only while it reads the
second. That is two groups and a beam, 2 × 16 + 1 = 33 records an engine.

The bound itself is reached in ``tb_out_format``, which plays both engines
around ``out_format`` alone. Each engine may send its records up to two
groups and one record ahead of the group that ``out_format`` waits for, and
the output is held once for 4,000 cycles while it waits for group 14 of slot
0, so that the groups in the FIFOs run across the slot boundary. Both FIFOs
then hold 33 records and ``figure_room`` does not fire. Every output word of
the two slots is compared with the headers and data it must carry, so a
figure that is lost or out of rank order fails the run. In the planted run
(``tb-format-overfill``) engine 0 sends one record more during the hold, and
the run must stop on ``figure_room``.

The wait for the figures costs the filters only part of their slack. A filter
starts a group only with a full bank, so the last figure of a group comes at
most 288 cycles after the last push of the transform back, with or without
a stall, and the filters' first words come after that push too. While
``out_format`` waits, each filter fills its 32-word ``ff_fifo`` and stops, so
a group of a filter takes at most 4,288 + 288 = 4,576 cycles, inside the
group period of 6,144 cycles and its slack of 1,856. No engine ever waits on
the headers of the group it is sending, because the figures of group ``g``
need only the filter bank that group ``g-2`` frees.

Header, streams and ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Each layer header grows from two words to four. The first two are those of
release 1.0, and the third and fourth carry the eight figures in rank order
(112 bits), the window start, the length and the data mode bit of the group.
The bit layout is in the interface specification.

A group is then 16 header words and 3,072 data words, 3,088 words of 64 bits
in a group period of 6,144 cycles and 0.26 % more than release 1.0. A slot is
1 + 16 × 3,088 + 1 = 49,410 words of 64 bits, or 98,820 words of 32 bits on
the output link. That fills 387 blocks of 256 payload words, where
386 blocks hold only 98,816, against 385.02 blocks and thus 386 in release
1.0. The 387 blocks of 258 words take 798.8 µs of the 2 ms slot on the line.

.. list-table:: Stream changes of release 2
   :header-rows: 1

   * - Stream
     - From, to
     - Payload
     - Order
   * - ``thr`` (one per engine)
     - ``noise_select``, ``delay_engine``
     - release 1.0 fields and ``window[13:0]``
     - one per group
   * - ``info``
     - ``noise_select``, ``freq_filter`` and ``out_format``
     - release 1.0 fields and ``window[13:0]``
     - one per group
   * - ``spread`` (one per engine)
     - ``delay_engine``, ``out_format``
     - ``layer[1:0]``, ``rank[2:0]``, ``group[3:0]``, ``slot[15:0]``, ``figure[13:0]``
     - ascending vector index, 16 per group

The ``window`` field holds the start in bits 5:0, the length (1 to 64) in
bits 12:6 and the data mode in bit 13.

.. list-table:: New ports of release 2
   :header-rows: 1

   * - Unit
     - Port
     - Use
   * - ``chest_core``, ``noise_select``
     - ``window_start[5:0]``, ``window_length[6:0]``, ``window_mode``
     - host register, sampled at each group's threshold step, may change while the estimator runs
   * - ``delay_engine``
     - ``spread_valid``, ``spread_layer``, ``spread_rank``, ``spread_group``, ``spread_slot``, ``spread_figure``
     - ``spread`` stream, without a ready because the figure FIFO never fills
   * - ``out_format``
     - the two ``spread`` streams
     - figure FIFOs

The figure cannot saturate, so no saturation count is added. The serial unit
needs no multiplier, and the moment products take four free multipliers an
engine (see the multiplier map). The ID
register reads ``43480002`` in release 2, so the host can tell which header
format it receives.

Release 2 checks
~~~~~~~~~~~~~~~~

The window, the data mode and the figure are in both models, and the model
tests and the accuracy report run on them (see the model note). The figure
unit (``rtl/core/spread_unit.sv``) was first checked alone against the model
(``make tb-spread``), with its latency and queue checks, and out of context
it takes 997 LUTs, 498 flip-flops and 44 distributed RAM cells and reaches
128 MHz against 66.7 MHz. Release 2.1 takes the second moment about the
floor of the mean and carries the quotient, the variance and the root's
operand through one shift register, which brings the unit to 738 LUTs,
467 flip-flops and the same 44 cells, 111.69 MHz out of context, with every
figure and the 78 cycles unchanged. An engine of release 2.1 synthesizes to
9,239 LUTs and 7,234 flip-flops.

``noise_select`` carries the window to both engines and the info record, and
``delay_engine`` carries the window, the data mode, the moments and the
figure unit. Their unit testbenches ran on the unit case set, whose window
(start 60, length 23, data mode on) wraps past tap 63. Each engine alone, and
both engines with ``noise_select``, matched the model in every ``dd`` point
and in all 512 spread records of an engine, and the worst figure latency was
282 cycles. ``noise_select`` also took the right window for every group
with its window inputs changed about every 300 cycles. Before the moments
were added, each engine also ran with the same window and the data mode off
and matched the model's data words of the reset window.

Each unit was synthesized alone, before and after release 2 (``read_slang``
and ``synth_ecp5``, with LUT counted as LUT4 plus two per CCU2C, so these
are not the nextpnr counts of the unit figures). ``out_format`` and the
whole design against releases 1.0 and 1.1 are in run 22. With the products on multipliers an engine grows by 1,229
LUTs, of which 1,002 are the figure unit and 239 the window and the moments.
The transforms inside the engine, whose code is unchanged, move by up to
26 LUTs from one synthesis to the next. The growth is above the plan's
estimate of about 830 LUTs an engine for the whole change, mostly because of
the figure unit. The running-sum form of the products matched the model in
the same engine testbench before it was dropped.

.. list-table:: Per-unit synthesis of release 2
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - LUTRAM
     - EBR
     - MULT18X18D
   * - ``delay_engine`` before release 2
     - 8,274
     - 6,386
     - 92
     - 28
     - 16
   * - ``delay_engine``, products on multipliers
     - 9,503
     - 7,265
     - 136
     - 28
     - 20
   * - ``delay_engine``, products by running sums
     - 10,601
     - 7,585
     - 136
     - 28
     - 16
   * - ``noise_select`` before release 2
     - 5,797
     - 4,102
     - 0
     - 0
     - 5
   * - ``noise_select``
     - 5,828
     - 4,200
     - 0
     - 0
     - 5

Placed and routed out of context like the unit figures (seed 1), the engine
reaches 100.9 MHz against 107.9 MHz before release 2, with 10,953
``TRELLIS_COMB`` against 9,340. Its worst path is now the product with
``d^2`` into its register (9.91 ns). On the committed seed 3 and the
RTL of release 2.0, ``noise_select`` reaches 87.44 MHz, ``out_format``
151.52 MHz and ``spread_unit`` 128.22 MHz out of context (run 25).

At the pins, every scenario of release 1.0 and eight of release 2 pass on
this RTL, 54 of 54, each group compared with the model set of the window in
its own header: windows written before ``run`` in either data mode, a window
written in mid-slot with two refused writes, a path at 0 µs with the reset
window, windows of length 1 and 64, and an estimator reset and an output
hold while figures of a group are queued. Every run kept the latency of a
group's last figure at 288 cycles or less, which the section on the figure
unit derives as the worst case inside an engine, and ``tb-engine-figure-worst``
reaches exactly 288. The whole design meets every clock and
crossing on seeds 3 and 1 (run 22). Release 2.0's release run (run 24) passed
every part, the 1,000 slots at the pins with window 60,23 and the data mode
on (bit-exact, figure latency 288) and coverage of 99.0 % included, with
every clock met on seeds 3, 1 and 4 and seed 2 missing ``sdram_clk`` by
0.27 ns on a host path that release 2 did not change.

Release 2.1 changes no figure and no cycle of the estimator. Its release run
(run 28, ``231fe59``) passed every part but the 1,000 slots at the pins,
which had not finished when it was recorded: 55 of 55 scenarios, the
1,000 slots through ``chest_core`` (figure latency 288), and every clock,
setup and hold, on all four seeds, with ``core_clk`` at 69.42 to 72.66 MHz.
Its per-unit synthesis puts the engines and the selection logic 8.4 % above
release 1.1. Out of context on seed 3 (run 27), ``spread_unit`` reaches
111.69 MHz, ``noise_select`` 92.39 MHz and ``delay_engine`` 97.47 MHz.

Release 2.2 changes no figure and no cycle of the estimator either; it
mends the links and the host port. Its release run (run 30, ``d2ed965``)
passed every part but the 1,000 slots at the pins, which had not finished
when it was recorded: 65 of 65 scenarios, the 1,000 slots through
``chest_core`` (figure latency 288), and every clock, setup and hold, on all
four seeds, with ``core_clk`` at 61.01 to 74.11 MHz. The engines and the
selection logic stay 8.4 % above release 1.1.

Release 2.3 changes only the output link framer, which now starts an epoch
taken in the cycle that a credit message names it at age 0. Its release run
(run 31, ``484434c``) passed every part: 65 of 65 scenarios,
the framer's unit run of that case, the 1,000 slots through ``chest_core``
(figure latency 288), the 1,000 slots at the pins (bit-exact, worst slot
99,071 cycles at the core input), and every clock, setup and hold, on all
four seeds, with ``core_clk`` at 62.32 to 66.70 MHz.
