// Credit message receiver of the output link
//
// The credit pair comes in through a two-flop synchronizer and is sampled
// five times per 40 ns bit. We hunt for a falling edge followed by four zero
// bits, which only the sync of a message can give, and take the bit timing
// from that edge. Each bit is the majority of its middle three samples. A
// group not followed by a one, or a wrong CRC-4, ends the message as bad and
// we hunt again.
module credit_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_pin,

  output logic       message_valid,
  output logic [5:0] message_freed,
  output logic [3:0] message_epoch,
  output logic       message_train,
  output logic       message_error
);

  localparam logic [2:0] LAST_SAMPLE = 3'd4;
  localparam logic [4:0] LAST_SYNC = 5'd3;
  localparam logic [4:0] LAST_BODY = 5'd19;

  logic line;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync (
    .clk, .rst_n, .d(credit_pin), .q(line)
  );

  typedef enum logic [1:0] {HUNT, SYNC, BODY} state_t;

  state_t      state;
  logic        armed;
  logic [2:0]  sample_index;
  logic [1:0]  ones;
  logic [4:0]  bit_index;
  logic [14:0] body;
  logic        bit_value, bit_done, falling, stuffed, crc_good;

  // Samples 1 to 3 of a bit lie 8 to 32 ns after its start, whatever the
  // 8 ns phase of the detected edge, so each keeps 8 ns from either boundary.
  assign falling   = state == HUNT && armed && !line;
  assign bit_done  = state != HUNT && sample_index == 3'd3;
  assign bit_value = (ones + line) >= 2'd2;

  // every fourth body bit is a stuffed one
  assign stuffed  = bit_index[1:0] == 2'd3;
  assign crc_good = crc_pkg::crc4_data(body[10:0]) == body[14:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= HUNT;
      armed         <= 1'b0;
      sample_index  <= '0;
      ones          <= '0;
      bit_index     <= '0;
      body          <= '0;
      message_valid <= 1'b0;
      message_error <= 1'b0;
      message_freed <= '0;
      message_epoch <= '0;
      message_train <= 1'b0;
    end else begin
      message_valid <= 1'b0;
      message_error <= 1'b0;

      // bit timing
      if (state == HUNT) begin
        armed <= line;
        if (falling) begin
          state        <= SYNC;
          sample_index <= 3'd1;
          ones         <= '0;
          bit_index    <= '0;
        end
      end else begin
        sample_index <= sample_index == LAST_SAMPLE ? '0 : sample_index + 3'd1;
        if (sample_index == 3'd0) ones <= '0;
        else if (!bit_done)       ones <= ones + line;
      end

      // sync, four zeros after a one
      if (bit_done && state == SYNC) begin
        bit_index <= bit_index + 5'd1;
        if (bit_value) begin
          state <= HUNT;
          armed <= 1'b1;
        end else if (bit_index == LAST_SYNC) begin
          state     <= BODY;
          bit_index <= '0;
        end
      end

      // body, least significant bit first
      if (bit_done && state == BODY) begin
        bit_index <= bit_index + 5'd1;
        if (!stuffed) begin
          body <= {bit_value, body[14:1]};
        end else if (!bit_value) begin
          state         <= HUNT;
          armed         <= 1'b0;
          message_error <= 1'b1;
        end else if (bit_index == LAST_BODY) begin
          state         <= HUNT;
          armed         <= 1'b1;
          message_valid <= crc_good;
          message_error <= !crc_good;
          if (crc_good) {message_train, message_epoch, message_freed} <= body[10:0];
        end
      end
    end
  end

endmodule
