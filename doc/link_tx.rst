Output link
===========

The output link takes the 64-bit ``out`` stream of ``chest_core`` on
``core_clk`` and sends it to the far end as 32-bit link words on eight LVDS
data pairs at 500 Mb/s, with a frame pair and a forwarded clock pair, all in
bank 3. The word formats, the block header and the credit message are in the
interface specification ("Output link" and "Credit messages"), and the epoch
rules in the link protocol note. This note explains how ``link_tx`` in
``rtl/link/`` produces them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``egress_packer``
     - ``core_clk``
     - Writes each 64-bit word into the block store, 128 words a block, and
       closes a block when it is full or holds the slot trailer (``eos``).
   * - ``egress_store_ram``
     - both
     - 512 x 64 store of four blocks on two PDPW16KD with output registers.
   * - ``async_fifo_ctrl`` (shared library)
     - both
     - Gray pointers over the four block slots.
   * - ``egress_framer``
     - ``link_tx_clk``
     - Sends blocks under credit, idle and training words, applies the epoch
       rules, computes the CRC-32.
   * - ``credit_receiver``
     - ``link_tx_clk``
     - Oversamples the credit pair and decodes the messages.
   * - ODDRX2F x 10
     - ``link_tx_eclk``, ``link_tx_clk``
     - 4:1 gearboxes for the eight data pairs, the frame pair and the clock
       pair.

A block is written into the store whole before the framer can see it. The
packer writes the descriptor of a block (first and last block of a slot,
link words used minus one) into a small register array on ``core_clk`` in the
same cycle as its last word, and then pushes the block slot. The framer reads
a slot only after the pushed write pointer has crossed, like the words of an
ordinary asynchronous FIFO, and pops it when its CRC word has gone out.

Words of a last block past the used count are never written. The framer
sends zero words there instead, so a short slot costs no padding cycles on
``core_clk``. Blocks always hold whole 64-bit words, so the used count is
even and the low half of a 64-bit word always goes out first.

Ports
-----

.. list-table:: link_tx
   :header-rows: 1

   * - Port
     - Clock
     - Function
   * - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_sos``, ``out_eos``
     - ``core_clk``
     - core output stream. ``out_ready`` is low while a new block has no free
       slot and while the store is in reset.
   * - ``core_rst_n``
     - ``core_clk``
     - resets the packer
   * - ``store_rst_n``
     - async
     - resets the store pointers and the status counters (board and lock
       reset, ``core_reg_rst_n``)
   * - ``link_tx_clk``, ``link_tx_eclk``
     - 
     - 125 MHz word clock from CLKDIVF and the 250 MHz bank 3 edge clock
   * - ``link_tx_rst_n``
     - ``link_tx_clk``
     - resets the framer and the credit receiver
   * - ``link_tx_gear_rst``
     - async
     - RST of the ten ODDRX2F, from the gearbox start of ``clock_reset``
   * - ``lvds_out_data[7:0]``, ``lvds_out_frame``, ``lvds_out_clk``
     - pins
     - link words, frame patterns, forwarded clock
   * - ``lvds_out_credit``
     - pin
     - credit messages from the far end
   * - ``tx_running``, ``tx_training``, ``tx_epoch[3:0]``
     - ``core_clk``
     - sender in its running mode, training words being sent, current epoch
       (two-flop synchronized levels)
   * - ``tx_blocks_sent[31:0]``, ``tx_resyncs[31:0]``
     - ``core_clk``
     - blocks sent whole, times the sender entered resync
   * - ``tx_slots_cut[7:0]``, ``tx_credit_errors[7:0]``
     - ``core_clk``
     - slots that were started or skipped and not finished, credit messages
       with a group not followed by a one or with a bad CRC-4

The counters wrap and are cleared only by ``store_rst_n``, so they keep
counting through a reset of either clock domain alone. Each event toggles a
flop on ``link_tx_clk`` and the counter runs on ``core_clk`` from the
synchronized toggle. Events of one kind are at least 40 ``link_tx_clk``
cycles apart (a bad credit message ends no sooner than eight bits after the
falling edge that started it), far more than the five cycles a toggle needs
to be seen.

