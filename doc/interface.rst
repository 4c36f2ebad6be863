quandary-chest interface specification
======================================

This is what the prototype shows at its pins and registers. The design
behind it is in the specification.

Output stream
-------------

``chest_core`` sends 64-bit words. The output link carries them as two 32-bit
words, low half first. A sample is 32 bits with I in bits 15:0 and Q in bits
31:16. A slot is a slot header, then for each group sent its four layer
headers and 3,072 data words, then the slot trailer.

.. list-table:: Header words
   :header-rows: 1

   * - Word
     - Bits 63:48
     - Bits 47:0
   * - Slot header
     - ``5A01``
     - 47:32 slot number, 31:0 zero
   * - Layer header, first word
     - ``5A02``
     - 47:44 group, 43:42 layer, 41:40 noise class, 39:0 eight beam indices of 5 bits, rank ``r`` in bits ``5r+4:5r``
   * - Layer header, second word
     - noise estimate 31:16
     - 47:32 noise estimate 15:0, 31:0 threshold
   * - Slot trailer
     - ``5A03``
     - 47:32 slot number, 31 drop flag, 30:26 groups sent (0 to 16), 25:0 zero

The four layer headers of a group come in layer order before its data. The
data words of a group go subcarrier by subcarrier (0 to 191 within the group),
then layer, then rank. Each word holds ranks ``2i`` (bits 31:0) and ``2i+1``
(bits 63:32), so one subcarrier is 16 words. A slot that was dropped ends
after its last complete group with the drop flag set in its trailer.

In release 2 each layer header has four words. The first two are those
above, and the third and fourth carry the delay-spread figure of each rank
and the tap window that the group used. A group is then 16 header words and
3,072 data words, and a slot fills 387 output link blocks instead of 386.
The ID register tells the host which header it receives.

.. list-table:: Third and fourth layer header words (release 2)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - third
     - 63:62
     - zero
   * -
     - 61:56
     - window start
   * -
     - 55:0
     - figures of ranks 0 to 3, rank ``r`` in bits ``14r+13:14r``
   * - fourth
     - 63
     - data mode
   * -
     - 62:56
     - window length, 1 to 64
   * -
     - 55:0
     - figures of ranks 4 to 7, rank ``r`` in bits ``14(r-4)+13:14(r-4)``

A figure is the RMS delay spread of the beam's kept taps inside the window,
unsigned with 9 fractional bits, in taps of 130.2 ns, so one LSB is 0.254 ns
and the largest figure is 16,128 (31.5 taps). ``3FFF`` marks a beam with no
kept tap inside the window. For example, a figure of ``0072`` (114) is 0.223
taps or 29.0 ns. The figures are in rank order, so they follow the beam
indices of the first word.

Input link
----------

Sixteen data pairs carry one 64-bit word every 8 ns (four bits a pair, 1:4
gearing at 500 Mb/s). Pair ``d`` carries word bits ``4d+3:4d``, and bit
``4d`` goes first on the wire. The frame pair carries a 4-bit pattern with
each word that says what the word is.

.. list-table:: Frame pair patterns (first bit on the right)
   :header-rows: 1

   * - Word
     - Pattern
   * - Block header
     - ``1110``
   * - Payload and CRC
     - ``1010``
   * - Idle
     - ``1100``
   * - Training
     - ``1000``

Every pattern changes level within the word and no rotation of one pattern
equals another, so a stuck frame pair or a shifted word boundary shows as a
frame pattern error at the next header at the latest. A block is a header
word, 64 payload words (128 samples, the earlier sample in bits 31:0, each
sample with I in bits 15:0 and Q in bits 31:16) and a CRC word, so a slot is
768 blocks.

.. list-table:: Input block header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - ``B5``
   * - 55:52
     - epoch
   * - 51:36
     - sequence number within the epoch, modulo 2^16
   * - 35:20
     - slot number
   * - 19:10
     - block index within the slot (0 to 767)
   * - 9:0
     - flags, zero

The CRC word holds in bits 31:0 the CRC-32 (IEEE 802.3, reflected, initial
value and final XOR all ones) of the header and payload words taken as bytes,
least significant byte first, and bits 63:32 are zero.

Idle and training words
~~~~~~~~~~~~~~~~~~~~~~~

An idle word has ``1D`` in its top byte, bit 0 set when the sender asks for
resync, and zero elsewhere. While the receiver asks for training, every data
pair and the frame pair send ``1000`` in every word (data word
``8888888888888888``), so each pair carries its own word marker.

