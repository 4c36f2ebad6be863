// Top level of the LFE5U-85F prototype around chest_core.
// Differential pairs appear as their true pin, and the I/O type in the LPF
// adds the complement. Blocks not yet integrated have their outputs held idle.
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
    .link_rx_clk, .rgmii_rx_clk(rgmii_rxc),
    .soft_reset, .link_rx_hold(1'b0),
    .core_reg_rst_n, .core_rst_n, .link_rx_rst_n, .link_tx_rst_n, .rgmii_rx_rst_n, .sdram_rst_n,
    .link_tx_gear_rst, .pll_locked
  );

  // input link idle until link_rx is integrated, credit line high
  assign link_rx_clk    = 1'b0;
  assign lvds_in_credit = 1'b1;

  // output link
  logic        out_valid, out_ready, out_sos, out_eos;
  logic [63:0] out_data;
  logic        tx_running, tx_training;
  logic [3:0]  tx_epoch;
  logic [7:0]  tx_slots_cut, tx_credit_errors;

  assign out_valid = 1'b0;
  assign out_data  = '0;
  assign out_sos   = 1'b0;
  assign out_eos   = 1'b0;

  link_tx u_link_tx (
    .core_clk, .core_rst_n, .store_rst_n(core_reg_rst_n),
    .out_valid, .out_ready, .out_data, .out_sos, .out_eos,
    .tx_running, .tx_training, .tx_epoch, .tx_slots_cut, .tx_credit_errors,
    .link_tx_clk, .link_tx_eclk, .link_tx_rst_n, .link_tx_gear_rst,
    .lvds_out_clk, .lvds_out_frame, .lvds_out_data, .lvds_out_credit
  );

  // link status words for the registers
  logic [31:0] link_in_status, link_out_status;
  logic [31:0] link_in_count [3];
  logic [31:0] link_out_count [3];

  assign link_in_status    = '0;
  assign link_in_count     = '{default: '0};
  assign link_out_status   = {24'd0, tx_epoch, 2'd0, tx_training, tx_running};
  assign link_out_count[0] = {24'd0, tx_slots_cut};
  assign link_out_count[1] = {24'd0, tx_credit_errors};
  assign link_out_count[2] = '0;

  // host port, registers, trace and SDRAM
  logic        run, table_we, table_sel;
  logic [15:0] thr_factor;
  logic [31:0] noise_bound [3];
  logic [11:0] table_addr;
  logic [33:0] table_wdata;
  logic [31:0] sdram_dq_o, sdram_dq_i;
  logic        sdram_dq_oe;

  host_top u_host (
    .core_clk, .core_rst_n(core_reg_rst_n),
    .rgmii_rx_clk(rgmii_rxc), .rgmii_rx_rst_n,
    .sdram_clk(sdram_clk_int), .sdram_rst_n,
    .soft_reset,
    .domain_rst_n({sdram_rst_n, rgmii_rx_rst_n, link_tx_rst_n, link_rx_rst_n, core_rst_n}),
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .sdram_clk_pin(sdram_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_o, .sdram_dq_oe, .sdram_dq_i,
    .run, .thr_factor, .noise_bound, .table_we, .table_sel, .table_addr, .table_wdata,
    .core_busy(1'b0), .core_status('0), .sat_count('{default: '0}), .loop_worst('0),
    .ls_valid(1'b0), .ls_data('0), .ls_sof(1'b0), .ls_slot('0),
    .info_valid(1'b0), .info_threshold('0), .info_beams('0),
    .link_in_status, .link_in_count, .link_out_status, .link_out_count
  );

  assign sdram_dq   = sdram_dq_oe ? sdram_dq_o : 'z;
  assign sdram_dq_i = sdram_dq;

  // The PHY straps itself into internal-delay mode, so MDIO stays idle and
  // the PHY leaves reset with the register domain.
  assign mdc       = 1'b0;
  assign mdio      = 1'bz;
  assign phy_rst_n = core_reg_rst_n;

  assign led = {run, tx_running, 1'b0, pll_locked};

endmodule
