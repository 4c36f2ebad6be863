Host port, registers and trace
==============================

The host reaches the prototype through a 1000BASE-T PHY on the RGMII pins. It
sends Ethernet frames of EtherType 0x88B5, each holding a list of register and
SDRAM commands, and gets one response frame back for every good command
frame. The byte layout, the register map and every outcome that a test can
see are in the interface specification ("Host frames" and "Registers"). This
note explains how ``host_top`` in ``rtl/host/`` produces them.

Data flow
---------

A command frame passes these blocks in order:

1. ``rgmii_rx`` takes RXD and RX_CTL through IDDRX1F cells on
   ``rgmii_rx_clk`` (RXC on a PCLK pin, the PHY delays RXC by 2 ns in its
   internal-delay mode, an assumed board setting). It gives one byte a cycle.
2. ``mac_rx`` finds preamble and SFD, checks the FCS, the EtherType and the
   length, and writes the frame into a free slot of the command frame store.
   The slot is handed on only when the frame is good.
3. ``host_cmd`` on ``core_clk`` walks the frame twice. The first pass checks
   the kind byte, every opcode and that the command list fits the payload.
   The second pass runs the commands and builds the response in a slot of the
   response frame store.
4. ``mac_tx`` on ``sdram_clk`` sends the response with preamble, padding and
   FCS, and ``rgmii_tx`` puts it on the pins through ODDRX1F cells. TXC leaves
   edge-aligned with the data and the PHY adds its own delay.

Register commands go over the register bus to ``reg_file``, which is its only
slave. SDRAM commands cross to ``sdram_clk`` one word at a time through the
host access FIFOs and come back with a 4-bit tag, so that an answer to a
request that timed out is recognised and thrown away. On ``sdram_clk`` a
request passes a skid buffer and then waits in a request register beside the
controller, which loads only while it is empty. The controller's ready
therefore ends at that register's valid flop rather than at the enables of
the skid's words, which sit across the die from the controller.
``host_request`` checks in simulation that every request leaving the FIFO
reaches the controller once, in order and unchanged.

Each frame store holds four slots of 512 words, with an ``async_fifo_ctrl``
whose index names the slot. Word 0 of a slot holds the frame length and is
written last. The Ethernet header starts two bytes into the slot, so the
payload starts at word 4 and every command word is a whole RAM word. The
command store is a ``dual_clock_ram`` (four DP16KD), read on ``core_clk``.
The response store is ``frame_ram``, one PDPW16KD per slot with its output
register on, because it is read on ``sdram_clk`` and the block RAM output
without that register comes about 5 ns after the clock.

Throughput
~~~~~~~~~~

One command word takes about eight ``core_clk`` cycles on the register bus
and about 30 cycles as an SDRAM access, because every SDRAM word crosses the
clock boundary twice. A full frame of 370 register writes therefore takes
about 60 µs and a frame of 370 SDRAM reads about 220 µs, against 12 µs on the
wire. The store takes four frames, so the host must keep at most four frames
unanswered. A fifth frame finds no free slot and is counted as lost. The whole
trace ring (6,291,456 words) reads back in about 17,000 frames, which takes
roughly 4 s.

Clock crossings
---------------

.. list-table:: Crossings of the host port
   :header-rows: 1

   * - From, to
     - Signal
     - Method
   * - ``rgmii_rx_clk``, ``core_clk``
     - command frames
     - frame store with Gray slot pointers (``async_fifo_ctrl``)
   * - ``rgmii_rx_clk``, ``core_clk``
     - FCS, length and lost-frame events
     - one toggle each through ``sync_bits``, at most one edge per 672 ns
   * - ``core_clk``, ``sdram_clk``
     - response frames
     - frame store with Gray slot pointers
   * - ``core_clk``, ``sdram_clk``
     - SDRAM requests (tag, write, address, data)
     - ``async_fifo``, 4 deep, then a skid buffer
   * - ``sdram_clk``, ``core_clk``
     - SDRAM answers (tag, data)
     - ``async_fifo``, 4 deep
   * - ``core_clk``, ``sdram_clk``
     - trace words, each with its SDRAM address and a closing bit
     - ``async_fifo_ctrl`` on a 512 × 64 ``egress_store_ram``, then a
       four-word queue
   * - ``sdram_clk``, ``core_clk``
     - trace done toggle, writer running, SDRAM ready
     - ``sync_bits`` (the done toggle through four stages, see below)
   * - every domain, ``core_clk``
     - domain resets for the status register
     - ``sync_bits``

