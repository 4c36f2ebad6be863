`timescale 1ns/1ps
// spread_unit against the model's figure and record cycle of every entry
module tb_spread_unit;
  import chest_pkg::*;
  import tb_pkg::*;

  // No cycle is stated for spread_worst to follow a record, so it is checked
  // two cycles after each one, before the next record can come.
  localparam int WORST_DELAY = 2;
  localparam int INITIAL_RESET = 4;

  logic clk = 0;
  logic rst_n = 0;
  always #10 clk = !clk;

  logic push = 0;
  logic [MOMENT0_W-1:0] push_m0 = '0;
  logic [MOMENT1_W-1:0] push_m1 = '0;
  logic [MOMENT2_W-1:0] push_m2 = '0;
  logic [1:0] push_layer = '0;
  logic [2:0] push_rank = '0;
  logic [3:0] push_group = '0;
  logic [15:0] push_slot = '0;
  logic spread_valid;
  logic [1:0] spread_layer;
  logic [2:0] spread_rank;
  logic [3:0] spread_group;
  logic [15:0] spread_slot;
  logic [SPREAD_W-1:0] spread_figure;
  logic [15:0] spread_worst;

  spread_unit dut (.*);

  typedef struct {
    string label;
    longint push;
    longint m0, m1, m2;
    int layer, rank, group, slot;
    int figure;
    longint record;
    int worst;
  } entry_t;

  entry_t entries[$];
  longint reset_start[$];
  int reset_cycles[$];

  task automatic read_entries(string path);
    int fd;
    int line_number = 0;
    string line, word;
    fd = $fopen(path, "r");
    if (fd == 0) abort_test({"cannot open ", path});
    while ($fgets(line, fd) != 0) begin
      entry_t item;
      int fields;
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") continue;
      if (word == "reset") begin
        longint start;
        int cycles;
        if ($sscanf(line, "%s %d %d", word, start, cycles) != 3)
          abort_test($sformatf("%s:%0d: cannot read the reset line", path, line_number));
        reset_start.push_back(start);
        reset_cycles.push_back(cycles);
        continue;
      end
      fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d", item.label, item.push, item.m0,
                       item.m1, item.m2, item.layer, item.rank, item.group, item.slot, item.figure,
                       item.record, item.worst);
      if (fields != 12) abort_test($sformatf("%s:%0d: %0d of 12 fields", path, line_number, fields));
      if (entries.size() > 0 && item.push <= entries[$].push)
        abort_test($sformatf("%s:%0d: pushes out of order", path, line_number));
      entries.push_back(item);
    end
    $fclose(fd);
    if (entries.size() == 0) abort_test({"no entries in ", path});
  endtask

  function automatic bit in_reset(longint edge_number);
    if (edge_number <= INITIAL_RESET) return 1;
    foreach (reset_start[i])
      if (edge_number >= reset_start[i] && edge_number < reset_start[i] + reset_cycles[i]) return 1;
    return 0;
  endfunction

  function automatic bit is_group_last(entry_t item);
    return item.layer % 2 == 1 && item.rank == N_SEL - 1;
  endfunction

  // The testbench drives and samples 1 ns before each rising edge, and edge
  // numbers count from the first of them, as the push and record cycles do.
  task automatic sample_point();
    @(negedge clk);
    #9;
  endtask

  int next_push = 0;
  int next_record = 0;
  int records = 0;
  int figures_equal = 0;
  int on_time = 0;
  int lost_to_reset = 0;
  int expected_records = 0;
  int worst_checked = 0;
  longint worst_due[$];
  int worst_value[$];
  int random_groups = 0;
  longint random_worst = 0;
  bit was_in_reset = 0;

  // Entries pushed before a reset whose records the model places after it are
  // gone, and any record of theirs still missing is reported once here.
  function automatic void skip_to_reset(longint edge_number);
    worst_due.delete();
    worst_value.delete();
    while (next_record < entries.size() && entries[next_record].push < edge_number) begin
      if (entries[next_record].record >= 0)
        check(0, $sformatf("%s pushed at %0d: no record before the reset",
                           entries[next_record].label, entries[next_record].push));
      next_record++;
    end
  endfunction

  function automatic void observe(longint edge_number);
    if (was_in_reset) begin
      check(!spread_valid, $sformatf("record in reset at edge %0d", edge_number));
      if (!in_reset(edge_number))
        check(spread_worst == 0, $sformatf("worst %0d after the reset at edge %0d", spread_worst,
                                           edge_number));
      return;
    end

    while (worst_due.size() > 0 && worst_due[0] <= edge_number) begin
      check(spread_worst == worst_value[0], $sformatf("worst %0d at edge %0d, model %0d", spread_worst,
                                                      edge_number, worst_value[0]));
      worst_checked++;
      void'(worst_due.pop_front());
      void'(worst_value.pop_front());
    end

    if (!spread_valid) return;
    records++;
    while (next_record < entries.size() && entries[next_record].record < 0) next_record++;
    if (next_record >= entries.size()) begin
      check(0, $sformatf("record at edge %0d with no entry left", edge_number));
      return;
    end
    begin
      entry_t item = entries[next_record];
      longint latency = edge_number - item.push;
      string name = $sformatf("%s pushed at %0d (layer %0d rank %0d group %0d slot %0d)", item.label,
                              item.push, item.layer, item.rank, item.group, item.slot);
      check(spread_figure == SPREAD_W'(item.figure),
            $sformatf("%s: figure %0d, model %0d", name, spread_figure, item.figure));
      check(spread_layer == 2'(item.layer) && spread_rank == 3'(item.rank)
            && spread_group == 4'(item.group) && spread_slot == 16'(item.slot),
            $sformatf("%s: tag layer %0d rank %0d group %0d slot %0d", name, spread_layer, spread_rank,
                      spread_group, spread_slot));
      check(edge_number == item.record, $sformatf("%s: record at edge %0d, model %0d", name,
                                                  edge_number, item.record));
      if (spread_figure == SPREAD_W'(item.figure)) figures_equal++;
      if (edge_number == item.record) on_time++;
      if (is_group_last(item)) begin
        check(latency <= SPREAD_LIMIT, $sformatf("%s: latency %0d above %0d", name, latency, SPREAD_LIMIT));
        if (item.label == "random") begin
          random_groups++;
          if (latency > random_worst) random_worst = latency;
        end else begin
          $display("%s: last record of group %0d %0d cycles after its last push", item.label,
                   item.group, latency);
        end
      end
      worst_due.push_back(edge_number + WORST_DELAY);
      worst_value.push_back(item.worst);
      next_record++;
    end
  endfunction

  function automatic void drive(longint edge_number);
    foreach (reset_start[i]) if (edge_number == reset_start[i]) skip_to_reset(edge_number);
    rst_n = !in_reset(edge_number);
    if (next_push < entries.size() && entries[next_push].push == edge_number) begin
      entry_t item = entries[next_push];
      push = 1;
      push_m0 = MOMENT0_W'(item.m0);
      push_m1 = MOMENT1_W'(item.m1);
      push_m2 = MOMENT2_W'(item.m2);
      push_layer = 2'(item.layer);
      push_rank = 3'(item.rank);
      push_group = 4'(item.group);
      push_slot = 16'(item.slot);
      next_push++;
    end else begin
      // moments and tag change while push is low, and the unit must ignore them
      push = 0;
      push_m0 = {$urandom, $urandom};
      push_m1 = {$urandom, $urandom};
      push_m2 = {$urandom, $urandom};
      {push_layer, push_rank, push_group, push_slot} = 25'($urandom);
    end
  endfunction

  initial begin
    string cases = plusarg_string("cases", "build/tb/cases/spread");
    longint last_edge;
    read_entries({cases, "/entries.txt"});
    foreach (entries[i]) begin
      if (entries[i].record >= 0) expected_records++;
      else lost_to_reset++;
    end
    last_edge = 0;
    foreach (entries[i]) if (entries[i].record > last_edge) last_edge = entries[i].record;
    last_edge += 4 * SPREAD_CYCLES;

    for (longint edge_number = 1; edge_number <= last_edge; edge_number++) begin
      sample_point();
      if (edge_number > 1) observe(edge_number);
      drive(edge_number);
      was_in_reset = !rst_n;
    end

    check(next_push == entries.size(), $sformatf("%0d of %0d entries pushed", next_push, entries.size()));
    check(records == expected_records, $sformatf("%0d records, model %0d", records, expected_records));
    check(spread_worst == entries[$].worst, $sformatf("worst %0d at the end, model %0d", spread_worst,
                                                      entries[$].worst));
    $display("random: %0d groups, last record at most %0d cycles after the last push", random_groups,
             random_worst);
    $display("%0d entries, %0d taken by a reset, %0d records, %0d figures equal to the model, %0d on time",
             entries.size(), lost_to_reset, records, figures_equal, on_time);
    $display("spread_worst %0d, checked after %0d records", spread_worst, worst_checked);
    finish_test();
  end

endmodule
