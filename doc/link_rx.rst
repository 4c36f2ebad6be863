Input link receiver
===================

``link_rx`` takes the input link from the bank 6 pins to the ``in`` stream of
``chest_core``. The forwarded clock ``lvds_in_clk`` (250 MHz) enters on
PCLKT6_0 and drives the bank 6 edge clock through ECLKSYNCB. CLKDIVF divides
it by two to give ``link_rx_clk`` (125 MHz). Each of the 16 data pairs and the
frame pair goes through its own DELAYF and IDDRX2F, so every ``link_rx_clk``
cycle brings four bits a pair, one 64-bit data word and one 4-bit frame
pattern. The word formats are in the interface specification (Input link)
and the epoch rules in Link flow control and recovery (Faults and epochs).

On ``link_rx_clk`` we train the pairs, check frame patterns and blocks, and
write each block into an eight-block store. On ``core_clk`` we read the store,
rebuild slots for the core, count freed blocks and send credit messages back
on ``lvds_in_credit``. A clock monitor on ``core_clk`` holds the link domain in
reset while its clock is missing.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Work
   * - ``ingress_lane`` (17)
     - ``link_rx_clk``
     - DELAYF, IDDRX2F, eye check and edge search, word select
   * - ``ingress_train``
     - ``link_rx_clk``
     - scan, centring and word alignment sequence
   * - ``ingress_deframe``
     - ``link_rx_clk``
     - frame patterns, CRC-32, epoch and sequence check, store writes, restart and open
   * - ``ingress_block_fifo``
     - both
     - eight blocks of 64 payload words, descriptors, Gray block pointers
   * - ``ingress_clock_monitor``
     - ``core_clk``
     - clock loss and the link domain hold
   * - ``credit_sender``
     - ``core_clk``
     - epoch, restart and open requests, credit messages
   * - ``slot_assembler``
     - ``core_clk``
     - slots from blocks, zero fill after a drop, freed blocks

Ports
-----

.. list-table:: Ports of link_rx
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``lvds_in_clk``, ``lvds_in_frame``, ``lvds_in_data[15:0]``
     - in
     - pins
     - forwarded clock, frame pair, data pairs
   * - ``lvds_in_credit``
     - out
     - ``core_clk``
     - credit messages
   * - ``core_clk``, ``core_rst_n``
     - in
     - 
     - core clock and its domain reset
   * - ``por_rst_n``
     - in
     - ``core_clk``
     - power-on reset, clears the epoch registers, counters and clock monitor
   * - ``link_rst_n``
     - in
     - any
     - reset request for the link domain, asserted asynchronously
   * - ``link_rx_clk``
     - out
     - 
     - divided link clock, for constraints
   * - ``in_valid``, ``in_ready``, ``in_data[31:0]``, ``in_sof``, ``in_drop``, ``in_slot[15:0]``
     - out, in, out
     - ``core_clk``
     - core input stream as in the specification
   * - ``stat_*``, ``ctl_retrain_req``, ``ctl_retrain_ack``
     - out, in, out
     - ``core_clk``
     - status and control, below

.. list-table:: Status and control
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``stat_aligned``
     - all pairs trained and word aligned
   * - ``stat_up``
     - aligned and the current epoch announced
   * - ``stat_epoch[3:0]``
     - last announced epoch
   * - ``stat_crc_errors``, ``stat_frame_errors``, ``stat_seq_gaps``, ``stat_overflows``
     - blocks failing their CRC, frame pattern errors (one per aligned period), sequence gaps, blocks arriving with the store full (not held in reset)
   * - ``stat_clock_losses``, ``stat_dropped_slots``, ``stat_train_failures``
     - clock losses, slots cut by a drop, training attempts that failed
   * - ``stat_delay[16:0][6:0]``, ``stat_select[16:0][3:0]``
     - DELAYF tap and word select of each pair (frame pair last), valid while ``stat_aligned`` is high
   * - ``ctl_retrain_req``, ``ctl_retrain_ack``
     - four-phase handshake. Raising the request retrains the link once. The request must stay high until the acknowledge rises and low until it falls.

Counters are 16 bits, stick at their maximum and are cleared only by
``por_rst_n``, so they survive a reset of either domain.

Training
--------

