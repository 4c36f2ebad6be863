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
word, 64 payload words (128 samples, the earlier sample in bits 31:0) and a
CRC word, so a slot is 768 blocks.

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