Resets
------

Each of the three domains of the host port has its own reset, asserted
asynchronously and released on its own clock. The frame stores and FIFOs use
the joint reset of the shared library, so a reset of either side empties them
and both sides refuse transfers until both resets are gone. The outcomes are
these:

* A reset of ``rgmii_rx_clk`` in mid-frame loses that frame. ``mac_rx`` then
  waits for a gap before it looks for a preamble, so the tail of the frame is
  never taken for a new one. The reset also moves the command store's read
  index back to slot 0 under ``host_cmd``, which therefore watches the
  store's ``rd_run`` and abandons the frame it is running when that falls.
  It stops before its next command word, sends no response and pops nothing,
  because the restarted store may already hold a frame that came after the
  reset.
* A reset of ``sdram_clk`` ends any SDRAM command in progress with status
  ``not_ready`` (``host_cmd`` waits 1,023 cycles), drops the response frames
  that were not yet sent, aborts a capture (the trace goes back to idle with
  its lost flag) and restarts the SDRAM power-up sequence. Commands that
  arrive before the SDRAM is ready again are answered ``not_ready``. The
  response store's write index goes back to slot 0 as well, so once
  ``host_cmd`` has taken its response slot it watches the store's ``wr_run``.
  If that falls, the frame still runs to its end and is popped, but its
  response is not pushed, because part of it went to the old slot and the
  rest under the header of an older response. It counts as a dropped
  response. A frame that reaches the second pass during the reset waits for
  a free slot as usual.
* The host logic on ``core_clk`` is reset only with the board. The soft reset
  bits of the control register hold the chosen domain in reset for 16
  ``core_clk`` cycles. The response path runs on ``sdram_clk``, so a frame
  that resets the SDRAM domain loses its own response, together with any
  response not yet sent. A frame that resets the RGMII receive domain is
  abandoned after that write. The host reads the status register
  afterwards to see the domain back.

RGMII pin timing
----------------

Both directions run at 125 MHz with two bits per pin per cycle, so each bit
lasts 4 ns. The PHY works in its internal-delay mode (an assumed board
setting), which shifts RXC by about 2 ns against the receive data and delays
TXC inside the PHY by the same amount. On receive, RXC therefore arrives
centred in the data eye, and the IDDRX1F cells clocked from the PCLK pin
form the centred generic DDR input interface of the ECP5.

The budget of both directions is in the interface timing budgets. It leaves
0.5 ns of setup and 0.3 ns of hold on receive and 0.2 and 0.4 ns on
transmit, all from assumed PHY and data sheet figures, and none of it has
been measured.

Register bus
------------

The bus has one master, ``host_cmd``, with one request in flight. A request
is a one-cycle strobe with write, address and data, and ``reg_file`` answers
a write in the next cycle and a read three cycles later, with data and a
status (ok, refused, address). Every readable register lies below address
0080, so the first cycle of a read keeps seven address bits. The second
selects one word in each group of sources (the estimator and trace, the links,
and the registers of ``reg_file`` itself) and the third picks the group. The
sources sit all over the die, and in one cycle the select crossed it to a
source and back, the worst ``core_clk`` path on all four seeds of release 2.0
(18.2 to 19.4 ns, run 24). The tables
are write-only windows onto the estimator's table port. A pilot word goes to
the port at once. A coefficient entry is 34 bits, so the I word is held and
the Q word writes both. While ``run`` is set or the estimator reports itself
busy, every table write is refused and counted. ``chest_core`` checks its own
busy flag once more when the write reaches it, and a write it refuses there
raises ``tbl_error`` for one cycle, which we count in the last error counter
because the bus has already answered ok.