Store depth
-----------

A full slot is 49,282 core words (a slot header, 16 groups of 8 header words
and 3,072 data words, and a trailer), which is 98,564 link words or 386
blocks, the last one holding 4 words. The framer needs 260 ``link_tx_clk``
cycles a block (header, 256 payload words, CRC word and two idle words while
the store pointer and the next descriptor settle), which is 2.08 µs. The
packer needs 128 ``core_clk`` cycles a block at one word a cycle, which is
2.56 µs. So the link drains a block faster than the core can fill one, and a
slot needs 386 x 2.08 µs = 0.80 ms of the 2 ms slot period.
In release 2 a group carries 16 header words (four a layer), so a slot is
49,410 core words, 98,820 link words or 387 blocks, the last one holding
4 words, and needs 387 x 2.08 µs = 0.80 ms (specification,
"Header, streams and ports"). The store depth below is unchanged by it.

Two block slots would keep the core running while credit is there, one
being filled and one being sent. We use four, so that the core can run three
blocks (7.7 µs of output at full rate) ahead of the link when credit is late,
for example after an epoch change. The far end holds 16 blocks (33 µs of link
time), against a credit loop of about 2 µs (a freed block is named by the
next message, which starts within 0.96 µs and takes 0.96 µs). So credit never
holds the sender while the far end drains at link rate.

When the far end withholds credit, the store fills, ``out_ready`` falls and
``chest_core`` stalls back to its input. Nothing is dropped in that case.

Framing and timing at the pins
------------------------------

Each ``link_tx_clk`` cycle the framer loads one link word into ``tx_word``,
and one more register stage feeds the D inputs of the ten ODDRX2F. Pair
``d`` gets word bits ``4d`` to ``4d+3`` on D0 to D3, and D0 goes out first.
The frame pair carries the 4-bit pattern of the word kind (header, payload
and CRC, idle, training). The clock pair sends ``1010`` with D0 first, so
the forwarded clock rises at the start of bits 0 and 2 of every word.

We forward the clock edge-aligned. It comes out of the same kind of ODDRX2F
as the data, on the same edge clock, so it tracks the data through the
gearbox and the output buffers, and the far end centres each pair with its
own delay line, as our input link does. A centred clock would need a second
edge clock or a delay element in the clock path, and it would still leave
the per-pair search to the far end because of board skew.

The block RAM read of a 64-bit word is issued two cycles before its low half
is loaded, because the RAM output registers add a cycle. Between blocks the
framer keeps reading word 0 of the head slot, so a block can start as soon as
that read was taken with the block already in the store.

The CRC-32 is computed one 64-bit store word at a time. A copy of the RAM
output feeds a parity tree for the data term, which is registered, and on
the second cycle of each store word the state is advanced by the parity
matrix of 64 zero bits and the data term is added. The header word enters
first, from an all-ones state. The last store word enters in the cycle that
loads the CRC word, so the CRC word still follows the last payload word
directly. The parity matrices are built at elaboration from the
polynomial in ``crc_pkg``.

Interface budget at the output pins
-----------------------------------

The far end centres each data and frame pair separately, so the budget is the
eye of one pair against the forwarded clock. It is in the interface timing
budgets and leaves 1,143 ps of the 2,000 ps bit. Every assumed figure there
must be checked against the far end's own data before the link is qualified.

Credit receiver
---------------

The credit pair passes a two-flop synchronizer and is sampled every 8 ns,
five samples a 40 ns bit. A message is four zeros and then five groups of
three bits, each followed by a one (see Credit messages in the interface
specification). The body never holds four zeros in a row, so ``credit_receiver``
hunts for a falling edge that is followed by four zero bits and takes the bit
timing from that edge. Each bit is the majority of its samples 1, 2 and 3. A
one during the sync sends the receiver back to hunting, with that one as the
level before the next edge. A group that is not followed by a one ends the
message as bad, and so does a wrong CRC-4 after the last group. Either way
the receiver hunts again, and the error is counted.

