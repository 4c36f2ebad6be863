`timescale 1ps/1ps
// Four-state run of proto_top in Icarus: no unknown control output after reset
module tb_xcheck;

  logic ref_clk = 0;
  logic sys_rst_n = 0;
  logic lvds_in_clk = 0;
  logic lvds_in_frame = 0;
  logic [15:0] lvds_in_data = '0;
  logic lvds_in_credit;
  logic lvds_out_clk, lvds_out_frame;
  logic [7:0] lvds_out_data;
  logic lvds_out_credit = 1;
  logic rgmii_rxc = 0;
  logic rgmii_rx_ctl = 0;
  logic [3:0] rgmii_rxd = '0;
  logic rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic mdc, phy_rst_n;
  wire mdio;
  logic sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  logic [3:0] led;

  proto_top dut (.*);
  sdram_model sdram (.clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
                     .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
                     .dqm(sdram_dqm), .dq(sdram_dq));

  always #20000 ref_clk = !ref_clk;
  always #4000 rgmii_rxc = !rgmii_rxc;
  always #2000 lvds_in_clk = !lvds_in_clk;

  // The input link sees the training pattern, so its lanes run their search.
  always @(lvds_in_clk) begin
    lvds_in_frame <= ~lvds_in_frame & lvds_in_frame;
  end

  // control outputs of the pins and of chest_core
  wire [23:0] pins = {lvds_in_credit, lvds_out_clk, lvds_out_frame, rgmii_txc, rgmii_tx_ctl,
                      mdc, phy_rst_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                      sdram_we_n, sdram_dqm, led, sdram_ba[1:0]};
  wire [12:0] core = {dut.u_core.tbl_error, dut.u_core.busy, dut.u_core.in_ready,
                      dut.u_core.out_valid, dut.u_core.out_sos, dut.u_core.out_eos,
                      dut.u_core.obs_valid, dut.u_core.obs_sof, dut.u_core.evt_slot_valid,
                      dut.u_core.evt_group_valid, dut.u_core.slots_in[0], dut.u_core.slots_out[0],
                      dut.u_core.slots_dropped[0]};
  wire [15:0] data = {lvds_out_data, rgmii_txd, sdram_a[3:0]};

  int samples = 0;
  int pin_unknown = 0;
  int core_unknown = 0;
  int data_unknown = 0;
  logic checking = 0;

  always @(posedge dut.core_clk)
    if (checking) begin
      samples++;
      if ($isunknown(pins)) begin
        if (pin_unknown < 5) $display("%t: pin control outputs %b", $realtime, pins);
        pin_unknown++;
      end
      if ($isunknown(core)) begin
        if (core_unknown < 5) $display("%t: chest_core control outputs %b", $realtime, core);
        core_unknown++;
      end
      if ($isunknown(data)) data_unknown++;
    end

  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 5000;
    #1000000;
    sys_rst_n = 1;
    fork
      wait (dut.core_rst_n === 1'b1);
      #400000000;
    join_any
    check(dut.core_rst_n === 1'b1, "core_clk domain never left reset");
    repeat (4) @(posedge dut.core_clk);
    checking = 1;
    repeat (cycles) @(posedge dut.core_clk);
    $display("%0d core cycles checked after reset: %0d with unknown pins, %0d in chest_core, %0d with unknown data pins",
             samples, pin_unknown, core_unknown, data_unknown);
    check(samples == cycles, "checked cycles");
    check(pin_unknown == 0, "unknown control output at the pins");
    check(core_unknown == 0, "unknown control output of chest_core");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "xcheck failed");
    $finish;
  end

endmodule
