// Output FIFO of a freq_filter, in RAM, on the free-running clock
//
// out_format takes four words of one layer and then serves the other three,
// while a filter sends a window of 16 words in one burst. We hold the burst
// here so that the filter does not stop while out_format is busy with the
// other layers. Reads are issued only when the output skid can take the word
// that arrives a cycle later.
module ff_fifo #(
  parameter int WIDTH = 86,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int AW = $clog2(DEPTH);

  logic [AW-1:0]   write_ptr, read_ptr;
  logic [AW:0]     stored, stored_next;
  logic [1:0]      held;
  logic            push, read, arrive, pop;
  logic [WIDTH-1:0] read_data;
  logic            skid_ready;

  // held counts the words in the skid plus the one in flight, never above 2
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign read = stored != '0 && (held - 2'(pop)) <= 2'd1;
  assign stored_next = stored + (AW+1)'(push) - (AW+1)'(read);

  chest_ram_1r1w #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_store (
    .clk,
    .wen_n(!push),
    .waddr(write_ptr),
    .wdata(in_data),
    .ren_n(!read),
    .raddr(read_ptr),
    .rdata(read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      held <= '0;
      arrive <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (read) read_ptr <= read_ptr + 1'b1;
      stored <= stored_next;
      held <= held + 2'(read) - 2'(pop);
      arrive <= read;
      in_ready <= stored_next < (AW+1)'(DEPTH);
    end
  end

  chest_skid #(.WIDTH(WIDTH)) u_skid (
    .clk, .rst_n,
    .in_valid(arrive),
    .in_ready(skid_ready),
    .in_data(read_data),
    .out_valid,
    .out_ready,
    .out_data
  );

`ifndef SYNTHESIS
  skid_takes: assert property (@(posedge clk) arrive |-> skid_ready)
    else $error("ff_fifo: word arrived at a full skid");
`endif

endmodule
