// Small register FIFO for unit boundaries, with its flags in flops
module de_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room,
  output logic             room_next
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [PW-1:0] write_ptr, read_ptr;
  logic [PW:0] count, count_next;
  logic take;

  // A pop of an empty FIFO is ignored. room is low in reset, so the port
  // refuses transfers until the first edge after reset ends.
  assign take = pop && head_valid;
  assign count_next = count + (PW+1)'(push) - (PW+1)'(take);
  assign head_data = store[read_ptr];

  always_ff @(posedge clk)
    if (push) store[write_ptr] <= push_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      if (push) write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (take) read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count_next;
      head_valid <= count_next != '0;
      room <= count_next < (PW+1)'(DEPTH);
    end

  assign room_next = count_next < (PW+1)'(DEPTH);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (push && !room && !take) $error("de_fifo: push into a full FIFO");
`endif

endmodule
