// Simulation model of the ECP5 CLKDIVF divider, DIV "2.0" only
//
// RST holds CDIVX low. A pulse on ALIGNWD, taken on a rising edge of CLKI,
// skips one toggle, which moves the divided clock by one CLKI period (two bits
// of a 1:4 gearbox). The one-period slip is assumed from the cell description.
`timescale 1ns/1ps
module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic div;
  logic align_seen;

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");
    div        = 1'b0;
    align_seen = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      div        <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen)) div <= !div;
    end
  end

  assign CDIVX = div;

endmodule