The threshold factor, the noise bounds and the tap window leave reset with
the model's defaults, so a bit-exact run needs only the tables loaded. Their
values are in the register map. The tap window register goes to the
estimator's ``window_start``, ``window_length`` and ``window_mode`` as a
whole on ``core_clk``, the clock of the estimator, so there is no crossing.
A window write with a length of 0 or above 64 is answered refused and leaves
the register as it was. ``host_cmd`` reports every refused write to the
counter of refused table writes, so ``reg_file`` keeps a flag that says
whether the last refusal was a window write, and ``host_top`` leaves those
out of the count.

The retrain bit of the control register starts the four-phase handshake of
``link_rx`` (``ctl_retrain_req`` and ``ctl_retrain_ack``, both on
``core_clk``). ``reg_file`` raises the request, drops it when the acknowledge
arrives, and ignores further retrain writes until the acknowledge has fallen,
so one write gives exactly one retrain. The status bit shows the handshake in
progress.

SDRAM
-----

We assume a common 256 Mb ×32 part organised as 4 banks of 4,096 rows of 512
columns, with 3.3 V LVTTL I/O and a speed grade good for 143 MHz at CAS
latency 3. That part has a 12-bit row, so ``sdram_a[12]`` is driven low. A
part with 8,192 rows of 256 columns fits the same pins if ``ROW_W`` and
``COL_W`` of ``sdram_ctrl`` are changed to 13 and 8. A word address maps as
bank = bits 22:21, row = bits 20:9 and column = bits 8:0.

.. list-table:: Assumed SDRAM timing and the values used at 8 ns
   :header-rows: 1

   * - Figure
     - Assumed value
     - Cycles used
   * - tRCD
     - 18 ns
     - 3
   * - tRP
     - 18 ns
     - 3
   * - tRAS (min)
     - 42 ns
     - 6
   * - tRC
     - 60 ns
     - 9 (tRAS + tRP)
   * - tRFC
     - 66 ns
     - 9
   * - tWR
     - 2 clocks
     - 2
   * - tMRD
     - 2 clocks
     - 2
   * - CAS latency
     - 3
     - 3
   * - tAC (CL 3), tOH
     - 5.4 ns, 2.5 ns
     - read capture budget below
   * - Refresh
     - 4,096 rows in 64 ms, every 15.6 µs on average
     - every 937 cycles (7.5 µs)
   * - Power-up wait
     - 100 µs
     - 12,500

``sdram_ctrl`` uses burst length 1, so a READ or WRITE can go out every cycle
while its row is open. One row is open at a time, and it is closed only for
another row or for a refresh. A write after a read
waits until CAS latency plus two cycles have passed, so the read data has left
the bus. Refresh comes on a fixed period of 937 cycles. This is half the
interval the part needs, so a part that wants 8,192 refreshes in 64 ms works
too. Requests pass a skid buffer and then wait in two slots that are filled
in turn and issued in order. The row hit of a slot is worked out from the
skid flops as the slot is filled, and no ready depends on the issue decision,
so that decision drives only the command registers and the head pointer.
The trace port has priority over the host port.

Bandwidth
~~~~~~~~~

The trace needs one 32-bit word per ``core_clk`` cycle during the 98,304
samples of a slot, which is 1.6 Gb/s at peak and 1.57 Gb/s averaged over the
slot. The SDRAM moves one word per 8 ns, 4.0 Gb/s. For the sequential writes
of a capture we lose:

* 8 cycles per 512-word row (tWR, PRECHARGE, tRP, ACTIVE, tRCD), 1.5 %
* up to 17 cycles per refresh (closing the row, tRP, tRFC, reopening), 1.8 %

That leaves about 3.87 Gb/s, well above the 2.8 Gb/s that the plan counts as
usable and 2.4 times the need. Host accesses are refused during a capture, so
they never share this bandwidth.

Trace FIFO depth
~~~~~~~~~~~~~~~~

