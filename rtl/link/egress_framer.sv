// Output link framer: blocks from the store onto the link words, under credit
//
// Between blocks the framer sends idle words and decides what comes next. A
// block goes out as header, 256 payload words and CRC-32 when its sender mode
// is running, the epoch was named by a credit message within the last three
// message periods, and (n - freed) mod 64 is below the capacity. Training
// words replace everything while the far end asks for them. Blocks whose slot
// start was never sent (after an epoch change in mid-slot, an expired epoch or
// our own reset) are dropped from the store without credit, and every slot
// left unfinished is reported.
module egress_framer #(
  parameter int SLOT_BITS = 2,
  parameter int CAPACITY = 16,
  parameter int FRESH_CYCLES = 360
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // block store, read side
  input  logic                 store_run,
  input  logic                 store_avail,
  input  logic [SLOT_BITS-1:0] store_slot,
  input  logic [9:0]           store_descriptor,
  output logic                 store_pop,
  output logic [SLOT_BITS+6:0] ram_address,
  input  logic [63:0]          ram_data,

  // last credit message
  input  logic                 message_valid,
  input  logic [5:0]           message_freed,
  input  logic [3:0]           message_epoch,
  input  logic                 message_train,

  // link word and its frame pattern, bit 0 first
  output logic [31:0]          tx_word,
  output logic [3:0]           tx_frame,

  // status
  output logic                 running,
  output logic                 training,
  output logic [3:0]           epoch,
  output logic                 slot_cut,
  output logic                 block_sent,
  output logic                 resync_asked
);

  typedef enum logic [1:0] {NOTE, RESYNC, RUN} mode_t;
  typedef enum logic [2:0] {IDLE, TRAIN, HEADER, PAYLOAD, CHECK} kind_t;

  localparam logic [3:0] FRAME_HEADER   = 4'b1110;
  localparam logic [3:0] FRAME_PAYLOAD  = 4'b1010;
  localparam logic [3:0] FRAME_IDLE     = 4'b1100;
  localparam logic [3:0] FRAME_TRAINING = 4'b1000;
  localparam logic [31:0] TRAINING_WORD = 32'h8888_8888;
  localparam logic [7:0] IDLE_TAG = 8'h1D;
  // The ages start a cycle after the message and the flags taken from them
  // are registered, so a limit two below FRESH_CYCLES keeps the last start
  // within FRESH_CYCLES of the message.
  localparam int AGE_W = $clog2(FRESH_CYCLES);
  localparam logic [AGE_W-1:0] AGE_STALE = AGE_W'(FRESH_CYCLES - 2);

  // CRC-32 over whole words as parity matrices. Row j (bits 96j and up)
  // lists the bits of {data, state} whose parity is bit j of the next state,
  // so each bit is one balanced XOR tree instead of unrolled shift steps. The
  // rows are kept in one flat vector for the simulators that take no packed
  // array parameter.
  function automatic logic [32*96-1:0] crc32_rows(input int data_bits);
    logic [95:0] state [32];
    logic [95:0] feedback;
    logic [32*96-1:0] rows;
    for (int j = 0; j < 32; j++) state[j] = 96'd1 << j;
    for (int i = 0; i < data_bits; i++) begin
      feedback = state[0] ^ (96'd1 << (32 + i));
      for (int j = 0; j < 31; j++) state[j] = state[j+1] ^ (crc_pkg::CRC32_POLY[j] ? feedback : 96'd0);
      state[31] = crc_pkg::CRC32_POLY[31] ? feedback : 96'd0;
    end
    for (int j = 0; j < 32; j++) rows[96*j +: 96] = state[j];
    return rows;
  endfunction

  localparam logic [32*96-1:0] CRC_WORD = crc32_rows(32);
  localparam logic [32*96-1:0] CRC_PAIR = crc32_rows(64);

  // last credit message and its age
  logic             have_message;
  logic [5:0]       latest_freed;
  logic [3:0]       latest_epoch;
  logic             latest_train;
  logic [AGE_W-1:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_message <= 1'b0;
      latest_freed <= '0;
      latest_epoch <= '0;
      latest_train <= 1'b0;
      age          <= AGE_STALE;
    end else if (message_valid) begin
      have_message <= 1'b1;
      latest_freed <= message_freed;
      latest_epoch <= message_epoch;
      latest_train <= message_train;
      age          <= '0;
    end else if (age != AGE_STALE) begin
      age <= age + 1'b1;
    end
  end

  // Only a message that names our epoch keeps it alive. A newly taken epoch
  // starts from the age of the last message that named it. In the take
  // cycle age still describes the message before any that arrives then, so
  // a message naming the epoch being taken starts it from zero instead, and
  // a message of the old epoch in that cycle cannot refresh it.
  logic             taken;
  logic             names_taken;
  logic [AGE_W-1:0] epoch_age;

  assign names_taken = message_valid && message_epoch == latest_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                      epoch_age <= AGE_STALE;
    else if (taken)                                  epoch_age <= names_taken ? '0 : age;
    else if (message_valid && message_epoch == epoch) epoch_age <= '0;
    else if (epoch_age != AGE_STALE)                 epoch_age <= epoch_age + 1'b1;
  end

  // nothing moves in the store until the first cycle out of reset
  logic active;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) active <= 1'b0;
    else        active <= 1'b1;

  // sender decisions, taken between blocks
  mode_t      mode;
  logic [11:0] block_count;
  logic       in_slot;
  logic       new_epoch;
  logic       stale;
  logic       expired;
  logic       has_credit;
  logic       orphan;
  logic       start;
  logic [9:0] head;
  logic [5:0] outstanding;

  assign outstanding = block_count[5:0] - latest_freed;

  // Credit, freshness and the epoch compare are registered to keep them off
  // the word path. In the cycle after a message they would still describe
  // the message before it, next to that message's own bits, so they are held
  // low for that cycle and nothing that reads them is decided in it. That is
  // the same as every message arriving a cycle later. expired and new_epoch
  // are also low in the cycle after an epoch is taken, because they were
  // computed against the old epoch. A block never starts in the cycle after
  // the count moves (the CRC word), so has_credit is never older than the
  // count it compares.
  logic message_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_credit   <= 1'b0;
      stale        <= 1'b1;
      expired      <= 1'b1;
      new_epoch    <= 1'b0;
      message_seen <= 1'b0;
    end else begin
      has_credit   <= latest_epoch == epoch && outstanding < 6'(CAPACITY) && !message_valid;
      stale        <= age == AGE_STALE;
      expired      <= epoch_age == AGE_STALE && !taken && !message_valid;
      new_epoch    <= have_message && latest_epoch != epoch && !latest_train && !taken && !message_valid;
      message_seen <= message_valid;
    end
  end

  // Pops are registered on their way to the store, and the head descriptor
  // and fill flag on their way back, so they are stale for two cycles after
  // a pop is decided. Nothing is decided in those cycles (settled low).
  logic pop;
  logic popped;
  logic settled;
  logic avail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= '0;
      avail     <= 1'b0;
      store_pop <= 1'b0;
      popped    <= 1'b0;
    end else begin
      head      <= store_descriptor;
      avail     <= store_avail;
      store_pop <= pop;
      popped    <= store_pop;
    end
  end

  assign settled = !store_pop && !popped;

  assign orphan      = active && settled && avail && !in_slot && !head[9];

  // The kind of the word in tx_word says what is loaded next. Decisions are
  // taken while it is an idle, training or CRC word.
  kind_t       kind;
  logic [7:0]  loaded;
  logic [7:0]  upcoming;
  logic        blank;
  logic [31:0] next_payload;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        in_block;
  logic        abort;
  logic        decide;
  logic        last_payload;
  logic        cut;
  logic        cut_pending;
  logic        skipping;
  logic [6:0]  read_index;
  logic        primed;

  assign in_block     = kind == HEADER || kind == PAYLOAD;
  assign abort        = in_block && (latest_train || !store_run);
  assign decide       = !in_block || abort;
  assign last_payload = kind == PAYLOAD && loaded == 8'd255;

  assign start = active && (kind == IDLE || kind == TRAIN) && mode == RUN && !new_epoch && !expired &&
                 !latest_train && has_credit && avail && settled && !orphan && primed;

  // The CRC runs one 64-bit store word at a time in two registered steps:
  // the data term of a word is taken from a copy of ram_data, and the state
  // is advanced on the odd cycles. The last step goes straight into the CRC
  // word, so the block still ends without a gap.
  logic [63:0] pair_data;
  logic [31:0] crc_header;
  logic [31:0] pair_term;
  logic [31:0] pair_term_q;
  logic        pair_used_q;
  logic        pair_step;

  for (genvar j = 0; j < 32; j++) begin : g_crc
    assign crc_header[j] = ^({32'd0, tx_word, 32'hFFFF_FFFF} & CRC_WORD[96*j +: 96]);
    assign pair_term[j]  = ^({pair_data, 32'd0} & CRC_PAIR[96*j +: 96]);
    assign crc_next[j]   = ^({64'd0, crc} & CRC_PAIR[96*j +: 96]) ^ (pair_used_q & pair_term_q[j]);
  end

  // pair_data holds store word loaded/2 while a payload word is in tx_word
  assign pair_step = kind == PAYLOAD && loaded[0];

  always_ff @(posedge clk) begin
    pair_data   <= ram_data;
    pair_term_q <= pair_term;
    pair_used_q <= loaded[7:1] <= head[7:1];
  end
  assign pop = (!in_block && orphan) || (last_payload && !abort);

  // Payload words come from the store 64 bits at a time, low half first, two
  // cycles after their address. Between blocks word 0 of the head is read, so
  // a block can start once that read was taken with the head already in the
  // store (primed). Words past the used count go out as zero.
  assign read_index   = kind == HEADER ? 7'd1 : in_block ? 7'((loaded + 8'd3) >> 1) : 7'd0;
  assign ram_address  = {store_slot, read_index};
  assign next_payload = blank ? 32'd0 : upcoming[0] ? ram_data[63:32] : ram_data[31:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) primed <= 1'b0;
    else        primed <= !in_block && store_avail && !store_pop;

  // A slot is cut by a store restart, or by a new or expired epoch between
  // its blocks. A run of orphans with no cut before it is reported once.
  assign taken = !in_block && (mode == NOTE ? have_message :
                               new_epoch && (mode == RUN || !stale));

  assign cut = in_slot && (!store_run || (!in_block && mode == RUN && (new_epoch || expired)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= NOTE;
      epoch       <= '0;
      block_count <= '0;
      in_slot     <= 1'b0;
      cut_pending <= 1'b0;
      skipping    <= 1'b0;
      slot_cut    <= 1'b0;
      block_sent  <= 1'b0;
      kind        <= IDLE;
      loaded      <= '0;
      upcoming    <= '0;
      blank       <= 1'b0;
      crc         <= '0;
      tx_word     <= {IDLE_TAG, 24'd0};
    end else begin
      slot_cut   <= 1'b0;
      block_sent <= last_payload && !abort;
      if (kind == HEADER) crc <= crc_header;
      else if (pair_step) crc <= crc_next;

      // A store restart in mid-block leaves the far end with a broken block,
      // which it takes as a fault. Waiting for its new epoch keeps the next
      // slot from being cut by that epoch change.
      if (in_block && !store_run) begin
        block_count <= '0;
        if (mode != NOTE) mode <= RESYNC;
      end else if (!in_block) begin
        case (mode)
          NOTE:
            if (have_message) begin
              epoch <= latest_epoch;
              mode  <= RESYNC;
            end
          RESYNC:
            if (new_epoch && !stale) begin
              epoch       <= latest_epoch;
              block_count <= '0;
              mode        <= RUN;
            end
          default:
            if (new_epoch) begin
              epoch       <= latest_epoch;
              block_count <= '0;
            end else if (expired) begin
              block_count <= '0;
              mode        <= RESYNC;
            end
        endcase
      end

      // slot tracking and drop report
      if (cut) begin
        in_slot     <= 1'b0;
        cut_pending <= 1'b1;
        slot_cut    <= 1'b1;
      end else if (!in_block && orphan) begin
        skipping <= 1'b1;
        if (!skipping && !cut_pending) slot_cut <= 1'b1;
      end else if (start && head[9]) begin
        in_slot     <= 1'b1;
        skipping    <= 1'b0;
        cut_pending <= 1'b0;
        if (in_slot) slot_cut <= 1'b1;
      end else if (last_payload && !abort && head[8]) begin
        in_slot <= 1'b0;
      end

      // next link word
      // The payload counters are cleared in every decision cycle, not only
      // when a block starts, to keep the start decision off their enables.
      if (decide) begin
        upcoming <= '0;
        blank    <= 1'b0;
        if (start) begin
          kind    <= HEADER;
          tx_word <= {epoch, block_count, head[9:8], 6'd0, head[7:0]};
        end else if (have_message && latest_train) begin
          kind    <= TRAIN;
          tx_word <= TRAINING_WORD;
        end else begin
          // The request is held back once the far end asks for training or
          // names a new epoch, because the far end has then taken it, and
          // one more seen after that would cost it a second epoch. new_epoch
          // is low in the cycle after a message, so that cycle is left out.
          kind    <= IDLE;
          tx_word <= {IDLE_TAG, 23'd0, mode == RESYNC && !latest_train && !new_epoch && !message_seen};
        end
      end else if (last_payload) begin
        kind        <= CHECK;
        tx_word     <= ~crc_next;
        block_count <= block_count + 12'd1;
      end else begin
        kind     <= PAYLOAD;
        loaded   <= upcoming;
        upcoming <= upcoming + 8'd1;
        blank    <= blank || upcoming == head[7:0];
        tx_word  <= next_payload;
      end
    end
  end

  always_comb begin
    case (kind)
      HEADER:          tx_frame = FRAME_HEADER;
      PAYLOAD, CHECK:  tx_frame = FRAME_PAYLOAD;
      TRAIN:           tx_frame = FRAME_TRAINING;
      default:         tx_frame = FRAME_IDLE;
    endcase
  end

  assign resync_asked = mode == RESYNC;

  // Running and training go to core_clk synchronizers, so they leave from
  // flops rather than as decodes that can glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      training <= 1'b0;
    end else begin
      running  <= mode == RUN;
      training <= kind == TRAIN;
    end
  end

endmodule
