// Watches link_rx_clk from core_clk and holds the link domain in reset
//
// The link side toggles a divided copy of its clock. No change for
// LOSS_CYCLES core cycles is a lost clock. The hold is released only after
// STABLE_CHANGES changes with no gap above MAX_GAP cycles.
module ingress_clock_monitor #(
  parameter int LOSS_CYCLES = 50,
  parameter int STABLE_CHANGES = 256,
  parameter int MAX_GAP = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic activity,
  output logic hold_n,
  output logic lost
);

  logic       last;
  logic [6:0] gap;
  logic [8:0] stable;
  logic       change;

  assign change = activity != last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last   <= 1'b0;
      gap    <= '0;
      stable <= '0;
      hold_n <= 1'b0;
      lost   <= 1'b0;
    end else begin
      last <= activity;
      lost <= 1'b0;

      if (change)                   gap <= '0;
      else if (gap != '1)           gap <= gap + 1'b1;

      if (hold_n) begin
        if (gap == 7'(LOSS_CYCLES - 1)) begin
          hold_n <= 1'b0;
          lost   <= 1'b1;
          stable <= '0;
        end
      end else if (gap > 7'(MAX_GAP)) begin
        stable <= '0;
      end else if (change) begin
        stable <= stable + 1'b1;
        if (stable == 9'(STABLE_CHANGES - 1)) hold_n <= 1'b1;
      end
    end
  end

endmodule
