`timescale 1ns/1ps
// Output link framer: epoch expiry after an epoch is taken at the end of a block
module tb_egress_framer;
  import tb_pkg::*;

  localparam logic [3:0] NOTED_EPOCH = 4'd6;
  localparam logic [3:0] RUN_EPOCH = 4'd7;
  localparam logic [3:0] NEXT_EPOCH = 4'd8;
  localparam int PERIOD = 120;
  localparam int FRESH = 360;
  localparam int BLOCK_CYCLES = 260;
  localparam int SLOTS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic        store_run = 1'b0;
  logic        store_avail;
  logic [1:0]  store_slot;
  logic [9:0]  store_descriptor;
  logic        store_pop;
  logic [8:0]  ram_address;
  logic [63:0] ram_data;
  logic        message_valid = 1'b0;
  logic [5:0]  message_freed = '0;
  logic [3:0]  message_epoch = '0;
  logic        message_train = 1'b0;
  logic [31:0] tx_word;
  logic [3:0]  tx_frame;
  logic        running, training, slot_cut, block_sent, resync_asked;
  logic [3:0]  epoch;

  egress_framer dut (.*);

  // Block store
  //
  // The store holds one long slot that never ends. A popped store slot is
  // refilled at once with the block four serials on, so four blocks are
  // always there. Reads return two cycles after the address, as with the RAM
  // output registers.
  int          store_serial [SLOTS];
  logic [1:0]  store_head;
  logic [63:0] ram_stage;

  function automatic logic [63:0] store_word(int serial, int index);
    return {16'(serial), 8'(index), 8'h5A, ~16'(serial), 8'(index), 8'hC3};
  endfunction

  assign store_avail      = store_run;
  assign store_slot       = store_head;
  assign store_descriptor = {store_serial[store_head] == 0, 1'b0, 8'd255};

  always @(posedge clk) begin
    if (!rst_n) begin
      store_run  <= 1'b0;
      store_head <= '0;
      for (int s = 0; s < SLOTS; s++) store_serial[s] <= s;
    end else begin
      store_run <= 1'b1;
      if (store_pop && store_avail) begin
        store_serial[store_head] <= store_serial[store_head] + SLOTS;
        store_head <= store_head + 2'd1;
      end
    end
    ram_stage <= store_word(store_serial[ram_address[8:7]], int'(ram_address[6:0]));
    ram_data  <= ram_stage;
  end

  // credit messages in cycle order
  typedef struct {
    int         at;
    logic [3:0] epoch;
    logic [5:0] freed;
  } message_t;

  message_t plan[$];
  int       cycle = 0;

  task automatic plan_message(int at, logic [3:0] named_epoch, logic [5:0] freed);
    int i = 0;
    while (i < plan.size() && plan[i].at < at) i++;
    plan.insert(i, '{at, named_epoch, freed});
  endtask

  task automatic cancel_from(int at);
    while (plan.size() != 0 && plan[$].at >= at) void'(plan.pop_back());
  endtask

  // link word monitor
  int          words = -1;
  logic [31:0] crc_state;
  logic [3:0]  block_epoch;
  int          block_sequence;
  int          block_serial;
  int          expected_sequence = 0;
  logic [3:0]  last_block_epoch = '0;
  int          blocks_done = 0;
  int          blocks_reported = 0;
  int          header_at [int];
  int          check_at [int];

  // expiry and take watch
  int          watch_from = -1;
  int          first_resync = -1;
  int          first_resync_word = -1;
  int          first_stopped = -1;
  int          cuts [$];
  int          headers_after = 0;
  int          take_cycle = -1;
  logic [3:0]  epoch_at_take, epoch_after_take;

  function automatic int block_key(logic [3:0] key_epoch, int number);
    return int'(key_epoch) * 4096 + number;
  endfunction

  task automatic observe();
    logic [15:0] serial_bits;
    logic [63:0] stored;
    logic [31:0] expected;

    case (tx_frame)
      FRAME_HEADER: begin
        check(words < 0, $sformatf("cycle %0d: header inside a block", cycle));
        block_epoch    = tx_word[31:28];
        block_sequence = int'(tx_word[27:16]);
        if (block_epoch != last_block_epoch) expected_sequence = 0;
        check(block_sequence == expected_sequence,
              $sformatf("cycle %0d: sequence %0d, %0d expected", cycle, block_sequence, expected_sequence));
        check(tx_word[14:0] == {1'b0, 6'd0, 8'd255} && tx_word[15] == (block_sequence == 0),
              $sformatf("cycle %0d: header flags %04h", cycle, tx_word[15:0]));
        expected_sequence = block_sequence + 1;
        last_block_epoch  = block_epoch;
        header_at[block_key(block_epoch, block_sequence)] = cycle;
        if (take_cycle >= 0 && cycle > take_cycle) headers_after++;
        crc_state = crc32_word(32'hFFFF_FFFF, {32'd0, tx_word}, 4);
        words = 0;
      end

      FRAME_PAYLOAD: begin
        if (words < 0) begin
          check(1'b0, $sformatf("cycle %0d: payload word outside a block", cycle));
        end else if (words < 256) begin
          if (words == 0) begin
            serial_bits  = ~tx_word[31:16];
            block_serial = int'(serial_bits);
            check(block_serial == block_sequence,
                  $sformatf("cycle %0d: block %0d sent from store block %0d", cycle, block_sequence, block_serial));
          end
          stored   = store_word(block_serial, words / 2);
          expected = words % 2 ? stored[63:32] : stored[31:0];
          check(tx_word == expected,
                $sformatf("cycle %0d: payload word %0d is %08h, %08h expected", cycle, words, tx_word, expected));
          crc_state = crc32_word(crc_state, {32'd0, tx_word}, 4);
          words++;
        end else begin
          check(tx_word == ~crc_state,
                $sformatf("cycle %0d: CRC word %08h, %08h expected", cycle, tx_word, ~crc_state));
          check_at[block_key(block_epoch, block_sequence)] = cycle;
          blocks_done++;
          words = -1;
        end
      end

      FRAME_IDLE: begin
        check(words < 0, $sformatf("cycle %0d: block cut by an idle word", cycle));
        check(tx_word[31:24] == 8'h1D && tx_word[23:1] == '0, $sformatf("cycle %0d: idle word %08h", cycle, tx_word));
        if (watch_from >= 0 && tx_word[0] && first_resync_word < 0) first_resync_word = cycle;
        words = -1;
      end

      FRAME_TRAINING: begin
        check(tx_word == 32'h8888_8888, $sformatf("cycle %0d: training word %08h", cycle, tx_word));
        words = -1;
      end

      default: check(1'b0, $sformatf("cycle %0d: frame pattern %04b", cycle, tx_frame));
    endcase

    if (block_sent) blocks_reported++;
    if (watch_from >= 0) begin
      if (resync_asked && first_resync < 0) first_resync = cycle;
      if (!running && first_stopped < 0) first_stopped = cycle;
      if (slot_cut) cuts.push_back(cycle);
    end
    if (cycle == take_cycle) epoch_at_take = epoch;
    if (cycle == take_cycle + 1) epoch_after_take = epoch;
  endtask

  // One cycle: the outputs are read and the next inputs set 1 ns before the
  // rising edge, so a message driven here is valid in the cycle observed.
  task automatic tick();
    @(posedge clk);
    #7;
    cycle++;
    observe();
    message_valid = 1'b0;
    if (plan.size() != 0 && plan[0].at < cycle) abort_test($sformatf("message planned for cycle %0d missed", plan[0].at));
    if (plan.size() != 0 && plan[0].at == cycle) begin
      message_t message = plan.pop_front();
      message_valid = 1'b1;
      message_epoch = message.epoch;
      message_freed = message.freed;
    end
  endtask

  task automatic run_to(int at);
    while (cycle < at) tick();
  endtask

  task automatic restart();
    rst_n = 1'b0;
    message_valid = 1'b0;
    plan.delete();
    repeat (4) tick();
    rst_n = 1'b1;
    words = -1;
    expected_sequence = 0;
    last_block_epoch = '0;
    blocks_done = 0;
    blocks_reported = 0;
    header_at.delete();
    check_at.delete();
    watch_from = -1;
    first_resync = -1;
    first_resync_word = -1;
    first_stopped = -1;
    cuts.delete();
    headers_after = 0;
    take_cycle = -1;
  endtask

  // Scenarios
  //
  // The framer notes NOTED_EPOCH, runs in RUN_EPOCH and sends the 16 blocks
  // of its capacity with nothing freed, and then waits with its store full.
  // M0 in cycle m frees all 16, and blocks 16 to 21 (blocks 0 to 5 of the
  // case) go out back to back. M12 names NEXT_EPOCH while block 21 is on the
  // line, and M13 arrives with block 21's CRC word, the cycle of the take.
  typedef enum {TWO_LOST, ONE_LOST, ONE_LOST_LATE, SILENT} variant_t;

  task automatic check_reported(string name);
    check(blocks_reported == blocks_done,
          $sformatf("%s: %0d blocks reported sent, %0d sent whole", name, blocks_reported, blocks_done));
  endtask

  task automatic scenario(variant_t variant);
    string name = variant.name();
    int    begun, m, last, take, header_length, end_at, cuts_in_window;

    restart();
    begun = cycle;

    // note, then run with nothing freed
    for (int j = 0; j < 60; j++)
      plan_message(cycle + 20 + PERIOD * j, j < 2 ? NOTED_EPOCH : RUN_EPOCH, 6'd0);
    while (blocks_done < 16) begin
      tick();
      if (cycle > begun + 6000) abort_test($sformatf("%s: %0d of 16 blocks sent", name, blocks_done));
    end

    // m is the first message a whole period after the 16th CRC word
    m = plan[0].at;
    foreach (plan[i]) if (plan[i].at >= cycle + PERIOD) begin m = plan[i].at; break; end
    cancel_from(m);
    last = plan[$].at;
    watch_from = m;

    // Control: no message at all after the last one. The epoch must expire
    // 360 cycles after it, cutting the slot in progress.
    if (variant == SILENT) begin
      run_to(last + 1000);
      check(first_resync < 0 || first_resync > last + FRESH,
            $sformatf("%s: resync asked %0d cycles after the last message", name, first_resync - last));
      check(first_resync >= 0 && first_resync <= last + FRESH + 1,
            $sformatf("%s: no resync asked by %0d cycles after the last message", name, FRESH + 1));
      check(first_resync_word > first_resync && first_resync_word <= first_resync + 4,
            $sformatf("%s: first idle word with the resync bit in cycle %0d, resync asked in %0d",
                      name, first_resync_word, first_resync));
      check(cuts.size() == 1 && cuts[0] == first_resync,
            $sformatf("%s: %0d slot cuts, the first in cycle %0d, resync asked in %0d",
                      name, cuts.size(), cuts.size() ? cuts[0] : -1, first_resync));
      check(header_at.num() == 16, $sformatf("%s: %0d blocks started, 16 expected", name, header_at.num()));
      check_reported(name);
      $display("%s: last message in cycle %0d, resync asked %0d cycles after it", name, last, first_resync - last);
      return;
    end

    // M0 to M11 in the old epoch, all 16 blocks freed
    for (int j = 0; j < 12; j++) plan_message(m + PERIOD * j, RUN_EPOCH, 6'd16);

    // The take is placed on block 21's CRC word as the framer sends it, so M13
    // stays in that cycle if the block timing ever moves. The stated timing
    // is checked on its own below.
    while (!header_at.exists(block_key(RUN_EPOCH, 21))) begin
      tick();
      if (cycle > m + 2000) abort_test($sformatf("%s: block 21 not started by m+2000", name));
    end
    header_length = check_at[block_key(RUN_EPOCH, 16)] - header_at[block_key(RUN_EPOCH, 16)];
    take = header_at[block_key(RUN_EPOCH, 21)] + header_length;
    take_cycle = take;
    plan_message(take - PERIOD, NEXT_EPOCH, 6'd0);
    plan_message(take, NEXT_EPOCH, 6'd0);

    // M14 is always lost, M15 only in TWO_LOST
    case (variant)
      ONE_LOST:      plan_message(take + 2 * PERIOD, NEXT_EPOCH, 6'd0);
      ONE_LOST_LATE: plan_message(take + 2 * PERIOD + 1, NEXT_EPOCH, 6'd0);
      default: ;
    endcase
    end_at = variant == TWO_LOST ? take + FRESH + 2 * PERIOD : take + 10 * PERIOD;
    for (int j = 3; j * PERIOD <= end_at - take; j++) plan_message(take + PERIOD * j, NEXT_EPOCH, 6'd0);
    run_to(end_at);

    // block timing from M0
    for (int k = 0; k < 6; k++) begin
      check(header_at[block_key(RUN_EPOCH, 16 + k)] == m + 3 + BLOCK_CYCLES * k,
            $sformatf("%s: block %0d header in m+%0d, m+%0d expected", name, k,
                      header_at[block_key(RUN_EPOCH, 16 + k)] - m, 3 + BLOCK_CYCLES * k));
      check(check_at.exists(block_key(RUN_EPOCH, 16 + k)) &&
            check_at[block_key(RUN_EPOCH, 16 + k)] == m + BLOCK_CYCLES * (k + 1),
            $sformatf("%s: block %0d CRC word in m+%0d, m+%0d expected", name, k,
                      check_at[block_key(RUN_EPOCH, 16 + k)] - m, BLOCK_CYCLES * (k + 1)));
    end
    check(check_at[block_key(RUN_EPOCH, 21)] == take && take == m + 1560,
          $sformatf("%s: M13 in m+%0d, block 5 CRC word in m+%0d, both expected in m+1560", name,
                    take - m, check_at[block_key(RUN_EPOCH, 21)] - m));

    // the take
    check(epoch_at_take == RUN_EPOCH && epoch_after_take == NEXT_EPOCH,
          $sformatf("%s: epoch %0d in the take cycle and %0d after it", name, epoch_at_take, epoch_after_take));
    check(headers_after == 0, $sformatf("%s: %0d blocks started after the take", name, headers_after));
    check_reported(name);

    // Expiry. Nothing may show it within 360 cycles of M13, and with one
    // message lost nothing at all.
    check(first_resync < 0 || first_resync > take + FRESH,
          $sformatf("%s: resync asked in cycle m+%0d, %0d cycles after M13, within 360",
                    name, first_resync - m, first_resync - take));
    check(first_resync_word < 0 || first_resync_word > take + FRESH,
          $sformatf("%s: idle word with the resync bit in cycle m+%0d, %0d cycles after M13, within 360",
                    name, first_resync_word - m, first_resync_word - take));
    check(first_stopped < 0 || first_stopped > take + FRESH,
          $sformatf("%s: running fell in cycle m+%0d, %0d cycles after M13, within 360",
                    name, first_stopped - m, first_stopped - take));
    cuts_in_window = 0;
    foreach (cuts[i]) if (cuts[i] <= take + FRESH) cuts_in_window++;
    check(cuts_in_window == 1, $sformatf("%s: %0d slot cuts up to 360 cycles after M13, one expected", name,
                                         cuts_in_window));
    if (variant != TWO_LOST) begin
      check(first_resync < 0 && first_resync_word < 0 && first_stopped < 0 && cuts.size() == 1,
            $sformatf("%s: epoch expired, resync asked in cycle m+%0d (%0d after M13), %0d slot cuts",
                      name, first_resync - m, first_resync - take, cuts.size()));
      check(epoch == NEXT_EPOCH, $sformatf("%s: epoch %0d at the end", name, epoch));
    end

    if (first_resync < 0)
      $display("%s: m=%0d, take and M13 in m+%0d, no resync asked up to m+%0d", name, m, take - m, end_at - m);
    else
      $display("%s: m=%0d, take and M13 in m+%0d, resync asked in m+%0d, %0d cycles after M13",
               name, m, take - m, first_resync - m, first_resync - take);
  endtask

  initial begin
    scenario(SILENT);
    scenario(TWO_LOST);
    scenario(ONE_LOST);
    scenario(ONE_LOST_LATE);
    finish_test();
  end

  initial begin
    #2ms;
    abort_test("time-out");
  end

endmodule
