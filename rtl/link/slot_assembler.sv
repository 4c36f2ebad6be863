// Turns stored blocks into the core input stream, one sample a cycle
//
// A slot starts at a block with index 0 of the announced epoch, and its
// blocks must then follow in order with the same slot number. On a drop, or
// a block out of place, the rest of the slot goes out as zero samples with
// the drop flag so the core keeps its schedule. A block is popped, and its
// credit freed, once its last sample has left. Blocks of an older epoch, or
// any block while a new epoch is pending, are popped without credit.
module slot_assembler #(
  parameter int SAMPLES_PER_SLOT = 98304
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_avail,
  input  logic        rd_run,
  input  logic [29:0] rd_desc,
  output logic        rd_word_en,
  output logic [5:0]  rd_word_addr,
  input  logic [63:0] rd_word_data,
  output logic        rd_pop,

  input  logic [3:0]  announced,
  input  logic        pending,
  input  logic        drop,

  output logic        in_valid,
  input  logic        in_ready,
  output logic [31:0] in_data,
  output logic        in_sof,
  output logic        in_drop,
  output logic [15:0] in_slot,

  output logic        freed,
  output logic        slot_dropped
);

  typedef enum logic [1:0] { S_IDLE, S_STREAM, S_FILL } state_t;

  state_t      state;
  logic [15:0] slot;
  logic [9:0]  expect_index;
  logic [6:0]  word;
  logic        half, active, loaded;
  logic [16:0] sample_count;

  // head of the store
  logic [3:0]  head_epoch;
  logic [15:0] head_slot;
  logic [9:0]  head_index;
  logic        head_current, head_next;

  assign {head_epoch, head_slot, head_index} = rd_desc;
  assign head_current = rd_avail && !pending && head_epoch == announced;
  assign head_next    = head_current && head_slot == slot && head_index == expect_index;

  // output stage
  logic        out_valid, out_ready, out_sof, out_drop;
  logic [31:0] out_data;

  chest_skid #(.WIDTH(50)) u_skid (
    .clk, .rst_n,
    .in_valid(out_valid), .in_ready(out_ready), .in_data({out_sof, out_drop, slot, out_data}),
    .out_valid(in_valid), .out_ready(in_ready), .out_data({in_sof, in_drop, in_slot, in_data})
  );

  // The store's read side drops into reset at once when the link domain
  // resets, which is earlier than the fault arrives, so a stream in progress
  // stops on rd_run as well.
  logic emit, block_end, slot_end, start, take_block, discard, lost;

  assign lost = drop || (!rd_run && state == S_STREAM);

  always_comb begin
    out_valid = ((state == S_STREAM && active && loaded) || state == S_FILL) && !lost;
    out_sof   = sample_count == 0;
    out_drop  = state == S_FILL;
    out_data  = state == S_FILL ? '0 : half ? rd_word_data[63:32] : rd_word_data[31:0];

    emit      = out_valid && out_ready;
    block_end = emit && state == S_STREAM && half && word == 7'd64;
    slot_end  = emit && sample_count == 17'(SAMPLES_PER_SLOT - 1);

    // outside a block the head is either started, left for later or thrown away
    start      = state == S_IDLE && head_current && head_index == 0 && !drop;
    take_block = state == S_STREAM && !active && head_next && !drop;
    discard    = !(state == S_STREAM && active) && rd_avail && !start && !take_block &&
                 !(head_current && head_index == 0);

    rd_word_en   = take_block || start || (emit && state == S_STREAM && half && word != 7'd64);
    rd_word_addr = (take_block || start) ? 6'd0 : word[5:0];
    rd_pop       = block_end || discard ||
                   (lost && state == S_STREAM && active);
    freed        = (block_end && !pending) || (discard && head_current);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      slot         <= '0;
      expect_index <= '0;
      word         <= '0;
      half         <= 1'b0;
      active       <= 1'b0;
      loaded       <= 1'b0;
      sample_count <= '0;
      slot_dropped <= 1'b0;
    end else begin
      slot_dropped <= 1'b0;

      if (start || take_block) begin
        active <= 1'b1;
        loaded <= 1'b1;
        word   <= 7'd1;
        half   <= 1'b0;
      end

      if (start) begin
        state        <= S_STREAM;
        slot         <= head_slot;
        expect_index <= '0;
        sample_count <= '0;
      end

      if (emit) begin
        sample_count <= sample_count + 1'b1;
        half         <= !half;
        if (state == S_STREAM && half && word != 7'd64) word <= word + 1'b1;
      end

      if (block_end) begin
        active       <= 1'b0;
        loaded       <= 1'b0;
        expect_index <= expect_index + 1'b1;
      end

      if (slot_end) begin
        state        <= S_IDLE;
        sample_count <= '0;
      end

      // a drop, or a block that does not follow, turns the slot into fill
      if (state == S_STREAM && (lost || (!active && rd_avail && !head_next))) begin
        state        <= S_FILL;
        active       <= 1'b0;
        loaded       <= 1'b0;
        half         <= 1'b0;
        slot_dropped <= 1'b1;
      end
    end
  end

endmodule
