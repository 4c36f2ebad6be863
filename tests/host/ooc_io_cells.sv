// Fabric flops in place of the ECP5 DDR I/O cells, for out-of-context timing only
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  always_ff @(posedge SCLK) Q0 <= D;
  always_ff @(negedge SCLK) Q1 <= D;
endmodule

module ODDRX1F (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);
  always_ff @(posedge SCLK) Q <= D0;
endmodule
