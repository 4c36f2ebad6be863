// Simple dual-port RAM with separate write and read clocks, registered read
module dual_clock_ram #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 9
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  logic [WIDTH-1:0] mem [2**ADDR_W];

  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  always_ff @(posedge rd_clk)
    if (rd_en) rd_data <= mem[rd_addr];

endmodule
