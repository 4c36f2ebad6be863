// Simulation model of the ECP5 IDDRX2F 1:4 input gearbox
//
// D is sampled on both edges of ECLK. A sample whose last change of D falls
// inside the setup and hold window around its edge returns a random bit, so
// deskew training sees a real eye. Four samples make a word, Q0 the earliest,
// and the word changes in the middle of an SCLK period. The window is the
// IDDRX2F setup and hold of the Trellis timing database for speed grade 7,
// as in the input link budget. A pulse on ALIGNWD drops one sample and moves
// the word boundary by one bit, which is assumed from the cell description.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter real   SETUP_PS = 365.0,
  parameter real   HOLD_PS = 55.0
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  realtime    last_change;
  logic [3:0] shift;
  logic [3:0] word;
  logic       skip;
  logic       align_seen;
  int         violations;

  initial begin
    last_change = 0;
    shift       = '0;
    word        = '0;
    skip        = 1'b0;
    align_seen  = 1'b0;
    violations  = 0;
  end

  // Edge lists throughout, because Verilator treats a level-sensitive always
  // as combinational logic and never ran the plain @(D) form.
  always @(posedge D or negedge D) last_change = $realtime;

  // Sample at the edge and judge the window 1 ps after it closes. A change
  // of D exactly at the hold time then counts as a violation, instead of
  // racing this process in the same time step.
  always @(posedge ECLK or negedge ECLK) begin
    realtime edge_time;
    logic    sample;
    logic    word_end;
    edge_time = $realtime;
    word_end  = !ECLK && !SCLK;
    sample    = D;
    #((HOLD_PS + 1.0) / 1000.0);
    if (last_change > edge_time - SETUP_PS / 1000.0) begin
      sample = 1'($urandom);
      violations++;
    end
    if (RST) begin
      shift = '0;
      skip  = 1'b0;
    end else if (skip) begin
      skip = 1'b0;
    end else begin
      shift = {sample, shift[3:1]};
    end
    if (word_end) word = shift;
  end

  always @(posedge SCLK) begin
    if (ALIGNWD && !align_seen) skip = 1'b1;
    align_seen = ALIGNWD;
  end

  // update Q where SCLK falls, away from the fabric's sampling edge
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= '0;
    end else if (SCLK) begin
      {Q3, Q2, Q1, Q0} <= word;
    end
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on BLKSEQ */