The receiver asks for training by setting the training request bit in its
credit messages. It does so while the link is not aligned, while a new epoch
is pending and while a host retrain waits for the training pattern. The far
end then sends ``1000`` on every pair in every word, so each pair carries its
own word marker. Training runs in three steps.

1. Scan. All 17 DELAYF cells are loaded to tap 0 and stepped together through
   their 128 taps. At each tap, after 8 cycles to settle, each lane checks 16
   words. A tap is good when all 16 words are the same single-bit pattern. A
   change from good to bad and back, or a change of the marker position
   between two good taps, is an edge. Bad taps seen before the first good tap
   are ignored, because that edge may be cut by tap 0.
2. Centring. Each lane places its eye centre half a bit from its first edge,
   before the edge if that is at tap 0 or later, otherwise after it. Half a
   bit is measured from the first two edges when the scan saw two, and is
   taken as 40 taps otherwise. The delay lines are loaded again and each lane
   steps alone to its centre, and the 16-word check is repeated there.
3. Word alignment. The marker position gives each lane a slip ``k`` of 0 to
   3 bits. Each lane picks its word from its last three gearbox words, at bit
   ``4 + k_frame + o``, where the offset ``o`` against the frame pair is
   ``k - k_frame`` taken modulo 4 into -1, 0 or +1. A difference of 2 is not
   possible with our range and skew, so it fails the training.

A ``MOVE`` pulse is one ``link_rx_clk`` cycle (8 ns) high followed by at least
one cycle low, and we assume that meets the cell's pulse rules (assumed).
Any failure waits 256 cycles and scans again. A tap takes 32 cycles (settling,
the check, and the lane results passing through two register stages), so a
full training takes about 4,650 ``link_rx_clk`` cycles (37 µs).

A frame pattern error clears the aligned state and starts training at once.
A host retrain (``ctl_retrain_req``) leaves the link aligned and only sets the
training request bit, because the far end keeps sending blocks until a credit
message brings it the request, and those blocks would be lost. The link keeps
taking blocks, and the scan starts at the first training word. The far end
cuts its block in progress with the training pattern and can send that block
again after training, so the link goes on in the same epoch with no counter
moving. The request reaches the far end within two message periods (1.92 µs),
one waiting for the next message to start and one sending it. If no training
word arrives within 480 ``link_rx_clk`` cycles (3.84 µs, four message
periods), the scan starts anyway, so a far end that ignores the request
cannot hold the retrain. The training request of a host retrain stays set
until the scan starts, 256 cycles after the aligned state has cleared, so the
core side never sees it drop while the link still reads as aligned.

For example, with the frame pair at slip 3 and a data pair at slip 0, the
difference is 1 modulo 4, so the data pair is one bit late and reads its word
at bit 8, the start of the newest gearbox word. The frame pair reads at bit 7.

Deskew range
------------

A bit lasts 2 ns at 500 Mb/s. DELAYF has 128 taps. The nominal step is 25 ps,
which gives 3.175 ns over the 127 steps, and we assume no step below 20 ps
(2.54 ns). The scan must reach the end of its first complete edge, and the
centre must lie within the range:

- The first edge that the scan does not cut at tap 0 ends by one bit plus one
  edge width after tap 0, 2.0 + 0.42 = 2.42 ns, which is below 2.54 ns. The edge
  width is the 420 ps setup and hold window of the IDDRX2F.
- The centre is half a bit from that edge and the lower delay is preferred,
  so it lies below one bit plus half an edge, 2.21 ns.

The board skew between pairs is up to 1 ns, an assumed figure. One edge clock
samples every pair, and the search puts each pair's data edges half a bit
away from the sampling edges. The delay from pin to sample (skew plus DELAYF
delay) of two pairs therefore differs by a whole number of bits. That delay
lies between 0 and 1 + 2.21 = 3.21 ns, so two pairs differ by one bit at
most, the offset ``o`` above is never ±2, and the modulo-4 marker is enough
to align the words.

For example, with the clock 1,250 ps after the data edges and the pairs
skewed evenly over 1 ns (scenario ``phase_1250_skew``), pair 1 (66 ps of
skew) centres at tap 1 and pair 2 (133 ps) at tap 78. Both sample at the same
point of the bit, but pair 2 one bit later, so it reads its word one bit
later than pair 1.

