`timescale 1ns/1ps
// noise_select against the model's thr rows, fed from vec rows in shuffled
// order with gaps and stalls, checking that every port moves on the phase only.
// With +window_walk=N the tap window changes about every N cycles instead.
module tb_noise_select;
  import chest_pkg::*;
  import tb_pkg::*;
  import tb_vectors::*;

  logic clk = 0;
  logic rst_n = 0;
  always #10 clk = !clk;

  logic phase_en;
  chest_clkdiv4 divider (.clk, .rst_n, .phase_en);

  logic [15:0] thr_factor;
  logic [2:0][PWR_W-1:0] class_bound;
  logic [5:0] window_start;
  logic [6:0] window_length;
  logic window_mode;
  logic [1:0] vec_valid, vec_ready, vec_drop, vec_last;
  logic [1:0][1:0] vec_layer;
  logic [1:0][4:0] vec_beam;
  logic [1:0][3:0] vec_group;
  logic [1:0][SUM_W-1:0] vec_power, vec_window;
  logic [1:0][15:0] vec_slot;
  logic [1:0] thr_valid, thr_ready;
  logic [1:0][3:0] thr_group;
  logic [1:0][PWR_W-1:0] thr_threshold;
  logic [1:0][1:0][N_BEAM-1:0] thr_mask;
  logic [1:0][13:0] thr_window;
  logic info_valid, info_ready, info_drop;
  logic [3:0] info_group;
  logic [15:0] info_slot;
  logic [PWR_W-1:0] info_noise, info_threshold;
  logic [1:0] info_class;
  logic [N_LAYER-1:0][N_SEL-1:0][4:0] info_beams;
  logic [13:0] info_window;

  noise_select dut (.*);

  string cases = plusarg_string("cases", "build/tb/cases/unit2");
  int stall = plusarg_int("stall", 30);
  int gap = plusarg_int("gap", 30);
  int window_walk = plusarg_int("window_walk", 0);
  sums_t sums [longint];
  thr_t groups [$];
  int slots;

  // Drive and sample 1 ns before the rising edge; see tb_delay_engine.
  task automatic sample_point();
    @(negedge clk);
    #9;
  endtask

  function automatic int find_group(int slot, int group);
    foreach (groups[i]) if (groups[i].slot == slot && groups[i].group == group) return i;
    return -1;
  endfunction

  // vec records of each engine, shuffled within the group. The engine waits
  // for the group's thr before it sends the next group, as delay_engine does.
  int thr_seen [2];
  longint last_vec_cycle [2];
  longint closed [2][int];
  longint cycle = 0;
  int worst_loop = 0;
  always @(posedge clk) cycle <= cycle + 1;
  for (genvar e = 0; e < 2; e++) begin : feed
    initial begin
      vec_valid[e] = 0;
      thr_seen[e] = 0;
      wait (rst_n && slots > 0);
      sample_point();
      for (int g = 0; g < slots * 16; g++) begin
        automatic int order [$];
        for (int r = 0; r < 64; r++) order.push_back(r);
        order.shuffle();
        foreach (order[n]) begin
          automatic int layer = 2 * e + order[n] / 32;
          automatic int beam = order[n] % 32;
          automatic longint key = vec_key(g / 16, g % 16, layer, beam);
          vec_valid[e] = 0;
          while (chance(gap)) sample_point();
          vec_valid[e] = 1;
          vec_layer[e] = 2'(layer);
          vec_beam[e] = 5'(beam);
          vec_group[e] = 4'(g % 16);
          vec_slot[e] = 16'(g / 16);
          vec_power[e] = SUM_W'(sums[key].power);
          vec_window[e] = SUM_W'(sums[key].window);
          vec_drop[e] = 0;
          vec_last[e] = n == 63;
          while (!(vec_ready[e] && phase_en)) sample_point();
          if (n == 63) begin
            last_vec_cycle[e] = cycle;
            closed[e][g] = cycle + 1;
          end
          sample_point();
        end
        vec_valid[e] = 0;
        while (thr_seen[e] <= g) sample_point();
      end
    end
  end

  // Tap window inputs. The history holds each value with the first clock
  // edge that sees it.
  logic [13:0] window_set;
  logic [13:0] window_values [$];
  longint window_since [$];
  assign {window_mode, window_length, window_start} = window_set;

  task automatic set_window(logic [13:0] value);
    window_set = value;
    window_values.push_back(value);
    window_since.push_back(cycle + 1);
  endtask

  initial begin
    wait (rst_n);
    if (window_walk > 0)
      forever begin
        sample_point();
        if ($urandom_range(window_walk - 1) == 0)
          set_window(window_word($urandom_range(63), $urandom_range(64, 1), $urandom_range(1)));
      end
  end

  // A group takes its window at its threshold step, which lies between the
  // edge that takes its last vec record and the first cycle that one of its
  // records is offered. The model's rows hold one window, so in a walk the
  // window must be one that the inputs held in that span, and the same in
  // both thr records and the info record.
  longint first_offer [int];
  logic [13:0] group_window [int];
  int window_errors = 0;
  int walk_groups = 0;
  int window_choices = 0;

  function automatic void note_offer(int g);
    if (!first_offer.exists(g)) first_offer[g] = cycle;
  endfunction

  function automatic bit window_held(int g, logic [13:0] value);
    longint from = closed[0][g] > closed[1][g] ? closed[0][g] : closed[1][g];
    int choices = 0;
    bit found = 0;
    foreach (window_values[i]) begin
      longint last = i + 1 < window_values.size() ? window_since[i + 1] - 1 : first_offer[g];
      if (window_since[i] <= first_offer[g] && last >= from) begin
        choices++;
        found |= window_values[i] == value;
      end
    end
    if (choices > 1) window_choices++;
    return found;
  endfunction

  function automatic void check_window(string what, int g, logic [13:0] value);
    bit ok;
    if (window_walk == 0) begin
      int row = find_group(g / 16, g % 16);
      ok = row >= 0 && value == groups[row].window;
    end else if (!group_window.exists(g)) begin
      ok = closed[0].exists(g) && closed[1].exists(g) && first_offer.exists(g) && window_held(g, value);
      group_window[g] = value;
      walk_groups++;
    end else begin
      ok = value == group_window[g];
    end
    if (!ok) begin
      if (window_errors < 10) $display("%s window of group %0d: %h", what, g, value);
      window_errors++;
    end
  endfunction

  // thr of each engine
  int thr_errors = 0;
  for (genvar e = 0; e < 2; e++) begin : thr_check
    initial begin
      thr_ready[e] = 0;
      forever begin
        sample_point();
        thr_ready[e] = !chance(stall);
        if (thr_valid[e]) note_offer(thr_seen[e]);
        if (thr_valid[e] && thr_ready[e] && phase_en) begin
          automatic int row = find_group(thr_seen[e] / 16, thr_seen[e] % 16);
          check_window($sformatf("thr %0d", e), thr_seen[e], thr_window[e]);
          if (row < 0 || thr_group[e] != 4'(groups[row].group) ||
              thr_threshold[e] != PWR_W'(groups[row].threshold) ||
              thr_mask[e][0] != groups[row].mask[2 * e] || thr_mask[e][1] != groups[row].mask[2 * e + 1]) begin
            if (thr_errors < 10)
              $display("thr %0d of group %0d: group %0d threshold %0d masks %h %h", e, thr_seen[e],
                       thr_group[e], thr_threshold[e], thr_mask[e][0], thr_mask[e][1]);
            thr_errors++;
          end
          thr_seen[e]++;
          if (cycle - last_vec_cycle[e] > worst_loop) worst_loop = int'(cycle - last_vec_cycle[e]);
        end
      end
    end
  end

  // info record
  int info_count = 0;
  int info_errors = 0;
  initial begin
    info_ready = 0;
    forever begin
      sample_point();
      info_ready = !chance(stall);
      if (info_valid) note_offer(info_count);
      if (info_valid && info_ready && phase_en) begin
        automatic int row = find_group(info_count / 16, info_count % 16);
        automatic bit ok = row >= 0 && info_slot == 16'(groups[row].slot) &&
                           info_group == 4'(groups[row].group) && !info_drop &&
                           info_noise == PWR_W'(groups[row].noise) &&
                           info_threshold == PWR_W'(groups[row].threshold) &&
                           info_class == 2'(groups[row].noise_class);
        if (row >= 0) for (int l = 0; l < 4; l++) ok &= info_beams[l] == mask_beams(groups[row].mask[l]);
        check_window("info", info_count, info_window);
        if (!ok) begin
          if (info_errors < 10)
            $display("info %0d: slot %0d group %0d noise %0d threshold %0d class %0d", info_count,
                     info_slot, info_group, info_noise, info_threshold, info_class);
          info_errors++;
        end
        info_count++;
      end
    end
  end

  // Outputs of the divided clock may change only on an edge where the phase
  // was high. The check starts at the first phase after reset, because the
  // FIFO room flops leave reset on the first core clock edge.
  int phase_errors = 0;
  int checked_steps = 0;
  initial begin
    automatic logic [$bits(thr_valid) + 2 + $bits(vec_ready) + $bits(thr_window) + $bits(info_window) - 1:0]
      held, now;
    automatic logic was_phase = 0;
    held = '0;
    wait (rst_n);
    @(posedge phase_en);
    sample_point();
    held = {thr_valid, info_valid, info_group[0], vec_ready, thr_window, info_window};
    forever begin
      sample_point();
      now = {thr_valid, info_valid, info_group[0], vec_ready, thr_window, info_window};
      if (now !== held && !was_phase) begin
        if (phase_errors < 10) $display("%t: noise_select output moved off the phase (%b to %b)", $realtime, held, now);
        phase_errors++;
      end
      held = now;
      was_phase = phase_en;
      checked_steps++;
    end
  end

  initial begin
    int limit;
    read_vec({cases, "/vec.txt"}, sums);
    read_thr({cases, "/thr.txt"}, groups);
    for (int b = 0; b < 3; b++)
      class_bound[b] = PWR_W'(config_value({cases, "/config.txt"}, $sformatf("bound%0d", b)));
    thr_factor = 16'(config_value({cases, "/config.txt"}, "thr_factor"));
    set_window(config_window({cases, "/config.txt"}));
    limit = groups.size() * 4000;
    repeat (5) @(posedge clk);
    rst_n = 1;
    slots = groups.size() / 16;
    for (int c = 0; c < limit && !(thr_seen[0] == groups.size() && thr_seen[1] == groups.size() &&
                                   info_count == groups.size()); c++)
      @(posedge clk);
    repeat (40) @(posedge clk);
    $display("threshold loop worst %0d cycles (last vec to thr at the noise_select ports)", worst_loop);
    $display("%0d groups, thr %0d and %0d, info %0d", groups.size(), thr_seen[0], thr_seen[1], info_count);
    check(thr_seen[0] == groups.size() && thr_seen[1] == groups.size(), "thr record count");
    check(thr_errors == 0, $sformatf("%0d thr records differ from the model", thr_errors));
    check(info_count == groups.size(), "info record count");
    check(info_errors == 0, $sformatf("%0d info records differ from the model", info_errors));
    if (window_walk > 0) begin
      $display("window walk: %0d windows set, %0d groups checked, %0d of them with a choice",
               window_values.size(), walk_groups, window_choices);
      check(walk_groups == groups.size() && window_values.size() > groups.size(), "window walk too short");
    end
    check(window_errors == 0, $sformatf("%0d windows differ", window_errors));
    check(phase_errors == 0 && checked_steps > 1000,
          $sformatf("%0d output changes off the phase in %0d steps", phase_errors, checked_steps));
    finish_test();
  end

endmodule
