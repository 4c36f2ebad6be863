`timescale 1ps/1ps
// A skid, an asynchronous FIFO and a credit receiver through resets, with one planted fault
module tb_reset_planted;
  import tb_pkg::*;

  logic clk = 0;
  logic far_clk = 0;
  logic rst_n = 0;
  logic far_rst_n = 0;

  always #10000 clk = !clk;
  always #4000 far_clk = !far_clk;

  // sources always offer, sinks take at random
  logic        skid_out_valid, skid_in_ready, skid_out_ready;
  logic [15:0] skid_out_data;

  chest_skid #(.WIDTH(16)) u_skid (
    .clk, .rst_n, .in_valid(1'b1), .in_ready(skid_in_ready), .in_data(16'h1234),
    .out_valid(skid_out_valid), .out_ready(skid_out_ready), .out_data(skid_out_data)
  );

  logic        fifo_wr_ready, fifo_rd_valid, fifo_rd_ready;
  logic [15:0] fifo_rd_data;

  async_fifo #(.WIDTH(16), .ADDR_W(2)) u_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_valid(1'b1), .wr_ready(fifo_wr_ready), .wr_data(16'h5678),
    .rd_clk(far_clk), .rd_rst_n(far_rst_n), .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready),
    .rd_data(fifo_rd_data)
  );

  logic       message_valid, message_train, message_error;
  logic [5:0] message_freed;
  logic [3:0] message_epoch;

  credit_receiver u_credit (
    .clk(far_clk), .rst_n(far_rst_n), .credit_pin(1'b1),
    .message_valid, .message_freed, .message_epoch, .message_train, .message_error
  );

  always @(posedge clk) skid_out_ready <= chance(50);
  always @(posedge far_clk) fifo_rd_ready <= chance(50);

  // Each fault makes one port ignore a reset: the skid its own, the FIFO's
  // write side and the credit receiver that of the far side.
  string plant = plusarg_string("plant", "");

  task automatic hold_fault(bit far_side, bit on);
    case (plant)
      "": ;
      "skid_ready":
        if (!far_side) begin
          if (on) force u_skid.in_ready = 1'b1;
          else release u_skid.in_ready;
        end
      "fifo_space":
        if (far_side) begin
          if (on) force u_fifo.u_ctrl.wr_ready = 1'b1;
          else release u_fifo.u_ctrl.wr_ready;
        end
      "credit_message":
        if (far_side) begin
          if (on) force u_credit.message_valid = 1'b1;
          else release u_credit.message_valid;
        end
      default: abort_test({"unknown plant ", plant});
    endcase
  endtask

  task automatic pulse_reset(bit far_side);
    #3000;
    if (far_side) far_rst_n = 0;
    else rst_n = 0;
    hold_fault(far_side, 1);
    repeat (10) @(posedge clk);
    #3000;
    if (far_side) far_rst_n = 1;
    else rst_n = 1;
    hold_fault(far_side, 0);
    repeat (40) @(posedge clk);
  endtask

  // the near side alone, the far side alone, then both
  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1;
    far_rst_n = 1;
    repeat (40) @(posedge clk);
    check(fifo_rd_valid && skid_out_valid, "streams running after the first reset");

    pulse_reset(0);
    pulse_reset(1);
    check(fifo_rd_valid, "FIFO running after the far-side reset");

    rst_n = 0;
    far_rst_n = 0;
    repeat (10) @(posedge clk);
    rst_n = 1;
    far_rst_n = 1;
    repeat (40) @(posedge clk);
    check(fifo_rd_valid && skid_out_valid, "streams running after both resets");
    finish_test();
  end

endmodule
