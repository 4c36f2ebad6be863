// Simulation model of the ECP5 ODDRX1F output DDR cell
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic first, second, second_held;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  always_ff @(negedge SCLK or posedge RST)
    if (RST) second_held <= 1'b0;
    else     second_held <= second;

  // D0 goes out while SCLK is high, D1 while it is low
  assign Q = SCLK ? first : second_held;

endmodule