Credit messages
~~~~~~~~~~~~~~~

The receiving end of each link sends credit messages on its credit pair at
25 Mb/s (40 ns a bit), back to back, so a new message starts every 960 ns.
The line idles high. A message is a sync of four zero bits followed by five
groups of three bits, each group followed by a one. The fifteen group bits
are the eleven data bits, least significant first, and a CRC-4 over them
(polynomial x^4 + x + 1, initial value zero, sent least significant first).
Four zeros in a row can only occur at a sync, because the body never holds
more than three, so a decoder that hunts for them always finds the true
message boundary. A group not followed by a one ends the message as bad, and
the decoder hunts again.

.. list-table:: Credit message data bits
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - blocks freed in the current epoch, modulo 64
   * - 9:6
     - epoch
   * - 10
     - training request

The sender keeps block ``n`` of an epoch back until
``(n - freed) mod 64`` is below the capacity, which is 8 blocks on the input
link and 16 blocks on the output link. The capacity is below half the count
range, so the difference never wraps. A block counts as freed once its last
word has left the receiver's block FIFO. The training request is set while the
receiver is not aligned, from a fault until the new epoch is announced, and
on the input link from a host retrain until training starts. The sender then
sends only the training pattern. The rules of
both ends for epochs, faults and resync are in the link protocol note.

Output link
-----------

Eight data pairs carry one 32-bit word every 8 ns with the same bit order,
frame patterns, idle and training words (top byte ``1D`` of the 32-bit word
for idle, ``88888888`` for training) as the input link. A block is a header
word, 256 payload words and a CRC word (CRC-32 as on the input link, over the
header and payload words, least significant byte first). The payload carries
the output stream as 32-bit words, low half of each 64-bit word first. The
last block of a slot is padded with zero words.

.. list-table:: Output block header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - epoch
   * - 27:16
     - sequence number within the epoch, modulo 4,096
   * - 15
     - first block of a slot
   * - 14
     - last block of a slot
   * - 13:8
     - zero
   * - 7:0
     - payload words used, minus one

Top-level ports
---------------

Differential ports are named by their true pin, and the complement pin
follows from the I/O standard.

.. list-table:: Top-level ports of proto_top
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - Function
   * - ``ref_clk``
     - in
     - 1
     - 25 MHz reference on the PLL input
   * - ``sys_rst_n``
     - in
     - 4
     - board reset, active low
   * - ``lvds_in_clk``
     - in
     - 6
     - input link forwarded clock, 250 MHz, on PCLKT6_0
   * - ``lvds_in_frame``
     - in
     - 6
     - input link frame pair
   * - ``lvds_in_data[15:0]``
     - in
     - 6
     - input link data pairs
   * - ``lvds_in_credit``
     - out
     - 6
     - input link credit messages, on an A/B pair
   * - ``lvds_out_clk``
     - out
     - 3
     - output link forwarded clock, 250 MHz
   * - ``lvds_out_frame``
     - out
     - 3
     - output link frame pair
   * - ``lvds_out_data[7:0]``
     - out
     - 3
     - output link data pairs
   * - ``lvds_out_credit``
     - in
     - 3
     - output link credit messages
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - 1
     - RGMII receive group, RXC on a PCLK pin
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - 4
     - RGMII transmit group
   * - ``mdc``, ``mdio``, ``phy_rst_n``
     - out, inout, out
     - 4
     - PHY management and reset
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 0
     - SDRAM clock and commands
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]``
     - out
     - 0
     - SDRAM bank, address and masks
   * - ``sdram_dq[31:0]``
     - inout
     - 0, 1
     - SDRAM data
   * - ``led[3:0]``
     - out
     - 4
     - status LEDs

Host frames
-----------

The host port is 1000BASE-T RGMII and takes Ethernet II frames of EtherType
``88B5``. Any destination address is accepted. Responses go to the source
address of the command with source address ``02:51:43:48:45:01``. Every field
is big-endian and the payload is a list of 32-bit words. A command frame
carries a header word and one or more commands. A good command frame gets
exactly one response frame, which repeats the header with kind ``52`` and
carries one result per command in the same order.

.. list-table:: Payload header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - sequence number, chosen by the host and repeated in the response
   * - 15:8
     - kind, ``43`` for a command, ``52`` for a response
   * - 7:0
     - number of commands, 1 to 255