When the scan sees only one complete edge, half a bit is taken as 40 taps,
which is exact at the nominal 25 ps. With a step of 20 or 30 ps the centre
then lies 40 × 5 = 200 ps from the middle of the eye. With 25 ps steps the
scan sees two edges only when the first one ends below 1.2 ns, which is
about 40 % of the phases. We have no figure of the step at speed grade 7, so the
step stays an assumed figure, and ``make lanes-phase`` runs the phase sweep
below with steps of 20, 25 and 30 ps.

Blocks, epochs and credit
-------------------------

``ingress_deframe`` registers the words, classifies the frame pattern and
computes the data half of the CRC-32 step. A header starts a block. Its 64
payload words are written into the free store slot while they arrive, and
the CRC-32 is updated one word a cycle. In the cycle after the CRC word the
block is committed when the CRC matches, the header carries ``B5``, the link
side is open and not blocked, the epoch is the one of the last restart and
the sequence number is the next expected. The checks are registered in the
CRC word cycle, because the next header may arrive in the cycle after it. A
block of an older epoch is dropped silently. A CRC error, a sequence gap, a
full store or a frame pattern error closes the link side (blocked) and flips
that fault's toggle towards the core. Credit should never let a block find
the store full, so in simulation that case also stops the run with an error
(``ingress_deframe``), unless the store is held in reset by the core side.
A block that finds the store held in reset is refused and closes the link
side like a full store, but flips no toggle, so the overflow count stays a
count of full stores. An idle word with the resync bit flips the resync
toggle, at most once per 64 cycles. A frame pattern error also clears the
aligned state and starts training.

A restart from the core side aborts the block in progress, and its payload
words still on the line are skipped up to the next word that is not payload,
which is then taken as usual. A restart in the CRC word cycle aborts the
block too, so it is neither committed nor counted as a CRC error. A training
word ends a block in progress without a check and without a commit, and the
expected sequence number stays, because the far end may send that block
again from its header after training. A frame pattern error is any other pattern
out of place: payload outside a block and its skip, a header or idle word
inside a block, or an undefined pattern. A CRC error, a sequence gap or a
resync request therefore costs no retraining.

``credit_sender`` follows Link flow control and recovery. A fault, a resync, a
drop of the link domain's running flag or leaving ``core_clk`` reset moves to
the next epoch, or restarts the current one if it was never announced, and
withdraws the opening in the same cycle. The restart request (a toggle with
the epoch beside it) is sent only when the previous request has been
acknowledged, and a simulation check in ``credit_sender`` stops the run if
the token ever toggles with a request outstanding. Once the link side has
acknowledged the restart, is aligned and the store is empty for 4 cycles
running, the core raises open. When the link side acknowledges the open, the
epoch is announced with a freed count of zero and the training request
clears. An announced epoch is held until one whole message has carried it,
and a fault in that time moves the epoch when the hold ends.

Credit messages follow each other without a gap, 24 bits of 2 ``core_clk``
cycles (960 ns). A message is four zero bits and then the eleven data bits
and the CRC-4 in five groups of three, each group followed by a one.
``credit_message`` in ``rtl/lib/crc_pkg.sv`` builds the 24 bits from the data
bits (freed count modulo 64 in 5:0, announced epoch in 9:6, training request
in 10), and the sender shifts them out bit 0 first. The CRC-4 is computed bit
by bit in wire order, with the register shifted up and the feedback
``crc[3] ^ bit`` XORed into bits 1 and 0 (``crc4_bit``). Bit 0 of the result
is sent first.

For example, with 1,280 blocks freed in epoch 5 and no training request the
data bits are ``0x140`` and the CRC is ``0x9``, so the wire carries
``0000 0001 0001 1011 0011 0011`` (first bit on the left). The body never
holds more than three zeros in a row, so the four zeros after a one are only
found at a true message start. The earlier framing with a start and a stop
bit read this content at offset 19 as a training request in epoch 5 with 4
blocks freed, and held the link for good.

The far end of the input link is not ours, but it must keep the sender rules
of Link flow control and recovery, and the far-end model of the testbench
keeps them too. It compares the low 6 bits of its block count with the freed
count against a capacity of 8. It starts a block only within 2.88 µs (three
message periods) of the last valid message that named its epoch. After that
limit, or after its own reset, it drops the rest of its slot, asks for
resync in every idle word and waits for a message that names an epoch other
than the one it noted, whatever the freed count of a message naming the
noted epoch says.

