// Simulation model of the ECP5 ODDRX2F 4:1 output gearbox, D0 first on the wire
//
// SCLK is ECLK/2 and changes on ECLK rising edges, so its level is taken on
// ECLK falling edges to find the word boundary without a race. A word taken on
// a rising SCLK edge starts on the pin one and a half SCLK periods later.
`timescale 1ns/1ps
module ODDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] captured;
  logic [3:1] word;
  logic       sclk_high;
  logic       q_rise;
  logic       q_fall;

  initial begin
    captured  = '0;
    word      = '0;
    sclk_high = 1'b0;
    q_rise    = 1'b0;
    q_fall    = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) captured <= '0;
    else     captured <= {D3, D2, D1, D0};

  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      word   <= '0;
      q_rise <= 1'b0;
    end else if (sclk_high) begin
      word   <= captured[3:1];
      q_rise <= captured[0];
    end else begin
      q_rise <= word[2];
    end
  end

  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      q_fall    <= 1'b0;
      sclk_high <= 1'b0;
    end else begin
      q_fall    <= sclk_high ? word[1] : word[3];
      sclk_high <= SCLK;
    end
  end

  assign Q = ECLK ? q_rise : q_fall;

endmodule
