// Registered skid buffer for valid/ready streams

module chest_skid #(
  parameter int WIDTH = 32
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load_out;
  logic             live;

  // in_ready and out_valid come straight from flops, so neither side sees a
  // combinational path through the buffer. live keeps in_ready low in reset
  // and in the first cycle after it, so no transfer is taken in reset.
  assign in_ready = live && !spare_valid;
  assign load_out = live && (out_ready || !out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live        <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load_out) begin
      live        <= 1'b1;
      out_valid   <= spare_valid || (in_valid && in_ready);
      spare_valid <= 1'b0;
    end else begin
      live        <= 1'b1;
      if (in_valid && in_ready) spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out)
      out_data <= spare_valid ? spare_data : in_data;
    // The spare loads whenever it is empty, valid or not, which keeps
    // in_valid out of the enables of the whole word.
    if (!load_out && in_ready)
      spare_data <= in_data;
  end

endmodule
