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

  // stage 1, table read
  logic                 valid1;
  logic [1:0]           layer1;
  logic [9:0]           pilot1;
  logic [4:0]           antenna1;
  logic                 sof1, drop1, end1;
  logic [15:0]          slot1;
  logic [2*IN_W-1:0]    data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid1 <= 1'b0;
    else if (en) valid1 <= take;
  end

  always_ff @(posedge clk) begin
    if (en) begin
      {pilot1, layer1, antenna1} <= take_index;
      sof1 <= in_sof;
      drop1 <= in_drop;
      end1 <= take_index == INDEX_W'(SAMPLES_PER_SLOT - 1);
      slot1 <= in_slot;
      data1 <= in_data;
    end
  end

  // stage 2 tags
  logic              valid2;
  logic [1:0]        layer2;
  logic [9:0]        pilot2;
  logic [4:0]        antenna2;
  logic              sof2, drop2, end2;
  logic [15:0]       slot2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid2 <= 1'b0;
    else if (en) valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    if (en) begin
      layer2 <= layer1;
      pilot2 <= pilot1;
      antenna2 <= antenna1;
      sof2 <= sof1;
      drop2 <= drop1;
      end2 <= end1;
      slot2 <= slot1;

      ls_pilot <= pilot2;
      ls_antenna <= antenna2;
      ls_sof <= sof2;
      ls_drop <= drop2;
      ls_slot <= slot2;
    end
  end

  // one copy per layer
  logic [N_LAYER-1:0][1:0] lane_events;

  for (genvar l = 0; l < N_LAYER; l++) begin : g_layer
    logic [2*IN_W-1:0] pilot_word;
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
      .ren_n(!(en && take && take_index[6:5] == 2'(l))),
      .raddr(take_index[16:7]),
      .rdata(pilot_word)
    );

    // y times conj(p), exact
    always_ff @(posedge clk) begin
      if (en) begin
        real_part <= product_t'(sample_t'(data1[IN_W-1:0]) * sample_t'(pilot_word[IN_W-1:0]))
                   + product_t'(sample_t'(data1[2*IN_W-1:IN_W]) * sample_t'(pilot_word[2*IN_W-1:IN_W]));
        imag_part <= product_t'(sample_t'(data1[2*IN_W-1:IN_W]) * sample_t'(pilot_word[IN_W-1:0]))
                   - product_t'(sample_t'(data1[IN_W-1:0]) * sample_t'(pilot_word[2*IN_W-1:IN_W]));
      end
    end

    ls_round #(.IN_W(PROD_W), .SHIFT(LS_SHIFT), .OUT_W(LS_W)) u_round_i (
      .value(real_part), .result(h_i), .clamped(lane_events[l][0]));
    ls_round #(.IN_W(PROD_W), .SHIFT(LS_SHIFT), .OUT_W(LS_W)) u_round_q (
      .value(imag_part), .result(h_q), .clamped(lane_events[l][1]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) ls_valid[l] <= 1'b0;
      else if (en) ls_valid[l] <= valid2 && layer2 == 2'(l);
    end

    always_ff @(posedge clk) begin
      if (en) ls_data[l] <= {h_q, h_i};
    end
  end

  // saturation count of the slot
  logic [15:0] running;
  logic [1:0]  clamps, events;
  logic [16:0] running_next;

  assign clamps = lane_events[layer2];
  assign events = valid2 ? 2'(clamps[0]) + 2'(clamps[1]) : 2'd0;
  assign running_next = 17'(running) + 17'(events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      sat_count <= '0;
    end else if (en && valid2) begin
      if (end2) begin
        running <= '0;
        sat_count <= running_next[16] ? 16'hFFFF : running_next[15:0];
      end else begin
        running <= running_next[16] ? 16'hFFFF : running_next[15:0];
      end
    end
  end

endmodule
