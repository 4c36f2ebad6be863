// Least squares and layer separation
//
// We count the samples of a slot from sof and hand each one to the copy of
// its layer (subcarrier mod 4), which multiplies it by the conjugate of its
// own pilot entry and rounds to 16-bit I and Q. The four copies share one
// enable and step in lockstep, so their outputs leave in input order and
// together form the least-squares stream for trace. Samples that arrive
// outside a slot, or a slot that starts while run is low, are taken and
// dropped so the source never hangs on a stopped core.
module ls_sep
  import chest_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      en,
  input  logic                      run,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [2*IN_W-1:0]         in_data,
  input  logic                      in_sof,
  input  logic                      in_drop,
  input  logic [15:0]               in_slot,

  input  logic                      pilot_we,
  input  logic [11:0]               pilot_addr,
  input  logic [2*IN_W-1:0]         pilot_data,

  output logic [N_LAYER-1:0]        ls_valid,
  output logic [N_LAYER-1:0][2*LS_W-1:0] ls_data,
  output logic [9:0]                ls_pilot,
  output logic [4:0]                ls_antenna,
  output logic                      ls_sof,
  output logic                      ls_drop,
  output logic [15:0]               ls_slot,

  output logic [15:0]               sat_count
);

  localparam int INDEX_W = $clog2(SAMPLES_PER_SLOT);
  localparam int PILOTS = N_SC / N_LAYER;
  localparam int PROD_W = 2 * IN_W + 1;

  typedef logic signed [IN_W-1:0] sample_t;
  typedef logic signed [PROD_W-1:0] product_t;

  // slot counter
  logic               active;
  logic [INDEX_W-1:0] index;
  logic               take;
  logic [INDEX_W-1:0] take_index;

  assign in_ready = en;
  assign take = in_valid && en && ((in_sof && run) || (active && !in_sof));
  assign take_index = in_sof ? '0 : index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= '0;
    end else if (in_valid && en) begin
      if (in_sof) begin
        active <= run;
        index <= INDEX_W'(1);
      end else if (active) begin
        active <= index != INDEX_W'(SAMPLES_PER_SLOT - 1);
        index <= index + 1'b1;
      end
    end
  end

  // tags beside the arithmetic: 1 table read, 2 operands, 3 products
  typedef struct packed {
    logic [1:0]  layer;
    logic [9:0]  pilot;
    logic [4:0]  antenna;
    logic        sof;
    logic        drop;
    logic        last;
    logic [15:0] slot;
  } tag_t;

  tag_t              tag1, tag2, tag3;
  logic              valid1, valid2, valid3;
  logic [2*IN_W-1:0] data1, data2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (en) begin
      valid1 <= take;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      {tag1.pilot, tag1.layer, tag1.antenna} <= take_index;
      tag1.sof <= in_sof;
      tag1.drop <= in_drop;
      tag1.last <= take_index == INDEX_W'(SAMPLES_PER_SLOT - 1);
      tag1.slot <= in_slot;
      data1 <= in_data;

      tag2 <= tag1;
      data2 <= data1;
      tag3 <= tag2;

      ls_pilot <= tag3.pilot;
      ls_antenna <= tag3.antenna;
      ls_sof <= tag3.sof;
      ls_drop <= tag3.drop;
      ls_slot <= tag3.slot;
    end
  end

  // one copy per layer
  logic [N_LAYER-1:0][1:0] lane_events;

  for (genvar l = 0; l < N_LAYER; l++) begin : g_layer
    logic [2*IN_W-1:0] pilot_word, pilot2;
    product_t          ii, qq, qi, iq;
    product_t          real_part, imag_part;
    logic [LS_W-1:0]   h_i, h_q;

    chest_ram_1r1w #(
      .DEPTH(PILOTS),
      .WIDTH(2 * IN_W)
    ) u_pilots (
      .clk(clk),
      .wen_n(!(pilot_we && pilot_addr[1:0] == 2'(l))),
      .waddr(pilot_addr[11:2]),
      .wdata(pilot_data),
      .ren_n(!(take && take_index[6:5] == 2'(l))),
      .raddr(take_index[16:7]),
      .rdata(pilot_word)
    );

    // y times conj(p), exact
    always_ff @(posedge clk) begin
      if (en) begin
        pilot2 <= pilot_word;
        ii <= product_t'(sample_t'(data2[IN_W-1:0]) * sample_t'(pilot2[IN_W-1:0]));
        qq <= product_t'(sample_t'(data2[2*IN_W-1:IN_W]) * sample_t'(pilot2[2*IN_W-1:IN_W]));
        qi <= product_t'(sample_t'(data2[2*IN_W-1:IN_W]) * sample_t'(pilot2[IN_W-1:0]));
        iq <= product_t'(sample_t'(data2[IN_W-1:0]) * sample_t'(pilot2[2*IN_W-1:IN_W]));
      end
    end

    assign real_part = ii + qq;
    assign imag_part = qi - iq;

    ls_round #(.IN_W(PROD_W), .SHIFT(LS_SHIFT), .OUT_W(LS_W)) u_round_i (
      .value(real_part), .result(h_i), .clamped(lane_events[l][0]));
    ls_round #(.IN_W(PROD_W), .SHIFT(LS_SHIFT), .OUT_W(LS_W)) u_round_q (
      .value(imag_part), .result(h_q), .clamped(lane_events[l][1]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) ls_valid[l] <= 1'b0;
      else if (en) ls_valid[l] <= valid3 && tag3.layer == 2'(l);
    end

    always_ff @(posedge clk) begin
      if (en) ls_data[l] <= {h_q, h_i};
    end
  end

  // saturation count of the slot, one stage behind the output
  logic [15:0] running;
  logic [1:0]  clamps, events;
  logic        events_last;
  logic [16:0] running_next;

  assign clamps = lane_events[tag3.layer];
  assign running_next = 17'(running) + 17'(events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      events_last <= 1'b0;
      running <= '0;
      sat_count <= '0;
    end else if (en) begin
      events <= valid3 ? 2'(clamps[0]) + 2'(clamps[1]) : 2'd0;
      events_last <= valid3 && tag3.last;
      if (events_last) begin
        running <= '0;
        sat_count <= running_next[16] ? 16'hFFFF : running_next[15:0];
      end else begin
        running <= running_next[16] ? 16'hFFFF : running_next[15:0];
      end
    end
  end

endmodule
