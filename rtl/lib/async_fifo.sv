// Asynchronous FIFO with first-word-fall-through output
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  logic [ADDR_W-1:0] wr_index, rd_index;
  logic              rd_run, rd_avail, rd_fetch, rd_held;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo_ctrl #(.ADDR_W(ADDR_W)) u_ctrl (
    .wr_clk, .wr_rst_n, .wr_push(wr_valid), .wr_ready, .wr_index, .wr_run(),
    .rd_clk, .rd_rst_n, .rd_pop(rd_fetch), .rd_avail, .rd_index, .rd_run
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dual_clock_ram #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) u_ram (
    .wr_clk, .wr_en(wr_valid && wr_ready), .wr_addr(wr_index), .wr_data,
    .rd_clk, .rd_en(rd_fetch), .rd_addr(rd_index), .rd_data
  );

  // The RAM output register is the output stage. It is refilled whenever it
  // is empty or being taken, which keeps one word a cycle. rd_run gates the
  // valid at once when the read side drops into reset.
  assign rd_fetch = rd_avail && (!rd_valid || rd_ready);
  assign rd_valid = rd_held && rd_run;

  always_ff @(posedge rd_clk) begin
    if (!rd_run)       rd_held <= 1'b0;
    else if (rd_fetch) rd_held <= 1'b1;
    else if (rd_ready) rd_held <= 1'b0;
  end

endmodule
