// CRCs of the link words and credit messages
package crc_pkg;

  localparam logic [31:0] CRC32_POLY = 32'hEDB8_8320;

  // CRC-32 (reflected) over a 64-bit word taken as bytes, least significant
  // byte first, so bit 0 enters first. Only used to build the masks below.
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 64; i++) begin
      next = (next >> 1) ^ ({32{next[0] ^ data[i]}} & CRC32_POLY);
    end
    return next;
  endfunction

  // masks kept flat, bit j of the result at [32 j +: 32] and [64 j +: 64]
  function automatic logic [32*32-1:0] crc32_state_masks();
    logic [32*32-1:0] masks = '0;
    for (int i = 0; i < 32; i++) begin
      logic [31:0] column = crc32_serial(32'd1 << i, '0);
      for (int j = 0; j < 32; j++) masks[32 * j + i] = column[j];
    end
    return masks;
  endfunction

  function automatic logic [32*64-1:0] crc32_data_masks();
    logic [32*64-1:0] masks = '0;
    for (int i = 0; i < 64; i++) begin
      logic [31:0] column = crc32_serial('0, 64'd1 << i);
      for (int j = 0; j < 32; j++) masks[64 * j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [32*32-1:0] CRC32_STATE_MASKS = crc32_state_masks();
  localparam logic [32*64-1:0] CRC32_DATA_MASKS = crc32_data_masks();

  // The serial loop gives a chain of dependent XORs that synthesis does not
  // rebalance, so each bit is a flat XOR of fixed state and data bits. The
  // two parts can be taken in different cycles, since they only meet in a
  // final XOR.
  function automatic logic [31:0] crc32_state_part(input logic [31:0] crc);
    logic [31:0] part;
    for (int j = 0; j < 32; j++) part[j] = ^(crc & CRC32_STATE_MASKS[32 * j +: 32]);
    return part;
  endfunction

  function automatic logic [31:0] crc32_data_part(input logic [63:0] data);
    logic [31:0] part;
    for (int j = 0; j < 32; j++) part[j] = ^(data & CRC32_DATA_MASKS[64 * j +: 64]);
    return part;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    return crc32_state_part(crc) ^ crc32_data_part(data);
  endfunction

  // CRC-4, x^4 + x + 1, one bit at a time in wire order
  function automatic logic [3:0] crc4_bit(input logic [3:0] crc, input logic bit_in);
    logic feedback = crc[3] ^ bit_in;
    return {crc[2:0], 1'b0} ^ {2'b00, feedback, feedback};
  endfunction

  function automatic logic [3:0] crc4_data(input logic [10:0] data);
    logic [3:0] crc = '0;
    for (int i = 0; i < 11; i++) crc = crc4_bit(crc, data[i]);
    return crc;
  endfunction

  // Credit message in wire order, bit 0 first: four zeros, then the data
  // bits and the CRC-4 in five groups of three, each group followed by a one
  function automatic logic [23:0] credit_message(input logic [10:0] data);
    logic [14:0] body = {crc4_data(data), data};
    logic [23:0] message = '0;
    for (int group = 0; group < 5; group++)
      message[4 + 4 * group +: 4] = {1'b1, body[3 * group +: 3]};
    return message;
  endfunction

endpackage
