// Block store between link_rx_clk and core_clk, eight whole blocks
//
// The writer fills the payload of the slot at wr_index while a block arrives
// and commits it with its descriptor only after the CRC word has passed, so
// the reader never sees part of a block. The reader frees a slot by popping
// it once its last word has been read.
module ingress_block_fifo #(
  parameter int DESC_W = 30,
  parameter int SLOT_W = 3,
  parameter int WORD_W = 6
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  output logic                     wr_space,
  output logic                     wr_run,
  input  logic                     wr_word_en,
  input  logic [WORD_W-1:0]        wr_word_addr,
  input  logic [63:0]              wr_word_data,
  input  logic                     wr_commit,
  input  logic [DESC_W-1:0]        wr_desc,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  output logic                     rd_avail,
  output logic                     rd_run,
  output logic [DESC_W-1:0]        rd_desc,
  input  logic                     rd_word_en,
  input  logic [WORD_W-1:0]        rd_word_addr,
  output logic [63:0]              rd_word_data,
  input  logic                     rd_pop
);

  logic [SLOT_W-1:0] wr_index, rd_index;

  async_fifo_ctrl #(.ADDR_W(SLOT_W)) u_ctrl (
    .wr_clk, .wr_rst_n, .wr_push(wr_commit), .wr_ready(wr_space), .wr_index, .wr_run,
    .rd_clk, .rd_rst_n, .rd_pop, .rd_avail, .rd_index, .rd_run
  );

  dual_clock_ram #(.WIDTH(64), .ADDR_W(SLOT_W + WORD_W)) u_payload (
    .wr_clk, .wr_en(wr_word_en && wr_space), .wr_addr({wr_index, wr_word_addr}), .wr_data(wr_word_data),
    .rd_clk, .rd_en(rd_word_en), .rd_addr({rd_index, rd_word_addr}), .rd_data(rd_word_data)
  );

  // Descriptors are read without a clock on the core side. A slot's entry is
  // written in the same cycle as the push, so it has settled long before the
  // reader sees the pointer move.
  logic [DESC_W-1:0] desc_mem [2**SLOT_W];

  always_ff @(posedge wr_clk)
    if (wr_commit && wr_space) desc_mem[wr_index] <= wr_desc;

  assign rd_desc = desc_mem[rd_index];

endmodule
