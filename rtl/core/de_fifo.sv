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

  logic [DEPTH-1:0][WIDTH-1:0] store, shifted;
  logic [PW:0] count, count_next, fill;
  logic take;

  // A pop of an empty FIFO is ignored. room is low in reset, so the port
  // refuses transfers until the first edge after reset ends.
  assign take = pop && head_valid;
  assign count_next = count + (PW+1)'(push) - (PW+1)'(take);

  // The entries shift down on a pop, so the head is always entry 0 and
  // leaves straight from its flops instead of through a read mux.
  assign fill = count - (PW+1)'(take);
  assign head_data = store[0];
  assign shifted = store >> WIDTH;

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      if (push && fill == (PW+1)'(i)) store[i] <= push_data;
      else if (take) store[i] <= shifted[i];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      room <= 1'b0;
    end else begin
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
