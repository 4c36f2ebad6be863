// Ethernet transmit MAC for response frames.
//
// It takes the oldest full slot of the transmit frame store, whose first word
// holds the length, and sends preamble, the frame padded to 60 bytes, the FCS
// and the inter-frame gap. The slot is popped after the gap. The store reads
// in every cycle and gives the word two cycles after its address.
module mac_tx
  import host_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   slot_avail,
  output logic                   slot_pop,
  output logic [SLOT_WORD_W-1:0] store_addr,
  input  logic [31:0]            store_data,

  output logic [7:0]             tx_data,
  output logic                   tx_en,
  output logic                   tx_er
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_t;

  localparam int GAP_BYTES = 12;

  state_t      state;
  logic [3:0]  step;
  logic [10:0] position;
  logic [10:0] data_left;
  logic [10:0] bytes_left;
  logic [31:0] word;
  logic [31:0] crc;
  logic [7:0]  byte_out;
  logic        has_data;

  // bytes past the stored length are padding
  assign byte_out = has_data ? word[{~position[1:0], 3'b000} +: 8] : 8'h00;

  assign tx_er    = 1'b0;
  assign slot_pop = state == GAP && step == 4'(GAP_BYTES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      step       <= '0;
      position   <= '0;
      data_left  <= '0;
      has_data   <= 1'b0;
      bytes_left <= '0;
      word       <= '0;
      crc        <= '1;
      store_addr <= '0;
      tx_data    <= '0;
      tx_en      <= 1'b0;
    end else begin

      case (state)
        IDLE: begin
          tx_en  <= 1'b0;
          step   <= '0;
          store_addr <= '0;
          if (slot_avail) state <= PREAMBLE;
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= step == 4'd7 ? 8'hD5 : 8'h55;
          step    <= step + 1'b1;
          crc     <= '1;

          // the length word arrives two cycles after its address
          if (step == 4'd2) begin
            word       <= store_data;
            data_left  <= store_data[26:16];
            has_data   <= 1'b1;
            bytes_left <= store_data[26:16];
          end
          if (step == 4'd3) begin
            store_addr <= 9'd1;
            if (bytes_left < 11'd60) bytes_left <= 11'd60;
          end

          if (step == 4'd7) begin
            position <= 11'd2;
            state    <= DATA;
          end
        end

        DATA: begin
          tx_data    <= byte_out;
          crc        <= crc32_byte(crc, byte_out);
          position   <= position + 1'b1;
          bytes_left <= bytes_left - 1'b1;
          data_left  <= data_left - 1'b1;
          if (data_left == 11'd1) has_data <= 1'b0;

          // the next word is addressed three bytes ahead of its use
          if (position[1:0] == 2'd0) store_addr <= position[10:2] + 1'b1;
          if (position[1:0] == 2'd3) word <= store_data;

          if (bytes_left == 11'd1) begin
            step  <= '0;
            state <= FCS;
          end
        end

        FCS: begin
          tx_data <= ~crc[8*step[1:0] +: 8];
          step    <= step + 1'b1;
          if (step == 4'd3) begin
            step  <= '0;
            state <= GAP;
          end
        end

        GAP: begin
          tx_en <= 1'b0;
          step  <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
