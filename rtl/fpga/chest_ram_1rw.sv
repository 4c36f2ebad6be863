// Single-port RAM cell, prototype form
module chest_ram_1rw #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 18,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             cen_n,
  input  logic             wen_n,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // A write leaves rdata alone, as the ASIC macro does in its write cycle.
  // Below 64 words the cell is distributed RAM, else EBR.
  (* ram_style = (DEPTH < 64) ? "distributed" : "block" *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (!cen_n) begin
      if (!wen_n) mem[addr] <= wdata;
      else rdata <= mem[addr];
    end

endmodule
