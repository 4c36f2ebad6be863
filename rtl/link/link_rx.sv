// Input link from the pins to the core input stream
module link_rx #(
  parameter int LANES = 17,
  parameter int SAMPLES_PER_SLOT = 98304
) (
  input  logic                  lvds_in_clk,
  input  logic                  lvds_in_frame,
  input  logic [15:0]           lvds_in_data,
  output logic                  lvds_in_credit,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  por_rst_n,
  input  logic                  link_rst_n,
  output logic                  link_rx_clk,

  output logic                  in_valid,
  input  logic                  in_ready,
  output logic [31:0]           in_data,
  output logic                  in_sof,
  output logic                  in_drop,
  output logic [15:0]           in_slot,

  output logic                  stat_rst_n,
  output logic                  stat_aligned,
  output logic                  stat_up,
  output logic [3:0]            stat_epoch,
  output logic [15:0]           stat_crc_errors,
  output logic [15:0]           stat_frame_errors,
  output logic [15:0]           stat_seq_gaps,
  output logic [15:0]           stat_overflows,
  output logic [15:0]           stat_clock_losses,
  output logic [15:0]           stat_dropped_slots,
  output logic [15:0]           stat_train_failures,
  output logic [LANES-1:0][6:0] stat_delay,
  output logic [LANES-1:0][3:0] stat_select,
  input  logic                  ctl_retrain_req,
  output logic                  ctl_retrain_ack
);

  // edge clock and divided clock
  logic eclk;

  ECLKSYNCB u_eclksync (.ECLKI(lvds_in_clk), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_rx_clk));

  // link domain reset, held by the clock monitor
  logic hold_n, rx_rst_n;

  reset_sync u_rx_rst (.clk(link_rx_clk), .rst_n_in(link_rst_n && hold_n), .rst_n(rx_rst_n));

  // The status register's copy of the domain reset comes from this
  // synchronizer's flip-flop, so it shows the clock monitor's hold too, and
  // no logic lies between it and the core_clk synchronizer.
  assign stat_rst_n = rx_rst_n;

  // Clock activity runs on the power-on reset so it keeps toggling while the
  // link domain is held, which is what releases the hold.
  // Its reset comes from core_clk, so it is released through a synchronizer
  // of its own on link_rx_clk.
  logic [2:0] activity_count;
  logic       activity_rst_n;

  reset_sync u_activity_rst (.clk(link_rx_clk), .rst_n_in(por_rst_n), .rst_n(activity_rst_n));

  always_ff @(posedge link_rx_clk or negedge activity_rst_n)
    if (!activity_rst_n) activity_count <= '0;
    else            activity_count <= activity_count + 1'b1;

  // lanes, frame pair last
  logic                  delay_load, delay_step, to_target;
  logic                  check_clear, check_sample, check_done, scanning, scan_done;
  logic [LANES-1:0][3:0] select, lane_word;
  logic [LANES-1:0][6:0] lane_tap;
  logic [LANES-1:0][1:0] lane_slip;
  logic [LANES-1:0]      lane_good, lane_edge_found;

  logic [LANES-1:0] pads;

  assign pads = {lvds_in_frame, lvds_in_data};

  // Each lane releases its reset through a synchronizer of its own, placed by
  // the lane, because one synchronizer for all 17 lanes routed 7.7 ns across
  // the die. Lanes may leave reset a cycle apart, which training absorbs.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_rst_n;

    reset_sync u_lane_rst (.clk(link_rx_clk), .rst_n_in(link_rst_n && hold_n), .rst_n(lane_rst_n));

    ingress_lane u_lane (
      .eclk, .clk(link_rx_clk), .rst_n(lane_rst_n), .pad(pads[l]),
      .delay_load_in(delay_load), .delay_step_in(delay_step), .to_target_in(to_target),
      .check_clear_in(check_clear), .check_sample_in(check_sample), .check_done_in(check_done),
      .scanning_in(scanning), .scan_done_in(scan_done),
      .select(select[l]), .word(lane_word[l]),
      .tap(lane_tap[l]), .good(lane_good[l]), .slip(lane_slip[l]), .edge_found(lane_edge_found[l])
    );
  end

  // training
  logic aligned, aligned_words, aligned_settle, frame_error, retrain_host, train_failed;
  logic retrain_req_rx, retrain_ack_rx, train_toggle, train_word, train_request;

  sync_bits u_retrain_req (.clk(link_rx_clk), .rst_n(rx_rst_n), .d(ctl_retrain_req), .q(retrain_req_rx));

  always_ff @(posedge link_rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) retrain_ack_rx <= 1'b0;
    else           retrain_ack_rx <= retrain_req_rx;

  assign retrain_host = retrain_req_rx && !retrain_ack_rx;

  // A host retrain waits for the far end's training pattern, because the
  // blocks it sends before the request reaches it would be lost otherwise.
  ingress_train #(.LANES(LANES)) u_train (
    .clk(link_rx_clk), .rst_n(rx_rst_n), .retrain(frame_error), .retrain_host, .train_word,
    .lane_good, .lane_slip, .lane_edge_found,
    .delay_load, .delay_step, .to_target, .check_clear, .check_sample, .check_done,
    .scanning, .scan_done, .select, .aligned, .train_request, .failed(train_failed)
  );

  // the lane words follow a new select two cycles later
  always_ff @(posedge link_rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      aligned_settle <= 1'b0;
      aligned_words  <= 1'b0;
      train_toggle   <= 1'b0;
    end else begin
      aligned_settle <= aligned;
      aligned_words  <= aligned && aligned_settle;
      if (train_failed) train_toggle <= !train_toggle;
    end
  end

  // core to link: restart token with its epoch, and open
  logic       token, token_rx, token_ack, open, open_rx, open_ack;
  logic [3:0] epoch, epoch_rx;

  sync_bits #(.WIDTH(6)) u_token_rx (
    .clk(link_rx_clk), .rst_n(rx_rst_n), .d({open, token, epoch}), .q({open_rx, token_rx, epoch_rx})
  );

  // block check
  logic        running;
  logic        wr_space, wr_run, wr_word_en, wr_commit;
  logic [5:0]  wr_word_addr;
  logic [63:0] wr_word_data;
  logic [29:0] wr_desc;
  logic        crc_toggle, frame_toggle, gap_toggle, overflow_toggle, resync_toggle;

  ingress_deframe u_deframe (
    .clk(link_rx_clk), .rst_n(rx_rst_n),
    .aligned_in(aligned_words), .data_in(lane_word[LANES-2:0]), .frame_in(lane_word[LANES-1]), .frame_error,
    .train_word,
    .token_sync(token_rx), .epoch_sync(epoch_rx), .open_sync(open_rx), .token_ack, .open(open_ack),
    .running,
    .wr_space, .wr_run, .wr_word_en, .wr_word_addr, .wr_word_data, .wr_commit, .wr_desc,
    .crc_toggle, .frame_toggle, .gap_toggle, .overflow_toggle, .resync_toggle
  );

  // block store
  logic        rd_avail, rd_run, rd_word_en, rd_pop;
  logic [29:0] rd_desc;
  logic [5:0]  rd_word_addr;
  logic [63:0] rd_word_data;

  ingress_block_fifo u_store (
    .wr_clk(link_rx_clk), .wr_rst_n(rx_rst_n), .wr_space, .wr_run,
    .wr_word_en, .wr_word_addr, .wr_word_data, .wr_commit, .wr_desc,
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_avail, .rd_run, .rd_desc,
    .rd_word_en, .rd_word_addr, .rd_word_data, .rd_pop
  );

  // link to core: status levels
  logic aligned_core, running_core, ack_core, open_ack_core, retrain_ack_core, train_request_core;
  logic activity_core;

  sync_bits #(.WIDTH(6)) u_status_core (
    .clk(core_clk), .rst_n(core_rst_n),
    .d({train_request, aligned, running, token_ack, open_ack, retrain_ack_rx}),
    .q({train_request_core, aligned_core, running_core, ack_core, open_ack_core, retrain_ack_core})
  );

  sync_bits u_activity_core (.clk(core_clk), .rst_n(por_rst_n), .d(activity_count[2]), .q(activity_core));

  // Event toggles take one stage more than the running flag, so a reset of
  // the link domain is always seen as not running before its toggles clear.
  // The copy of the toggles and the running flag that gates it take only the
  // board and lock reset, as the counters do, so an estimator reset leaves
  // the copy equal to the toggles and an event while the estimator is held
  // is counted once.
  logic [5:0] toggles_core, toggles_last, toggled;
  logic       running_events, running_last;

  sync_bits u_running_events (.clk(core_clk), .rst_n(por_rst_n), .d(running), .q(running_events));

  sync_bits #(.WIDTH(6), .STAGES(3)) u_events_core (
    .clk(core_clk), .rst_n(por_rst_n),
    .d({train_toggle, resync_toggle, overflow_toggle, gap_toggle, frame_toggle, crc_toggle}),
    .q(toggles_core)
  );

  always_ff @(posedge core_clk or negedge por_rst_n)
    if (!por_rst_n) toggles_last <= '0;
    else            toggles_last <= toggles_core;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) running_last <= 1'b0;
    else             running_last <= running_core;

  assign toggled = running_events ? toggles_core ^ toggles_last : '0;

  // clock monitor
  logic clock_lost;

  ingress_clock_monitor u_monitor (
    .clk(core_clk), .rst_n(por_rst_n), .activity(activity_core), .hold_n, .lost(clock_lost)
  );

  // epoch and credit, a resync request from the far end counts as a fault
  logic [3:0] announced;
  logic       pending, freed, fault, link_ready, trained;

  assign fault      = |toggled[4:0] || (running_last && !running_core);
  assign link_ready = running_core && aligned_core && !rd_avail;

  // the credit messages ask for training during a host retrain's wait too
  assign trained = aligned_core && !train_request_core;

  credit_sender u_credit (
    .clk(core_clk), .rst_n(core_rst_n), .por_rst_n,
    .fault, .link_ready, .aligned(trained), .token_ack(ack_core), .open_ack(open_ack_core), .freed,
    .token, .epoch, .open, .announced, .pending, .credit(lvds_in_credit)
  );

  // slots
  logic slot_dropped;

  slot_assembler #(.SAMPLES_PER_SLOT(SAMPLES_PER_SLOT)) u_assembler (
    .clk(core_clk), .rst_n(core_rst_n),
    .rd_avail, .rd_run, .rd_desc, .rd_word_en, .rd_word_addr, .rd_word_data, .rd_pop,
    .announced, .pending, .drop(fault),
    .in_valid, .in_ready, .in_data, .in_sof, .in_drop, .in_slot,
    .freed, .slot_dropped
  );

  // status counters, kept through domain resets
  logic [6:0]       count_event;
  logic [6:0][15:0] counters;

  assign count_event = {toggled[5], slot_dropped, clock_lost, toggled[3:0]};

  always_ff @(posedge core_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 7; i++)
        if (count_event[i] && counters[i] != '1) counters[i] <= counters[i] + 1'b1;
    end
  end

  assign {stat_train_failures, stat_dropped_slots, stat_clock_losses, stat_overflows,
          stat_seq_gaps, stat_frame_errors, stat_crc_errors} = counters;

  // Per-pair figures are static while aligned, so a plain synchronizer per
  // bit gives a coherent value whenever stat_aligned is high.
  sync_bits #(.WIDTH(LANES * 11)) u_lanes_core (
    .clk(core_clk), .rst_n(core_rst_n), .d({lane_tap, select}), .q({stat_delay, stat_select})
  );

  assign stat_aligned    = aligned_core;
  assign stat_up         = aligned_core && !pending;
  assign stat_epoch      = announced;
  assign ctl_retrain_ack = retrain_ack_core;

endmodule
