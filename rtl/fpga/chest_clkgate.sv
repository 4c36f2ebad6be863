// Clock gate cell, prototype form
//
// The prototype passes the clock through untouched. Every register behind a
// gate also takes the gate enable in RTL, so the enable does the gating here
// and nothing is placed on the clock net.
module chest_clkgate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic en,
  input  logic test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gclk
);

  assign gclk = clk;

endmodule
