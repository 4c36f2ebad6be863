Clocks and resets
=================

One PLL makes every clock of the prototype except the two that arrive with
their data (the input link's forwarded clock and the RGMII receive clock).
``clock_reset`` in ``rtl/top/`` holds the PLL, the bank 3 edge clock and its
divider, the gearbox start sequence and one reset generator per clock domain.

Clock plan
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin or primitive
     - Contents
   * - ``ref_clk``
     - 25 MHz (board oscillator, assumed)
     - board
     - A24 (URC_GPLL1T_IN, bank 1)
     - PLL reference, lock filter and gearbox start sequence
   * - ``link_tx_eclk``
     - 250 MHz
     - PLL CLKOP
     - ECLKSYNCB, bank 3 edge clock ECLK0
     - the ten ODDRX2F of the output link
   * - ``link_tx_clk``
     - 125 MHz
     - ``link_tx_eclk`` / 2
     - CLKDIVF, primary clock
     - output framer, credit receiver, ODDRX2F word side
   * - ``sdram_clk``
     - 125 MHz
     - PLL CLKOS
     - primary clock
     - SDRAM controller, trace writer, MAC transmit
   * - ``sdram_read_clk``
     - 125 MHz, 180° after ``sdram_clk``
     - PLL CLKOS3
     - primary clock
     - SDRAM read capture, if the SDRAM budget needs it
   * - ``core_clk``
     - 50 MHz
     - PLL CLKOS2
     - primary clock
     - ``chest_core``, registers, host command logic, output packer, input
       slot assembler
   * - ``link_rx_clk``
     - 125 MHz
     - input link forwarded clock, 250 MHz
     - PCLKT6_0, ECLKSYNCB and CLKDIVF of the input link
     - deserializer, alignment, block check
   * - ``rgmii_rx_clk``
     - 125 MHz
     - PHY receive clock
     - ``rgmii_rxc`` on a PCLK pin
     - MAC receive

The PLL runs its VCO at 500 MHz: ``CLKI_DIV`` 1 and ``CLKFB_DIV`` 10 with
feedback from CLKOP give 25 x 10 = 250 MHz on CLKOP (``CLKOP_DIV`` 2), and
the other outputs divide the VCO by 4 (125 MHz) and 10 (50 MHz). The VCO
lies inside the 400 to 800 MHz range of the ECP5 PLL. ``CLKOS3_CPHASE`` 2
delays ``sdram_read_clk`` by two VCO periods (4 ns, 180°), and the
parameters ``SDRAM_READ_CPHASE`` and ``SDRAM_READ_FPHASE`` move it in steps
of 2 ns and 250 ps. The phase convention is that of the open ECP5 tools (a
phase of 0 is ``CPHASE`` 0). The analog settings are those that ``ecppll``
gives for these frequencies.

nextpnr places the PLL at the upper right corner (``EHXPLL_UR``), next to the
reference input on A24 and to bank 3, and routes CLKOP over the dedicated
path to the bank 3 ECLKSYNCB. CLKDIVF then makes ``link_tx_clk`` from the
edge clock, so the word clock and the bit clock of the gearboxes always have
the phase relation that ODDRX2F needs. ``link_tx_clk`` and ``sdram_clk`` are
both 125 MHz from the same VCO, but we treat them as unrelated and nothing
crosses between them.

Gearbox start
-------------

The ten ODDRX2F of the output link must all start on the same edge clock
cycle, or their words come out shifted against each other. A small sequencer
on ``ref_clk`` does this after each lock:

1. Wait until the PLL has reported lock for ``LOCK_WAIT`` (1,024)
   reference cycles in a row (41 µs). CLKDIVF and the ODDRX2F are held in
   reset (``link_tx_gear_rst``).
2. Stop the edge clock at ECLKSYNCB for four reference cycles.
3. Release ``link_tx_gear_rst`` while the edge clock is stopped, and wait
   four cycles.
4. Start the edge clock again, wait four cycles, and report ``pll_locked``.

The sequencer is reset whenever the board reset is asserted or the PLL loses
lock.

Reset plan
----------

Every domain has its own reset, asserted asynchronously and released on its
own clock by ``reset_sync``. Each is held while any of these holds:

.. list-table::
   :header-rows: 1

   * - Source
     - Domains
   * - ``sys_rst_n`` low (board reset)
     - all
   * - PLL ``LOCK`` low, taken directly, so a stopped reference still resets
     - all
   * - gearbox start not finished (``pll_locked`` low)
     - all
   * - soft reset bit of the control register, in the order ``core_clk``,
       ``link_rx_clk``, ``link_tx_clk``, ``rgmii_rx_clk``, ``sdram_clk``
     - that domain
   * - ``link_rx_hold``
     - ``link_rx_clk``

``core_reg_rst_n`` is a second reset on ``core_clk`` that takes only the
board, lock and gearbox terms. The host logic, the output link's block store
and status counters, and the input link's epoch registers use it, so a soft
reset of ``core_clk`` cannot reset the register that asked for it. The input
link holds its own domain in reset while its clock is lost, so
``link_rx_hold`` is tied low in ``proto_top``.

A domain in reset refuses transfers on all its ports: its side of every
crossing shows no data and no space. A FIFO between two domains restarts only
when both sides have seen the reset, except the output link's block store,
which is reset only with the board.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Domain
     - Effect
   * - ``core_clk``
     - ``chest_core`` restarts and its slot in progress is lost. The input
       link counts this as a fault: the slot is dropped and a new epoch is
       announced after the reset. The output packer restarts at the start of
       its current block, complete blocks in the store are still sent, and
       the framer reports the lost slot if part of it was already in the
       store. Registers keep their values.
   * - ``link_rx_clk``
     - the input link's deserializer, alignment and block check restart, and
       its block store empties. The slot in progress is dropped with the drop
       flag, and the link retrains and starts a new epoch, as after a lost
       clock.
   * - ``link_tx_clk``
     - the output framer and credit receiver restart. The store keeps its
       blocks and the core stalls when it is full. The sender notes the epoch,
       asks for resync and starts again at the next slot it can send whole.
       The slot being sent is dropped and counted, unless the reset came during
       its first block.
   * - ``rgmii_rx_clk``
     - a frame in mid-reception is lost and the command frame store empties.
       The host sends the command again.
   * - ``sdram_clk``
     - SDRAM commands in progress end ``not_ready``, unsent responses are
       dropped, a capture is aborted with its lost flag, and the SDRAM
       power-up sequence runs again.

A loss of PLL lock resets every domain, the output link's block store too.

Clock crossings
---------------

Every crossing is listed here with its synchronizer and the bound that the
routed delay must meet. nextpnr reports after routing the largest delay of
all paths between each pair of clocks (``Max delay`` lines), and each figure
must be below the smallest bound of that pair. The bounds keep the bits of a
Gray pointer within one period of the faster clock of each other (4 ns for
the 125 MHz domains), and keep data under a pointer settled before the
pointer can be seen (8 ns, one ``link_tx_clk`` period, where the pointer
takes at least two destination cycles to cross). Single-bit synchronizers only
add latency, so their bound is the faster clock's period.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Synchronizer
     - Routed delay bound
   * - ``core_clk`` to ``link_tx_clk``
     - output block store write pointer
     - Gray pointer, ``sync_bits``
     - 4 ns
   * - ``core_clk`` to ``link_tx_clk``
     - output block store words and descriptors
     - written before the pointer moves, read after it has crossed
     - 8 ns
   * - ``link_tx_clk`` to ``core_clk``
     - output block store read pointer
     - Gray pointer, ``sync_bits``
     - 4 ns
   * - ``link_tx_clk`` to ``core_clk``
     - running, training, epoch
     - ``sync_bits``, static levels between changes
     - 8 ns
   * - ``link_tx_clk`` to ``core_clk``
     - cut, error, block and resync events
     - toggles through ``sync_bits``
     - 8 ns
   * - ``lvds_out_credit`` pin to ``link_tx_clk``
     - credit messages
     - ``sync_bits``, oversampled five times a bit
     - none (asynchronous input)
   * - ``link_rx_clk`` to ``core_clk``
     - input block store pointer, payload and descriptors, status toggles,
       clock activity
     - see the input link note
     - 4 ns (pointer), 8 ns (others)
   * - ``core_clk`` to ``link_rx_clk``
     - restart token, epoch, open, retrain request
     - see the input link note
     - 8 ns
   * - ``rgmii_rx_clk`` to ``core_clk``
     - command frame store
     - ``async_fifo_ctrl`` and ``dual_clock_ram``
     - 4 ns (pointer), 8 ns (data)
   * - ``core_clk`` to ``sdram_clk``, and back
     - trace FIFO, host access FIFOs, response frame store
     - ``async_fifo`` or ``async_fifo_ctrl``, Gray pointers
     - 4 ns (pointer), 8 ns (data)
   * - ``ref_clk`` to every domain
     - reset release (``pll_locked``, ``link_tx_gear_rst``)
     - ``reset_sync`` in each domain, asynchronous assertion
     - 8 ns
   * - PLL ``LOCK`` to ``ref_clk``
     - lock
     - ``sync_bits``
     - 40 ns

A place and route of ``clock_reset`` and ``link_tx`` alone on the committed
pins gave these figures for the output link's crossings, all inside their
bounds:

.. list-table::
   :header-rows: 1

   * - Pair
     - Seed 1
     - Seed 2
   * - ``core_clk`` to ``link_tx_clk``
     - 1.73 ns
     - 2.60 ns
   * - ``link_tx_clk`` to ``core_clk``
     - 1.05 ns
     - 1.09 ns
   * - ``ref_clk`` to ``core_clk``
     - 1.98 ns
     - 1.73 ns
   * - ``ref_clk`` to ``link_tx_clk``
     - 2.44 ns
     - 2.62 ns

The crossings of the whole design have not been checked yet. That needs a
routed ``proto_top`` with every unit in it (``make pnr``).

Simulation models
-----------------

``rtl/sim/EHXPLLL.sv`` measures the reference period, locks after 32 steady
reference periods, and then drives each enabled output at the frequency and
phase that its dividers give. It drops lock and stops its outputs when
``RST`` is high or the reference stops for four periods. It ignores
``CLKFB`` (the feedback divider comes from ``FEEDBK_PATH``), dynamic phase
steps, standby and the trim settings. ``ODDRX2F.sv`` sends D0 to D3 in that
order, starting one and a half ``SCLK`` periods after the word was taken.
``PDPW16KD.sv`` covers the 36-bit mode with byte enables, chip selects and
the output register, and starts with unknown contents. The input link's
models of ECLKSYNCB and CLKDIVF complete the set.

A development testbench ran ``clock_reset`` with these models: lock after
reset, every soft reset alone, and a 5 µs stop of the reference clock, which
held every domain in reset until the PLL had locked again and the gearboxes
had restarted.
