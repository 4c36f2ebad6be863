// Credit message receiver of the output link
//
// The credit pair is brought in through a two-flop synchronizer and sampled
// five times per 40 ns bit. A falling edge after a high level starts a
// message, and each bit is the majority of its middle three samples. Once a
// message has passed, starts are taken only where the 920 ns message period
// puts them, so bit errors and glitches cannot move the framing. A message
// whose stop bit or CRC-4 is wrong is dropped and counted.
module credit_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_pin,
  input  logic        reframe,

  output logic        message_valid,
  output logic [11:0] message_freed,
  output logic [3:0]  message_epoch,
  output logic        message_train,
  output logic        message_error
);

  localparam int DATA_BITS = 17;
  localparam int CRC_BITS = 4;
  localparam logic [2:0] LAST_SAMPLE = 3'd4;
  localparam logic [4:0] LAST_DATA_BIT = 5'(DATA_BITS);
  localparam logic [4:0] STOP_BIT = 5'(DATA_BITS + CRC_BITS + 1);

  // 23 bits of 5 samples, and the window of a period-locked start
  localparam logic [6:0] LAST_PHASE = 7'd114;
  localparam logic [6:0] WINDOW = 7'd2;
  localparam logic [2:0] MISS_LIMIT = 3'd4;

  logic line;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync (
    .clk, .rst_n, .d(credit_pin), .q(line)
  );

  // bit timing
  logic       busy;
  logic       armed;
  logic [2:0] sample_index;
  logic [4:0] bit_index;
  logic [1:0] ones;
  logic       bit_value;
  logic       bit_done;

  // Samples 1 to 3 of a bit lie 8 to 32 ns after its start, whatever the
  // 8 ns phase of the detected edge, so each keeps 8 ns from either boundary.
  assign bit_done  = busy && sample_index == 3'd3;
  assign bit_value = (ones + line) >= 2'd2;

  // message framing
  logic       locked;
  logic       hunting;
  logic       failed_last;
  logic [6:0] phase;
  logic [2:0] missed;
  logic       in_window;
  logic       window_next;
  logic       edge_seen;
  logic       take_edge;

  // in_window is registered: it holds when the phase after this cycle lies
  // within WINDOW of a message start
  assign window_next = phase < WINDOW || phase >= LAST_PHASE - WINDOW;
  assign edge_seen   = !busy && armed && !line;
  assign take_edge   = edge_seen && (locked ? in_window : !hunting);

  // message contents
  logic [DATA_BITS-1:0] data;
  logic [CRC_BITS-1:0]  crc_received;
  logic [CRC_BITS-1:0]  crc_computed;
  logic                 message_good;

  assign message_good = bit_value && crc_received == crc_computed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      armed         <= 1'b0;
      locked        <= 1'b0;
      hunting       <= 1'b0;
      failed_last   <= 1'b0;
      phase         <= '0;
      in_window     <= 1'b0;
      missed        <= '0;
      sample_index  <= '0;
      bit_index     <= '0;
      ones          <= '0;
      data          <= '0;
      crc_received  <= '0;
      crc_computed  <= '0;
      message_valid <= 1'b0;
      message_error <= 1'b0;
      message_freed <= '0;
      message_epoch <= '0;
      message_train <= 1'b0;
    end else begin
      message_valid <= 1'b0;
      message_error <= 1'b0;
      phase         <= phase == LAST_PHASE ? '0 : phase + 7'd1;
      in_window     <= take_edge || window_next;

      // A locked receiver that sees no start in a window counts a miss, and
      // after four misses it searches for the framing again.
      if (locked && !busy && phase == WINDOW + 7'd1) begin
        missed <= missed + 3'd1;
        if (missed == MISS_LIMIT - 3'd1) locked <= 1'b0;
      end

      // While searching, two bad messages in a row pass over one more falling
      // edge than before, which walks through every edge of a message.
      if (!busy) begin
        armed <= line;
        if (edge_seen && !locked && hunting) hunting <= 1'b0;
        if (take_edge) begin
          busy         <= 1'b1;
          phase        <= 7'd1;
          sample_index <= 3'd1;
          bit_index    <= '0;
          ones         <= '0;
          crc_computed <= '0;
        end
      end else begin
        sample_index <= (sample_index == LAST_SAMPLE) ? 3'd0 : sample_index + 3'd1;
        if (sample_index == 3'd0) ones <= '0;
        else if (!bit_done)       ones <= ones + line;

        if (bit_done) begin
          bit_index <= bit_index + 5'd1;

          // start bit
          if (bit_index == 5'd0 && bit_value) begin
            busy  <= 1'b0;
            armed <= 1'b0;
          end

          // data bits, least significant first
          if (bit_index >= 5'd1 && bit_index <= LAST_DATA_BIT) begin
            data         <= {bit_value, data[DATA_BITS-1:1]};
            crc_computed <= crc_pkg::crc4_bit(crc_computed, bit_value);
          end

          if (bit_index > LAST_DATA_BIT && bit_index < STOP_BIT)
            crc_received <= {bit_value, crc_received[CRC_BITS-1:1]};

          // stop bit
          if (bit_index == STOP_BIT) begin
            busy        <= 1'b0;
            armed       <= bit_value;
            failed_last <= !message_good;
            if (message_good) begin
              message_valid <= 1'b1;
              message_freed <= data[11:0];
              message_epoch <= data[15:12];
              message_train <= data[16];
              locked        <= 1'b1;
              missed        <= '0;
            end else begin
              message_error <= 1'b1;
              hunting       <= !locked && failed_last;
              if (locked) begin
                missed <= missed + 3'd1;
                if (missed == MISS_LIMIT - 3'd1) locked <= 1'b0;
              end
            end
          end
        end
      end

      // The sender asks for a new search when the messages lead nowhere.
      // This comes last, so it overrides a message ending in the same cycle.
      if (reframe) begin
        locked  <= 1'b0;
        hunting <= 1'b1;
        busy    <= 1'b0;
        armed   <= 1'b0;
      end
    end
  end

endmodule