The first sample that shows a falling edge comes 0 to 8 ns after the edge,
or up to 16 ns after it when the synchronizer resolves late. Samples 1 and 2
of every bit then lie between 8 and 32 ns into the bit, so a bit boundary may
move by up to 8 ns (a fifth of a bit) from its nominal place before the
majority can fail. A frequency error of 200 ppm between the two ends moves
the last bit by 0.2 ns and does not count.

A receiver that starts anywhere in the stream finds the next message start
that follows a one, so it takes the first message that begins after it
starts, or the one after that if it starts inside a sync. It therefore locks
within two messages (1.92 µs) and never takes a message at a false offset. A
bit error costs the message it hits and at most the next one, when it removes
the one before a sync.

Sender rules
------------

The framer follows the sender rules of the link protocol note. These are the
decisions taken in the RTL.

- The sender has three modes. After its own reset it is in *note* mode and
  takes the epoch of the first good message. In *resync* mode it sets bit 0 of
  its idle words and sends no block, until a message that does not request
  training names another epoch. It then starts counting blocks from 0 in
  that epoch (*run* mode).
- A block starts only between blocks, in run mode, within 360 cycles
  (2.88 µs, three message periods) of the last valid message that named the
  current epoch, with the last message naming the current epoch and not
  requesting training, and with ``(n - freed) mod 64`` below 16. Only the low
  6 bits of the block count enter the compare, and the header still carries
  the count modulo 4,096.
- When 360 cycles pass with no message naming the current epoch, the epoch
  has expired. The sender cuts the rest of its slot and goes to resync with
  the expired epoch noted, as after its own reset. A message that names the
  noted epoch does not bring it back, and the next epoch it runs in must be
  another one. Messages that name another epoch while requesting training do
  not keep the current epoch alive.
- A message of another epoch that does not request training is taken in
  resync only if it is younger than 360 cycles, and the new epoch starts with
  the age of the last message that named it. A message that names the epoch
  in the very cycle it is taken counts, so the epoch then starts at age 0.
- Credit, freshness and the epoch compare are registered, so in the cycle
  after a message they would still describe the message before it. They are
  held low in that cycle, so no block starts, no new epoch is taken and no
  resync request goes out in it, which is the same as the message arriving a
  cycle later. In the cycle after an epoch is taken, the expiry and new-epoch
  flags are low too, because they were computed against the old epoch. A
  block in flight when the far end changes its epoch arrives stale
  there, so if it was the last block of its slot, only the far end knows that
  the slot is incomplete.
- While the last message requests training, every word is a training word,
  and a block in progress is abandoned. It stays at the head of the store and
  is sent again from its start if the epoch does not change.
- The resync bit is held back once the far end requests training or names a
  new epoch, and in the cycle after any message, because the far end has
  then taken the request, and one more request seen after its new epoch
  would cost it a second epoch.

On an epoch change in mid-slot (between two blocks of one slot), the sender
discards the rest of the current slot without needing credit, reports the
drop, and starts the next slot with count 0. It does this by dropping every
block at the head of the store whose slot was not started in the current
epoch. Such a block is an orphan: it is not the first block of a slot and no
slot is in progress. Orphans are popped at up to one every three cycles,
whatever the credit, so the core never waits for a far end that will not
take them. The same rule removes the rest of a slot after a reset of
``link_tx_clk`` alone, and after an expired epoch.

``tx_slots_cut`` counts every slot that was started or skipped and not
finished. A slot cut in mid-slot counts once, and so does a run of orphans
that no cut reported. A first block that arrives while a slot is in progress
(the rest of the slot was lost to a ``core_clk`` reset) counts the lost slot.

Resets
------

A reset of ``link_tx_clk`` alone clears the framer and the credit receiver.
The store keeps its pointers and its blocks, because they take only the board
and lock reset. The framer in reset pops nothing and the packer keeps filling
the store, then stalls the core. After the reset the sender notes the epoch,
asks for resync and goes on with the first block whose slot it can send
whole. If the reset came during the first block of a slot, that block is
sent again and the slot is not lost. Otherwise the rest of the slot is
dropped and counted.

A reset of ``core_clk`` alone clears the packer, which then refuses the
stream until it is out of reset, and starts again at word 0 of the same store
slot, so a half-written block is written over. Complete blocks in the store
are sent.

