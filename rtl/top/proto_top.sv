// Top level of the LFE5U-85F prototype around chest_core.
// Differential pairs appear as their true pin, the I/O type in the LPF adds
// the complement. Blocks not yet integrated have their outputs held idle.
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

  // input link idle, credit line high
  assign lvds_in_credit = 1'b1;

  // output link idle
  assign lvds_out_clk   = 1'b0;
  assign lvds_out_frame = 1'b0;
  assign lvds_out_data  = '0;

  // host port idle, PHY held in reset
  assign rgmii_txc    = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = '0;
  assign mdc          = 1'b0;
  assign mdio         = 1'bz;
  assign phy_rst_n    = 1'b0;

  // SDRAM deselected
  assign sdram_clk   = 1'b0;
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '1;
  assign sdram_dq    = 'z;

  assign led = '0;

endmodule
