// Block check on link_rx_clk: frame patterns, CRC, epoch and sequence
//
// Each block is written into the block store as it arrives and committed
// only when its CRC word matches, the link side is open, the block belongs
// to the epoch of the last restart and its sequence number is the next one
// expected. A restart from the core side aborts any block in progress and
// closes the link side until the core opens it again, and the rest of the
// aborted block is skipped up to the next word that is not payload. A training
// word ends a block without a check, because the far end sends that block
// again after training. A fault closes the link side too, and each kind of
// fault flips its own toggle towards the core.
module ingress_deframe
  import crc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        aligned_in,
  input  logic [63:0] data_in,
  input  logic [3:0]  frame_in,
  output logic        frame_error,
  output logic        train_word,

  input  logic        token_sync,
  input  logic [3:0]  epoch_sync,
  input  logic        open_sync,
  output logic        token_ack,
  output logic        open,
  output logic        running,

  input  logic        wr_space,
  input  logic        wr_run,
  output logic        wr_word_en,
  output logic [5:0]  wr_word_addr,
  output logic [63:0] wr_word_data,
  output logic        wr_commit,
  output logic [29:0] wr_desc,

  output logic        crc_toggle,
  output logic        frame_toggle,
  output logic        gap_toggle,
  output logic        overflow_toggle,
  output logic        resync_toggle
);

  localparam logic [3:0] PAT_HEADER  = 4'b1110;
  localparam logic [3:0] PAT_PAYLOAD = 4'b1010;
  localparam logic [3:0] PAT_IDLE    = 4'b1100;
  localparam logic [3:0] PAT_TRAIN   = 4'b1000;

  // input stage, words classified on the way in
  logic        aligned;
  logic [63:0] data;
  logic        is_header, is_payload, is_idle, is_train, upper_zero;
  logic        legal_in_block, legal_between, legal_skipping;
  logic [31:0] data_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      data       <= '0;
      is_header  <= 1'b0;
      is_payload <= 1'b0;
      is_idle    <= 1'b0;
      is_train   <= 1'b0;
      upper_zero <= 1'b0;
      data_part  <= '0;

      legal_in_block <= 1'b0;
      legal_between  <= 1'b0;
      legal_skipping <= 1'b0;
    end else begin
      aligned    <= aligned_in;
      data       <= data_in;
      is_header  <= frame_in == PAT_HEADER;
      is_payload <= frame_in == PAT_PAYLOAD;
      is_idle    <= frame_in == PAT_IDLE;
      is_train   <= frame_in == PAT_TRAIN;
      upper_zero <= data_in[63:32] == '0;
      data_part  <= crc32_data_part(data_in);

      legal_in_block <= frame_in == PAT_PAYLOAD || frame_in == PAT_TRAIN;
      legal_between  <= frame_in == PAT_HEADER || frame_in == PAT_IDLE || frame_in == PAT_TRAIN;
      legal_skipping <= frame_in == PAT_HEADER || frame_in == PAT_PAYLOAD || frame_in == PAT_IDLE ||
                        frame_in == PAT_TRAIN;
    end
  end

  // block state and header fields
  logic         in_block, skipping, room;
  logic [6:0]   count;
  logic [31:0]  crc, crc_next;
  logic [63:10] header;
  logic [3:0]   epoch, hdr_epoch;
  logic [15:0]  expect_seq, hdr_seq, hdr_slot;
  logic [9:0]   hdr_index;
  logic         blocked;

  assign hdr_epoch = header[55:52];
  assign hdr_seq   = header[51:36];
  assign hdr_slot  = header[35:20];
  assign hdr_index = header[19:10];

  // the data half of the CRC step is taken in the input stage
  assign crc_next = (in_block ? crc32_state_part(crc) : crc32_state_part('1)) ^ data_part;

  // word checks
  logic crc_word, pattern_bad;

  assign crc_word    = in_block && count == 7'd64;
  assign pattern_bad = aligned && !(in_block ? legal_in_block : skipping ? legal_skipping : legal_between);
  assign frame_error = pattern_bad;

  // Restart and open from the core side. The epoch is taken two cycles after
  // the token so that all synchronized bits have settled, and an open is
  // taken only while no restart is in progress, because the open level can
  // lag the token that cancels it by a cycle. Out of our own reset we take
  // no restart until the core has withdrawn its opening, because our reset
  // token can match the core's by chance while an old opening still stands.
  logic       need_learn, restart, open_now, abort;
  logic [1:0] learn_wait;

  assign restart  = (need_learn ? !open_sync : token_sync != token_ack) && learn_wait == 2'd2;
  assign open_now = open_sync && !open && !need_learn && token_sync == token_ack && learn_wait == 2'd0;

  // a restart that leaves payload words of a block still to come
  assign abort = restart && aligned && (in_block ? is_payload && !crc_word : is_header);

  // The commit decision is taken in the cycle after the CRC word, from
  // what the CRC word cycle registered, because a new header may already
  // replace the old one in that cycle.
  logic        seq_ok, checked, crc_ok, eligible, room_at_check, seq_at_check;
  logic        ran, ran_at_check;
  logic        accept, commit;
  logic [29:0] desc;

  assign accept = checked && crc_ok && eligible && !restart;
  assign commit = accept && room_at_check && seq_at_check;

  // store writes
  assign wr_word_en   = aligned && in_block && is_payload && !crc_word && room;
  assign wr_word_addr = count[5:0];
  assign wr_word_data = data;
  assign wr_commit    = commit;
  assign wr_desc      = desc;

  logic [5:0] resync_holdoff;
  logic       frame_reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block        <= 1'b0;
      skipping        <= 1'b0;
      train_word      <= 1'b0;
      room            <= 1'b0;
      ran             <= 1'b0;
      count           <= '0;
      crc             <= '1;
      header          <= '0;
      epoch           <= '0;
      expect_seq      <= '0;
      seq_ok          <= 1'b0;
      need_learn      <= 1'b1;
      learn_wait      <= '0;
      token_ack       <= 1'b0;
      open            <= 1'b0;
      blocked         <= 1'b1;
      running         <= 1'b0;
      checked         <= 1'b0;
      crc_ok          <= 1'b0;
      eligible        <= 1'b0;
      room_at_check   <= 1'b0;
      ran_at_check    <= 1'b0;
      seq_at_check    <= 1'b0;
      desc            <= '0;
      resync_holdoff  <= '0;
      frame_reported  <= 1'b0;
      crc_toggle      <= 1'b0;
      frame_toggle    <= 1'b0;
      gap_toggle      <= 1'b0;
      overflow_toggle <= 1'b0;
      resync_toggle   <= 1'b0;
    end else begin
      // Running stays low until the first restart, so the core side sees
      // our reset even when it was too short to sample.
      running <= !need_learn;

      // The sequence compare is registered. The expected value changes only
      // at a commit or a restart, and a restart aborts the block, so the next
      // CRC word is always more than a block away from either.
      seq_ok <= hdr_seq == expect_seq;

      // blocks
      if (!aligned || pattern_bad) begin
        in_block <= 1'b0;
      end else if (!in_block && is_header) begin
        in_block <= 1'b1;
        room     <= wr_space;
        ran      <= wr_run;
        count    <= '0;
        header   <= data[63:10];
        crc      <= crc_next;
      end else if (in_block && is_train) begin
        in_block <= 1'b0;
      end else if (in_block && !crc_word) begin
        count <= count + 1'b1;
        crc   <= crc_next;
      end else if (crc_word) begin
        in_block <= 1'b0;
      end

      // rest of an aborted block
      if (!aligned || !is_payload) skipping <= 1'b0;
      if (abort)                   skipping <= 1'b1;

      train_word <= aligned && is_train;

      // A restart in the CRC word cycle aborts the block as at any other
      // word, so the block is neither committed nor counted as a CRC error.
      checked       <= crc_word && aligned && is_payload && !restart;
      crc_ok        <= data[31:0] == ~crc && upper_zero && header[63:56] == 8'hB5;
      eligible      <= open && !blocked && !restart && hdr_epoch == epoch;
      room_at_check <= room;
      ran_at_check  <= ran;
      seq_at_check  <= seq_ok;
      desc          <= {hdr_epoch, hdr_slot, hdr_index};

      if (checked && !crc_ok) begin
        crc_toggle <= !crc_toggle;
        blocked    <= 1'b1;
      end else if (accept && !room_at_check) begin
        // A store held in reset by the core side has no room either, but
        // that is a reset, not an overflow, so only the block is refused.
        if (ran_at_check) overflow_toggle <= !overflow_toggle;
        blocked <= 1'b1;
      end else if (accept && !seq_at_check) begin
        gap_toggle <= !gap_toggle;
        blocked    <= 1'b1;
      end

      if (commit) expect_seq <= expect_seq + 1'b1;

      // restart closes and aborts the block in progress, open reopens
      if (need_learn && open_sync) begin
        learn_wait <= '0;
      end else if (need_learn || token_sync != token_ack) begin
        learn_wait <= learn_wait + 1'b1;
      end
      if (restart) begin
        learn_wait <= '0;
        need_learn <= 1'b0;
        token_ack  <= token_sync;
        epoch      <= epoch_sync;
        expect_seq <= '0;
        open       <= 1'b0;
        blocked    <= 1'b0;
        in_block   <= 1'b0;
      end else if (open_now) begin
        open <= 1'b1;
      end

      // one frame error event per aligned period, because the pattern
      // stays bad for a few words until the aligned state has cleared
      if (!aligned) frame_reported <= 1'b0;
      if (pattern_bad) begin
        blocked <= 1'b1;
        if (!frame_reported) begin
          frame_toggle   <= !frame_toggle;
          frame_reported <= 1'b1;
        end
      end

      // resync requests arrive in every idle word, so pass one per 64 cycles
      if (resync_holdoff != 0) resync_holdoff <= resync_holdoff + 1'b1;
      if (aligned && !in_block && is_idle && data[63:56] == 8'h1D && data[0] && resync_holdoff == 0) begin
        resync_toggle  <= !resync_toggle;
        resync_holdoff <= 6'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // Credit is meant to keep the store from ever filling, so a block that
  // finds it full stops the simulation even though the design survives it.
  // A store held in reset by the core side is no overflow.
  logic full, full_at_check;

  always @(posedge clk) begin
    if (!in_block && is_header) full <= wr_run && !wr_space;
    full_at_check <= full;
    if (rst_n && accept && !room_at_check && full_at_check)
      $error("ingress_deframe: block %0d of epoch %0d arrived with the store full",
             expect_seq, hdr_epoch);
  end
`endif

endmodule
