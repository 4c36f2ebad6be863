// Output packer: core output words into the block store of the output link
//
// Each 64-bit word of the core output stream goes into the next free block of
// the store, 128 words (256 link words) a block. A block is closed when it is
// full or holds the slot trailer, and its descriptor (first and last block of
// slot, link words used) is written before the block is pushed, so the link
// side sees a whole block. The unused tail of a last block is not written,
// because the framer sends zero words there.
module egress_packer #(
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // core output stream
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [63:0]          in_data,
  input  logic                 in_sos,
  input  logic                 in_eos,

  // block store, write side
  input  logic                 store_run,
  input  logic                 store_free,
  input  logic [SLOT_BITS-1:0] store_slot,
  output logic                 store_push,
  output logic                 ram_write,
  output logic [SLOT_BITS+6:0] ram_address,
  output logic [63:0]          ram_data,
  output logic                 descriptor_write,
  output logic [9:0]           descriptor
);

  logic [6:0] word_index;
  logic       block_first;
  logic       active;
  logic       take;
  logic       close;

  // A new block needs a free slot, and a block in progress owns its slot.
  // Nothing is taken in reset, nor while the store restarts.
  assign in_ready = active && store_run && (word_index != '0 || store_free);
  assign take     = in_valid && in_ready;
  assign close    = take && (word_index == 7'd127 || in_eos);

  assign ram_write   = take;
  assign ram_address = {store_slot, word_index};
  assign ram_data    = in_data;

  // descriptor: first, last, link words used minus one
  assign descriptor_write = close;
  assign descriptor       = {word_index == '0 ? in_sos : block_first, in_eos, word_index, 1'b1};
  assign store_push       = close;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) active <= 1'b0;
    else        active <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index  <= '0;
      block_first <= 1'b0;
    end else if (!store_run) begin
      word_index  <= '0;
      block_first <= 1'b0;
    end else if (take) begin
      word_index <= close ? '0 : word_index + 7'd1;
      if (word_index == '0) block_first <= in_sos;
    end
  end

endmodule
