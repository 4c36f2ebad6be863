// Divide-by-4 cell, prototype form
//
// The prototype keeps one clock and gives an enable pulse on every fourth
// cycle in place of the divided clock. The count runs freely from reset and is
// never stalled.
module chest_clkdiv4 (
  input  logic clk,
  input  logic rst_n,
  output logic phase_en
);

  logic [1:0] count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= '0;
      phase_en <= 1'b0;
    end else begin
      count <= count + 1'b1;
      phase_en <= count == 2'd3;
    end

endmodule