The longest time the writer can stall is a refresh that falls due just as a
row ends: 2 cycles of tWR, 3 of tRP, 9 of tRFC, 3 of tRCD, an ACTIVE and the
three-register request path, about 21 ``sdram_clk`` cycles or 170 ns. With
the Gray pointer crossing (about 3 cycles on each side) the FIFO must absorb
some 250 ns of input, which is 13 words at 50 MHz. The FIFO is 512 words deep
because that is what a PDPW16KD holds anyway, so it holds 40 times the worst
stall. Once the stall ends the writer drains 2.5 times faster than the stream
fills it. A FIFO word is 56 bits (the value, its 23-bit SDRAM address and the
closing bit), so the FIFO takes two PDPW16KD side by side. We use the output
link's 512 × 64 store (``egress_store_ram``) for it, which has the same two
cycles of read latency as ``frame_ram``.

Pin timing
~~~~~~~~~~

Every SDRAM pin leaves through an ODDRX1F with both data inputs tied together,
which makes it an I/O-cell register. The SDRAM takes 57 of the 72 pins of the
top edge, so in the full design the controller was pulled across the whole
edge and ``sdram_clk`` fell to 84 to 97 MHz. We therefore put one fabric flop
per pin (``pin_cmd``, ``pin_addr``, ``pin_dq`` and the rest) between the
command registers and the I/O cells. Only these flops have to reach along the
edge, and every pin moves by the same cycle, so the command spacing that the
SDRAM model checks is unchanged. The DQ output enable comes from one fabric
flop and rises a cycle before the cells present the first word of a write,
so that its slow route to the 32 pins never delays a word. The clock leaves through an ODDRX1F
with D0 = 0 and D1 = 1, so the SDRAM sees its rising edge 4 ns after our
launching edge and samples commands, addresses and write data in the middle
of their 8 ns window. Read data is captured by an IDDRX1F on the rising edge
of ``sdram_clk``, that is with the inverted forwarded clock and no
phase-shifted PLL output. The controller takes the data
``READ_LATENCY`` = 6 cycles after the READ is loaded into the pin stage
(seven after its command register), which is the fourth rising edge after
the READ leaves the pins. A host read therefore takes one cycle longer than
before the pin stage, which the host port does not notice.

The read capture and command budgets are in the interface timing budgets,
with the cell and buffer delays of the Trellis timing database. The read
setup margin is 0.69 ns with 0.3 to 0.5 ns of assumed clock trace, the
smallest margin of the four interfaces. None of these figures has been
measured on a board.

Trace capture
-------------

``trace_capture`` watches the least-squares stream, one 32-bit value (Q in
the upper half) per transfer exactly as the beam transform receives it. Once
armed, it starts at the next slot start and writes whole slots into a ring of
64 slots. Ring slot k holds words k × 98,304 to k × 98,304 + 98,303 of the
SDRAM, 25,165,824 bytes in all. The trigger picks the slot that ends the
ring, and the capture goes on for the host-set number of slots after the
trigger slot, then stops at a slot start. The stop is reported only after
the writer has handed the last word to the controller. Its request path keeps
order, so any host read that follows sees that word. The writer reports this
by answering a closing marker with a toggle. The core side takes that toggle two cycles late
and checks that the writer is still running, so a toggle caused by a reset
of ``sdram_clk`` is never taken for the end of a capture.

For example, with the immediate trigger and one post-trigger slot, an arm
written during slot 100 starts the capture at slot 101. The trigger slot is
101 in ring slot 0, slot 102 goes to ring slot 1, and the capture stops at
the start of slot 103. The status then shows two slots written and stop
position 1.

Every value carries its own SDRAM address through the trace FIFO, and the
core side works that address out from the stream alone. The first value of
a slot goes to the base of its ring slot and each later value to the word
after the one before it, whether or not that earlier value got into the
FIFO. The base needs no multiplier, because 98,304 is 3 × 2^15, so bits
22:15 of the base are three times the ring slot and bits 14:0 are zero. The
writer on ``sdram_clk`` hands the address from its queue flops straight to
the trace skid of ``host_top`` and keeps no position of its own, so there
is no adder in front of the controller on the tightest clock of the host
port.

