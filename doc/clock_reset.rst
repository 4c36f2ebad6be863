Clocks and resets
=================

One PLL makes every clock of the prototype except the two that arrive with
their data (the input link's forwarded clock and the RGMII receive clock).
``clock_reset`` in ``rtl/top/`` holds the PLL, the bank 3 edge clock and its
divider, the gearbox start sequence and one reset generator per clock domain
(for ``link_rx_clk`` only the reset level, which the input link synchronizes
in each lane).

Clock plan
----------

The routed net is the name that the clock carries in the routed design. The
crossing check finds each flip-flop's clock by following its clock pin back
through the global and edge buffers to one of these nets.

.. list-table:: Clock plan
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin or primitive
     - Routed net
     - Contents
   * - ``ref_clk``
     - 25 MHz (board oscillator, assumed)
     - board
     - A24 (URC_GPLL1T_IN, bank 1)
     - ``ref_clk``
     - PLL reference, lock filter and gearbox start sequence
   * - ``link_tx_eclk``
     - 250 MHz
     - PLL CLKOP
     - ECLKSYNCB, bank 3 edge clock ECLK0
     - ``link_tx_eclk``
     - the ten ODDRX2F of the output link
   * - ``link_tx_clk``
     - 125 MHz
     - ``link_tx_eclk`` / 2
     - CLKDIVF, primary clock
     - ``link_tx_clk``
     - output framer, credit receiver, ODDRX2F word side
   * - ``sdram_clk``
     - 125 MHz
     - PLL CLKOS
     - primary clock
     - ``sdram_clk_int``
     - SDRAM controller and its I/O registers, trace writer, MAC transmit
   * - ``sdram_read_clk``
     - 125 MHz, 180° after ``sdram_clk``
     - PLL CLKOS3
     - none
     - none
     - nothing, the SDRAM read data is captured on ``sdram_clk`` (see the
       interface budgets)
   * - ``core_clk``
     - 50 MHz
     - PLL CLKOS2
     - primary clock
     - ``core_clk``
     - ``chest_core``, registers, host command logic, output packer, input
       slot assembler
   * - ``link_rx_eclk``
     - 250 MHz
     - input link forwarded clock
     - PCLKT6_0, ECLKSYNCB of bank 6
     - ``u_link_rx.eclk``
     - the 17 IDDRX2F of the input link
   * - ``link_rx_clk``
     - 125 MHz
     - ``link_rx_eclk`` / 2
     - CLKDIVF of the input link, primary clock
     - ``link_rx_clk``
     - deserializer, alignment, block check
   * - ``rgmii_rx_clk``
     - 125 MHz
     - PHY receive clock
     - ``rgmii_rxc`` on PCLKT1_0
     - ``rgmii_rxc``
     - MAC receive

The PLL runs its VCO at 500 MHz: ``CLKI_DIV`` 1 and ``CLKFB_DIV`` 10 with
feedback from CLKOP give 25 x 10 = 250 MHz on CLKOP (``CLKOP_DIV`` 2), and
the other outputs divide the VCO by 4 (125 MHz) and 10 (50 MHz). The VCO
lies inside the 400 to 800 MHz range of the ECP5 PLL. ``CLKOS3_CPHASE`` 2
delays ``sdram_read_clk`` by two VCO periods (4 ns, 180°), and the
parameters ``SDRAM_READ_CPHASE`` and ``SDRAM_READ_FPHASE`` move it in steps
of 2 ns and 250 ps. Nothing uses ``sdram_read_clk`` at present, so
nextpnr leaves CLKOS3 without a load. The phase convention is that of the open ECP5 tools (a
phase of 0 is ``CPHASE`` 0). The analog settings are those that ``ecppll``
gives for these frequencies.

In the routed design of run 05 the edge clock cells sit at ECLKSYNC0 and
CLKDIV0 of banks 3 and 6, and the six global clocks enter the network at
the DCCs of the top edge (``core_clk``, ``sdram_clk``, ``rgmii_rx_clk``),
the right edge (``ref_clk``, ``link_tx_clk``) and the left edge
(``link_rx_clk``).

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

Some blocks take their domain reset through a ``reset_sync`` of their own,
placed by the block, so that no reset net has to span a whole clock region.
Every input lane and the input link's receive logic re-synchronize
``link_rx_rst_n`` together with the clock monitor's hold, and the MAC
transmitter, the SDRAM controller and the trace writer each re-synchronize
``sdram_rst_n``. Either side of every asynchronous FIFO also has one, which
takes the resets of both sides.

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
       link treats this as a fault, so the slot is dropped and a new epoch
       is announced after the reset, and ``0013`` does not count it. The
       output packer restarts at the start of its current block, complete
       blocks in the store are still sent, and the framer reports the lost
       slot if part of it was already in the store. Registers keep their
       values.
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
       A frame that is being run, such as the one that asked for the reset,
       stops before its next command word and gets no response. The words
       it has done stay done. The host sends the command again.
   * - ``sdram_clk``
     - SDRAM commands in progress end ``not_ready``, unsent responses are
       dropped, a capture is aborted with its lost flag, and the SDRAM
       power-up sequence runs again. A frame that is being run, such as the
       one that asked for the reset, runs to its end but gets no response. A
       frame that starts during the reset waits for a response slot.

A loss of PLL lock resets every domain, the output link's block store too.

Clock crossings
---------------

Every signal that leaves one clock domain for another is listed in the table
below, with the kind of synchronizer that carries it and the bound that its
routed delay must meet. ``make crossings`` runs ``flow/crossings.py`` on the
routed design of a place-and-route run. The script takes the clock of every
clocked cell from its clock pin, follows each data, enable and reset pin back
through logic to the flip-flops, RAMs and pins that launch it, and fails when
a crossing is not in this table, when a row has no crossing in the design,
when a crossing lacks the synchronizer of its kind, or when a routed figure
is over its bound (exit 1). It stops with exit 2 when it cannot read this
table or the routed design, when nextpnr cannot reload the design or finds
a net without routing, and when it meets a cell type or clock it does not
know. The table is the input of the check, so its columns are fixed. A row may name several clocks in its first two columns, and an
endpoint pattern is a cell name of the routed design in which ``*`` stands
for any text.

.. list-table:: Crossing kinds
   :header-rows: 1

   * - Kind
     - Structure the check requires
     - Figure held against the bound
   * - ``skew``
     - a flip-flop straight into the first stage of a synchronizer, whose
       output goes only to flip-flops of its own clock
     - skew of one synchronizer's bits, latest arrival less earliest
   * - ``sync``
     - as for ``skew``
     - delay plus setup of the worst bit
   * - ``held``
     - none, the data is held by a pointer or a handshake that crosses in
       its own row
     - delay plus setup of the worst pin
   * - ``reset``
     - the reset pin of a ``reset_sync`` chain
     - skew of the release across the flip-flops of one chain
   * - ``async``
     - as for ``sync``, launched by a pin or the PLL lock output
     - none
   * - ``ram``
     - a block RAM written on one clock and read on the other
     - none, the words cross inside the RAM and the pointer after them has
       its own row

The bounds follow from the synchronizers:

- A Gray pointer changes one bit per source cycle at most. With every bit
  arriving within one source period of the others, the destination samples
  either the old or the new pointer. The restart token of the input link
  uses the same rule, because ``credit_sender`` sets the epoch and withdraws
  the opening at least one ``core_clk`` cycle before it toggles the token.
- A word behind a FIFO pointer is written no later than the edge that moves
  the pointer. The pointer needs two destination edges in ``sync_bits``, and
  the reader takes the word on the edge after that, so the word must arrive
  within two destination cycles of the write.
- A level or toggle into ``sync_bits`` is bounded by one destination cycle,
  which keeps its latency within one cycle of the nominal two.
- Both flip-flops of a ``reset_sync`` chain see the reset release. If the
  second released more than one cycle after the first, it could come out of
  reset on an edge where its input is already high. The release must
  therefore reach the chain within one destination cycle.
- The gearbox reset and the edge clock stop of the output link change while
  the edge clock is stopped, and the start sequence holds each step for four
  reference cycles (see Gearbox start).

Delays are the routed delays of nextpnr at the slow corner and the cell
delays of the Trellis timing database for speed grade 7 (clock to output,
LUT and carry, RAM read, setup). Clock insertion delays are left out, because
the clocks of a crossing have no fixed phase relation.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Endpoints
     - Kind
     - Bound
   * - ``core_clk``
     - ``link_tx_clk``
     - output block store write pointer
     - ``u_link_tx.u_store_ctrl.u_wr_to_rd.*``
     - skew
     - 1 source cycle
   * - ``core_clk``
     - ``link_tx_clk``
     - output block store words
     - ``u_link_tx.u_store_ram.*``
     - ram
     - none
   * - ``core_clk``
     - ``link_tx_clk``
     - output block descriptors (distributed RAM read by the framer)
     - ``u_link_tx.u_framer.*``
     - held
     - 2 destination cycles
   * - ``link_tx_clk``
     - ``core_clk``
     - output block store read pointer
     - ``u_link_tx.u_store_ctrl.u_rd_to_wr.*``
     - skew
     - 1 source cycle
   * - ``link_tx_clk``
     - ``core_clk``
     - running, training, epoch (levels)
     - ``u_link_tx.u_status_sync.*``
     - sync
     - 1 destination cycle
   * - ``link_tx_clk``
     - ``core_clk``
     - cut, error, block and resync events (toggles)
     - ``u_link_tx.u_event_sync.*``
     - sync
     - 1 destination cycle
   * - ``pin lvds_out_credit``
     - ``link_tx_clk``
     - output link credit messages, oversampled five times a bit
     - ``u_link_tx.u_credit.u_sync.*``
     - async
     - none
   * - ``link_rx_clk``
     - ``core_clk``
     - input block store write pointer
     - ``u_link_rx.u_store.u_ctrl.u_wr_to_rd.*``
     - skew
     - 1 source cycle
   * - ``link_rx_clk``
     - ``core_clk``
     - input block payload
     - ``u_link_rx.u_store.u_payload.*``
     - ram
     - none
   * - ``link_rx_clk``
     - ``core_clk``
     - input block descriptors (distributed RAM read without a clock by the
       assembler, the credit counter and the store's read side)
     - ``u_link_rx.u_assembler.*``, ``u_link_rx.u_credit.*``,
       ``u_link_rx.u_store.u_ctrl.rd_*``, ``u_link_rx.u_store.u_payload.*``
     - held
     - 2 destination cycles
   * - ``link_rx_clk``
     - ``core_clk``
     - aligned, up, the training request of a host retrain and the other
       status levels
     - ``u_link_rx.u_status_core.*``
     - sync
     - 1 destination cycle
   * - ``link_rx_clk``
     - ``core_clk``
     - DELAYF tap and word select of each pair (levels, valid while aligned)
     - ``u_link_rx.u_lanes_core.*``
     - sync
     - 1 destination cycle
   * - ``link_rx_clk``
     - ``core_clk``
     - training, resync, overflow, gap, frame and CRC events (toggles), and
       the running flag that gates their count (a level)
     - ``u_link_rx.u_events_core.*``, ``u_link_rx.u_running_events.*``
     - sync
     - 1 destination cycle
   * - ``link_rx_clk``
     - ``core_clk``
     - clock activity (bit 2 of a free-running count)
     - ``u_link_rx.u_activity_core.*``
     - sync
     - 1 destination cycle
   * - ``core_clk``
     - ``link_rx_clk``
     - input block store read pointer
     - ``u_link_rx.u_store.u_ctrl.u_rd_to_wr.*``
     - skew
     - 1 source cycle
   * - ``core_clk``
     - ``link_rx_clk``
     - restart token with its epoch, and open
     - ``u_link_rx.u_token_rx.*``
     - skew
     - 1 source cycle
   * - ``core_clk``
     - ``link_rx_clk``
     - retrain request (request and acknowledge)
     - ``u_link_rx.u_retrain_req.*``
     - sync
     - 1 destination cycle
   * - ``core_clk``
     - ``link_rx_clk``
     - clock-loss hold, core reset and register reset into the link domain
       resets and the reset of the clock activity count
     - ``u_link_rx.u_rx_rst.*``, ``u_link_rx.g_lane*.u_lane_rst.*``,
       ``u_link_rx.u_store.u_ctrl.u_wr_rst.*``,
       ``u_link_rx.u_activity_rst.*``
     - reset
     - 1 destination cycle
   * - ``rgmii_rx_clk``
     - ``core_clk``
     - command frame slot write pointer
     - ``u_host.u_rx_slots.u_wr_to_rd.*``
     - skew
     - 1 source cycle
   * - ``rgmii_rx_clk``
     - ``core_clk``
     - command frame store
     - ``u_host.u_rx_store.*``
     - ram
     - none
   * - ``rgmii_rx_clk``
     - ``core_clk``
     - FCS, length and lost frame events (toggles)
     - ``u_host.u_rx_error_sync.*``
     - sync
     - 1 destination cycle
   * - ``core_clk``
     - ``rgmii_rx_clk``
     - command frame slot read pointer
     - ``u_host.u_rx_slots.u_rd_to_wr.*``
     - skew
     - 1 source cycle
   * - ``core_clk``
     - ``sdram_clk``
     - write pointers of the request FIFO, trace FIFO and response frame
       slots, read pointer of the response FIFO
     - ``u_host.u_req_fifo.u_ctrl.u_wr_to_rd.*``,
       ``u_host.u_trace.u_fifo_ctrl.u_wr_to_rd.*``,
       ``u_host.u_tx_slots.u_wr_to_rd.*``,
       ``u_host.u_rsp_fifo.u_ctrl.u_rd_to_wr.*``
     - skew
     - 1 source cycle
   * - ``core_clk``
     - ``sdram_clk``
     - host SDRAM requests (distributed RAM)
     - ``u_host.u_req_fifo.u_ram.*``
     - held
     - 2 destination cycles
   * - ``core_clk``
     - ``sdram_clk``
     - trace words and response frames
     - ``u_host.u_trace.u_fifo_ram.*``, ``u_host.u_tx_store.*``
     - ram
     - none
   * - ``sdram_clk``
     - ``core_clk``
     - read pointers of the request FIFO, trace FIFO and response frame
       slots, write pointer of the response FIFO
     - ``u_host.u_req_fifo.u_ctrl.u_rd_to_wr.*``,
       ``u_host.u_trace.u_fifo_ctrl.u_rd_to_wr.*``,
       ``u_host.u_tx_slots.u_rd_to_wr.*``,
       ``u_host.u_rsp_fifo.u_ctrl.u_wr_to_rd.*``
     - skew
     - 1 source cycle
   * - ``sdram_clk``
     - ``core_clk``
     - SDRAM answers (distributed RAM)
     - ``u_host.u_rsp_fifo.u_ram.*``
     - held
     - 2 destination cycles
   * - ``sdram_clk``
     - ``core_clk``
     - SDRAM ready and trace writer running (levels), trace done (toggle)
     - ``u_host.u_sdram_ready_sync.*``, ``u_host.u_trace.u_running_sync.*``,
       ``u_host.u_trace.u_done_sync.*``
     - sync
     - 1 destination cycle
   * - ``link_rx_clk``, ``link_tx_clk``, ``rgmii_rx_clk``, ``sdram_clk``
     - ``core_clk``
     - domain in reset, for the status register
     - ``u_host.u_domain_sync.*``
     - sync
     - 1 destination cycle
   * - ``core_clk``, ``link_rx_clk``, ``link_tx_clk``, ``rgmii_rx_clk``,
       ``sdram_clk``
     - ``core_clk``, ``link_rx_clk``, ``link_tx_clk``, ``rgmii_rx_clk``,
       ``sdram_clk``
     - either side's reset into each side of an asynchronous FIFO
     - ``*.u_wr_rst.*``, ``*.u_rd_rst.*``, ``u_link_tx.u_status_rst.*``
     - reset
     - 1 destination cycle
   * - ``pin sys_rst_n``, ``PLL lock``, ``ref_clk``, ``core_clk``
     - ``ref_clk``, ``core_clk``, ``link_rx_clk``, ``link_tx_clk``,
       ``rgmii_rx_clk``, ``sdram_clk``
     - board reset, PLL lock, gearbox start done and soft resets into the
       domain resets, and into the input link's own synchronizers, which
       take the reset level without one at the clocks
     - ``u_clocks.u_*_rst.*``, ``u_link_rx.u_rx_rst.*``,
       ``u_link_rx.g_lane*.u_lane_rst.*``
     - reset
     - 1 destination cycle
   * - ``PLL lock``
     - ``ref_clk``
     - lock into the lock filter
     - ``u_clocks.u_lock_sync.*``
     - async
     - none
   * - ``ref_clk``
     - ``link_tx_eclk``, ``link_tx_clk``
     - edge clock stop, divider and ODDRX2F resets of the gearbox start
     - ``u_clocks.u_eclk``, ``u_clocks.u_div``, ``lvds_out_*$tr_io$IOL``
     - held
     - 4 source cycles

Since commit ``544a8dd`` the input link takes its reset as a level from
``clock_reset``. The status register's copy of the input link's domain reset
(``0002`` bit 17) is taken from the link's own reset synchronizer
(``u_link_rx.u_rx_rst``), a flip-flop in ``link_rx_clk`` that also shows the
clock monitor's hold, so it crosses to ``core_clk`` like the other domains'
copies. Before, the copy was the AND of the board reset, the PLL lock, the
gearbox start and the soft reset bit, formed in a LUT, and its row failed the
crossing check for logic before the synchronizer.

The epoch of the output link is a binary count of four bits that crosses
to ``core_clk`` as a level beside the running and training flags, so a read
of ``0018`` in the cycle after a change can show a mix of the old and new
epoch. It is a status field only.

The run record of the crossing check (``runs/14-crossings``) holds the routed
figures of every row for each routed design that was checked.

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