.. list-table:: Command and result words
   :header-rows: 1

   * - Word
     - Command
     - Result
   * - 0
     - 31:24 opcode, 23:16 zero, 15:0 word count n (1 or more)
     - 31:24 opcode, 23:16 status, 15:0 words done
   * - 1
     - first word address
     - first word address, repeated
   * - 2 onwards
     - n data words for a write, none for a read
     - one data word per word done for a read, none for a write

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Command
     - Address space
   * - ``01``
     - register write, n words at address, address + 1, ...
     - register words, 16 bits
   * - ``02``
     - register read
     - register words
   * - ``03``
     - SDRAM write
     - 32-bit SDRAM words, 0 to 8,388,607
   * - ``04``
     - SDRAM read
     - SDRAM words

Commands run strictly in frame order, one word at a time, and a command stops
at its first word that fails. Its result then gives the status of that word
and the number of words done before it. The remaining commands of the frame
still run. Every command is idempotent, so the host may resend a frame whose
response it did not get. A resent frame runs again and is answered again.
The only exceptions are the action bits of the control register (soft resets
and trace arm), which act again on every write that sets them. The host
should read the status or trace status before it resends such a write.

.. list-table:: Result status
   :header-rows: 1

   * - Status
     - Meaning
   * - ``00``
     - ok, all n words done
   * - ``01``
     - refused: a table write while the estimator runs, an SDRAM command
       while a trace capture is armed, running or being flushed, or a tap
       window write with a length of 0 or above 64
   * - ``02``
     - address: no such register, a read of a table window, a write of a
       read-only register, or an address past the end of its space
   * - ``03``
     - no room: the read data would make the response payload longer than
       1,500 bytes, counting two words for each later command. No word is done.
   * - ``04``
     - not ready: the SDRAM is in reset or in its power-up sequence, or did
       not answer within 1,023 ``core_clk`` cycles

The port drops a frame without any response, and counts it, when:

* the FCS is wrong or RX_ER was asserted in the frame (FCS counter)
* the frame is shorter than 64 bytes or longer than 1,518 bytes, a command
  does not fit in the payload, or a count is zero (length counter)
* the kind is not ``43``, the command count is zero or an opcode is unknown
  (opcode counter)
* all four slots of the command store are full (lost counter)

A dropped frame has no effect. Frames of any other EtherType are ignored and
not counted. The host must keep at most four command frames unanswered.

Example. Sequence number 1, a read of the ID register and a write of
``0180`` to ``thr_factor``, from host address ``02:00:00:00:AA:01``::

    02 51 43 48 45 01  02 00 00 00 aa 01  88 b5
    00 01 43 02
    02 00 00 01  00 00 00 00
    01 00 00 01  00 00 00 03  00 00 01 80
    00 (22 bytes of padding)
    60 81 3b 4e

Its response is::

    02 00 00 00 aa 01  02 51 43 48 45 01  88 b5
    00 01 52 02
    02 00 00 01  00 00 00 00  43 48 00 01
    01 00 00 01  00 00 00 03
    00 (22 bytes of padding)
    e0 15 b2 98

Trace memory
~~~~~~~~~~~~

The trace ring occupies SDRAM words 0 to 6,291,455. Ring slot k holds the
98,304 least-squares values of one slot at words k × 98,304 onwards, in
stream order, each with I in bits 15:0 and Q in bits 31:16. SDRAM commands
are refused from the arm of a capture until it has stopped (trace states 1
to 4), so a read never sees a ring that is still being written. Words above
the ring are free for the host.

Registers
---------