Results
-------

.. list-table:: Out-of-context timing of link_tx_clk logic (target 166.7 MHz)
   :header-rows: 1

   * - Run
     - Seeds
     - link_tx_clk MHz
   * - ``make ooc UNIT=egress_framer FREQ=166.7``
     - 1
     - 177.7
   * - ``make ooc UNIT=credit_receiver FREQ=166.7``
     - 1
     - 204.6
   * - ``link_tx`` without the ten I/O cells, with store RAM, ``core_clk`` at
       66.7 MHz, same synthesis settings as the flow
     - 1 to 4
     - 178.7, 184.8, 177.5, 178.1

``link_tx`` itself cannot run out of context, because nextpnr wants each
ODDRX2F output on a top-level pin, so the last row used a copy with the I/O
cells replaced by registers. It used 1,254 LUTs, 475 flip-flops, 6 LUTs of
distributed RAM (the descriptors) and 2 block RAMs. The figures are for the
24-bit credit messages and the 6-bit freed count. With the earlier framing
the same runs gave 184.2 MHz for the framer, 215.9 MHz for the receiver and
175.2 to 186.2 MHz for ``link_tx``, so the new receiver is a little slower
and the whole stays above the target on every seed. The critical path of the
receiver runs from the body register through the CRC-4 compare into the
message fields (4.9 ns).

The first version of the framer missed the target by up to 40 MHz. The block
RAM output (5 ns without its output register), a CRC over one word a cycle
from the link word register, status counters in the link_tx_clk domain, and
the start decision on the word multiplexer and on the payload counter
enables were the long paths, in that order, and each was moved as this note
describes.

The placed run below was made before the change of the credit framing and
was not repeated.

``clock_reset`` and ``link_tx`` were also placed and routed together on the
committed pins (bank 3 pairs of the LPF, ``ref_clk`` on A24). nextpnr put the
PLL at the upper right corner, promoted the edge clock to bank 3 ECLK0, and
reported ``link_tx_clk`` at 186.0 and 165.8 MHz and ``core_clk`` at 215.9
and 195.3 MHz (seeds 1 and 2) with no hold violation, and the crossing
delays of the clock and reset plan. The image packed. The packer alone
(``make ooc UNIT=egress_packer``) reached 247.6 MHz against its 66.7 MHz
target.

A development testbench (not in the repository) ran ``clock_reset`` and
``link_tx`` with the simulation models of ``rtl/sim`` against a copy of the
far-end model of the top-level testbench, comparing every delivered slot bit for bit
with what the core side sent. It covered plain traffic with random gaps,
credit withheld for 200 µs, ``link_tx_clk`` reset alone at three points of a
slot, a credit line stuck high for 30 µs, a 1 µs glitch and 40 single-bit
flips on the credit line, a far-end fault in mid-block, ``core_clk`` reset
alone and a 5 µs loss of the reference clock, with four random seeds. Every
slot was delivered bit for bit, or lost and counted in ``tx_slots_cut``, or
(after the far-end fault) lost in the race described under the sender rules.
The far end was never overrun. Two planted faults (a zero CRC seed and a
credit compare of ``<=``) made it fail with 12 and 2 failed checks.

With the 24-bit credit messages, the copy of the far-end model sends the new
format and the same testbench was run again with seeds 1 to 4. Every check
passed with seeds 1 and 3 (16,359 and 16,554 checks). Seeds 2 and 4 each
failed one check: the 5 µs loss of the reference clock cost three slots where
the check allows two. The RTL from before the change fails seed 4 the same
way, so this does not come from the change, but its cause has not been
looked at yet. In the credit noise
step, 21 to 28 single-bit flips gave as many bad messages and the far end was
never overrun. The credit framing itself is checked at every bit phase by
``tests/unit/run_credit.sh`` (see the input link note). With the same
far-end copies, the top-level scenarios ``reset-link-tx`` passed and
``far_end_reset_mid_slot`` failed its check of one dropped slot, because the
far-end copy counted the cut slot as missing instead; with the far-end model
of the top-level testbench that scenario passes. The README's known issues
keep both findings of this testbench. The netlist simulation was not run
here.
