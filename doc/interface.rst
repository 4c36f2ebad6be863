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

Idle and training words
~~~~~~~~~~~~~~~~~~~~~~~

An idle word has ``1D`` in its top byte, bit 0 set when the sender asks for
resync, and zero elsewhere. While the receiver asks for training, every data
pair and the frame pair send ``1000`` in every word (data word
``8888888888888888``), so each pair carries its own word marker.

Credit messages
~~~~~~~~~~~~~~~

The receiving end of each link sends credit messages on its credit pair at
25 Mb/s (40 ns a bit), back to back, so a new message starts every 920 ns. The
line idles high. A message is a start bit of 0, seventeen data bits sent least
significant first, a CRC-4 over those data bits (polynomial x^4 + x + 1,
initial value zero, sent least significant first) and a stop bit of 1.

.. list-table:: Credit message data bits
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - blocks freed in the current epoch, modulo 4,096
   * - 15:12
     - epoch
   * - 16
     - training request

The sender keeps block ``n`` of an epoch back until
``(n - freed) mod 4096`` is below the capacity, which is 8 blocks on the input
link and 16 blocks on the output link. The training request is set while the
receiver is not aligned and also from a fault until the new epoch is
announced, and the sender then sends only the training pattern. The rules of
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