Registers are 32-bit words at 16-bit word addresses. Bits not listed read as
zero and are ignored on write. The register bus has a single master, the
command interpreter, which runs one word at a time in frame order, so a read
and a write never meet on one address in one cycle. A read that follows a
write of the same register, in the same frame or a later one, returns the
written value. Counters and status fields change on their own between reads.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0000``
     - ID
     - read
     - ``43480001``, and ``43480002`` in release 2
   * - ``0001``
     - control
     - read, write
     - 0 ``run``. 8 to 12 soft reset of estimator, input link, output link,
       RGMII receive, SDRAM (write 1, reads 0). 16 trace arm (write 1, reads 0).
       17 retrain the input link (write 1, reads 0).
   * - ``0002``
     - status
     - read
     - 0 estimator busy. 16 to 20 the domain of soft reset bit 8 to 12 is
       in reset. 21 SDRAM ready. 22 input link retrain requested.
   * - ``0003``
     - ``thr_factor``
     - read, write
     - 15:0, 8 fractional bits. Reset value 1024 (4.0).
   * - ``0004`` to ``0006``
     - noise bounds 0 to 2
     - read, write
     - 31:0. Reset values 556, 5,296 and 35,805.
   * - ``0007``
     - tap window (release 2)
     - read, write
     - 5:0 start, 0 to 63. 14:8 length, 1 to 64. 16 data mode. Reset value
       ``0000403A`` (start 58, length 64, mode off).
   * - ``0008`` to ``000C``
     - saturation counts
     - read
     - 15:0, least squares, beam transform, delay transform, transform back,
       filter
   * - ``000D``
     - loop worst
     - read
     - 15:0 threshold-loop worst figure in core cycles, the larger of the
       two delay engines' figures since the estimator's last reset. Sticks
       at 65,535.
   * - ``0010``
     - input link status
     - read
     - 0 aligned. 1 up. 7:4 epoch. 15:8 sequence gaps, 23:16 FIFO overflows,
       31:24 clock losses, each modulo 256.
   * - ``0011`` to ``0013``
     - input link counters
     - read
     - 15:0 CRC errors, frame pattern errors, dropped slots
   * - ``0014``
     - input link training
     - read
     - 15:0 failed training attempts
   * - ``0018``
     - output link status
     - read
     - 0 running. 1 training. 7:4 epoch. 15:8 slots cut.
   * - ``0019`` to ``001B``
     - output link counters
     - read
     - 31:0 blocks sent, 7:0 credit message errors, 31:0 resync requests
   * - ``0020``
     - trace control
     - read, write
     - 1:0 trigger kind (0 slot number, 1 beam selection, 2 threshold,
       3 immediate). 13:8 post-trigger slots, 0 to 63.
   * - ``0021``
     - trace value
     - read, write
     - 15:0 slot number, or 9:8 layer and 4:0 beam, or 31:0 threshold
   * - ``0022``
     - trace status
     - read
     - 2:0 state. 3 lost. 14:8 slots written, each counted at the start of the next
       slot, 0 to 64. 21:16 stop position.
       29:24 first lost ring slot, 0 while 3 is clear.
   * - ``0023``
     - trace trigger
     - read
     - 15:0 trigger slot number. 21:16 its ring slot. 31 triggered.
   * - ``0030`` to ``0037``
     - error counters
     - read
     - FCS errors, length errors, opcode errors, lost frames, refused table
       writes, good command frames, responses dropped, table writes lost in
       the estimator
   * - ``0040`` to ``0050``
     - input pairs
     - read
     - one register per pair, data pairs 0 to 15, then the frame pair.
       6:0 DELAYF tap, 11:8 word select.
   * - ``1000`` to ``1BFF``
     - pilot table
     - write
     - entry ``a - 1000``: 15:0 I, 31:16 Q
   * - ``2000`` to ``28FF``
     - filter table
     - write
     - entry ``(a - 2000) / 2``: I in 16:0 at even addresses, Q in 16:0 at odd
       addresses. The odd write stores the entry with the last I written.

Error counters are 32 bits, wrap, and are cleared only by the board reset or
a loss of PLL lock.
A response is dropped, and counted, when no response slot frees within
65,535 ``core_clk`` cycles, and then the command frame has not run. It is
also dropped and counted when a reset of the SDRAM domain empties the
response store after the frame has taken its response slot, and then every
command of the frame has run.

The soft reset bits hold their domain in reset for 16 ``core_clk`` cycles.
The estimator's reset leaves the registers as they are. A reset of the SDRAM
domain empties the response store, so the frame that asks for it gets no
response. Its later commands still run. A reset of the RGMII receive domain
empties the command store, so the frame that asks for it is abandoned after
that write. Its later commands do not run, and it gets no response and no
count at ``0035``. A write of the table windows is refused with status
``01`` while ``run`` is set or the estimator is busy, and nothing reaches the
table.

``chest_core`` checks its own busy flag again when the write arrives, one
cycle after the register file did. A write refused there has already been
answered ``00``, so it is counted at ``0037``. That counter should stay at
zero, and the host can read it after loading the tables to make sure.