Slots and drops
---------------

``slot_assembler`` starts a slot at a block of index 0 of the announced
epoch, then expects the following block indices with the same slot number.
It sends one sample a cycle, the lower half of each payload word first, and
pops the block in the cycle its last sample enters the output skid. Only that
pop frees a credit, and only for a block of the announced epoch while no
epoch is pending, so the far end cannot overwrite a block that the core is
still reading. The round trip of a credit can be as short as about 1 µs,
while the core takes 2.58 µs to read a block. Blocks of an older epoch, and
any block while an epoch is pending, are popped without credit.

A fault, a block out of place, or the store's read side dropping into reset
ends the good part of the slot. The rest of the slot goes out as zero samples
with ``in_drop`` set, up to 98,304 samples, and the next slot starts at the
next block of index 0. A slot whose block 0 never reaches the store is not
started, so it is neither sent to the core nor counted at register ``0013``.
A slot takes 129 cycles a block (one cycle to reach the next block), 99,072
of the 100,000 cycles of a slot.

Clock loss and resets
---------------------

A three-bit counter on ``link_rx_clk`` runs on the power-on reset, so it keeps
counting while the link domain is held. Its top bit changes every 4 cycles
(32 ns) and is synchronized into ``core_clk``. No change for 50 ``core_clk``
cycles (1 µs) is a clock loss. The monitor then holds the link domain in
reset and releases it after 256 changes in a row with no gap above 8 cycles,
which is 1,024 ``link_rx_clk`` cycles (8.2 µs).

Every domain has its own reset, asserted asynchronously and released by
``reset_sync``. The link domain reset is ``link_rst_n`` and the monitor's hold
combined.

A reset of the link domain alone returns the restart token, the epoch and
the open state of ``ingress_deframe`` to their reset values, while the core
side may still have an epoch open. The token after the reset can then match
the core's by chance, and the link side would reopen an epoch whose blocks it
never checked. So after its own reset the link side takes no restart until
the core has withdrawn its opening, and it keeps its running flag low until
that first restart. The core side sees the running flag fall through its
synchronizer, which is a fault, so it closes, moves to the next epoch and
restarts the link side as after any other fault. Holding the flag low also
means a reset too short for ``core_clk`` to sample is still seen. The store's two sides restart only when both resets are gone,
because ``async_fifo_ctrl`` resets both sides on either reset. A side in reset
shows no space and no block. The slot assembler's ``in_valid`` comes from
``chest_skid`` and is low in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - link domain (``link_rst_n`` or clock loss)
     - store cleared, slot dropped, running flag low until the core has closed, new epoch after retraining
   * - ``core_clk`` domain
     - store cleared, credit line idles high during the reset, new epoch on leaving it (the epoch registers survive)
   * - far end
     - the far end's resync requests are faults, so a new epoch is announced

Clock crossings
---------------

.. list-table:: Crossings
   :header-rows: 1

   * - From, to
     - Signals
     - Method
   * - ``link_rx_clk`` to ``core_clk``
     - block payload and descriptors
     - eight-block store, Gray block pointers through ``sync_bits``. A descriptor is written in the cycle of its push and read without a clock after the pointer has crossed.
   * - ``link_rx_clk`` to ``core_clk``
     - aligned, running, restart and open acknowledges, retrain acknowledge, training request of a host retrain
     - ``sync_bits``, two stages. Running falls at a link domain reset and stays low until the first restart after it.
   * - ``link_rx_clk`` to ``core_clk``
     - CRC, frame, gap, overflow, resync and training-failure toggles
     - ``sync_bits``, three stages, so a link reset shows as not running before its toggles clear. Each toggle changes at most once per block (528 ns). The copy of the toggles and a two-stage copy of running that gates their count take the board and lock reset, as the counters do, so an estimator reset alone counts nothing and an event while the estimator is held is counted once.
   * - ``link_rx_clk`` to ``core_clk``
     - per-pair tap and select
     - ``sync_bits``, static while aligned
   * - ``link_rx_clk`` to ``core_clk``
     - clock activity
     - top bit of a free-running counter, ``sync_bits``
   * - ``core_clk`` to ``link_rx_clk``
     - restart token, epoch, open
     - ``sync_bits``. The epoch is taken two cycles after the token, and the core holds it until acknowledged. Open is taken only with no restart in progress.
   * - ``core_clk`` to ``link_rx_clk``
     - retrain request
     - ``sync_bits``, four-phase handshake
   * - ``core_clk`` to ``link_rx_clk``
     - link domain reset
     - ``reset_sync``, asserted asynchronously

