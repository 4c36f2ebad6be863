// Delay-domain threshold engine for two layers
//
// The beams of both layers are written into a double-buffered corner turn, and
// each of the group's 64 vectors (48 pilots and 16 zeros) goes through the IFFT.
// Tap powers give every vector's power and noise-window sum for noise_select,
// while the taps wait in a double-buffered tap buffer. When the group's
// threshold, beam masks and tap window return, the 16 selected vectors are
// cleaned and transformed back, and points 0 to 47 leave on the dd stream of
// their layer. The same pass sums three moments of the kept taps inside the
// window for each vector, and spread_unit turns them into its delay-spread
// figure on the spread stream.

// Status outputs that a unit does not need are left open.
/* verilator lint_off PINCONNECTEMPTY */
module delay_engine
  import chest_pkg::*;
  import de_pkg::*;
#(
  parameter bit ENGINE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   phase_en,

  input  logic [1:0]             bx_valid,
  output logic [1:0]             bx_ready,
  input  logic [1:0][2*INT_W-1:0] bx_data,
  input  logic [1:0][4:0]        bx_beam,
  input  logic [1:0][5:0]        bx_pilot,
  input  logic [1:0][3:0]        bx_group,
  input  logic [1:0][15:0]       bx_slot,
  input  logic [1:0]             bx_drop,
  input  logic [1:0]             bx_last,

  output logic                   vec_valid,
  input  logic                   vec_ready,
  output logic [1:0]             vec_layer,
  output logic [4:0]             vec_beam,
  output logic [3:0]             vec_group,
  output logic [SUM_W-1:0]       vec_power,
  output logic [SUM_W-1:0]       vec_window,
  output logic [15:0]            vec_slot,
  output logic                   vec_drop,
  output logic                   vec_last,

  input  logic                   thr_valid,
  output logic                   thr_ready,
  input  logic [3:0]             thr_group,
  input  logic [PWR_W-1:0]       thr_threshold,
  input  logic [1:0][N_BEAM-1:0] thr_mask,
  input  logic [13:0]            thr_window,

  output logic [1:0]             dd_valid,
  input  logic [1:0]             dd_ready,
  output logic [1:0][2*INT_W-1:0] dd_data,
  output logic [1:0][2:0]        dd_rank,
  output logic [1:0][5:0]        dd_pilot,
  output logic [1:0][3:0]        dd_group,
  output logic [1:0][15:0]       dd_slot,
  output logic [1:0]             dd_drop,
  output logic [1:0]             dd_last,

  output logic                   spread_valid,
  output logic [1:0]             spread_layer,
  output logic [2:0]             spread_rank,
  output logic [3:0]             spread_group,
  output logic [15:0]            spread_slot,
  output logic [SPREAD_W-1:0]    spread_figure,

  output logic [5:0]             ifft_sat_events,
  output logic [5:0]             back_sat_events,
  output logic [15:0]            loop_worst
);

  localparam int LOOP_LIMIT = 2048;
  localparam int CT_DEPTH = 2 * N_BEAM * PILOTS_PER_GROUP;
  localparam int CT_AW = $clog2(CT_DEPTH);
  localparam int WORD_W = 2 * INT_W;
  localparam int SQUARE_W = 2 * INT_W;

  if (PILOTS_PER_GROUP != 48) begin : g_pilots_check
    $error("delay_engine: vector_base assumes 48 pilots a group");
  end

  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [4:0] beam;
    logic [5:0] pilot;
    logic [3:0] group;
    logic [15:0] slot;
    logic drop;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [2:0] rank;
    logic [5:0] pilot;
    logic [3:0] group;
    logic [15:0] slot;
    logic drop;
    logic last;
  } dd_t;

  typedef struct packed {
    logic [3:0] group;
    logic [15:0] slot;
    logic drop;
  } meta_t;

  typedef struct packed {
    logic bank;
    meta_t meta;
    logic [5:0] vector;
  } ifft_tag_t;

  typedef struct packed {
    logic layer;
    logic [2:0] rank;
    logic final_vector;
    meta_t meta;
  } back_tag_t;

  // power of one tap, with its saturation flag on top
  function automatic logic [PWR_W:0] tap_power(input logic [SQUARE_W-1:0] square_i,
                                               input logic [SQUARE_W-1:0] square_q);
    logic [SQUARE_W+1:0] total;
    total = ((SQUARE_W+2)'(square_i) + (SQUARE_W+2)'(square_q) + (1 << (PWR_SHIFT - 1)))
            >> PWR_SHIFT;
    if (total > (SQUARE_W+2)'({PWR_W{1'b1}})) return {1'b1, {PWR_W{1'b1}}};
    return {1'b0, PWR_W'(total)};
  endfunction

  // Squares of the tap offsets. A table takes half the LUTs of an adder tree,
  // and a plain product would take a MULT18X18D.
  function automatic logic [N_TAP*12-1:0] make_squares();
    logic [N_TAP*12-1:0] table_bits;
    for (int d = 0; d < N_TAP; d++) table_bits[d*12 +: 12] = 12'(d * d);
    return table_bits;
  endfunction

  localparam logic [N_TAP*12-1:0] SQUARES = make_squares();

  // Start of a vector in a corner-turn bank. We write 48 as 32 + 16 because
  // yosys would spend a MULT18X18D on the constant product.
  function automatic logic [CT_AW-1:0] vector_base(input logic [4:0] beam);
    return (CT_AW'(beam) << 5) + (CT_AW'(beam) << 4);
  endfunction

  // Unit enable
  //
  // The enable is registered from the room left in the output FIFOs, and each
  // FIFO keeps one place for the write that can land in the cycle after the
  // enable falls. Three copies split the fan-out between the corner-turn
  // writers, the IFFT side and the transform back.
  logic vec_room;
  logic [1:0] dd_room;
  logic enable_next;
  logic en_write, en_ifft, en_back;
  logic clk_write, clk_ifft, clk_back;

  assign enable_next = vec_room && dd_room[0] && dd_room[1];

  // keep on the process stops yosys from merging the copies
  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) en_write <= 1'b0;
    else en_write <= enable_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) en_ifft <= 1'b0;
    else en_ifft <= enable_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) en_back <= 1'b0;
    else en_back <= enable_next;

  chest_clkgate u_gate_write (.clk, .en(en_write), .test_en(1'b0), .gclk(clk_write));
  chest_clkgate u_gate_ifft (.clk, .en(en_ifft), .test_en(1'b0), .gclk(clk_ifft));
  chest_clkgate u_gate_back (.clk, .en(en_back), .test_en(1'b0), .gclk(clk_back));

  // Corner turn writers
  logic [1:0] beat_valid, beat_take;
  logic [1:0] write_bank, write_first;
  logic [1:0][1:0] ct_full;
  logic [3:0] ct_group [2][2];
  logic [15:0] ct_slot [2][2];
  logic ct_drop [2][2];
  logic [1:0] read_done;
  logic read_bank;
  logic [WORD_W-1:0] ct_rdata [2];
  logic ct_ren_n;
  logic [CT_AW-1:0] ct_raddr;

  for (genvar l = 0; l < 2; l++) begin : g_layer_in
    logic [CT_AW-1:0] waddr;
    beat_t beat;

    de_fifo #(.WIDTH($bits(beat_t)), .DEPTH(2)) u_bx_fifo (
      .clk, .rst_n,
      .push(bx_valid[l] && bx_ready[l]),
      .push_data({bx_data[l], bx_beam[l], bx_pilot[l], bx_group[l], bx_slot[l], bx_drop[l],
                  bx_last[l]}),
      .pop(beat_take[l]),
      .head_valid(beat_valid[l]),
      .head_data(beat),
      .room(bx_ready[l]),
      .room_next()
    );

    assign beat_take[l] = en_write && beat_valid[l] && !ct_full[l][write_bank[l]];
    assign waddr = (write_bank[l] ? CT_AW'(CT_DEPTH / 2) : '0)
                   + vector_base(beat.beam) + CT_AW'(beat.pilot);

    chest_ram_1r1w #(.DEPTH(CT_DEPTH), .WIDTH(WORD_W)) u_corner (
      .clk(clk_write),
      .wen_n(!beat_take[l]),
      .waddr,
      .wdata(beat.data),
      .ren_n(ct_ren_n),
      .raddr(ct_raddr),
      .rdata(ct_rdata[l])
    );

    always_ff @(posedge clk_write or negedge rst_n)
      if (!rst_n) begin
        write_bank[l] <= 1'b0;
        write_first[l] <= 1'b1;
        ct_full[l] <= '0;
      end else if (en_write) begin
        if (beat_take[l]) begin
          write_first[l] <= beat.last;
          if (beat.last) begin
            ct_full[l][write_bank[l]] <= 1'b1;
            write_bank[l] <= !write_bank[l];
          end
        end
        if (read_done[l]) ct_full[l][read_bank] <= 1'b0;
      end

    always_ff @(posedge clk_write)
      if (beat_take[l]) begin
        ct_group[l][write_bank[l]] <= beat.group;
        ct_slot[l][write_bank[l]] <= beat.slot;
        ct_drop[l][write_bank[l]] <= beat.drop || (!write_first[l] && ct_drop[l][write_bank[l]]);
      end
  end

  // Corner turn reader, 48 pilots and 16 zeros per vector
  localparam logic [1:0] TAP_FREE = 2'd0;
  localparam logic [1:0] TAP_FILLING = 2'd1;
  localparam logic [1:0] TAP_FULL = 2'd2;

  logic [1:0][1:0] tap_state;
  logic tap_fill_bank, read_tap_bank;
  logic reading, read_start;
  logic [5:0] read_vector, read_point;
  meta_t read_meta;
  logic feed_valid, feed_zero, feed_layer;
  ifft_tag_t feed_tag;
  logic word_valid, word_zero, word_layer;
  ifft_tag_t word_tag;
  logic [WORD_W-1:0] ct_word [2];
  logic ifft_in_valid;
  logic [WORD_W-1:0] ifft_in_data;
  ifft_tag_t ifft_in_tag;
  logic back_done;
  logic back_bank;

  assign read_start = !reading && ct_full[0][read_bank] && ct_full[1][read_bank]
                      && tap_state[tap_fill_bank] == TAP_FREE;
  assign ct_ren_n = !(en_ifft && reading && read_point < 6'(PILOTS_PER_GROUP));
  assign ct_raddr = (read_bank ? CT_AW'(CT_DEPTH / 2) : '0)
                    + vector_base(read_vector[4:0]) + CT_AW'(read_point);
  assign read_done = {2{en_ifft && reading && read_vector == 6'd63 && read_point == 6'd63}};

  always_ff @(posedge clk_ifft or negedge rst_n)
    if (!rst_n) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      read_vector <= '0;
      read_point <= '0;
      feed_valid <= 1'b0;
      word_valid <= 1'b0;
      ifft_in_valid <= 1'b0;
    end else if (en_ifft) begin
      feed_valid <= reading;
      word_valid <= feed_valid;
      ifft_in_valid <= word_valid;
      if (read_start) reading <= 1'b1;
      if (reading) begin
        read_point <= read_point + 1'b1;
        if (read_point == 6'd63) read_vector <= read_vector + 1'b1;
        if (read_done[0]) begin
          reading <= 1'b0;
          read_bank <= !read_bank;
        end
      end
    end

  always_ff @(posedge clk_ifft)
    if (en_ifft) begin
      if (read_start) begin
        read_tap_bank <= tap_fill_bank;
        read_meta <= {ct_group[0][read_bank], ct_slot[0][read_bank],
                      ct_drop[0][read_bank] || ct_drop[1][read_bank]};
      end
      feed_zero <= read_point >= 6'(PILOTS_PER_GROUP);
      feed_layer <= read_vector[5];
      feed_tag <= {read_tap_bank, read_meta, read_vector};

      // The EBR clock-to-out and the tile mux of the wrapper are long, so
      // each layer's read data gets its own register ahead of the layer mux.
      ct_word[0] <= ct_rdata[0];
      ct_word[1] <= ct_rdata[1];
      word_zero <= feed_zero;
      word_layer <= feed_layer;
      word_tag <= feed_tag;

      ifft_in_data <= word_zero ? '0 : ct_word[word_layer];
      ifft_in_tag <= word_tag;
    end

  // IFFT
  logic tap_valid;
  logic [WORD_W-1:0] tap_data;
  logic [5:0] tap_index;
  ifft_tag_t tap_tag;
  logic [5:0] ifft_events;
  logic [5:0] tap_count;
  logic group_out;

  chest_fft #(.N(N_TAP), .INVERSE(1'b1), .SHIFT(IFFT_SHIFT), .TAG_W($bits(ifft_tag_t))) u_ifft (
    .clk(clk_ifft), .rst_n,
    .en(en_ifft),
    .drain(1'b1),
    .in_valid(ifft_in_valid),
    .in_data(ifft_in_data),
    .in_tag(ifft_in_tag),
    .out_valid(tap_valid),
    .out_data(tap_data),
    .out_index(tap_index),
    .out_tag(tap_tag),
    .busy(),
    .sat_events(ifft_events)
  );

  // the last tap of a group leaves the IFFT
  assign group_out = en_ifft && tap_valid && tap_tag.vector == 6'd63 && tap_count == 6'd63;

  // Tap buffer, 4,096 taps a bank
  logic [WORD_W-1:0] tap_rdata;
  logic tap_ren_n;
  logic [12:0] tap_raddr;
  meta_t tap_meta [2];

  chest_ram_1r1w #(.DEPTH(2 * N_BEAM * 2 * N_TAP), .WIDTH(WORD_W)) u_taps (
    .clk(clk_ifft),
    .wen_n(!(en_ifft && tap_valid)),
    .waddr({tap_tag.bank, tap_tag.vector, tap_index}),
    .wdata(tap_data),
    .ren_n(tap_ren_n),
    .raddr(tap_raddr),
    .rdata(tap_rdata)
  );

  always_ff @(posedge clk_ifft or negedge rst_n)
    if (!rst_n) begin
      tap_state <= '0;
      tap_fill_bank <= 1'b0;
      tap_count <= '0;
    end else if (en_ifft) begin
      if (tap_valid) tap_count <= tap_count + 1'b1;
      if (read_start) begin
        tap_state[tap_fill_bank] <= TAP_FILLING;
        tap_fill_bank <= !tap_fill_bank;
      end
      if (group_out) tap_state[tap_tag.bank] <= TAP_FULL;
      if (back_done) tap_state[back_bank] <= TAP_FREE;
    end

  always_ff @(posedge clk_ifft)
    if (group_out) tap_meta[tap_tag.bank] <= tap_tag.meta;

  // Tap power and vector sums
  logic power_valid1, power_valid2;
  logic [SQUARE_W-1:0] square_i, square_q;
  logic [5:0] power_index1, power_index2;
  logic [5:0] power_vector1, power_vector2;
  meta_t power_meta1, power_meta2;
  logic [PWR_W:0] power_flagged;
  logic [PWR_W-1:0] power;
  logic power_sat;
  logic [SUM_W-1:0] power_sum, window_sum, power_total, window_total;
  logic in_window;
  vec_t vec_record;
  logic vec_push;
  logic [5:0] sum_count;

  assign power_flagged = tap_power(square_i, square_q);
  assign in_window = power_index2 >= 6'(NW_START) && power_index2 < 6'(NW_START + NW_LEN);
  assign power_total = power_sum + SUM_W'(power);
  assign window_total = window_sum + (in_window ? SUM_W'(power) : '0);
  assign vec_push = en_ifft && power_valid2 && sum_count == 6'd63;
  assign vec_record = {ENGINE, power_vector2, power_meta2.group, power_total, window_total,
                       power_meta2.slot, power_meta2.drop, power_vector2 == 6'd63};

  always_ff @(posedge clk_ifft) begin
    if (en_ifft) begin
      square_i <= SQUARE_W'($signed(tap_data[INT_W-1:0]) * $signed(tap_data[INT_W-1:0]));
      square_q <= SQUARE_W'($signed(tap_data[WORD_W-1:INT_W]) * $signed(tap_data[WORD_W-1:INT_W]));
      power_index1 <= tap_index;
      power_vector1 <= tap_tag.vector;
      power_meta1 <= tap_tag.meta;
      power <= power_flagged[PWR_W-1:0];
      power_index2 <= power_index1;
      power_vector2 <= power_vector1;
      power_meta2 <= power_meta1;
    end
  end

  always_ff @(posedge clk_ifft or negedge rst_n)
    if (!rst_n) begin
      power_valid1 <= 1'b0;
      power_valid2 <= 1'b0;
      power_sat <= 1'b0;
      sum_count <= '0;
      power_sum <= '0;
      window_sum <= '0;
      ifft_sat_events <= '0;
    end else if (en_ifft) begin
      if (power_valid2) begin
        power_sum <= (sum_count == 6'd63) ? '0 : power_total;
        window_sum <= (sum_count == 6'd63) ? '0 : window_total;
      end
      power_valid1 <= tap_valid;
      power_valid2 <= power_valid1;
      power_sat <= power_valid1 && power_flagged[PWR_W];
      if (power_valid2) sum_count <= sum_count + 1'b1;
      ifft_sat_events <= ifft_events + 6'(power_sat);
    end else begin
      ifft_sat_events <= '0;
    end

  de_fifo #(.WIDTH($bits(vec_t)), .DEPTH(2)) u_vec_fifo (
    .clk, .rst_n,
    .push(vec_push),
    .push_data(vec_record),
    .pop(vec_ready && phase_en),
    .head_valid(vec_valid),
    .head_data({vec_layer, vec_beam, vec_group, vec_power, vec_window, vec_slot, vec_drop,
                vec_last}),
    .room(),
    .room_next(vec_room)
  );

  // Threshold and masks, taken on the noise_select phase
  thr_t thr_head;
  logic thr_head_valid, thr_pop;

  de_fifo #(.WIDTH($bits(thr_t)), .DEPTH(2)) u_thr_fifo (
    .clk, .rst_n,
    .push(thr_valid && thr_ready && phase_en),
    .push_data({thr_group, thr_window, thr_threshold, thr_mask}),
    .pop(thr_pop),
    .head_valid(thr_head_valid),
    .head_data(thr_head),
    .room(thr_ready),
    .room_next()
  );

  // Selected-vector search
  //
  // Both the incoming mask and the vectors left in a group go through the
  // same two register stages: the lowest set bit of each 8-bit slice, then
  // the lowest slice. A flat 64-bit priority search was about 24 LUTs deep.
  typedef struct packed {
    logic [7:0] any;
    logic [7:0][2:0] low;
    logic [7:0][7:0] slice;
    logic [7:0][7:0] cleared;
  } slices_t;

  typedef struct packed {
    logic any;
    logic [5:0] first;
    logic [2*N_BEAM-1:0] rest;
  } search_t;

  // Flat vectors inside, because Icarus takes no variable index into a
  // member of a packed struct.
  function automatic slices_t scan_slices(input logic [2*N_BEAM-1:0] mask);
    logic [7:0]  any;
    logic [23:0] low;
    logic [63:0] slice, cleared;
    for (int k = 0; k < 8; k++) begin
      slice[8*k +: 8] = mask[8*k +: 8];
      cleared[8*k +: 8] = mask[8*k +: 8] & (mask[8*k +: 8] - 8'd1);
      any[k] = mask[8*k +: 8] != '0;
      low[3*k +: 3] = '0;
      for (int b = 7; b >= 0; b--)
        if (mask[8*k + b]) low[3*k +: 3] = 3'(b);
    end
    return {any, low, slice, cleared};
  endfunction

  // Slices below the lowest busy one are empty, so the rest mask keeps every
  // slice that has a busy slice below it and clears one bit in the others.
  function automatic search_t pick_slice(input slices_t slices);
    logic [7:0]  any;
    logic [23:0] low;
    logic [63:0] slice, cleared, rest;
    logic [2:0]  index;
    logic        below;
    {any, low, slice, cleared} = slices;
    index = '0;
    for (int k = 7; k >= 0; k--)
      if (any[k]) index = 3'(k);
    below = 1'b0;
    for (int k = 0; k < 8; k++) begin
      rest[8*k +: 8] = below ? slice[8*k +: 8] : cleared[8*k +: 8];
      below = below || any[k];
    end
    return {any != '0, index, low[3*index +: 3], rest};
  endfunction

  // Transform back of the selected vectors
  logic back_active, back_start, back_advance;
  logic [2*N_BEAM-1:0] back_left;
  logic [5:0] back_vector, back_point;
  logic thr_scan_valid, thr_pick_valid, thr_scan_load, thr_pick_load, thr_take;
  slices_t thr_scan, left_scan;
  search_t thr_pick, left_pick;
  logic [3:0] thr_scan_group, thr_pick_group;
  logic [PWR_W-1:0] thr_scan_threshold, thr_pick_threshold;
  window_t thr_scan_window, thr_pick_window;
  logic [PWR_W-1:0] back_threshold;
  logic [6:0] back_length;
  logic back_mode;
  logic [5:0] back_offset, back_offset1, back_offset2, back_offset3, back_offset4;
  logic [11:0] back_offset_square;
  logic back_end1, back_end2, back_end3, back_end4;
  logic back_inside, back_cut;
  logic [1:0][2:0] back_rank;
  back_tag_t back_tag0, back_tag1, back_tag2, back_tag3, back_tag4, back_tag5;
  logic back_valid1, back_valid2, back_valid3, back_valid4, back_valid5;
  logic [WORD_W-1:0] back_data2, back_data3, back_data4, back_data5;
  logic [SQUARE_W-1:0] back_square_i, back_square_q;
  // The back side does not count saturations again.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PWR_W:0] back_power_flagged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PWR_W-1:0] back_power;
  logic [PWR_W:0] below_threshold;
  logic [5:0] back_pilot_count;
  logic [5:0] back_events;

  // A new threshold waits until the last compare of the previous group is
  // done, because back_threshold is shared by the whole pipeline.
  assign back_start = !back_active && thr_pick_valid && tap_state[back_bank] == TAP_FULL
                      && !(back_valid1 || back_valid2 || back_valid3 || back_valid4);
  assign back_advance = back_active && back_point == 6'd63;
  assign thr_take = en_back && back_start;
  assign back_done = en_back && ((back_start && !thr_pick.any)
                                 || (back_advance && !left_pick.any));
  assign tap_ren_n = !(en_back && back_active);
  assign tap_raddr = {back_bank, back_vector, back_point};
  assign back_power_flagged = tap_power(back_square_i, back_square_q);

  // the borrow maps onto one carry chain, a plain "<" does not
  assign below_threshold = {1'b0, back_power} - {1'b0, back_threshold};

  // threshold record, two stages behind the FIFO head
  assign thr_pick_load = !thr_pick_valid || thr_take;
  assign thr_scan_load = !thr_scan_valid || thr_pick_load;
  assign thr_pop = en_back && thr_scan_load;

  always_ff @(posedge clk_back or negedge rst_n)
    if (!rst_n) begin
      thr_scan_valid <= 1'b0;
      thr_pick_valid <= 1'b0;
    end else if (en_back) begin
      if (thr_scan_load) thr_scan_valid <= thr_head_valid;
      if (thr_pick_load) thr_pick_valid <= thr_scan_valid;
    end

  always_ff @(posedge clk_back)
    if (en_back) begin
      if (thr_scan_load) begin
        thr_scan <= scan_slices(thr_head.mask);
        thr_scan_group <= thr_head.group;
        thr_scan_threshold <= thr_head.threshold;
        thr_scan_window <= thr_head.window;
      end
      if (thr_pick_load) begin
        thr_pick <= pick_slice(thr_scan);
        thr_pick_group <= thr_scan_group;
        thr_pick_threshold <= thr_scan_threshold;
        thr_pick_window <= thr_scan_window;
      end

      // back_left changes once a vector, so its search has settled long
      // before the vector ends
      left_scan <= scan_slices(back_left);
      left_pick <= pick_slice(left_scan);
    end

  // Offset of the tap from the window start. It counts beside back_point and
  // wraps with it, so every vector starts again at (0 - start) mod 64.
  always_ff @(posedge clk_back)
    if (en_back) begin
      if (back_start) back_offset <= 6'd0 - thr_pick_window.start;
      else if (back_active) back_offset <= back_offset + 1'b1;
    end

  assign back_tag0 = {back_vector[5], back_rank[back_vector[5]],
                      back_vector[5] ? back_left[63:32] == '0 : back_left[31:0] == '0,
                      tap_meta[back_bank]};

  always_ff @(posedge clk_back or negedge rst_n)
    if (!rst_n) begin
      back_active <= 1'b0;
      back_bank <= 1'b0;
      back_left <= '0;
      back_vector <= '0;
      back_point <= '0;
      back_rank <= '0;
      back_valid1 <= 1'b0;
      back_valid2 <= 1'b0;
      back_valid3 <= 1'b0;
      back_valid4 <= 1'b0;
      back_valid5 <= 1'b0;
    end else if (en_back) begin
      back_valid1 <= back_active;
      back_valid2 <= back_valid1;
      back_valid3 <= back_valid2;
      back_valid4 <= back_valid3;
      back_valid5 <= back_valid4;
      if (back_active) back_point <= back_point + 1'b1;
      if (back_start && thr_pick.any) begin
        back_active <= 1'b1;
        back_rank <= '0;
        back_vector <= thr_pick.first;
        back_left <= thr_pick.rest;
      end
      if (back_advance && left_pick.any) begin
        back_vector <= left_pick.first;
        back_left <= left_pick.rest;
        back_rank[back_vector[5]] <= back_rank[back_vector[5]] + 1'b1;
      end
      if (back_done) begin
        back_active <= 1'b0;
        back_bank <= !back_bank;
      end
    end

  always_ff @(posedge clk_back)
    if (en_back) begin
      if (back_start) begin
        back_threshold <= thr_pick_threshold;
        back_length <= thr_pick_window.length;
        back_mode <= thr_pick_window.mode;
      end
      back_tag1 <= back_tag0;
      back_offset1 <= back_offset;
      back_end1 <= back_point == 6'd63;

      back_tag2 <= back_tag1;
      back_data2 <= tap_rdata;
      back_offset2 <= back_offset1;
      back_end2 <= back_end1;

      back_tag3 <= back_tag2;
      back_offset3 <= back_offset2;
      back_end3 <= back_end2;
      back_data3 <= back_data2;
      back_square_i <= SQUARE_W'($signed(back_data2[INT_W-1:0]) * $signed(back_data2[INT_W-1:0]));
      back_square_q <= SQUARE_W'($signed(back_data2[WORD_W-1:INT_W])
                                 * $signed(back_data2[WORD_W-1:INT_W]));

      back_tag4 <= back_tag3;
      back_data4 <= back_data3;
      back_power <= back_power_flagged[PWR_W-1:0];
      back_offset4 <= back_offset3;
      back_offset_square <= SQUARES[back_offset3*12 +: 12];
      back_end4 <= back_end3;
      back_inside <= {1'b0, back_offset3} < back_length;
      back_cut <= back_mode && {1'b0, back_offset3} >= back_length;

      back_tag5 <= back_tag4;
      back_data5 <= (below_threshold[PWR_W] || back_cut) ? '0 : back_data4;
    end

  // Moments of the kept taps inside the window
  //
  // The products with d and d squared take four MULT18X18D, which came out
  // cheaper than running sums over the tap order. A tap that is not kept
  // clears its product registers, and the sums restart after the last tap
  // of a vector, so both masks sit in the flip-flops' reset. A vector's sums
  // go into the figure queue in the cycle that adds its last tap, and the
  // queue has no ready, so the engine never waits on it.
  logic moment_valid, moment_end, moment_push;
  logic [PWR_W-1:0] moment_power;
  logic [PWR_W+5:0] moment_product1;
  logic [PWR_W+11:0] moment_product2;
  logic [MOMENT0_W-1:0] moment0, moment0_sum;
  logic [MOMENT1_W-1:0] moment1, moment1_sum;
  logic [MOMENT2_W-1:0] moment2, moment2_sum;
  logic moment_layer;
  logic [2:0] moment_rank;
  logic [3:0] moment_group;
  logic [15:0] moment_slot;

  assign moment0_sum = moment0 + MOMENT0_W'(moment_power);
  assign moment1_sum = moment1 + MOMENT1_W'(moment_product1);
  assign moment2_sum = moment2 + MOMENT2_W'(moment_product2);
  assign moment_push = en_back && moment_valid && moment_end;

  always_ff @(posedge clk_back)
    if (en_back) begin
      if (below_threshold[PWR_W] || !back_inside) begin
        moment_power <= '0;
        moment_product1 <= '0;
        moment_product2 <= '0;
      end else begin
        moment_power <= back_power;
        moment_product1 <= $bits(moment_product1)'(back_power)
                           * $bits(moment_product1)'(back_offset4);
        moment_product2 <= $bits(moment_product2)'(back_power)
                           * $bits(moment_product2)'(back_offset_square);
      end

      if (!moment_valid || moment_end) begin
        moment0 <= '0;
        moment1 <= '0;
        moment2 <= '0;
      end else begin
        moment0 <= moment0_sum;
        moment1 <= moment1_sum;
        moment2 <= moment2_sum;
      end

      if (back_valid4 && back_end4) begin
        moment_layer <= back_tag4.layer;
        moment_rank <= back_tag4.rank;
        moment_group <= back_tag4.meta.group;
        moment_slot <= back_tag4.meta.slot;
      end
    end

  always_ff @(posedge clk_back or negedge rst_n)
    if (!rst_n) begin
      moment_valid <= 1'b0;
      moment_end <= 1'b0;
    end else if (en_back) begin
      moment_valid <= back_valid4;
      moment_end <= back_end4;
    end

  // Figure queue and unit. The worst latency is read by testbenches only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] worst_spread;
  /* verilator lint_on UNUSEDSIGNAL */

  spread_unit u_spread (
    .clk, .rst_n,
    .push(moment_push),
    .push_m0(moment0_sum),
    .push_m1(moment1_sum),
    .push_m2(moment2_sum),
    .push_layer({ENGINE, moment_layer}),
    .push_rank(moment_rank),
    .push_group(moment_group),
    .push_slot(moment_slot),
    .spread_valid,
    .spread_layer,
    .spread_rank,
    .spread_group,
    .spread_slot,
    .spread_figure,
    .spread_worst(worst_spread)
  );

  logic out_valid;
  logic [WORD_W-1:0] out_data;
  logic [5:0] out_index;
  back_tag_t out_tag;
  logic keep_point;
  dd_t dd_record;

  chest_fft #(.N(N_TAP), .INVERSE(1'b0), .SHIFT(FFT_SHIFT), .TAG_W($bits(back_tag_t))) u_fft (
    .clk(clk_back), .rst_n,
    .en(en_back),
    .drain(1'b1),
    .in_valid(back_valid5),
    .in_data(back_data5),
    .in_tag(back_tag5),
    .out_valid,
    .out_data,
    .out_index,
    .out_tag,
    .busy(),
    .sat_events(back_events)
  );

  // reported once, in an enabled cycle, as on the IFFT side
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) back_sat_events <= '0;
    else back_sat_events <= en_back ? back_events : '0;

  assign keep_point = en_back && out_valid && out_index < 6'(PILOTS_PER_GROUP);
  assign dd_record = {out_data, out_tag.rank, out_index, out_tag.meta,
                      out_tag.final_vector && back_pilot_count == 6'(PILOTS_PER_GROUP - 1)};

  always_ff @(posedge clk_back or negedge rst_n)
    if (!rst_n) back_pilot_count <= '0;
    else if (keep_point)
      back_pilot_count <= (back_pilot_count == 6'(PILOTS_PER_GROUP - 1)) ? '0
                          : back_pilot_count + 1'b1;

  // Threshold loop figure
  //
  // Core cycles from the last tap of a group leaving the IFFT to the group's
  // threshold being taken, the worst since reset, sticking at 65,535. A loop
  // holds its tap bank until the threshold comes, so at most two are open and
  // they close in group order. Timer 0 holds the older loop.
  logic [1:0]       timer_open, timer_open_next;
  logic [1:0][15:0] timer_age, timer_age_next;
  logic             timer_close;

  assign timer_close = thr_valid && thr_ready && phase_en && timer_open[0];

  always_comb begin
    timer_open_next = timer_open;
    timer_age_next[0] = timer_age[0] + 16'(timer_age[0] != 16'hFFFF);
    timer_age_next[1] = timer_age[1] + 16'(timer_age[1] != 16'hFFFF);

    if (timer_close) begin
      timer_open_next = {1'b0, timer_open[1]};
      timer_age_next[0] = timer_age_next[1];
    end

    if (group_out) begin
      if (!timer_open_next[0]) begin
        timer_open_next[0] = 1'b1;
        timer_age_next[0] = 16'd1;
      end else begin
        timer_open_next[1] = 1'b1;
        timer_age_next[1] = 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timer_open <= '0;
      timer_age <= '0;
      loop_worst <= '0;
    end else begin
      timer_open <= timer_open_next;
      timer_age <= timer_age_next;
      if (timer_close && timer_age[0] > loop_worst) loop_worst <= timer_age[0];
    end

  dd_t dd_head [2];

  for (genvar l = 0; l < 2; l++) begin : g_layer_out
    // Icarus 13 rejects the genvar in these output connections, so we use a
    // localparam copy of it.
    localparam bit LOCAL_LAYER = 1'(l);

    de_fifo #(.WIDTH($bits(dd_t)), .DEPTH(4)) u_dd_fifo (
      .clk, .rst_n,
      .push(keep_point && out_tag.layer == LOCAL_LAYER),
      .push_data(dd_record),
      .pop(dd_ready[LOCAL_LAYER]),
      .head_valid(dd_valid[LOCAL_LAYER]),
      .head_data(dd_head[LOCAL_LAYER]),
      .room(),
      .room_next(dd_room[LOCAL_LAYER])
    );

    assign {dd_data[LOCAL_LAYER], dd_rank[LOCAL_LAYER], dd_pilot[LOCAL_LAYER],
            dd_group[LOCAL_LAYER], dd_slot[LOCAL_LAYER], dd_drop[LOCAL_LAYER],
            dd_last[LOCAL_LAYER]} = dd_head[LOCAL_LAYER];
  end

`ifndef SYNTHESIS
  // Threshold loop
  //
  // The checks are plain ifs rather than assertions so that Icarus runs them
  // too. Counted in core cycles from the last tap of a group leaving the IFFT to
  // the group's threshold arriving here. Testbenches read worst_loop.
  longint unsigned cycle;
  longint unsigned loop_start [16];
  logic [15:0] loop_open;
  int unsigned worst_loop;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cycle <= 0;
      loop_open <= '0;
      worst_loop <= 0;
    end else begin
      cycle <= cycle + 1;
      for (int g = 0; g < 16; g++)
        if (loop_open[g] && cycle - loop_start[g] == longint'(LOOP_LIMIT) + 1)
          $error("delay_engine %0d: no threshold for group %0d within %0d cycles", ENGINE, g,
                 LOOP_LIMIT);
      if (group_out) begin
        loop_start[tap_tag.meta.group] <= cycle;
        loop_open[tap_tag.meta.group] <= 1'b1;
      end
      if (thr_valid && thr_ready && phase_en) begin
        if (!loop_open[thr_group])
          $error("delay_engine %0d: threshold for group %0d before its taps", ENGINE, thr_group);
        else if (cycle - loop_start[thr_group] > longint'(LOOP_LIMIT))
          $error("delay_engine %0d: threshold loop of group %0d took %0d cycles", ENGINE,
                 thr_group, cycle - loop_start[thr_group]);
        if (loop_open[thr_group] && cycle - loop_start[thr_group] > longint'(worst_loop))
          worst_loop <= int'(cycle - loop_start[thr_group]);
        loop_open[thr_group] <= 1'b0;
      end
    end

  // the loop figure port against the figure above
  always @(posedge clk)
    if (rst_n && 32'(loop_worst) != (worst_loop > 65535 ? 65535 : worst_loop))
      $error("delay_engine %0d: loop_worst reads %0d, the check measured %0d cycles", ENGINE,
             loop_worst, worst_loop);

  // only the group of the bank is checked
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t back_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  assign back_meta = tap_meta[back_bank];

  always @(posedge clk)
    if (thr_take && thr_pick_group != back_meta.group)
      $error("delay_engine %0d: threshold of group %0d on the taps of group %0d", ENGINE,
             thr_pick_group, back_meta.group);

  // The left search is two stages behind back_left, which must not matter.
  logic [5:0] left_lowest;

  always_comb begin
    left_lowest = '0;
    for (int v = 2 * N_BEAM - 1; v >= 0; v--)
      if (back_left[v]) left_lowest = 6'(v);
  end

  always @(posedge clk)
    if (en_back && back_advance
        && (left_pick.any != (back_left != '0)
            || (left_pick.any && (left_pick.first != left_lowest
                                  || left_pick.rest != (back_left & (back_left - 1'b1))))))
      $error("delay_engine %0d: stale beam search at the end of vector %0d", ENGINE,
             back_vector);

  final
    if (worst_loop != 0)
      $display("delay_engine %0d: worst threshold loop %0d cycles", ENGINE, worst_loop);
`endif

endmodule
