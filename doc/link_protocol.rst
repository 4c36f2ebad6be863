Link flow control and recovery
==============================

Both LVDS links carry fixed-size blocks under credit-based flow control. The
receiving end tells the sender how many blocks it has freed, and the sender
keeps enough blocks back that the receiver's buffer never overflows. An epoch
number ties every credit count and every block to one run of the link, so
that after a fault, a lost clock or a reset of either end, old blocks and old
credit are recognised and thrown away instead of being trusted. This note
gives the rules of both ends as the models settled them. The word formats are
in the interface specification.

Normal operation
----------------

The receiver sends a credit message every 960 ns. It carries the announced
epoch, the count of blocks freed in that epoch (modulo 64) and the training
request bit. The sender numbers the blocks of an epoch from 0 and keeps block
``n`` back until ``(n - freed) mod 64`` is below the capacity (8 blocks on the
input link, 16 on the output link). The compare is modular, so the counts may
wrap freely. A literal compare of ``n`` against ``freed + capacity`` holds the
sender for good once the sum wraps, which with 16-bit counts on the input
link is near slot 85 of a clean run, and with our 6-bit count within the
first slot.

Each message starts with four zero bits, which the coded body can never
contain, so the decoder finds the message boundary from any starting phase.
An earlier framing with one start and one stop bit could be read at a false
offset that also passed its CRC, and because the content stays the same while
nothing is freed, the false reading repeated. In 11,006 of the 65,536
contents the false reading requested training, which held the link for
good.

The receiver checks each block at its header (epoch, sequence number, frame
pattern) and at its CRC word, and only then commits it to the block FIFO.
The core side takes blocks from the FIFO, and a block of the announced epoch
counts as freed once its last word has left the FIFO. Counting it at its
first word would let the sender's next block overwrite words that were not
read yet, because the round trip can be as short as 1 µs while the core
reads a block in 2.56 µs. A write to a full FIFO is a fault, so a credit
message corrupted past its CRC-4 costs a slot and never passes bad data.

Faults and epochs
-----------------

A CRC error, a sequence gap, a frame pattern error, a lost clock, a resync
request from the sender and a reset of the receiver's own core domain are
all faults. On a fault the receiver drops the rest of the slot and starts a
new epoch in four steps:

1. The core side moves to the next epoch, unless the current one was never
   announced, in which case it restarts it. It sets the training request bit
   in its credit messages from now on, so the sender sends nothing but the
   training pattern.
2. A restart request (a toggle with the epoch value beside it) goes to the
   link side, which aborts any block in progress, closes, clears its expected
   sequence number and acknowledges. The rest of the aborted block is skipped
   up to the next header, idle or training word, so it is no frame pattern
   error. The core never toggles again while a request is unacknowledged, so
   two quick restarts cannot cancel each other.
3. When the link side has acknowledged, the link is aligned and the FIFO holds
   no block of the older epoch, the core side opens the epoch and the link
   side acknowledges the opening.
4. Only then do the credit messages name the new epoch, with a freed count of
   zero and the training request cleared.

A reset of the link clock domain alone, by a lost clock or by the host,
returns every link-side register to its reset value, the restart token
included, and the core side treats it as a fault. Out of its own reset the
link side takes no restart request until the core side has withdrawn its
opening, because its reset token may differ from the core's by chance while
an old opening still stands. It then closes and reopens through the same
steps.

The epoch register and the last announced epoch survive a reset of the core
domain and are cleared only at power-on. An announced epoch is held for at
least one whole credit message before the next epoch change.

The training pattern may cut a block anywhere. The receiver ends that block
without a check and without an error and keeps its expected sequence
number, so the sender may send the block again after training. A CRC error,
a sequence gap or a resync request therefore needs no retraining.

A frame pattern error clears the aligned state, so the receiver asks for
training before it announces the new epoch. This catches a forwarded clock
that drops an odd number of edge-clock cycles for less than the 1 µs loss
limit, which shifts every pair's word boundary by two bits. The frame pair
carries a distinct, non-constant pattern in every word (header, payload and
CRC, idle, training), so a stuck frame pair is a frame pattern error in idle
words too. Without that, a stuck frame pair looked like legal payload, the
sender spent its credit, the freed count stopped and both ends waited for
good.