Store depth
-----------

The store holds 8 blocks of 64 payload words (32 kbit, two DP16KD), which is
the input link capacity of the interface specification. It must cover the
credit round trip while the core drains it. A freed block reaches the far end
after at most one message period of waiting, one message (960 ns each) and
its decoding, about 2.0 µs. The next block then needs 66 words (528 ns) on
the wire and a few cycles in the deframer, about 2.5 µs in all. The core
drains one block in 129 cycles, 2.58 µs at 50 MHz. One block of credit in
flight would therefore almost keep the core busy, and two blocks always do.
Eight blocks leave six blocks of margin, so the core never waits for the link
in a clean run, and the store is full in steady state.

Input timing budget
-------------------

The per-bit budget at the IDDRX2F and the 1 ns pair skew against the DELAYF
range at every clock phase are in the interface timing budgets. The margin
left per bit is 840 ps, with the IDDRX2F window of 420 ps taken from the
Trellis timing database.

The DELAYF step is uncompensated, so a large temperature change shifts the
centre. A host retrain recentres the pairs. Training starts only at the far
end's training pattern, so no slot is lost if the far end sends again the
block that the training pattern cut, otherwise the sequence gap drops the
slot.

Simulation models
-----------------

``rtl/sim/`` holds our own models of the four I/O and clock cells, named and
ported like the cells. They are used only in simulation, and synthesis takes
the cells from the Yosys ECP5 library.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``DELAYF``
     - 128 settings of ``STEP_PS`` (25 ps nominal (a)) above ``DEL_VALUE``, a step on each falling edge of ``MOVE``, ``DIRECTION`` low adds delay, ``LOADN`` low reloads ``DEL_VALUE``, ``CFLAG`` at either end, transport delay with one process per edge of ``A``
   * - ``IDDRX2F``
     - samples on both ``ECLK`` edges, a random bit when ``D`` changed in the 365 ps before or the 55 ps after the edge (the setup and hold of the Trellis database), four samples a word with ``Q0`` the earliest, ``Q`` changing where ``SCLK`` falls, ``ALIGNWD`` drops one sample (a)
   * - ``ECLKSYNCB``
     - ``STOP`` taken on a falling edge of ``ECLKI``
   * - ``CLKDIVF``
     - ``DIV "2.0"`` only, ``RST`` holds the output low, ``ALIGNWD`` skips one toggle (a)

The 128 taps and the 25 ps nominal step are the figures of the ECP5 and
ECP5-5G High-Speed I/O Interface technical note and of the vendor's
simulation library. The silicon step varies with process, voltage and
temperature.

The models are written for Verilator, which runs a level-sensitive
``always`` as combinational logic and reads the right side of an
intra-assignment delay when the delay ends. Every process of the models is
therefore edge-triggered, and DELAYF forks one process per edge of ``A`` that
holds the value and delay of that edge. In the first forms of the models the
IDDRX2F window never fired, and DELAYF lost a one-bit pulse at delays above
one bit (tap 80). A stimulus must also avoid a run-time ``#0``, because
Verilator shows a change made after one to edge-triggered processes only at
the next time step with any activity. ``lvds_source`` and
``tb_ingress_lanes`` skip zero delays for that reason.

Verification and timing
-----------------------