The input link counters at ``0011`` to ``0014`` are 16 bits and stop at
their maximum, and the 8-bit fields of ``0010`` are the low bits of the same
kind of counter. The output link counters at ``0019`` and ``001B`` are 32
bits and wrap. All of them are cleared only by the board reset or a loss of
PLL lock. The pair registers at ``0040`` to ``0050`` hold the settings that
training found and are valid while bit 0 of ``0010`` (aligned) is set.

The tap window decides which taps count towards the delay-spread figures,
and with the data mode set also which taps go on to the filters. Tap ``x``
lies inside the window when ``(x - start) mod 64`` is below the length, so a
window may wrap past tap 63. The reset window holds every tap and wraps
between the noise window and the earliest paths, where it splits no path.
With the data mode clear the output samples are those of release 1.0 for any
window. A write with a length of 0 or above 64 is refused with status
``01``, leaves the register unchanged and is not counted. Release 1.x has no
register at ``0007`` and answers status ``02``. For example, writing
``0001173C`` sets start 60, length 23 and the data mode, which keeps taps 60
to 63 and 0 to 18.

A write of control bit 17 raises the retrain request to the input link and
holds it until the link acknowledges. Status bit 22 is set from that write
until the acknowledge has fallen again, and a bit 17 written while it is set
is ignored. While the input link clock is missing the request waits, and the
retrain runs once the clock is back. For example, writing ``00020001``
retrains the link and keeps ``run`` set, and bit 22 reads 1 until the
handshake is over. The link then asks the far end for training and keeps
taking blocks until the first training word, or for at most 3.84 µs, so
bit 0 of ``0010`` (aligned) may still read 1 after bit 22 has fallen. Bit 0
falls when training starts and shows the link aligned again when it rises,
about 37 µs later.

Trace capture
~~~~~~~~~~~~~

.. list-table:: Trace states
   :header-rows: 1

   * - State
     - Name
     - Meaning
   * - 0
     - idle
     - after reset, or after a capture was lost
   * - 1
     - armed
     - waiting for the next slot start
   * - 2
     - capturing
     - writing slots into the ring, waiting for the trigger
   * - 3
     - post-trigger
     - writing the post-trigger slots
   * - 4
     - flushing
     - the last words are on their way to the SDRAM
   * - 5
     - stopped
     - the ring is complete and may be read

An arm is taken in any state and starts over at ring slot 0, clearing the
lost flag, the slot count and the triggered bit. The trigger slot is the slot
whose values are being written when the trigger event arrives:

* slot number: the slot whose first value carries that slot number
* beam selection: a group's selection lists the beam for the layer
* threshold: a group's threshold is equal to or above the value
* immediate: the first slot of the capture

After the trigger slot, the capture writes the post-trigger number of slots
and stops at the next slot start. The stop position is the ring slot of the
last slot written, so the trigger slot sits post-trigger slots before it,
modulo 64, and the ring holds min(slots written, 64) slots ending there.

Value n of the slot in ring slot k is always written at word
k × 98,304 + n. Its address is fixed on ``core_clk`` from the slot starts
and the value count of the stream, and it travels with the value through
the trace FIFO, so the writer never takes a position from an earlier word.
For example, value 5 of the slot in ring slot 2 goes to word 196,613
(``030005``).

A value that finds the trace FIFO full is dropped, and its ring word keeps
what the SDRAM held before. No other value moves:

* After a value lost in mid-slot, the rest of the slot is at its own
  words.
* After a lost first value of a slot, the rest of that slot is at its own
  words and every later slot starts at the base of its own ring slot.

The slot count, the stop position and the trigger register read as they
would without the loss. The lost flag is set and stays set until the next
arm, and the first lost ring slot (trace status 29:24) gives the ring slot
of the first value dropped since the arm. The status does not say which
words were dropped, so after a loss the host should treat the first lost
ring slot and every ring slot written after it as possibly holding old
words. A reset of the SDRAM domain during a capture sets the lost flag as
well, records the ring slot being written if nothing was lost before, and
returns the state to idle.

In normal operation the FIFO never fills, because it holds many times the
longest stall of the SDRAM controller, so a loss points to a fault in the
SDRAM path.

Requests that meet
------------------

