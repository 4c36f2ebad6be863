`timescale 1ns/1ps
// chest_core from input.hex to output.hex, with input gaps, output stalls,
// the trace tap against ls.hex and a table write refused while running. With
// +slots=N the model slots repeat under new slot numbers, for long runs, and
// +hold=N holds the output for N cycles after every one to eight groups.
module tb_chest_core;
  import chest_pkg::*;
  import tb_pkg::*;
  import tb_vectors::*;

  logic clk = 0;
  logic rst_n = 0;
  always #10 clk = !clk;

  logic run = 0;
  logic [15:0] thr_factor;
  logic [2:0][PWR_W-1:0] class_bound;
  logic [5:0] window_start;
  logic [6:0] window_length;
  logic window_mode;
  logic tbl_we = 0;
  logic tbl_select = 0;
  logic [11:0] tbl_addr = '0;
  logic [2*COEF_W-1:0] tbl_data = '0;
  logic tbl_error, busy;
  logic in_valid = 0;
  logic in_ready;
  logic [2*IN_W-1:0] in_data = '0;
  logic in_sof = 0;
  logic in_drop = 0;
  logic [15:0] in_slot = '0;
  logic out_valid;
  logic out_ready = 0;
  logic [63:0] out_data;
  logic out_sos, out_eos;
  logic obs_valid;
  logic [2*LS_W-1:0] obs_data;
  logic obs_sof, obs_drop;
  logic [15:0] obs_slot;
  logic evt_slot_valid;
  logic [15:0] evt_slot;
  logic evt_group_valid;
  logic [3:0] evt_group;
  logic [15:0] evt_group_slot;
  logic [N_LAYER-1:0][N_BEAM-1:0] evt_mask;
  logic [PWR_W-1:0] evt_threshold, evt_noise;
  logic [4:0][15:0] sat_count;
  logic [15:0] loop_worst;
  logic [31:0] slots_in, slots_out, slots_dropped;

  chest_core dut (.*);

  string cases = plusarg_string("cases", "build/tb/cases/unit2");
  int stall = plusarg_int("stall", 20);
  int gap = plusarg_int("gap", 2);
  int hold = plusarg_int("hold", 0);
  localparam int GROUP_WORDS = 4 * N_LAYER + SC_PER_GROUP * N_LAYER * N_SEL / 2;
  logic [63:0] inputs [$];
  logic [63:0] expected [$];
  logic [63:0] trace [$];
  logic [63:0] pilots [$];
  logic [63:0] coefs [$];
  int slots;
  int model_slots;
  int model_words;
  int drop_slot;
  int drop_from;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Drive and sample 1 ns before the rising edge, where the flops have settled.
  task automatic sample_point();
    @(negedge clk);
    #9;
  endtask

  task automatic table_write(bit select, int address, logic [63:0] value);
    tbl_we = 1;
    tbl_select = select;
    tbl_addr = 12'(address);
    tbl_data = (2*COEF_W)'(value);
    sample_point();
    tbl_we = 0;
  endtask

  // Slot n carries model slot n mod K, so only the slot number fields differ.
  function automatic logic [63:0] expected_word(int index);
    int number = index / model_words;
    logic [63:0] word;
    if (slots <= model_slots) return index < expected.size() ? expected[index] : 'x;
    if (number >= slots) return 'x;
    word = expected[(number % model_slots) * model_words + index % model_words];
    if (word[63:48] == TYPE_SLOT_HEAD || word[63:48] == TYPE_SLOT_TRAIL) word[47:32] = 16'(number);
    return word;
  endfunction

  function automatic int total_words();
    int trailers = 0;
    if (slots > model_slots) return slots * model_words;
    foreach (expected[i])
      if (expected[i][63:48] == TYPE_SLOT_TRAIL) begin
        trailers++;
        if (trailers == slots) return i + 1;
      end
    return expected.size();
  endfunction

  // output stream
  int received = 0;
  int out_errors = 0;
  int flag_errors = 0;
  int holds = 0;
  initial begin
    automatic int next_hold = $urandom_range(8 * GROUP_WORDS, GROUP_WORDS);
    forever begin
      sample_point();
      out_ready = !chance(stall);
      if (hold > 0 && received >= next_hold) begin
        out_ready = 0;
        repeat (hold) sample_point();
        next_hold = received + $urandom_range(8 * GROUP_WORDS, GROUP_WORDS);
        holds++;
      end
      if (out_valid && out_ready) begin
        automatic logic [63:0] want = expected_word(received);
        if (out_data !== want) begin
          if (out_errors < 10) $display("output word %0d: %h, expected %h", received, out_data, want);
          out_errors++;
        end
        if (out_sos != (out_data[63:48] == TYPE_SLOT_HEAD) || out_eos != (out_data[63:48] == TYPE_SLOT_TRAIL))
          flag_errors++;
        received++;
      end
    end
  end

  // trace tap, one value in every cycle that obs_valid is high
  int traced = 0;
  int trace_errors = 0;
  always @(posedge clk)
    if (rst_n && obs_valid) begin
      if (obs_data !== trace[traced % trace.size()][31:0]) begin
        if (trace_errors < 10) $display("trace value %0d: %h, expected %h", traced, obs_data, trace[traced][31:0]);
        trace_errors++;
      end
      traced++;
    end

  // cycles from one slot start to the next, at the input
  longint slot_start = 0;
  longint worst_period = 0;

  // refused table writes
  int refused = 0;
  always @(posedge clk) if (tbl_error) refused++;

  initial begin
    int limit;
    int loop;
    int spread [2];
    read_hex({cases, "/input.hex"}, inputs);
    read_hex({cases, "/output.hex"}, expected);
    read_hex({cases, "/ls.hex"}, trace);
    read_hex({cases, "/pilots.hex"}, pilots);
    read_hex({cases, "/coef.hex"}, coefs);
    for (int b = 0; b < 3; b++)
      class_bound[b] = PWR_W'(config_value({cases, "/config.txt"}, $sformatf("bound%0d", b)));
    thr_factor = 16'(config_value({cases, "/config.txt"}, "thr_factor"));
    {window_mode, window_length, window_start} = config_window({cases, "/config.txt"});
    drop_slot = int'(config_value({cases, "/config.txt"}, "drop_slot"));
    drop_from = int'(config_value({cases, "/config.txt"}, "drop_from_sample"));
    model_slots = inputs.size() / SAMPLES_PER_SLOT;
    model_words = expected.size() / model_slots;
    slots = plusarg_int("slots", model_slots);
    if (model_slots * SAMPLES_PER_SLOT != inputs.size() || pilots.size() != N_SC ||
        coefs.size() != COEF_ENTRIES || trace.size() != inputs.size())
      abort_test("vector files have the wrong size");
    if (drop_slot >= 0 && slots != model_slots) abort_test("a dropped slot cannot be repeated");
    if (slots > model_slots && model_words * model_slots != expected.size())
      abort_test("model slots differ in length, so they cannot repeat");

    repeat (5) @(posedge clk);
    rst_n = 1;
    sample_point();

    // tables while stopped
    foreach (pilots[k]) table_write(0, k, pilots[k]);
    foreach (coefs[a]) table_write(1, a, coefs[a]);
    check(refused == 0, "table writes refused while stopped");
    run = 1;

    // slots back to back; one table write while running must be refused
    for (longint i = 0; i < longint'(slots) * SAMPLES_PER_SLOT; i++) begin
      automatic int slot = int'(i / SAMPLES_PER_SLOT);
      automatic int sample = int'(i % SAMPLES_PER_SLOT);
      in_valid = 0;
      while (chance(gap)) sample_point();
      if (i == SAMPLES_PER_SLOT / 2) begin
        table_write(0, 5, ~pilots[5]);
        sample_point();
        check(refused == 1, "table write while running was not refused");
      end
      in_valid = 1;
      in_data = inputs[(slot % model_slots) * SAMPLES_PER_SLOT + sample][31:0];
      in_sof = sample == 0;
      in_slot = 16'(slot);
      in_drop = slot == drop_slot && sample >= drop_from;
      while (!in_ready) sample_point();
      if (sample == 0) begin
        if (slot > 0 && cycle - slot_start > worst_period) worst_period = cycle - slot_start;
        slot_start = cycle;
      end
      sample_point();
    end
    in_valid = 0;
    run = 0;

    limit = 300000 + 4 * hold;
    for (int c = 0; c < limit && (received < total_words() || busy); c++) @(posedge clk);
    repeat (10) @(posedge clk);

`ifndef NETLIST
    loop = dut.g_engine[0].u_de.worst_loop;
    if (dut.g_engine[1].u_de.worst_loop > loop) loop = dut.g_engine[1].u_de.worst_loop;
    $display("threshold loop worst %0d cycles", loop);
    check(32'(loop_worst) == loop, $sformatf("loop_worst port reads %0d", loop_worst));
    spread = '{int'(dut.g_engine[0].u_de.worst_spread), int'(dut.g_engine[1].u_de.worst_spread)};
    foreach (spread[e]) begin
      $display("spread latency worst %0d cycles in engine %0d", spread[e], e);
      check(spread[e] > 0 && spread[e] <= SPREAD_LIMIT,
            $sformatf("spread latency worst %0d cycles in engine %0d", spread[e], e));
    end
`else
    $display("threshold loop worst %0d cycles", loop_worst);
`endif
    $display("%0d slots, %0d output words of %0d, %0d trace values, %0d cycles", slots, received,
             total_words(), traced, cycle);
    $display("slot period worst %0d cycles", worst_period);
    if (hold > 0) begin
      $display("output held %0d times for %0d cycles", holds, hold);
      check(holds > 0, "no output hold");
    end
    $display("saturations of the last slot: %0d %0d %0d %0d %0d", sat_count[0], sat_count[1],
             sat_count[2], sat_count[3], sat_count[4]);
    check(received == total_words(), "output word count");
    check(out_errors == 0, $sformatf("%0d output words differ from the model", out_errors));
    check(flag_errors == 0, $sformatf("%0d words with wrong sos or eos", flag_errors));
    check(traced == slots * SAMPLES_PER_SLOT && trace_errors == 0,
          $sformatf("trace: %0d values, %0d differ", traced, trace_errors));
    check(slots_in == 32'(slots) && slots_out == 32'(slots) &&
          slots_dropped == 32'(drop_slot >= 0 && drop_slot < slots),
          $sformatf("slot counters in %0d out %0d dropped %0d", slots_in, slots_out, slots_dropped));
    check(!busy, "busy after the last trailer");
    if (plusarg_int("slot_budget", 0) > 0)
      check(worst_period <= plusarg_int("slot_budget", 0),
            $sformatf("a slot took %0d cycles at the input", worst_period));
    finish_test();
  end

endmodule