Two tests sweep the phase of the forwarded clock.
``tests/unit/tb_ingress_lanes.sv`` runs ``link_rx`` with its core side idle.
For every phase from 0 to 1,975 ps in 25 ps steps it trains three times,
with no skew, with the pairs skewed evenly over 1 ns (frame pair earliest)
and with a random skew of 0 to 1 ns per pair, and then sends 300 random
words. A case passes when the link aligns within 160 µs, the scan of every
pair crossed a setup and hold window, no pair sees a window violation at its
centre, and every pair delivers the words with the frame pair's latency.
``make lanes-phase`` builds it with DELAYF steps of 20, 25 and 30 ps.
``make top-phase`` runs the phase sweep at the pins: ``clock-centred`` and
the scenarios ``tests/cases/link/phase_*``, from 0 to 1,750 ps in 250 ps
steps, each without skew and with the pairs skewed evenly over 1 ns, two
slots each. It prints the trained delay of every pair. ``clock-centred`` and
``phase_1250_skew`` are in the CI set.

.. list-table:: Phase sweep results
   :header-rows: 1

   * - Run
     - Result
   * - ``make lanes-phase`` (240 cases at each of 20, 25 and 30 ps a step)
     - pass, 12,480 checks at each step, 211 to 229 s a run (commit ``1597cbc``)
   * - ``make top-phase`` (16 scenarios)
     - pass, every slot bit-exact with no CRC or frame error, trained taps 0 to 79, 162 to 458 s a run (commit ``1597cbc``)
   * - ``tb_ingress_lanes`` at 250 ps steps with the first forms of the DELAYF and IDDRX2F models
     - fail, 408 checks (no pair saw a window in its scan)
   * - ``tb_ingress_lanes`` at 250 ps steps with a bug planted in the word select (offset -1 read as 0)
     - fail, 7 checks (pairs with every word wrong)

The runs and their trained delays are in ``runs/08-clock-phase``.

The development testbench below drives ``link_rx`` from a behavioural far end.
The far end serializes 64-bit words with a random skew of 0 to 1 ns per pair,
decodes the credit messages by hunting, follows the sender rules of Link flow
control and recovery and sends short slots of 4 blocks. A checker on the
``in`` stream compares every sample with the value the far end sent, checks
the drop flag and slot lengths, and holds ``in_ready`` low one cycle in ten.
The testbench is not part of the repository. It was run in Icarus with these
events in order: bring-up, a payload bit error, a frame pattern error, the
clock stopped for 5 µs, a link domain reset, a ``core_clk`` reset, a far-end
reset and a host retrain, each in mid-slot and followed by three good slots.

.. list-table:: Testbench results
   :header-rows: 1

   * - Run
     - Result
   * - Verilator, short slots, clock phases 0.3, 0.6, 0.9 and 1.5 ns, four seeds
     - pass, 25 good and 5 dropped slots each. Phases 0.3 and 0.9 ns put some pairs one bit apart (selects 4 and 5).
   * - Verilator, short slots, six more seeds at random clock phases
     - pass
   * - Icarus (four-state), short slots, clock phases 0.3, 0.9 and 1.5 ns
     - pass. With phase 0.9 ns the outputs, the status and every accepted stream word were checked to hold no unknown bit once the resets were released.
   * - Verilator, full 768-block slots, bring-up, clock lost for 50 µs, far-end reset, host retrain, two seeds
     - pass. The first good slot starts 46 to 48 µs after the resets are released and 1.41 ms (0.70 slot periods) after the clock returns. The host retrain lost no slot.
   * - Icarus, clock phase 1.4 ns, before ``rd_run`` stopped the slot assembler
     - one wrong sample after a link domain reset, fixed
   * - Verilator, a bug planted in the word select (offset -1 read as 0)
     - fail, no good slot within 400 µs
   * - Verilator, short slots, clock phases 0.3, 0.6, 0.9 and 1.5 ns, four seeds, with the 24-bit credit messages
     - pass, 25 good and 5 dropped slots each, one bad credit message at the far end (cut by the ``core_clk`` reset)
   * - Icarus, clock phase 0.9 ns, with the 24-bit credit messages
     - pass, 25 good and 5 dropped slots, no unknown bit on the checked outputs once the resets were released
   * - Verilator, full 768-block slots, bring-up, clock lost for 50 µs, far-end reset, host retrain, seeds 3 and 5, with the 24-bit credit messages
     - pass. The first good slot starts 1.40 ms (0.70 slot periods) after the clock returns. With seed 5 the host retrain cost one slot by a sequence gap, which we have not looked into.

