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
  realtime    sample_time;
  realtime    skip_time;
  logic [3:0] shift;
  logic [3:0] word;
  logic       sample;
  logic       sample_word_end;
  logic       pending;
  logic       spoiled;
  logic       eclk_seen;
  logic       skip;
  logic       align_seen;
  int         violations;

  initial begin
    last_change     = 0;
    sample_time     = 0;
    skip_time       = 0;
    shift           = '0;
    word            = '0;
    sample          = 1'b0;
    sample_word_end = 1'b0;
    pending         = 1'b0;
    spoiled         = 1'b0;
    eclk_seen       = 1'b0;
    skip            = 1'b0;
    align_seen      = 1'b0;
    violations      = 0;
  end

  // Edge lists throughout, because Verilator treats a level-sensitive always
  // as combinational logic and never ran the plain @(D) form. A change of D
  // up to and including the hold time spoils the sample that is waiting.
  always @(posedge D or negedge D) begin
    if (pending && $realtime <= sample_time + HOLD_PS / 1000.0) spoiled = 1'b1;
    last_change = $realtime;
  end

  // A sample is judged at the next edge of ECLK, where its window has long
  // closed, rather than by a delayed process 1 ps after the hold time. The
  // words are the same, and each edge costs one time step less.
  task automatic judge();
    logic value = sample;
    if (spoiled) begin
      value = 1'($urandom);
      violations++;
    end
    if (RST) begin
      shift = '0;
      skip  = 1'b0;
    end else if (skip && sample_time >= skip_time) begin
      skip = 1'b0;
    end else begin
      shift = {value, shift[3:1]};
    end
    if (sample_word_end) word = shift;
    pending = 1'b0;
  endtask

  // Sample at each edge of ECLK. Q is updated where SCLK falls, away from
  // the fabric's sampling edge, after the word of the last falling edge of
  // ECLK has been judged.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (ECLK !== eclk_seen) begin
      eclk_seen = ECLK;
      if (pending) judge();
      sample_time     = $realtime;
      sample          = D;
      sample_word_end = !ECLK && !SCLK;
      spoiled         = last_change > sample_time - SETUP_PS / 1000.0;
      pending         = 1'b1;
      if (RST)               {Q3, Q2, Q1, Q0} <= '0;
      else if (ECLK && SCLK) {Q3, Q2, Q1, Q0} <= word;
    end else if (RST) begin
      {Q3, Q2, Q1, Q0} <= '0;
    end
  end

  always @(posedge SCLK) begin
    if (ALIGNWD && !align_seen) begin
      skip      = 1'b1;
      skip_time = $realtime;
    end
    align_seen = ALIGNWD;
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on BLKSEQ */
