// One multiply-accumulate lane of freq_filter, with its own pilot window

module ff_lane
  import chest_pkg::*;
(
  input  logic                     clk,
  input  logic                     en,

  input  logic                     window_we,
  input  logic [3:0]               window_waddr,
  input  logic [2*TWIN_W-1:0]      window_wdata,
  input  logic                     window_re,
  input  logic [3:0]               window_raddr,

  input  logic signed [COEF_W-1:0] coef_c,
  input  logic signed [COEF_W:0]   coef_d_minus_c,
  input  logic signed [COEF_W:0]   coef_c_plus_d,
  input  logic                     first_tap,

  output logic [OUT_W-1:0]         result_i,
  output logic [OUT_W-1:0]         result_q,
  output logic [1:0]               clamped
);

  localparam int PROD_W = TWIN_W + COEF_W + 2;
  localparam int ACC_W = PROD_W + 3;

  logic [2*TWIN_W-1:0]            window_word;
  logic signed [TWIN_W-1:0]       a, b;
  logic signed [TWIN_W:0]         a_plus_b;
  logic signed [PROD_W-1:0]       k1, k2, k3;
  logic signed [PROD_W-1:0]       prod_i, prod_q;
  logic signed [ACC_W-1:0]        acc_i, acc_q;

  chest_ram_1r1w #(
    .DEPTH(16),
    .WIDTH(2 * TWIN_W)
  ) u_window (
    .clk(clk),
    .wen_n(!window_we),
    .waddr(window_waddr),
    .wdata(window_wdata),
    .ren_n(!window_re),
    .raddr(window_raddr),
    .rdata(window_word)
  );

  // three-product complex multiply, then accumulate over the eight taps
  always_ff @(posedge clk) begin
    if (en) begin
      a <= window_word[TWIN_W-1:0];
      b <= window_word[2*TWIN_W-1:TWIN_W];
      a_plus_b <= (TWIN_W+1)'(signed'(window_word[TWIN_W-1:0]))
                + (TWIN_W+1)'(signed'(window_word[2*TWIN_W-1:TWIN_W]));

      k1 <= PROD_W'(coef_c * a_plus_b);
      k2 <= PROD_W'(a * coef_d_minus_c);
      k3 <= PROD_W'(b * coef_c_plus_d);

      prod_i <= k1 - k3;
      prod_q <= k1 + k2;

      acc_i <= first_tap ? ACC_W'(prod_i) : acc_i + ACC_W'(prod_i);
      acc_q <= first_tap ? ACC_W'(prod_q) : acc_q + ACC_W'(prod_q);
    end
  end

  ls_round #(.IN_W(ACC_W), .SHIFT(FF_SHIFT), .OUT_W(OUT_W)) u_round_i (
    .value(acc_i), .result(result_i), .clamped(clamped[0]));
  ls_round #(.IN_W(ACC_W), .SHIFT(FF_SHIFT), .OUT_W(OUT_W)) u_round_q (
    .value(acc_q), .result(result_q), .clamped(clamped[1]));

endmodule