The register bus and the SDRAM host port each have one master, the command
interpreter, with one request in flight. Requests can still meet the
estimator, the trace capture and each other on the resources below. Each row
gives the outcome, or says that the order is free.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - any register
     - a read and a write of one address
     - never in one cycle. A read after a write returns the written value.
   * - ``run`` (control bit 0)
     - a write of the control register, a slot arriving
     - ``run`` is taken at the first sample of each slot. A slot that
       started with ``run`` set is finished whole, and a slot that starts
       with it clear is discarded whole. Every write of the control
       register writes ``run`` from bit 0, so a write of an action bit must
       repeat the wanted ``run``.
   * - ``thr_factor``, noise bounds
     - a write while the estimator runs
     - each group takes the values present at its threshold step in
       ``noise_select``, so a write applies from the next group whose step
       follows it, and one slot may mix old and new values. The three bounds
       are three words, so a group whose step falls between them takes some
       old and some new bounds. The threshold and noise class that a group
       used are in its layer header. Write them while stopped for a clean
       change.
   * - tap window (release 2)
     - a write while the estimator runs
     - each group takes the window present at its threshold step in
       ``noise_select``, so a write applies from the next group whose step
       follows it. Start, length and mode change in one write, so no group
       uses half a window, and both delay engines and the layer header of a
       group use the same one. The header shows the window of each group.
   * - tap window (release 2)
     - a write with a length of 0 or above 64
     - refused (status ``01``). The register and the window in use stay as
       they were, and a later read returns the old value.
   * - pilot and filter tables
     - a table write, a slot in flight
     - refused (status ``01``) while ``run`` is set or a slot is still in
       the estimator. After ``run`` is cleared, the estimator stays busy
       until the last slot it took has left, up to one slot period, so the
       host waits for status bit 0 to fall before it loads the tables.
   * - filter table entry
     - the even (I) and odd (Q) write of one entry
     - the entry is stored at the odd write with the last I written, so an
       I written for another entry in between is the one stored
   * - soft reset bits
     - two writes of soft reset bits within 16 ``core_clk`` cycles
     - the second write replaces the set of domains held and starts the 16
       cycles again. A domain that only the first write named is released
       at once, after at least the few cycles between the two writes, which
       is enough for its asynchronous reset to take effect.
   * - trace capture
     - an arm while a capture is armed, running or flushing
     - the capture starts over at ring slot 0. Words of the earlier capture
       that are already in the trace FIFO are still written at their own
       addresses, so only the ring slots that ``slots written`` counts
       belong to the new capture.
   * - trace capture
     - an estimator soft reset (control bit 8) during a captured slot
     - the slot is cut short and its ring slot keeps the values written
       before the reset, with older words above them. The next slot starts
       at the base of the next ring slot, so every later slot sits at its
       own base and the slot count and stop position count it as usual.
   * - trace capture
     - a value of the stream, a full trace FIFO
     - the value is dropped and the lost flag set. No other value moves, and
       the ring slots, slot count and stop position are those of a capture
       without the loss (section "Trace capture" above).
   * - trace trigger
     - a write of trace control or trace value during a capture
     - the kind and value are compared with every event as they stand, so a
       change applies from the next event. The post-trigger count is taken
       when the trigger fires.
   * - SDRAM
     - host SDRAM commands and trace writes
     - a host SDRAM command is refused (status ``01``) in trace states 1 to
       4. The check is made once at the start of each command, and an arm
       can only come from a later command, so no host word reaches the
       SDRAM during a capture. In states 0 and 5 the trace writer is idle,
       and the host has the SDRAM alone.
   * - SDRAM answer
     - a host word that waits more than 1,023 ``core_clk`` cycles
     - the command ends with status ``04``, and a late answer is known by
       its tag and dropped. A word that the controller had already taken
       may still be carried out after later commands, so their order is
       then free. The controller answers within a refresh time while it
       runs, and a reset of the SDRAM domain, which is what causes the
       time-out, empties both access FIFOs.
   * - input link retrain
     - a retrain request while one is in progress
     - ignored while status bit 22 is set
   * - pilot and filter tables
     - a table write, a ``core_clk`` reset
     - refused (status ``01``), because ``busy`` is high through the reset
       and in the first cycle after it
   * - input block store
     - an input block, a ``core_clk`` reset during its check
     - the block is never stored, and the slot it belongs to does not reach
       the output link at all, so the far end sees it missing rather than
       dropped with the flag. The input link's overflow count does not
       change, because a store held in reset is not a full store.
   * - credit receiver
     - a credit message, a ``link_tx_clk`` reset that ends as it starts
     - the message is decoded when its first bit comes in the first cycle
       after the reset