The sender follows these rules:

- While the credit messages request training, it sends only the training
  pattern.
- When a credit message names an epoch other than its own and does not
  request training, it discards the rest of its current slot without waiting
  for credit, reports the drop and starts its next slot as block 0 of the new
  epoch. Keeping the old count instead would hold the sender for good,
  because block 300 is never within the capacity of a freed count of 0.
- It starts a block only within three message periods (2.88 µs) of the last
  valid credit message that named its epoch, so one lost message costs
  nothing. Past that limit its epoch has expired. It drops the rest of its
  slot and acts as after its own reset, with its expired epoch noted.
- After its own reset or an expiry it sends resync requests in every idle
  word, sends no block until a message names an epoch other than the noted
  one, and then counts from 0. A message that names the noted epoch does not
  make it fresh again. This matters when the receiver powers up while the far
  end still holds epoch 0 of an earlier run: the far end has expired long
  before, so it waits for the epoch after 0 instead of trusting a freed count
  of 0 against its old block count.

Recovery time
-------------

The longest recovery follows a lost input clock. The link domain is held in
reset until the clock has been stable for 1,024 cycles (8.2 µs). Training
then takes the DELAYF search of the link receiver (``T_train``, given in the
input link note), and the announcement reaches the sender within two message
periods (1.92 µs), one waiting for the next message to start and one sending
it. The sender starts its next slot at its next slot boundary, at most one
slot period (2 ms) later, and the core takes the slot's 98,304 samples in
1,966 µs. The first good slot therefore starts within
``8.2 + T_train + 1.92 + 2,000`` µs of the clock's return and is complete
about 2 ms later, inside the four slot periods that the requirements allow
for any ``T_train`` below 4 ms.

Models
------

``make model`` runs two Murphi models with rumur, and a known-bad variant of
each rule, which must fail.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Contents
     - Checks
   * - ``formal/link_credit.m``
     - message level: sender, block wire, credit wire with lost messages,
       receiver link side, block FIFO and core side; CRC errors, frame pattern
       errors, stuck frame pair, short clock gaps, clock loss, reset of the
       sender or of the receiver's core domain, at any time
     - no FIFO overflow, in-order delivery with slot boundaries inside an
       epoch, no block of an older epoch delivered, the sender within its
       credit, and from every state a whole slot can still be delivered
       (liveness, which also rules out deadlock)
   * - ``formal/link_rx_pipe.m``
     - cycle level: the receiver's link-side pipeline (header check, payload,
       CRC commit, the skip after a restart, training words) with two-flop
       synchronizers for the restart request and its acknowledge, and any
       word sequence at the input
     - no block committed under one restart delivered after the next, and no
       frame pattern error unless the line broke the block framing since the
       receiver last aligned

The message model uses 2 blocks a slot, a capacity of 2, counts modulo 4,
three epochs, two blocks and one credit message in flight. Its three epochs
stand for the sixteen of the links. It assumes that a block sees at most two
epoch changes between the sender's last valid message and the block check,
and a credit message at most one in flight. This holds because every
announced epoch lasts at least one credit message (960 ns), flight is shorter
than that, and the sender's epoch expires after three message periods. Time
is otherwise only the order of events, so the model stands in for the expiry
timer by expiring the sender at its second epoch change without a message.
Faults can happen in any order until they stop for good, and the liveness
property asks that a whole slot can then still be delivered. A second start
state powers the receiver up while the far end waits with an expired epoch 0.
It leaves out the slot assembler's zero fill, the data inside blocks, the
bit-level framing of credit messages, and CRC-4 failures that pass as valid
messages. The pipeline model leaves out the core's credit accounting.

