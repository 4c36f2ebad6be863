`timescale 1ps/1ps
// The 17 input lanes and their training over a sweep of clock phases and pair skews
module tb_ingress_lanes;
  import tb_pkg::*;

  localparam int LANES = 17;
  localparam int FRAME = LANES - 1;
  localparam int WORDS = 300;
  localparam realtime ALIGN_LIMIT = 160.0e6;

  // line settings of the case in progress
  int phase_ps = 0;
  int skew_ps [LANES];
  bit training = 1;

  // link_rx with its core side idle; only the lanes and the training are judged
  logic pin_clock = 0;
  logic [LANES-1:0] pins = '0;
  logic core_clk = 0;
  logic por_rst_n = 0;
  logic link_rst_n = 0;

  always #10000 core_clk = !core_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  link_rx dut (
    .lvds_in_clk(pin_clock), .lvds_in_frame(pins[FRAME]), .lvds_in_data(pins[FRAME-1:0]), .lvds_in_credit(),
    .core_clk, .core_rst_n(por_rst_n), .por_rst_n, .link_rst_n, .link_rx_clk(),
    .in_valid(), .in_ready(1'b1), .in_data(), .in_sof(), .in_drop(), .in_slot(),
    .stat_rst_n(), .stat_aligned(), .stat_up(), .stat_epoch(), .stat_crc_errors(), .stat_frame_errors(), .stat_seq_gaps(),
    .stat_overflows(), .stat_clock_losses(), .stat_dropped_slots(), .stat_train_failures(),
    .stat_delay(), .stat_select(), .ctl_retrain_req(1'b0), .ctl_retrain_ack()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic sclk, aligned;
  logic [LANES-1:0][3:0] lane_word, select;
  logic [LANES-1:0][6:0] lane_tap;

  assign sclk      = dut.link_rx_clk;
  assign aligned   = dut.aligned;
  assign lane_word = dut.lane_word;
  assign select    = dut.select;
  assign lane_tap  = dut.lane_tap;

  // setup and hold violations counted by each IDDRX2F model
  int violations [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_count
    assign violations[l] = dut.g_lane[l].u_lane.u_gear.violations;
  end

  // Serializer, one process per pin. A zero delay is skipped, because a
  // change made after a run-time #0 reaches edge-triggered processes only
  // at the next time step in Verilator.
  event bit_start;
  logic [LANES-1:0] bit_value;
  logic clock_value = 0;
  logic [LANES-1:0][3:0] sent [$];

  for (genvar l = 0; l < LANES; l++) begin : g_pin
    always begin
      logic value;
      @(bit_start);
      value = bit_value[l];
      if (skew_ps[l] != 0) #(skew_ps[l]);
      pins[l] = value;
    end
  end

  always begin
    logic value;
    @(bit_start);
    value = clock_value;
    if (phase_ps != 0) #(phase_ps);
    pin_clock = value;
  end

  // Training pattern, then random words. The frame pair picks idle or
  // training patterns at random, because anything else outside a block is a
  // frame error that retrains the link.
  initial begin
    logic [LANES-1:0][3:0] word;
    foreach (skew_ps[l]) skew_ps[l] = 0;
    for (longint k = 0; ; k++) begin
      if (k % 4 == 0) begin
        for (int l = 0; l < FRAME; l++) word[l] = training ? 4'b1000 : 4'($urandom);
        word[FRAME] = training || $urandom_range(1) == 0 ? 4'b1000 : 4'b1100;
        if (!training) sent.push_back(word);
      end
      for (int l = 0; l < LANES; l++) bit_value[l] = word[l][int'(k % 4)];
      clock_value = !clock_value;
      -> bit_start;
      #2000;
    end
  end

  // One case: reset, train, then every lane must deliver the sent words
  // with one latency, the frame pair's.
  task automatic run_case(int phase, string mode, int max_skew);
    logic [LANES-1:0][3:0] received [$];
    realtime start;
    int latency = -1;
    string taps = "";
    int before_scan [LANES];
    int at_centre [LANES];

    link_rst_n = 0;
    training = 1;
    phase_ps = phase;
    foreach (skew_ps[l]) begin
      if (mode == "even") skew_ps[l] = l == FRAME ? 0 : l * max_skew / 15;
      else if (mode == "random") skew_ps[l] = $urandom_range(max_skew);
      else skew_ps[l] = 0;
    end
    #(100000);
    before_scan = violations;
    link_rst_n = 1;

    start = $realtime;
    while (!aligned && $realtime - start < ALIGN_LIMIT) @(posedge sclk);
    check(aligned, $sformatf("phase %0d, %s skew: not aligned within %0.0f us", phase, mode, ALIGN_LIMIT / 1.0e6));
    if (!aligned) return;

    for (int l = 0; l < LANES; l++) taps = {taps, $sformatf(" %0d/%0d", lane_tap[l], select[l])};
    $display("phase %4d, %-6s skew: aligned after %0.1f us, tap/select%s", phase, mode,
             ($realtime - start) / 1.0e6, taps);

    // The scan must have crossed a window, and the centre must sit clear of it.
    for (int l = 0; l < LANES; l++)
      check(violations[l] > before_scan[l], $sformatf("phase %0d, %s skew: pair %0d saw no window in its scan",
                                                      phase, mode, l));
    repeat (2) @(posedge sclk);
    at_centre = violations;
    sent.delete();
    training = 0;
    repeat (WORDS + 40) begin
      @(posedge sclk);
      received.push_back(lane_word);
    end

    for (int offset = 0; offset < 40 && latency < 0; offset++) begin
      bit same = 1;
      for (int i = 0; i < WORDS; i++) if (received[offset + i][FRAME] !== sent[i][FRAME]) same = 0;
      if (same) latency = offset;
    end
    check(latency >= 0, $sformatf("phase %0d, %s skew: frame pair never matched", phase, mode));
    if (latency < 0) return;

    for (int l = 0; l < LANES; l++)
      check(violations[l] == at_centre[l], $sformatf("phase %0d, %s skew: pair %0d had %0d window violations at tap %0d",
                                                     phase, mode, l, violations[l] - at_centre[l], lane_tap[l]));

    for (int l = 0; l < FRAME; l++) begin
      int wrong = 0;
      for (int i = 0; i < WORDS; i++) if (received[latency + i][l] !== sent[i][l]) wrong++;
      check(wrong == 0, $sformatf("phase %0d, %s skew: pair %0d has %0d of %0d words wrong, tap %0d select %0d",
                                  phase, mode, l, wrong, WORDS, lane_tap[l], select[l]));
    end
  endtask

  initial begin
    int phase_step = plusarg_int("phase_step", 25);
    int max_skew = plusarg_int("skew", 1000);
    $display("DELAYF step %0.1f ps", dut.g_lane[0].u_lane.u_delay.STEP_PS);
    #(100000);
    por_rst_n = 1;
    for (int phase = 0; phase < 2000; phase += phase_step) begin
      run_case(phase, "none", 0);
      run_case(phase, "even", max_skew);
      run_case(phase, "random", max_skew);
    end
    finish_test();
  end

endmodule
