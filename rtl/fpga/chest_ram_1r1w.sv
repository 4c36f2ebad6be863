// Two-port RAM cell, prototype form
module chest_ram_1r1w #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 36,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             wen_n,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             ren_n,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  // below 64 words distributed RAM, else EBR
  (* ram_style = (DEPTH < 64) ? "distributed" : "block" *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (!wen_n) mem[waddr] <= wdata;
    if (!ren_n) rdata <= mem[raddr];
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!wen_n && !ren_n && waddr == raddr)
      $error("chest_ram_1r1w: read and write of address %0d in one cycle", waddr);
`endif

endmodule
