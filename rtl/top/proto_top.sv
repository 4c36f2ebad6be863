// Top level of the LFE5U-85F prototype around chest_core.
// Differential pairs appear as their true pin, and the I/O type in the LPF
// adds the complement.
module proto_top (
  input  logic        ref_clk,
  input  logic        sys_rst_n,

  // input link
  input  logic        lvds_in_clk,
  input  logic        lvds_in_frame,
  input  logic [15:0] lvds_in_data,
  output logic        lvds_in_credit,

  // output link
  output logic        lvds_out_clk,
  output logic        lvds_out_frame,
  output logic [7:0]  lvds_out_data,
  input  logic        lvds_out_credit,

  // RGMII and PHY management
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic [3:0]  led
);

  // clocks and resets
  logic core_clk, sdram_clk_int, sdram_read_clk, link_tx_eclk, link_tx_clk, link_rx_clk;
  logic core_reg_rst_n, core_rst_n, link_rx_rst_n, link_tx_rst_n, rgmii_rx_rst_n, sdram_rst_n;
  logic link_tx_gear_rst, pll_locked;
  logic [4:0] soft_reset;

  clock_reset u_clocks (
    .ref_clk, .sys_rst_n,
    .core_clk, .sdram_clk(sdram_clk_int), .sdram_read_clk, .link_tx_eclk, .link_tx_clk,
    .rgmii_rx_clk(rgmii_rxc),
    .soft_reset, .link_rx_hold(1'b0),
    .core_reg_rst_n, .core_rst_n, .link_rx_rst_n, .link_tx_rst_n, .rgmii_rx_rst_n, .sdram_rst_n,
    .link_tx_gear_rst, .pll_locked
  );

  // input link
  logic        in_valid, in_ready, in_sof, in_drop;
  logic [31:0] in_data;
  logic [15:0] in_slot;
  logic        rx_domain_rst_n, rx_aligned, rx_up;
  logic [3:0]  rx_epoch;
  logic [15:0] rx_crc_errors, rx_frame_errors, rx_seq_gaps, rx_overflows, rx_clock_losses;
  logic [15:0] rx_dropped_slots, rx_train_failures;
  logic [16:0][6:0] lane_delay;
  logic [16:0][3:0] lane_select;
  logic        retrain_req, retrain_ack;

  link_rx u_link_rx (
    .lvds_in_clk, .lvds_in_frame, .lvds_in_data, .lvds_in_credit,
    .core_clk, .core_rst_n, .por_rst_n(core_reg_rst_n), .link_rst_n(link_rx_rst_n), .link_rx_clk,
    .in_valid, .in_ready, .in_data, .in_sof, .in_drop, .in_slot,
    .stat_rst_n(rx_domain_rst_n), .stat_aligned(rx_aligned), .stat_up(rx_up), .stat_epoch(rx_epoch),
    .stat_crc_errors(rx_crc_errors), .stat_frame_errors(rx_frame_errors),
    .stat_seq_gaps(rx_seq_gaps), .stat_overflows(rx_overflows),
    .stat_clock_losses(rx_clock_losses), .stat_dropped_slots(rx_dropped_slots),
    .stat_delay(lane_delay), .stat_select(lane_select), .stat_train_failures(rx_train_failures),
    .ctl_retrain_req(retrain_req), .ctl_retrain_ack(retrain_ack)
  );

  // estimator
  logic        run, table_we, table_sel, table_error, core_busy;
  logic [15:0] thr_factor;
  logic [31:0] noise_bound [3];
  logic [5:0]  window_start;
  logic [6:0]  window_length;
  logic        window_mode;
  logic [11:0] table_addr;
  logic [33:0] table_wdata;
  logic        out_valid, out_ready, out_sos, out_eos;
  logic [63:0] out_data;
  logic        obs_valid, obs_sof;
  logic [31:0] obs_data;
  logic [15:0] obs_slot;
  logic        group_valid;
  logic [3:0][31:0] group_mask;
  logic [31:0] group_threshold;
  logic [4:0][15:0] sat_packed;
  logic [15:0] loop_worst;

  /* verilator lint_off PINCONNECTEMPTY */
  chest_core u_core (
    .clk(core_clk), .rst_n(core_rst_n),
    .run, .thr_factor, .class_bound({noise_bound[2], noise_bound[1], noise_bound[0]}),
    .window_start, .window_length, .window_mode,
    .tbl_we(table_we), .tbl_select(table_sel), .tbl_addr(table_addr), .tbl_data(table_wdata),
    .tbl_error(table_error), .busy(core_busy),
    .in_valid, .in_ready, .in_data, .in_sof, .in_drop, .in_slot,
    .out_valid, .out_ready, .out_data, .out_sos, .out_eos,
    .obs_valid, .obs_data, .obs_sof, .obs_drop(), .obs_slot,
    .evt_slot_valid(), .evt_slot(), .evt_group_valid(group_valid), .evt_group(), .evt_group_slot(),
    .evt_mask(group_mask), .evt_threshold(group_threshold), .evt_noise(),
    .sat_count(sat_packed), .loop_worst, .slots_in(), .slots_out(), .slots_dropped()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The trace trigger takes the selected beams as eight ascending indices per
  // layer, and the core gives a mask. We scan the mask one beam a cycle, which
  // takes 33 cycles of the 6,144 between groups and keeps this to a few LUTs.
  logic             info_valid, scanning;
  logic [31:0]      info_threshold;
  logic [3:0][7:0][4:0] info_beams;
  logic [3:0][31:0] scan_mask;
  logic [4:0]       scan_beam;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      info_valid     <= 1'b0;
      info_threshold <= '0;
      scanning       <= 1'b0;
      scan_mask      <= '0;
      scan_beam      <= '0;
    end else begin
      info_valid <= 1'b0;

      if (group_valid && !scanning) begin
        scanning       <= 1'b1;
        scan_mask      <= group_mask;
        scan_beam      <= '0;
        info_threshold <= group_threshold;
      end else if (scanning) begin
        scan_beam <= scan_beam + 5'd1;
        if (scan_beam == 5'd31) begin
          scanning   <= 1'b0;
          info_valid <= 1'b1;
        end
      end
    end
  end

  // one rank counter and beam list per layer, so Icarus sees constant layer indices
  for (genvar layer = 0; layer < 4; layer++) begin : g_scan
    logic [3:0]      rank;
    logic [7:0][4:0] beams;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rank  <= '0;
        beams <= '0;
      end else if (group_valid && !scanning) begin
        rank <= '0;
      end else if (scanning && scan_mask[layer][scan_beam] && !rank[3]) begin
        beams[rank[2:0]] <= scan_beam;
        rank <= rank + 4'd1;
      end
    end

    assign info_beams[layer] = beams;
  end

  logic [15:0] sat_count [5];

  always_comb
    for (int stage = 0; stage < 5; stage++) sat_count[stage] = sat_packed[stage];

  // output link
  logic        tx_running, tx_training;
  logic [3:0]  tx_epoch;
  logic [7:0]  tx_slots_cut, tx_credit_errors;
  logic [31:0] tx_resyncs, tx_blocks_sent;

  link_tx u_link_tx (
    .core_clk, .core_rst_n, .store_rst_n(core_reg_rst_n),
    .out_valid, .out_ready, .out_data, .out_sos, .out_eos,
    .tx_running, .tx_training, .tx_epoch, .tx_slots_cut, .tx_credit_errors,
    .tx_resyncs, .tx_blocks_sent,
    .link_tx_clk, .link_tx_eclk, .link_tx_rst_n, .link_tx_gear_rst,
    .lvds_out_clk, .lvds_out_frame, .lvds_out_data, .lvds_out_credit
  );

  // link status words for the registers
  logic [31:0] link_in_status, link_out_status;
  logic [31:0] link_in_count [3];
  logic [31:0] link_out_count [3];

  assign link_in_status    = {rx_clock_losses[7:0], rx_overflows[7:0], rx_seq_gaps[7:0],
                              rx_epoch, 2'd0, rx_up, rx_aligned};
  assign link_in_count[0]  = {16'd0, rx_crc_errors};
  assign link_in_count[1]  = {16'd0, rx_frame_errors};
  assign link_in_count[2]  = {16'd0, rx_dropped_slots};
  assign link_out_status   = {16'd0, tx_slots_cut, tx_epoch, 2'd0, tx_training, tx_running};
  assign link_out_count[0] = tx_blocks_sent;
  assign link_out_count[1] = {24'd0, tx_credit_errors};
  assign link_out_count[2] = tx_resyncs;

  // host port, registers, trace and SDRAM
  logic [31:0] sdram_dq_o, sdram_dq_i;
  logic        sdram_dq_oe;

  host_top u_host (
    .core_clk, .core_rst_n(core_reg_rst_n),
    .rgmii_rx_clk(rgmii_rxc), .rgmii_rx_rst_n,
    .sdram_clk(sdram_clk_int), .sdram_rst_n,
    .soft_reset,
    .domain_rst_n({sdram_rst_n, rgmii_rx_rst_n, link_tx_rst_n, rx_domain_rst_n, core_rst_n}),
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .sdram_clk_pin(sdram_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_o, .sdram_dq_oe, .sdram_dq_i,
    .run, .thr_factor, .noise_bound, .window_start, .window_length, .window_mode,
    .table_we, .table_sel, .table_addr, .table_wdata,
    .core_busy, .core_status({15'd0, core_busy}), .core_table_error(table_error),
    .sat_count, .loop_worst,
    .ls_valid(obs_valid), .ls_data(obs_data), .ls_sof(obs_sof), .ls_slot(obs_slot),
    .info_valid, .info_threshold, .info_beams,
    .link_in_status, .link_in_count, .link_out_status, .link_out_count,
    .link_train_failures(rx_train_failures), .lane_delay, .lane_select,
    .link_retrain_req(retrain_req), .link_retrain_ack(retrain_ack)
  );

  assign sdram_dq   = sdram_dq_oe ? sdram_dq_o : 'z;
  assign sdram_dq_i = sdram_dq;

  // The PHY straps itself into internal-delay mode, so MDIO stays idle and
  // the PHY leaves reset with the register domain.
  assign mdc       = 1'b0;
  assign mdio      = 1'bz;
  assign phy_rst_n = core_reg_rst_n;

  assign led = {core_busy, tx_running, rx_up, pll_locked};

endmodule
