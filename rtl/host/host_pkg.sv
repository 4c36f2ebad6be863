// Host frame, register map and SDRAM constants shared by the host port
package host_pkg;

  // Ethernet
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [47:0] BOARD_MAC = 48'h02_51_43_48_45_01;
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int MAX_PAYLOAD_BYTES = 1500;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // frame store: four slots of 512 words, the first word holds the length
  localparam int SLOT_ADDR_W = 2;
  localparam int SLOT_WORD_W = 9;
  localparam int STORE_ADDR_W = SLOT_ADDR_W + SLOT_WORD_W;

  // payload kinds, opcodes and command status
  localparam logic [7:0] KIND_COMMAND = 8'h43;
  localparam logic [7:0] KIND_RESPONSE = 8'h52;
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_SDRAM_WRITE = 8'h03;
  localparam logic [7:0] OP_SDRAM_READ = 8'h04;
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_REFUSED = 8'h01;
  localparam logic [7:0] ST_ADDRESS = 8'h02;
  localparam logic [7:0] ST_NO_ROOM = 8'h03;
  localparam logic [7:0] ST_NOT_READY = 8'h04;

  // register bus status
  typedef enum logic [1:0] {
    BUS_OK,
    BUS_REFUSED,
    BUS_ADDRESS
  } bus_status_t;

  // register word addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_THR_FACTOR = 16'h0003;
  localparam logic [15:0] REG_NOISE_BOUND0 = 16'h0004;
  localparam logic [15:0] REG_TAP_WINDOW = 16'h0007;
  localparam logic [15:0] REG_SAT_LS = 16'h0008;
  localparam logic [15:0] REG_LOOP_WORST = 16'h000D;
  localparam logic [15:0] REG_LINK_IN = 16'h0010;
  localparam logic [15:0] REG_LINK_TRAIN = 16'h0014;
  localparam logic [15:0] REG_LINK_OUT = 16'h0018;
  localparam logic [15:0] REG_TRACE_CONTROL = 16'h0020;
  localparam logic [15:0] REG_TRACE_VALUE = 16'h0021;
  localparam logic [15:0] REG_TRACE_STATUS = 16'h0022;
  localparam logic [15:0] REG_TRACE_TRIGGER = 16'h0023;
  localparam logic [15:0] REG_ERRORS = 16'h0030;
  localparam logic [15:0] REG_LANES = 16'h0040;
  localparam logic [15:0] PILOT_BASE = 16'h1000;
  localparam logic [15:0] COEF_BASE = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4348_0002;
  localparam int N_ERROR_COUNTERS = 8;

  // input link pairs, the frame pair last
  localparam int N_LANES = 17;

  // estimator settings after reset, the model's defaults
  localparam logic [15:0] THR_FACTOR_RESET = 16'd1024;
  localparam logic [95:0] NOISE_BOUND_RESET = {32'd35805, 32'd5296, 32'd556};
  localparam logic [5:0]  TAP_START_RESET = 6'd58;
  localparam logic [6:0]  TAP_LENGTH_RESET = 7'd64;

  // soft reset bits of the control register, in this order from bit 8
  localparam int N_SOFT_RESETS = 5;
  localparam int TRACE_ARM_BIT = 16;
  localparam int RETRAIN_BIT = 17;

  // SDRAM: 8M words of 32 bits, the trace ring is 64 slots of 98,304 words
  localparam int SDRAM_ADDR_W = 23;
  localparam int TRACE_SLOT_WORDS = 98304;
  localparam int TRACE_SLOTS = 64;
  localparam int N_RANK = 8;

  // IEEE 802.3 CRC-32 of one byte, reflected, no final inversion
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

endpackage