.. list-table:: Known-bad variants and what catches them
   :header-rows: 1

   * - Model and variant
     - Caught by
   * - credit 1: literal compare ``n < freed + capacity``
     - liveness
   * - credit 2: no training request, so a new epoch is announced before the link is aligned
     - liveness
   * - credit 3: receiver reset restarts its credit in the same epoch
     - in-order assertion
   * - credit 4: frame pattern error keeps the aligned state
     - liveness
   * - credit 5: sender keeps its count after a mid-slot epoch change
     - in-order assertion
   * - credit 6: stuck frame pair not a fault
     - liveness
   * - credit 7: a fault advances an epoch that was never announced
     - liveness
   * - credit 8: sender keeps an expired epoch
     - liveness
   * - credit 9: sender not held while an epoch is pending
     - FIFO overflow or in-order assertion
   * - credit 10: link side restarts out of its own reset before the core has closed
     - in-order assertion
   * - pipeline 1: a restart does not abort the block in progress
     - in-order assertion
   * - pipeline 2: core opens with blocks of the old epoch still queued
     - in-order assertion
   * - pipeline 3: a restart aborts the block but does not skip its rest
     - frame pattern assertion
   * - pipeline 4: a training word inside a block is a frame pattern error
     - frame pattern assertion

.. list-table:: Model runs (``make model``, 2 threads each, fourteen runs side by side on 15 cores)
   :header-rows: 1

   * - Run
     - States
     - Time
   * - message model, design
     - 4,853,988
     - 55 s
   * - message model, slowest bad variant (7)
     - 11,538,336
     - 130 s
   * - pipeline model, design
     - 90,864
     - 3 s

Counterexamples found while the models were written, and the rule each one
added:

.. list-table:: Counterexamples
   :header-rows: 1

   * - Case
     - Rule added
     - Scenario
   * - Blocks of epoch 0 still on the wire meet the receiver after it has gone round all four epochs.
     - a sender freshness limit and a minimum epoch hold, bounding staleness
     - ``credit_lost_with_core_resets``
   * - The link side accepts a block while the core side is still pending, the core drops it, and the next block arrives out of order after the announcement.
     - the link side opens before the announcement, in its own handshake step
     - ``core_reset_mid_block``
   * - Two core resets toggle the restart token twice, so the link side never sees the restart.
     - no toggle while a request is unacknowledged
     - ``core_reset_twice``
   * - After a core reset the freed count returns to 0 in the old epoch, which looks like fresh credit after the sender's count wraps, and the FIFO overflows.
     - training requested while an epoch is pending
     - ``core_reset_mid_block``
   * - A sender that missed several epochs trusts an old epoch and holds for good.
     - sender freshness limit
     - ``credit_lost_5us``
   * - A link-domain reset returns the link side's token to a value that differs from the core's, the link side takes it as a restart and reopens under the old opening, and the next block is out of order.
     - link side takes no restart out of its own reset until the core has closed
     - ``link_rx_reset_alone``
   * - Two restarts within one block leave the token unchanged, so a block checked under the old incarnation is committed.
     - a restart aborts the block in progress
     - ``core_reset_twice``

Scenario files
--------------

``tests/cases/link/`` holds one scenario a file for the top-level testbench.
Lines starting with ``#`` are comments. ``link input`` or ``link output``
names the link. ``at T EVENT ARGS`` applies an event ``T`` microseconds after
the start of the run, and ``expect CHECK VALUE`` lines are checked at the
end.

.. list-table:: Scenario events
   :header-rows: 1

   * - Event
     - Arguments
   * - ``stop_clock``
     - duration in µs
   * - ``clock_gap_cycles``
     - edge-clock cycles missing
   * - ``stick_frame``
     - level, duration in µs
   * - ``drop_credit_messages``
     - duration in µs
   * - ``reset_domain``
     - clock domain name, duration in µs
   * - ``reset_far_end``
     - duration in µs

.. list-table:: Scenario checks
   :header-rows: 1

   * - Check
     - Meaning
   * - ``drop_slot N``
     - exactly ``N`` slots end with the drop flag
   * - ``recovered_within_slots N``
     - the first good slot starts within ``N`` slot periods of the event's end
   * - ``frame_errors_min N``
     - at least ``N`` frame pattern errors counted
   * - ``retrained N``
     - the receiver trained again ``N`` times
   * - ``sender_resync N``
     - the sender asked for resync ``N`` times
   * - ``no_misorder``, ``no_overflow``
     - no out-of-order block and no FIFO overflow reported by the assertions
