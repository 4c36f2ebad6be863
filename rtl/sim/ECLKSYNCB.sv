// Simulation model of the ECP5 ECLKSYNCB edge clock gate
//
// STOP is taken on a falling edge of ECLKI so the output never gets a runt
// pulse, as in the cell.
`timescale 1ns/1ps
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