A value that finds the FIFO full is dropped. Its ring word is never written
and keeps whatever the SDRAM held, while every other value, the first value
of the next slot included, still lands at its own address. The core side
sets the lost flag, which stays set until the next arm, and keeps the ring
slot of the first dropped value for the trace status. The slot count, stop
position and trigger fields count slot starts of the stream, so a loss does
not change them. The writer used to keep the position itself and move it to
the next ring base on a marker carried by the first value of each slot, so
a slot start lost at a full FIFO put every later slot one ring slot early.

For example, if the controller stalls so that the last 300 values of the
slot in ring slot 1 and the first 1,000 values of the next slot find the
FIFO full, ring slot 1 keeps its old last 300 words and ring slot 2 its old
words 0 to 999. The rest of ring slot 2 and all of ring slot 3 are written
at their own places, and the status shows the lost flag, first lost ring
slot 1 and the same slot count and stop position as without the stall.
The FIFO never fills in normal operation (see "Trace FIFO depth"), so this
happens only with a fault in the SDRAM path.

Beam and threshold events come about two groups after the least-squares data
they describe, so their trigger slot is the slot being written when the event
arrives. That slot and the ones before it are already in the ring.

The beam trigger takes each group's selection as eight ascending beam indices
per layer (``info_beams``). ``chest_core`` gives a 32-bit mask per layer
instead, so ``proto_top`` scans the mask one beam a cycle, 33 cycles of the
6,144 between groups. Taking the mask straight into ``trace_capture`` would
be simpler (the beam match becomes one bit select) and would save the scan
flops, but the host testbench drives ``info_beams``, so we keep the scan
until that testbench can drive a mask.

Verification
------------

``tests/host/test_host_rtl.py`` builds ``tb_host`` with Verilator and drives
``host_top`` from its RGMII pins with frames made by
``tests/host/hostframes.py``. An estimator stand-in produces the
least-squares stream while ``run`` is set, and ``tests/sim/sdram_model.sv``
checks every command against the timing table above. One run of about 35 ms
of simulated time (30 s) covers:

* the example frame of the interface specification, whose response must
  match the documented bytes exactly
* register reads and writes, unmapped and write-only addresses
* a full pilot table and a full coefficient table arriving at the table port
* five kinds of bad frame (FCS, RX_ER, runt, unknown opcode, command past the
  payload) and a frame of another EtherType, none of them answered, and the
  error counters
* a 40-word SDRAM round trip near the top of memory, with a resent frame, and
  a response that would not fit
* a refused table write while running and a refused SDRAM read during capture
* captures with the immediate, slot-number, beam and threshold triggers and
  post-trigger counts of 0, 1 and 2, read back at both ends of their ring
  slots
* a reset of ``rgmii_rx_clk`` in mid-frame followed at once by a good frame
* a reset of ``sdram_clk`` in mid-capture followed at once by an SDRAM read
  (answered ``not_ready``, the trace idle with its lost flag) and the SDRAM
  power-up sequence again
* the SDRAM soft reset bit, after which SDRAM writes and reads work
* six slow frames back to back, of which two are lost and answered on resend

The tests run with::

    python3 -m pytest -q tests/host

The SDRAM model was shown to catch a fault by setting ``T_RCD`` of
``sdram_ctrl`` to 2, which it reported on every ACTIVE.

Not covered by a test yet: a capture that wraps the ring (it needs 130 ms of
simulated time), the soft reset bits of the other domains, and a reset of
``core_clk``, which only the board reset gives.

Out-of-context timing
---------------------

``rgmii_rx_clk`` and ``sdram_clk`` were timed with ``host_top`` alone in
nextpnr-ecp5 ``--out-of-context`` at 167 MHz, a third above 125 MHz. Out of
context the DDR cells cannot be placed, so ``tests/host/ooc_io_cells.sv``
stands in for them with fabric flops, and the ECP5 cell library is read
without its IDDRX1F and ODDRX1F. The run is::

    yosys -p "read_slang <host files> tests/host/ooc_io_cells.sv -v <cells>
              --top host_top; synth_ecp5 -top host_top -nowidelut;
              write_json host_top.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json host_top.json \
        --out-of-context --freq 167 --seed <1, 2, 3>

