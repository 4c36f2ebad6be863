// Radix-2^2 single-path delay-feedback transform
//
// One sample a step goes in, natural order, and results leave in bit-reversed
// order with their bin on out_index. Each butterfly stage finds its place in a
// frame by counting the valid samples that reach it, so empty steps between
// frames are harmless. With drain high and no input, the transform pushes empty
// steps at a frame boundary until every result has left.
module chest_fft
  import chest_pkg::*;
#(
  parameter int N = 64,
  parameter bit INVERSE = 1'b0,
  parameter logic [5:0] SHIFT = 6'b0,
  parameter int TAG_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 en,
  input  logic                 drain,
  input  logic                 in_valid,
  input  logic [2*INT_W-1:0]   in_data,
  input  logic [TAG_W-1:0]     in_tag,
  output logic                 out_valid,
  output logic [2*INT_W-1:0]   out_data,
  output logic [$clog2(N)-1:0] out_index,
  output logic [TAG_W-1:0]     out_tag,
  output logic                 busy,
  output logic [5:0]           sat_events
);

  localparam int STAGES = $clog2(N);
  localparam int TW_W = TW_FRAC + 2;
  localparam int PRODUCT_W = TW_W + TWIN_W + 2;

  typedef logic signed [INT_W-1:0] word_t;

  // Clamp to INT_W, flag in the top bit. The value is in range when its top
  // three bits agree, which costs one LUT where a compare costs a carry chain.
  function automatic logic [INT_W:0] clamp(input logic signed [INT_W+1:0] value);
    if (value[INT_W+1:INT_W-1] == '0 || value[INT_W+1:INT_W-1] == '1)
      return {1'b0, value[INT_W-1:0]};
    return {1'b1, value[INT_W+1], {(INT_W - 1){!value[INT_W+1]}}};
  endfunction

  // clamp to TWIN_W ahead of the multiplier
  function automatic logic [TWIN_W:0] clamp_twin(input word_t value);
    if (value[INT_W-1:TWIN_W-1] == '0 || value[INT_W-1:TWIN_W-1] == '1)
      return {1'b0, value[TWIN_W-1:0]};
    return {1'b1, value[INT_W-1], {(TWIN_W - 1){!value[INT_W-1]}}};
  endfunction

  // twiddle words, rounded half to even
  function automatic int round_even(input real value);
    real below;
    int whole;
    below = $floor(value);
    whole = int'(below);
    if (value - below > 0.5) return whole + 1;
    if (value - below < 0.5) return whole;
    return (whole % 2 == 0) ? whole : whole + 1;
  endfunction

  function automatic int twiddle_re(input int length, input int exponent);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * exponent / length;
    return round_even($cos(angle) * (2.0 ** TW_FRAC));
  endfunction

  function automatic int twiddle_im(input int length, input int exponent);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * exponent / length;
    return INVERSE ? round_even($sin(angle) * (2.0 ** TW_FRAC))
                   : -round_even($sin(angle) * (2.0 ** TW_FRAC));
  endfunction

  // twiddle table of one stage, indexed by place in its block of 4 * spacing
  typedef struct packed {
    logic skip;
    logic signed [TW_W-1:0] c;
    logic signed [TW_W-1:0] d;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  function automatic logic [N*ENTRY_W-1:0] make_table(input int spacing);
    logic [N*ENTRY_W-1:0] table_bits;
    entry_t entry;
    int quarter, exponent;
    table_bits = '0;
    for (int place = 0; place < 4 * spacing; place++) begin
      quarter = place / spacing;
      exponent = (place % spacing) * ((quarter == 1) ? 2 : (quarter == 2) ? 1 : (quarter == 3) ? 3 : 0);
      entry.skip = (exponent == 0);
      entry.c = TW_W'(twiddle_re(4 * spacing, exponent));
      entry.d = TW_W'(twiddle_im(4 * spacing, exponent));
      table_bits[place*ENTRY_W +: ENTRY_W] = entry;
    end
    return table_bits;
  endfunction

  // pipeline step
  //
  // step reaches every register of the transform, so what it needs is kept
  // in flops: frame_start follows in_position == 0 and busy follows held.
  logic step;
  logic [STAGES-1:0] in_position;
  logic frame_start;
  assign step = en && (in_valid || (drain && busy && frame_start));

  // stage links, index s is the input of stage s
  word_t link_i [STAGES+1];
  word_t link_q [STAGES+1];
  logic  link_v [STAGES+1];
  logic [3:0] stage_events [STAGES];

  assign link_i[0] = word_t'(in_data[INT_W-1:0]);
  assign link_q[0] = word_t'(in_data[2*INT_W-1:INT_W]);
  assign link_v[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_position <= '0;
      frame_start <= 1'b1;
    end else if (step && in_valid) begin
      in_position <= in_position + 1'b1;
      frame_start <= in_position == '1;
    end

  // Feedback lines of this many words and more sit in the two-port RAM cell.
  // Keep it at 2 or above, because a one-word line would read and write one
  // address in every step, which the cell forbids.
  localparam int RAM_DELAY = 8;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DELAY = N >> (s + 1);
    localparam int POSITION_W = $clog2(2 * DELAY);
    localparam bit ROTATE = (s % 2 == 0) && (s + 1 < STAGES);
    localparam bit TWIDDLE = (s % 2 == 1) && (DELAY > 1);

    logic [POSITION_W-1:0] position;
    logic [POSITION_W-1:0] out_position;
    logic [DELAY-1:0] delay_v;
    word_t line_i, line_q;
    word_t head_i, head_q;
    logic head_v;
    logic second;
    logic [INT_W:0] sum_i, sum_q, diff_i, diff_q;
    logic [INT_W:0] turn_i, turn_q;
    logic turn;
    word_t bf_i, bf_q;
    logic bf_v;
    logic [3:0] events;

    assign head_v = delay_v[DELAY-1];
    assign second = link_v[s] && position[POSITION_W-1];

    // butterfly, rnd by SHIFT[s] and sat
    logic signed [INT_W+1:0] wide_sum_i, wide_sum_q, wide_diff_i, wide_diff_q;
    assign wide_sum_i = (INT_W+2)'(head_i) + (INT_W+2)'(link_i[s]) + (INT_W+2)'(SHIFT[s]);
    assign wide_sum_q = (INT_W+2)'(head_q) + (INT_W+2)'(link_q[s]) + (INT_W+2)'(SHIFT[s]);
    assign wide_diff_i = (INT_W+2)'(head_i) - (INT_W+2)'(link_i[s]) + (INT_W+2)'(SHIFT[s]);
    assign wide_diff_q = (INT_W+2)'(head_q) - (INT_W+2)'(link_q[s]) + (INT_W+2)'(SHIFT[s]);
    assign sum_i = clamp(wide_sum_i >>> SHIFT[s]);
    assign sum_q = clamp(wide_sum_q >>> SHIFT[s]);
    assign diff_i = clamp(wide_diff_i >>> SHIFT[s]);
    assign diff_q = clamp(wide_diff_q >>> SHIFT[s]);

    // -j forward or +j inverse on the k1 = 1, n2 = 1 quarter
    if (ROTATE) begin : g_rotate
      assign turn = !second && head_v && out_position[POSITION_W-1] && out_position[POSITION_W-2];
    end else begin : g_no_rotate
      assign turn = 1'b0;
    end
    assign turn_i = INVERSE ? clamp(-(INT_W+2)'(head_q)) : {1'b0, head_q};
    assign turn_q = INVERSE ? {1'b0, head_i} : clamp(-(INT_W+2)'(head_i));

    always_comb begin
      events = '0;
      if (second) events = 4'(sum_i[INT_W]) + 4'(sum_q[INT_W]) + 4'(diff_i[INT_W])
                           + 4'(diff_q[INT_W]);
      else if (turn) events = 4'(turn_i[INT_W]) + 4'(turn_q[INT_W]);
    end

    // feedback line
    assign line_i = second ? word_t'(diff_i[INT_W-1:0]) : link_i[s];
    assign line_q = second ? word_t'(diff_q[INT_W-1:0]) : link_q[s];

    if (DELAY >= RAM_DELAY) begin : g_ram_line
      logic [$clog2(DELAY)-1:0] pointer;
      logic [$clog2(DELAY)-1:0] pointer_next;

      // Each step writes at pointer and reads the next address, the oldest
      // word of the line, into the read register for the next step. The read
      // is enabled only on a step, so the head holds while en is low.
      assign pointer_next = pointer + 1'b1;

      chest_ram_1r1w #(.DEPTH(DELAY), .WIDTH(2 * INT_W)) u_line (
        .clk,
        .wen_n(!step),
        .waddr(pointer),
        .wdata({line_q, line_i}),
        .ren_n(!step),
        .raddr(pointer_next),
        .rdata({head_q, head_i})
      );

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) pointer <= '0;
        else if (step) pointer <= pointer_next;
    end else begin : g_flop_line
      word_t delay_i [DELAY];
      word_t delay_q [DELAY];

      assign head_i = delay_i[DELAY-1];
      assign head_q = delay_q[DELAY-1];

      always_ff @(posedge clk)
        if (step) begin
          delay_i[0] <= line_i;
          delay_q[0] <= line_q;
          for (int k = 1; k < DELAY; k++) begin
            delay_i[k] <= delay_i[k-1];
            delay_q[k] <= delay_q[k-1];
          end
        end
    end

    // butterfly output
    always_ff @(posedge clk) begin
      if (step) begin
        if (second) begin
          bf_i <= word_t'(sum_i[INT_W-1:0]);
          bf_q <= word_t'(sum_q[INT_W-1:0]);
        end else if (turn) begin
          bf_i <= word_t'(turn_i[INT_W-1:0]);
          bf_q <= word_t'(turn_q[INT_W-1:0]);
        end else begin
          bf_i <= head_i;
          bf_q <= head_q;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_v <= '0;
        bf_v <= 1'b0;
        position <= '0;
        out_position <= '0;
      end else if (step) begin
        delay_v <= DELAY'({delay_v, link_v[s]});
        bf_v <= second || head_v;
        if (link_v[s]) position <= position + 1'b1;
        if (second || head_v) out_position <= out_position + 1'b1;
      end
    end

    // twiddle multiply, three products
    if (TWIDDLE) begin : g_twiddle
      localparam int LENGTH = 4 * DELAY;
      localparam int PLACE_W = $clog2(LENGTH);

      localparam logic [N*ENTRY_W-1:0] TABLE = make_table(DELAY);

      logic [PLACE_W-1:0] place;
      entry_t entry;
      logic skip1;
      logic signed [TW_W-1:0] c;
      logic signed [TW_W:0] d_minus_c, c_plus_d;
      logic signed [TWIN_W-1:0] a, b;
      logic signed [TWIN_W:0] a_plus_b;
      word_t pass_i, pass_q, pass2_i, pass2_q, pass3_i, pass3_q;
      logic skip2, skip3, valid1, valid2, valid3, valid4;
      logic signed [PRODUCT_W-1:0] k1, k2, k3;
      logic signed [PRODUCT_W+1:0] prod_re, prod_im;
      logic [INT_W:0] res_i, res_q;
      word_t out_i, out_q;

      assign entry = TABLE[place*ENTRY_W +: ENTRY_W];

      logic [TWIN_W:0] a_twin, b_twin;
      assign a_twin = clamp_twin(bf_i);
      assign b_twin = clamp_twin(bf_q);

      assign res_i = clamp((INT_W+2)'(prod_re >>> TW_FRAC));
      assign res_q = clamp((INT_W+2)'(prod_im >>> TW_FRAC));

      always_ff @(posedge clk) begin
        if (step) begin
          a <= a_twin[TWIN_W-1:0];
          b <= b_twin[TWIN_W-1:0];
          a_plus_b <= (TWIN_W+1)'(signed'(a_twin[TWIN_W-1:0])) + (TWIN_W+1)'(signed'(b_twin[TWIN_W-1:0]));
          skip1 <= entry.skip;
          c <= entry.c;
          d_minus_c <= (TW_W+1)'(entry.d) - (TW_W+1)'(entry.c);
          c_plus_d <= (TW_W+1)'(entry.c) + (TW_W+1)'(entry.d);
          pass_i <= bf_i;
          pass_q <= bf_q;

          k1 <= c * a_plus_b;
          k2 <= a * d_minus_c;
          k3 <= b * c_plus_d;
          pass2_i <= pass_i;
          pass2_q <= pass_q;
          skip2 <= skip1;

          prod_re <= (PRODUCT_W+2)'(k1) - (PRODUCT_W+2)'(k3) + (1 <<< (TW_FRAC - 1));
          prod_im <= (PRODUCT_W+2)'(k1) + (PRODUCT_W+2)'(k2) + (1 <<< (TW_FRAC - 1));
          pass3_i <= pass2_i;
          pass3_q <= pass2_q;
          skip3 <= skip2;

          out_i <= skip3 ? pass3_i : word_t'(res_i[INT_W-1:0]);
          out_q <= skip3 ? pass3_q : word_t'(res_q[INT_W-1:0]);
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          place <= '0;
          valid1 <= 1'b0;
          valid2 <= 1'b0;
          valid3 <= 1'b0;
          valid4 <= 1'b0;
        end else if (step) begin
          if (bf_v) place <= place + 1'b1;
          valid1 <= bf_v;
          valid2 <= valid1;
          valid3 <= valid2;
          valid4 <= valid3;
        end
      end

      assign link_i[s+1] = out_i;
      assign link_q[s+1] = out_q;
      assign link_v[s+1] = valid4;
      assign stage_events[s] = events
          + ((bf_v && !entry.skip) ? 4'(a_twin[TWIN_W]) + 4'(b_twin[TWIN_W]) : 4'd0)
          + ((valid3 && !skip3) ? 4'(res_i[INT_W]) + 4'(res_q[INT_W]) : 4'd0);
    end else begin : g_plain
      assign link_i[s+1] = bf_i;
      assign link_q[s+1] = bf_q;
      assign link_v[s+1] = bf_v;
      assign stage_events[s] = events;
    end
  end

  // frame tags, at most two frames are in flight
  localparam int TAG_DEPTH = 4;
  logic [TAG_W-1:0] tag_store [TAG_DEPTH];
  logic [1:0] tag_write, tag_read;
  logic [STAGES-1:0] out_position;
  logic [$clog2(3*N)-1:0] held, held_next;
  logic [5:0] events_total;
  logic last_out;

  assign last_out = link_v[STAGES] && out_position == STAGES'(N - 1);
  assign held_next = held + $bits(held)'(in_valid) - $bits(held)'(link_v[STAGES]);

  // Events are registered per stage before the sum, to keep the adder tree
  // off the datapath. They are taken on every enabled cycle, not only on
  // steps, so the last ones still come out when the transform goes idle.
  logic [3:0] stage_events_q [STAGES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int s = 0; s < STAGES; s++) stage_events_q[s] <= '0;
    else if (en)
      for (int s = 0; s < STAGES; s++) stage_events_q[s] <= step ? stage_events[s] : '0;

  always_comb begin
    events_total = '0;
    for (int s = 0; s < STAGES; s++) events_total += 6'(stage_events_q[s]);
  end

  always_ff @(posedge clk) begin
    if (step && in_valid && frame_start) tag_store[tag_write] <= in_tag;
    if (step) begin
      out_data <= {link_q[STAGES], link_i[STAGES]};
      out_tag <= tag_store[tag_read];
      for (int b = 0; b < STAGES; b++) out_index[b] <= out_position[STAGES-1-b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      out_position <= '0;
      held <= '0;
      busy <= 1'b0;
      out_valid <= 1'b0;
      sat_events <= '0;
    end else if (en) begin
      out_valid <= step && link_v[STAGES];
      sat_events <= events_total;
      if (step) begin
        if (in_valid && frame_start) tag_write <= tag_write + 1'b1;
        if (last_out) tag_read <= tag_read + 1'b1;
        if (link_v[STAGES]) out_position <= out_position + 1'b1;
        held <= held_next;
        busy <= held_next != '0;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (step && in_valid && frame_start && 2'(tag_write - tag_read) == 2'd3)
      $error("chest_fft: tag store overflow");

  always @(posedge clk)
    if (rst_n && (frame_start != (in_position == '0) || busy != (held != '0)))
      $error("chest_fft: frame_start or busy out of step with its count");
`endif

endmodule
