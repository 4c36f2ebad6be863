// Simulation model of the ECP5 DELAYF dynamic input delay
//
// The line has 128 settings of STEP_PS each above DEL_VALUE's base. A falling
// edge of MOVE takes one step in the direction sampled there (DIRECTION low
// adds delay), LOADN low returns to DEL_VALUE, and CFLAG is raised at either
// end of the range. The 25 ps step is the nominal figure and is assumed, since
// the silicon step varies with process, voltage and temperature.
`timescale 1ns/1ps

// step of a whole build, so a testbench can try the ends of the assumed range
`ifndef DELAYF_STEP_PS
`define DELAYF_STEP_PS 25.0
`endif

module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0,
  parameter real   STEP_PS = `DELAYF_STEP_PS
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  int   setting;
  logic moving_down;
  real  delay_ns;

  initial begin
    setting     = DEL_VALUE;
    moving_down = 1'b0;
    Z           = 1'b0;
  end

  // step on the falling edge of MOVE
  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      setting     <= DEL_VALUE;
      moving_down <= 1'b0;
    end else begin
      moving_down <= DIRECTION;
      if (!DIRECTION && setting < 127) setting <= setting + 1;
      else if (DIRECTION && setting > 0) setting <= setting - 1;
    end
  end

  assign CFLAG = moving_down ? (setting == 0) : (setting == 127);

  always @(setting) delay_ns = (DEL_MODE == "USER_DEFINED") ? setting * STEP_PS / 1000.0 : 0.0;

  // Transport delay. Each edge of A starts its own process with the value and
  // delay of that moment, because the delay reaches 3.175 ns while a bit lasts
  // 2 ns. Verilator runs a level-sensitive always as combinational logic and
  // reads the right side of a delayed assignment late, so both forms lost or
  // moved edges.
  // Icarus takes no automatic variable in a static process, and its
  // intra-assignment delay already keeps every edge.
`ifdef __ICARUS__
  always @(A) Z <= #(delay_ns) A;
`else
  always @(posedge A or negedge A) begin
    automatic logic value = A;
    automatic real  delay = delay_ns;
    fork
      begin
        #(delay);
        Z = value;
      end
    join_none
  end
`endif

endmodule
