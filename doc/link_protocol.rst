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

The receiver sends a credit message every 920 ns. It carries the announced
epoch, the count of blocks freed in that epoch (modulo 4,096) and the
training request bit. The sender numbers the blocks of an epoch from 0 and
keeps block ``n`` back until ``(n - freed) mod 4096`` is below the capacity
(8 blocks on the input link, 16 on the output link). The compare is modular,
so the counts may wrap freely. A literal compare of ``n`` against
``freed + capacity`` holds the sender for good once the sum wraps, which on
the input link is near slot 85 of a clean run with 16-bit counts.

The receiver checks each block at its header (epoch, sequence number, frame
pattern) and at its CRC word, and only then commits it to the block FIFO.
The core side takes blocks from the FIFO, and each block it takes in the
announced epoch counts as freed.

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
   sequence number and acknowledges. The core never toggles again while a
   request is unacknowledged, so two quick restarts cannot cancel each other.
3. When the link side has acknowledged, the link is aligned and the FIFO holds
   no block of the older epoch, the core side opens the epoch and the link
   side acknowledges the opening.
4. Only then do the credit messages name the new epoch, with a freed count of
   zero and the training request cleared.

The epoch register and the last announced epoch survive a reset of the core
domain and are cleared only at power-on. An announced epoch is held for at
least one whole credit message before the next epoch change.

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
- It starts a block only within two message periods (1.84 µs) of the last
  valid credit message that named its epoch. Past that, it drops the rest of
  its slot and asks for resync. This bounds how stale the sender's epoch can
  be, so an epoch value can never meet an older use of itself.
- After its own reset it notes the epoch of the first valid message, sends
  resync requests in its idle words and sends no block until a message names
  another epoch.

Recovery time
-------------

The longest recovery follows a lost input clock. The link domain is held in
reset until the clock has been stable for 1,024 cycles (8.2 µs), training
takes up to the DELAYF search of the link receiver, and the new epoch is then
announced within one credit message (0.92 µs). The sender starts the next
slot at its next slot boundary, at most one slot period (2 ms) later. The
first good slot is therefore delivered within two slot periods of the clock's
return, inside the four that the requirements allow.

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
       CRC commit) with two-flop synchronizers for the restart request and
       its acknowledge, and any word sequence at the input
     - no block committed under one restart delivered after the next

The message model uses 2 blocks a slot, a capacity of 2, counts modulo 6,
four epochs, two blocks and two credit messages in flight. Its four epochs
stand for the sixteen of the links. It assumes that a block or a credit
message sees at most two and one epoch changes in flight. This holds because
every announced epoch lasts at least one credit message (920 ns) and flight
is shorter than that. It leaves out the slot assembler's zero fill, the data
inside blocks, CRC-4 failures that pass as valid messages, and timing beyond
the order of events. The pipeline model leaves out the core's credit
accounting.

.. list-table:: Known-bad variants and what catches them
   :header-rows: 1

   * - Variant
     - Caught by
   * - literal compare ``n < freed + capacity``
     - liveness
   * - new epoch announced before the link is aligned again
     - liveness
   * - receiver reset restarts its credit in the same epoch
     - in-order assertion
   * - frame pattern error keeps the aligned state
     - liveness
   * - sender keeps its count after a mid-slot epoch change
     - liveness
   * - stuck frame pair not a fault
     - liveness
   * - sender keeps a stale epoch
     - invariant or liveness
   * - sender not held while an epoch is pending
     - FIFO overflow assertion
   * - a restart does not abort the block in progress (pipeline)
     - in-order assertion
   * - core opens with blocks of the old epoch still queued (pipeline)
     - in-order assertion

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