Every Verilator row above was run with the first forms of the cell models,
whose setup and hold window never fired, so those rows show the logic but not
the eye margin. The rows above the last three were run before the credit
messages moved to the four-zero sync. For the last three the far end's decoder
was rewritten for the new format, with the three-period expiry of its epoch.
The planted bug was not repeated.

The credit framing has its own tests, run by ``tests/unit/run_credit.sh``.
``credit_framing.py`` decodes every one of the 2,048 contents from each of
the 24 bit offsets, and with one flipped bit anywhere in three messages, with
a hunting decoder at bit level. It finds no wrong message and a lock within
two messages, and the same search counts the 11,006 contents that the old
framing read as a training request. ``tb_credit_sender`` runs
``credit_sender`` through power-on, training, 150 freed blocks (the count
wraps twice), a fault with the restart acknowledge held back for 300 cycles
and a second fault meanwhile, a link domain reset and a ``core_clk`` reset,
and decodes its line with ``credit_receiver``. Every decoded message matched
the sender's state at the start of the message, and the token never toggled
with a request outstanding. A planted bug that toggles without waiting for
the acknowledge stops it with the check's error, and one that sends a 5-bit
freed count fails 43 checks.

The top-level testbench was also built with copies of its two far-end models
moved to the 24-bit messages (the models themselves were not changed). On
the input link the scenarios ``basic``, ``credit``, ``credit_lost_5us``,
``credit_lost_35us`` (without its ``sender_resync_min`` check, which the
testbench does not know yet), ``credit_lost_with_core_resets``,
``credit_one_lost``, ``clock_lost_50us``, ``source_reset_alone``,
``link_rx_reset_alone``, ``core_reset_twice`` and ``reset-core`` passed.
``bit-error`` failed its drop check: the flipped bit found no block (no CRC
error was counted), so nothing was dropped. In the copies, the far end's
epoch expires on time alone, also when it has no credit, which the 35 µs
scenario needs to see a resync.

Bring-up takes 8.2 µs of clock hold, 37 µs of training and about 0.3 µs for
the restart, open and announcement.

For the timing of ``link_rx_clk`` alone, ``link_rx`` was synthesized with
fabric stand-ins for the I/O cells (a wire for DELAYF, four flops for
IDDRX2F) and placed and routed by nextpnr-ecp5 with ``--out-of-context`` and a
167 MHz target. Out of context, both clocks are ports and the lanes are not
held near their pins, so the figures below are a guide for the fabric logic
only.

.. list-table:: Out-of-context timing of link_rx_clk (target 167 MHz)
   :header-rows: 1

   * - Version
     - Fmax
     - Critical path
   * - CRC-32 as a serial loop
     - 54 MHz
     - 14 levels of dependent XORs that synthesis did not rebalance
   * - CRC-32 as flat parity masks
     - 140 MHz
     - sequencer strobes fanning out to 17 lanes
   * - strobes, input words and training summaries registered, CRC data half in the input stage, commit a cycle after the CRC word
     - 145 to 152 MHz over seeds 1 to 4
     - training state to the 68 select enables, and lane edge tracking, each about 5 ns of routing
   * - the same with the 24-bit credit messages and the link domain reset rule
     - 149 to 153 MHz over seeds 1 to 4
     - unchanged

We stopped at about 150 MHz, 20 % above the 125 MHz that ``link_rx_clk``
needs. The remaining paths are mostly routing between lanes placed far apart,
which the pin placement of bank 6 will shorten. ``core_clk`` logic reaches
107 to 116 MHz against its 50 MHz (it was about 120 MHz before the credit
change). Its longest path runs from the store's descriptor read to the start
decision of the slot assembler, and ``credit_sender`` alone reaches 224.9 MHz
(``make ooc UNIT=credit_sender``, seed 1). The synthesis of the final RTL
gives 2,837 LUT4, 591 CCU2C, 2,772 flip-flops, 2 DP16KD and 8 DPR16X4, above
the requirements' estimate of 2,600 LUTs for the ingress. Most of it is the 17 lane eye searches and the
status synchronizers.

Not run yet: the top-level place and route with the real I/O cells and the
pin plan, and a seed sweep of the full-size slot run. The ECLKSYNCB and
CLKDIVF start-up sequence is not used (``STOP`` and ``RST`` are tied low),
since one edge clock serves all pairs and the word boundary is found in
fabric.
