`timescale 1ps/1ps
// Link models against each other: input format with skew, output format with stalls
module tb_link_loopback;
  import tb_pkg::*;

  logic in_clk, in_frame, in_credit;
  logic [15:0] in_data;
  logic out_clk, out_frame, out_credit;
  logic [7:0] out_data;

  lvds_source #(.PAIRS(16), .PAYLOAD_WORDS(64), .INPUT_FORMAT(1), .CAPACITY(8)) in_source (
    .clk_pin(in_clk), .frame_pin(in_frame), .data_pins(in_data), .credit_pin(in_credit));
  lvds_sink #(.PAIRS(16), .PAYLOAD_WORDS(64), .INPUT_FORMAT(1), .CAPACITY(8)) in_sink (
    .clk_pin(in_clk), .frame_pin(in_frame), .data_pins(in_data), .credit_pin(in_credit));

  lvds_source #(.PAIRS(8), .PAYLOAD_WORDS(256), .INPUT_FORMAT(0), .CAPACITY(16)) out_source (
    .clk_pin(out_clk), .frame_pin(out_frame), .data_pins(out_data), .credit_pin(out_credit));
  lvds_sink #(.PAIRS(8), .PAYLOAD_WORDS(256), .INPUT_FORMAT(0), .CAPACITY(16)) out_sink (
    .clk_pin(out_clk), .frame_pin(out_frame), .data_pins(out_data), .credit_pin(out_credit));

  localparam int IN_SLOT_BLOCKS = 6;
  localparam int IN_SLOTS = 6;
  localparam int OUT_SLOTS = 4;

  logic [31:0] in_sent[$];
  logic [31:0] out_sent[$];
  int out_lengths[$];

  function automatic void compare(string link, int slot, ref logic [31:0] got[$], input int got_first,
                                  ref logic [31:0] sent[$], input int sent_first, input int length);
    int errors = 0;
    for (int i = 0; i < length; i++)
      if (got[got_first + i] !== sent[sent_first + i]) errors++;
    check(errors == 0, $sformatf("%s slot %0d: %0d words differ", link, slot, errors));
  endfunction

  initial begin
    automatic logic [31:0] slot[$];
    int sent_first;
    int got_first;
    int slot_units = IN_SLOT_BLOCKS * 128;
    int bad_slot;

    // input format, pairs skewed over 1 ns, sender clock 100 ppm fast
    in_sink.input_slot_blocks = IN_SLOT_BLOCKS;
    in_sink.sample_delay_ps = 1600;
    in_source.slot_period_ps = 0;
    in_source.bit_ps = 2000.0 * (1.0 - 100e-6);
    in_source.clock_offset_ps = 0;
    foreach (in_source.skew_ps[d]) in_source.skew_ps[d] = d * 1000 / 15;
    for (int s = 0; s < IN_SLOTS; s++) begin
      slot.delete();
      for (int i = 0; i < slot_units; i++) slot.push_back($urandom);
      foreach (slot[i]) in_sent.push_back(slot[i]);
      in_source.add_slot(100 + s, slot);
    end

    // output format, odd slot lengths and a padded last block
    for (int s = 0; s < OUT_SLOTS; s++) begin
      automatic int length = 600 + 517 * s;
      slot.delete();
      for (int i = 0; i < length; i++) slot.push_back($urandom);
      foreach (slot[i]) out_sent.push_back(slot[i]);
      out_lengths.push_back(length);
      out_source.add_slot(s, slot);
    end
    out_source.slot_period_ps = 0;
    out_sink.drain_ps = 300000;

    in_source.enabled = 1;
    out_source.enabled = 1;

    // credit withheld for 20 us once traffic runs, then a bit error on the input link
    wait (out_sink.blocks == 3);
    out_sink.withhold_until = $realtime + 20.0e6;
    wait (in_sink.slot_length.size() == 2);
    wait (in_sink.blocks == 2 * IN_SLOT_BLOCKS + 2);
    bad_slot = 2;
    in_source.flip_pair = 5;

    fork
      begin
        wait (in_source.slots_done() == IN_SLOTS && in_source.block_word < 0);
        wait (out_sink.slot_length.size() == OUT_SLOTS);
      end
      #2000000000;
    join_any
    #5000000;

    // Input link: the slot hit by the error is lost, and so is the slot that
    // the sender was in when the new epoch came, if that is a later one.
    // Every slot that arrives is whole and in order.
    check(in_sink.crc_errors == 1, $sformatf("input CRC errors %0d, expected 1", in_sink.crc_errors));
    check(in_source.slot_abandoned.sum() with (int'(item)) >= 1, "input sender abandoned no slot");
    check(in_sink.slot_length.size() >= IN_SLOTS - 2,
          $sformatf("input slots received %0d of %0d", in_sink.slot_length.size(), IN_SLOTS));
    got_first = 0;
    foreach (in_sink.slot_length[r]) begin
      automatic int s = in_sink.slot_number[r] - 100;
      check(s != bad_slot && s >= 0 && s < IN_SLOTS && (r == 0 || in_sink.slot_number[r - 1] - 100 < s),
            $sformatf("input slot number %0d", in_sink.slot_number[r]));
      if (s >= 0 && s < IN_SLOTS) compare("input", s, in_sink.units, got_first, in_sent, s * slot_units, slot_units);
      got_first += in_sink.slot_length[r];
    end

    // output link: every slot whole despite the withheld credit
    check(out_sink.faults == 0, $sformatf("output faults %0d, last %s", out_sink.faults, out_sink.last_fault));
    check(out_sink.overruns == 0, "output sink overrun");
    check(out_sink.slot_length.size() == OUT_SLOTS,
          $sformatf("output slots received %0d", out_sink.slot_length.size()));
    got_first = 0;
    sent_first = 0;
    for (int s = 0; s < out_sink.slot_length.size(); s++) begin
      check(out_sink.slot_length[s] == out_lengths[s], $sformatf("output slot %0d length", s));
      compare("output", s, out_sink.units, got_first, out_sent, sent_first, out_lengths[s]);
      got_first += out_sink.slot_length[s];
      sent_first += out_lengths[s];
    end
    foreach (out_sink.slot_length[s]) $display("output slot %0d: %0d units", s, out_sink.slot_length[s]);
    check(in_source.message_errors == 0 && out_source.message_errors == 0, "credit message errors");
    $display("input link %0d blocks, %0d messages; output link %0d blocks, %0d messages",
             in_sink.blocks, in_source.messages, out_sink.blocks, out_source.messages);
    finish_test();
  end

endmodule
