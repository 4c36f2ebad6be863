// Gray-pointer control of an asynchronous FIFO, without the storage
//
// Either side's reset clears both sides: the two resets are combined and each
// side gets its own synchronized copy, so a side restarts only after both
// resets are gone and both pointers are back at zero. The indices address
// the caller's storage, so a block store can keep a slot until it is popped.
module async_fifo_ctrl #(
  parameter int ADDR_W = 3
) (
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_push,
  output logic              wr_ready,
  output logic [ADDR_W-1:0] wr_index,
  output logic              wr_run,

  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_pop,
  output logic              rd_avail,
  output logic [ADDR_W-1:0] rd_index,
  output logic              rd_run
);

  localparam int PTR_W = ADDR_W + 1;

  // combined reset, synchronized per side
  logic both_rst_n;
  logic wr_side_rst_n, rd_side_rst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  reset_sync u_wr_rst (.clk(wr_clk), .rst_n_in(both_rst_n), .rst_n(wr_side_rst_n));
  reset_sync u_rd_rst (.clk(rd_clk), .rst_n_in(both_rst_n), .rst_n(rd_side_rst_n));

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] b);
    return b ^ (b >> 1);
  endfunction

  localparam logic [PTR_W-1:0] FULL_XOR = 3 << (PTR_W - 2);

  logic [PTR_W-1:0] wr_bin, wr_gray, rd_gray_at_wr;
  logic [PTR_W-1:0] rd_bin, rd_gray_q, wr_gray_at_rd;

  // write side

  sync_bits #(.WIDTH(PTR_W)) u_rd_to_wr (
    .clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_gray_q), .q(rd_gray_at_wr)
  );

  assign wr_ready = wr_run && (wr_gray ^ rd_gray_at_wr) != FULL_XOR;
  assign wr_index = wr_bin[ADDR_W-1:0];

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_run  <= 1'b0;
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_run <= 1'b1;
      if (wr_push && wr_ready) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  // read side
  sync_bits #(.WIDTH(PTR_W)) u_wr_to_rd (
    .clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_gray), .q(wr_gray_at_rd)
  );

  assign rd_avail = rd_run && (rd_gray_q != wr_gray_at_rd);
  assign rd_index = rd_bin[ADDR_W-1:0];

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_run    <= 1'b0;
      rd_bin    <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_run <= 1'b1;
      if (rd_pop && rd_avail) begin
        rd_bin    <= rd_bin + 1'b1;
        rd_gray_q <= to_gray(rd_bin + 1'b1);
      end
    end
  end

endmodule
