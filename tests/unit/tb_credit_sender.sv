// Credit sender through restarts, openings and faults, its line decoded by the receiver
`timescale 1ns/1ps
module tb_credit_sender;
  import tb_pkg::*;

  logic core_clk = 1'b0, link_clk = 1'b0;
  logic rst_n = 1'b0, por_rst_n = 1'b0, link_rst_n = 1'b0;

  always #10.0 core_clk = !core_clk;
  always #4.0003 link_clk = !link_clk;

  logic       fault = 1'b0, aligned = 1'b0, link_ready = 1'b0, freed = 1'b0;
  logic       token_ack = 1'b0, open_ack = 1'b0;
  logic       token, open, pending, credit;
  logic [3:0] epoch, announced;

  credit_sender dut (
    .clk(core_clk), .rst_n, .por_rst_n,
    .fault, .link_ready, .aligned, .token_ack, .open_ack, .freed,
    .token, .epoch, .open, .announced, .pending, .credit
  );

  // Link side stand-in on core_clk. It acknowledges a restart after
  // ack_delay cycles, and out of its own reset only once the opening is gone.
  int ack_delay = 5, ack_wait = 0;
  bit fresh = 1;

  always @(posedge core_clk) begin
    if (!link_rst_n) begin
      token_ack <= 1'b0;
      open_ack  <= 1'b0;
      fresh     = 1;
      ack_wait  = 0;
    end else if (fresh || token != token_ack) begin
      open_ack <= 1'b0;
      if (fresh && open) begin
        ack_wait = 0;
      end else if (ack_wait < ack_delay) begin
        ack_wait++;
      end else begin
        token_ack <= token;
        fresh     = 0;
        ack_wait  = 0;
      end
    end else begin
      open_ack <= open;
    end
  end

  // line decoded on link_clk
  logic       message_valid, message_train, message_error;
  logic [5:0] message_freed;
  logic [3:0] message_epoch;

  credit_receiver u_receiver (
    .clk(link_clk), .rst_n(por_rst_n), .credit_pin(credit),
    .message_valid, .message_freed, .message_epoch, .message_train, .message_error
  );

  // Expected contents, taken when a message starts and moved on when its
  // last bit starts, which is before the receiver can have decoded it.
  int          freed_total = 0;
  logic [10:0] starting, sent;
  logic        sent_any = 1'b0;
  int          messages = 0, errors_seen = 0;
  logic        pending_last = 1'b1;

  always @(posedge core_clk) begin
    if (!pending && pending_last) freed_total = 0;
    pending_last = pending;
    if (rst_n && dut.message_start)
      starting = {pending || !aligned, announced, 6'(freed_total)};
    if (rst_n && dut.bit_end && dut.bit_index == 5'd23) begin
      sent     = starting;
      sent_any = 1'b1;
    end
    if (freed) freed_total++;
  end

  always @(posedge link_clk) begin
    if (message_valid) begin
      messages++;
      check({message_train, message_epoch, message_freed} === sent,
            $sformatf("message %03h, %03h sent", {message_train, message_epoch, message_freed}, sent));
    end
    if (message_error) errors_seen++;
  end

  task automatic wait_announced(input int limit_us, input string what);
    realtime start = $realtime;
    while (pending && $realtime - start < limit_us * 1000.0) @(posedge core_clk);
    check(!pending, $sformatf("%s: no announcement within %0d us", what, limit_us));
  endtask

  task automatic free_blocks(input int count);
    repeat (count) begin
      @(posedge core_clk) freed <= 1'b1;
      @(posedge core_clk) freed <= 1'b0;
      repeat ($urandom_range(40)) @(posedge core_clk);
    end
  endtask

  task automatic pulse_fault();
    @(posedge core_clk) fault <= 1'b1;
    @(posedge core_clk) fault <= 1'b0;
  endtask

  initial begin
    logic [3:0] previous;

    #100;
    por_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #95 rst_n = 1'b1;

    // training until aligned, then the first epoch
    repeat (300) @(posedge core_clk);
    check(sent_any && sent[10], "training requested while not aligned");
    aligned    <= 1'b1;
    link_ready <= 1'b1;
    wait_announced(20, "power-on");
    check(announced == 4'd0, $sformatf("power-on epoch %0d", announced));

    // freed count wraps modulo 64
    free_blocks(150);
    repeat (200) @(posedge core_clk);

    // A fault withdraws the opening at once and moves the epoch. With the
    // acknowledge held back, a second fault must not toggle the token again.
    previous = announced;
    ack_delay = 300;
    pulse_fault();
    repeat (2) @(posedge core_clk);
    check(!open, "opening withdrawn on a fault");
    repeat (20) @(posedge core_clk);
    pulse_fault();
    wait_announced(40, "fault");
    check(announced == previous + 4'd1, $sformatf("epoch %0d after a fault from %0d", announced, previous));
    ack_delay = 5;
    free_blocks(20);

    // Link domain reset: the acknowledges drop, the core side sees a fault and
    // must close and reopen through new toggles.
    previous = announced;
    @(posedge core_clk) link_rst_n <= 1'b0;
    link_ready <= 1'b0;
    pulse_fault();
    repeat (16) @(posedge core_clk);
    link_rst_n <= 1'b1;
    link_ready <= 1'b1;
    wait_announced(40, "link domain reset");
    check(announced == previous + 4'd1, $sformatf("epoch %0d after a link reset from %0d", announced, previous));
    free_blocks(10);

    // Core domain reset alone, epoch registers kept. The reset cuts one
    // message on the line.
    check(errors_seen == 0, $sformatf("%0d bad messages", errors_seen));
    errors_seen = 0;
    previous = announced;
    @(posedge core_clk) rst_n <= 1'b0;
    repeat (16) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    check(pending, "new epoch pending after a core reset");
    wait_announced(40, "core domain reset");
    check(announced == previous + 4'd1, $sformatf("epoch %0d after a core reset from %0d", announced, previous));
    free_blocks(70);
    repeat (200) @(posedge core_clk);

    check(messages > 50, $sformatf("only %0d messages decoded", messages));
    check(errors_seen <= 1, $sformatf("%0d bad messages after the core reset", errors_seen));
    $display("credit sender: %0d messages decoded, epoch %0d", messages, announced);
    finish_test();
  end

  initial begin
    #5ms;
    abort_test("time-out");
  end

endmodule