.. list-table:: Out-of-context Fmax in MHz, three seeds
   :header-rows: 1

   * - Clock
     - Needed
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``rgmii_rx_clk``
     - 167
     - 227.7
     - 209.3
     - 211.2
   * - ``sdram_clk``
     - 167
     - 159.0
     - 142.9
     - 148.0
   * - ``core_clk``
     - 50
     - 87.3
     - 87.4
     - 86.3

``sdram_clk`` misses the 167 MHz target on every seed and meets 125 MHz on
all three, with 1.0 ns to 1.7 ns to spare. The worst paths are now control
paths of five to eight LUT levels of which about 5 ns is routing: the trace
queue into the request skid buffer, the ``mac_tx`` byte multiplexer, and the
row-hit logic of the request slots. The first run gave 65 MHz. Since then
the request path, the precharge decision and the power-up counter were
pipelined or cut down, and the response store and the trace FIFO moved from
``dual_clock_ram`` to PDPW16KD with output registers. This is recorded as a
known miss with its best figures above.

The pin stage of ``sdram_ctrl`` was timed the same way with ``sdram_ctrl``
alone (read with ``host_pkg`` and ``chest_skid``) on seeds 1 and 2.
``make ooc UNIT=sdram_ctrl`` cannot give this figure, because it reads the
real DDR cells and nextpnr stops in packing with "ODDRX1F 'u_we' Q output
must be connected only to a top level output".

.. list-table:: ``sdram_ctrl`` alone, out-of-context Fmax in MHz at 167 MHz
   :header-rows: 1

   * - Version
     - Seed 1
     - Seed 2
   * - without the pin stage
     - 197.4
     - 196.0
   * - with the pin stage
     - 198.7
     - 186.9

Out of context the pins have no place, so these runs cannot show the spread
along the top edge that the stage is for. We therefore also placed
``sdram_ctrl`` at its own pins from ``constraints/proto_top.lpf``, clocked at
125 MHz from the ``ref_clk`` pin and fed by a pseudo-random request source,
with the static placer. This wrapper and its LPF were written for the
experiment and are not kept in the repository.

.. list-table:: ``sdram_ctrl`` at its own pins, Fmax in MHz
   :header-rows: 1

   * - Version
     - Seed 1
     - Seed 2
     - Seed 3
   * - without the pin stage
     - 188.2
     - 178.4
     - 189.6
   * - with the pin stage
     - 186.5
     - 175.1
     - 173.7

Alone at its pins the controller is not pulled apart, so both versions meet
125 MHz easily and the stage shows no gain here. The miss of 84 to 97 MHz
came from the full design, where the rest of the logic competes for the top
rows, and only a full-design run can show whether the stage cures it.
One such run (static placer, seed 2, the working tree of that moment) was
stopped in routing after 45 minutes. After placement nextpnr estimated
``sdram_clk`` at 109.7 MHz, so the stage has not yet been shown to reach
125 MHz in the full design, and the miss stays open.

At the time of these runs the host logic alone used 2,826 LUT4, 413 CCU2C,
33 DPR16X4, 2,310 flops, 4 DP16KD (the command store) and 5 PDPW16KD (the
response store and the trace FIFO). The trace FIFO now carries the address
of every value, so we ran the yosys step above once more on ``host_top``
with and without that change (no place and route).

.. list-table:: ``host_top`` alone after synthesis
   :header-rows: 1

   * - Trace FIFO
     - LUT4
     - CCU2C
     - DPR16X4
     - Flops
     - DP16KD
     - PDPW16KD
   * - 34 bits, marker
     - 3,139
     - 436
     - 33
     - 2,609
     - 4
     - 5
   * - 56 bits, address
     - 3,097
     - 424
     - 38
     - 2,606
     - 4
     - 6

The writer's address counters go, and the queue behind the FIFO grows to
56 bits in distributed RAM. The plan allows 6 block RAMs for the host port
and 8 for trace and SDRAM, so the 10 we use fit within the sum, with the
frame stores over the host share.
