// Credit receiver started at every bit phase of a running credit line
`timescale 1ns/1ps
module tb_credit_framing;
  import crc_pkg::*;
  import tb_pkg::*;

  localparam int PHASES = 24;
  localparam realtime MESSAGE_BITS = 24.0;

  // Two whole messages, then the synchronizer and the decision register.
  // Four more messages show that the lock holds.
  localparam int MESSAGES_AFTER_LOCK = 4;

  logic       clk = 1'b0, rst_n = 1'b0, line = 1'b1;
  logic       message_valid, message_train, message_error;
  logic [5:0] message_freed;
  logic [3:0] message_epoch;

  always #4.0 clk = !clk;

  credit_receiver dut (
    .clk, .rst_n, .credit_pin(line),
    .message_valid, .message_freed, .message_epoch, .message_train, .message_error
  );

  // Line driver. Messages go back to back with a bit time a little off
  // 40 ns, and a pause with the line high before a run moves the bit edges
  // against the sampling clock.
  realtime     bit_ns = 40.0;
  realtime     pause_ns = 0.0;
  logic [10:0] content = '0;
  bit          random_contents = 0;
  logic [10:0] last_data = '0;
  realtime     last_bit_start = 0.0;
  int          last_bits_started = 0;
  event        stream_start;

  initial begin
    forever begin
      logic [10:0] data;
      logic [23:0] bits;
      if (pause_ns > 0.0) begin
        line = 1'b1;
        #(pause_ns);
        pause_ns = 0.0;
        -> stream_start;
      end
      data = random_contents ? 11'($urandom) : content;
      bits = credit_message(data);
      for (int i = 0; i < 24; i++) begin
        // a message counts as sent when its last bit starts
        if (i == 23) begin
          last_data      = data;
          last_bit_start = $realtime;
          last_bits_started++;
        end
        line = bits[i];
        #(bit_ns);
      end
    end
  end

  // decoder check
  realtime release_time, first_valid_time;
  int      valid_count, error_count, wrong_count;
  bit      locked;

  always @(posedge clk) begin
    if (rst_n && message_valid) begin
      if ({message_train, message_epoch, message_freed} !== last_data) begin
        wrong_count++;
        if (wrong_count <= 5)
          $display("  wrong message %03h while %03h was sent", {message_train, message_epoch, message_freed},
                   last_data);
      end
      if (!locked) first_valid_time = $realtime;
      locked = 1;
      valid_count++;
    end
    if (rst_n && locked && message_error) error_count++;
  end

  // One run: reset the decoder, restart the line after a random pause and
  // release the reset at the given bit phase of the message on the line.
  task automatic run(input logic [10:0] data, input bit random, input int phase);
    int sent_at_lock, ppm;
    string name;

    if (random) name = $sformatf("random contents, phase %0d", phase);
    else        name = $sformatf("content %03h, phase %0d", data, phase);
    rst_n           = 1'b0;
    content         = data;
    random_contents = random;
    ppm             = $urandom_range(400);
    bit_ns          = 40.0 * (1.0 + (ppm - 200) * 1.0e-6);
    pause_ns        = 1.0 + $urandom_range(100_000) / 1000.0;
    @(stream_start);

    #(phase * bit_ns + $urandom_range(999) * bit_ns / 1000.0);
    locked      = 0;
    valid_count = 0;
    error_count = 0;
    wrong_count = 0;
    release_time = $realtime;
    rst_n = 1'b1;

    while (!locked && $realtime - release_time < 2.0 * MESSAGE_BITS * bit_ns + 40.0) @(posedge clk);
    check(locked, $sformatf("%s: no message within two messages", name));
    if (!locked) return;
    sent_at_lock = last_bits_started;

    repeat (MESSAGES_AFTER_LOCK) @(last_bits_started);
    #(2.0 * bit_ns);
    check(wrong_count == 0, $sformatf("%s: %0d wrong messages taken", name, wrong_count));
    check(valid_count == 1 + last_bits_started - sent_at_lock,
          $sformatf("%s: %0d messages taken of %0d", name, valid_count, 1 + last_bits_started - sent_at_lock));
    check(error_count == 0, $sformatf("%s: %0d bad messages after lock", name, error_count));
  endtask

  // The two contents of the false reading under the old framing: freed 1,280
  // (0 modulo 64) in epoch 5, and the training request it was read as.
  localparam logic [10:0] EXAMPLE_SENT = 11'h140;
  localparam logic [10:0] EXAMPLE_READ = 11'h544;

  initial begin
    int seed, contents;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("contents=%d", contents)) contents = 8;
    void'($urandom(seed));

    // wire bits of the two examples, first bit on the left
    check(credit_message(EXAMPLE_SENT) == 24'b110011001101100010000000, "wire bits of content 140");
    check(credit_message(EXAMPLE_READ) == 24'b101011101101100011000000, "wire bits of content 544");

    for (int phase = 0; phase < PHASES; phase++) begin
      run(EXAMPLE_SENT, 0, phase);
      run(EXAMPLE_READ, 0, phase);
    end
    for (int i = 0; i < contents; i++) begin
      logic [10:0] data = 11'($urandom);
      for (int phase = 0; phase < PHASES; phase++) run(data, 0, phase);
    end
    for (int phase = 0; phase < PHASES; phase++) run('0, 1, phase);

    $display("credit framing: %0d runs of %0d phases, seed %0d", (contents + 3) * PHASES, PHASES, seed);
    finish_test();
  end

endmodule
