// rnd(value, SHIFT) then sat(., OUT_W), with a flag when it clamps

module ls_round #(
  parameter int IN_W = 33,
  parameter int SHIFT = 15,
  parameter int OUT_W = 16
) (
  input  logic [IN_W-1:0]  value,
  output logic [OUT_W-1:0] result,
  output logic             clamped
);

  localparam int WIDE = IN_W + 1;

  logic signed [WIDE-1:0] rounded;
  logic signed [WIDE-1:0] upper, lower;

  assign upper = WIDE'((2 ** (OUT_W - 1)) - 1);
  assign lower = -WIDE'(2 ** (OUT_W - 1));

  if (SHIFT > 0) begin : g_round
    assign rounded = (WIDE'(signed'(value)) + WIDE'(2 ** (SHIFT - 1))) >>> SHIFT;
  end else begin : g_pass
    assign rounded = WIDE'(signed'(value));
  end

  always_comb begin
    clamped = 1'b1;
    if (rounded > upper) result = upper[OUT_W-1:0];
    else if (rounded < lower) result = lower[OUT_W-1:0];
    else begin
      result = rounded[OUT_W-1:0];
      clamped = 1'b0;
    end
  end

endmodule
