`timescale 1ps/1ps
// host_top from the RGMII pins, with an estimator stand-in and the SDRAM model
module tb_host;
  import tb_pkg::*;
  import host_pkg::*;

  localparam int INIT_CYCLES = 400;
  localparam int SLOT_CYCLES = 100000;
  localparam int SAMPLES_PER_SLOT = 98304;

  // clocks, the SDRAM clock drifts against the RGMII one
  logic rgmii_rx_clk = 0, core_clk = 0, sdram_clk = 0;
  always #4000 rgmii_rx_clk = !rgmii_rx_clk;
  always #10000 core_clk = !core_clk;
  initial begin
    #1300;
    forever #3998 sdram_clk = !sdram_clk;
  end

  // resets, each domain through its own synchronizer
  logic board_rst_n = 1;
  logic [N_SOFT_RESETS-1:0] soft_reset, domain_rst_n;
  logic core_rst_n, rgmii_rst_n, sdram_rst_n;
  logic [N_SOFT_RESETS-1:0] forced_reset = '0;

  reset_sync u_core_rst (.clk(core_clk), .rst_n_in(board_rst_n), .rst_n(core_rst_n));
  reset_sync u_est_rst (.clk(core_clk), .rst_n_in(board_rst_n && !soft_reset[0]), .rst_n(domain_rst_n[0]));
  reset_sync u_rx_rst (.clk(rgmii_rx_clk), .rst_n_in(board_rst_n && !soft_reset[3] && !forced_reset[3]), .rst_n(rgmii_rst_n));
  reset_sync u_sd_rst (.clk(sdram_clk), .rst_n_in(board_rst_n && !soft_reset[4] && !forced_reset[4]), .rst_n(sdram_rst_n));
  assign domain_rst_n[1] = board_rst_n && !soft_reset[1];
  assign domain_rst_n[2] = board_rst_n && !soft_reset[2];
  assign domain_rst_n[3] = rgmii_rst_n;
  assign domain_rst_n[4] = sdram_rst_n;

  // pins
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_o;
  logic        sdram_dq_oe;
  wire  [31:0] sdram_dq;

  assign sdram_dq = sdram_dq_oe ? sdram_dq_o : 'z;

  // estimator stand-in
  int unsigned slot_cycle = 0;
  logic [15:0] slot_number = 16'd100;
  logic        run, table_we, table_sel;
  logic [15:0] thr_factor;
  logic [31:0] noise_bound [3];
  logic [5:0]  window_start;
  logic [6:0]  window_length;
  logic        window_mode;
  logic [11:0] table_addr;
  logic [33:0] table_wdata;
  logic [15:0] sat_count [5];
  logic [31:0] link_count [3];
  logic        ls_valid, ls_sof, info_valid;
  logic [31:0] ls_data, info_threshold;
  logic [15:0] ls_slot;
  logic [3:0][7:0][4:0] info_beams;

  assign sat_count  = '{16'd11, 16'd12, 16'd13, 16'd14, 16'd15};
  assign link_count = '{32'hA0, 32'hA1, 32'hA2};

  host_top #(.SDRAM_INIT_CYCLES(INIT_CYCLES)) dut (
    .core_clk, .core_rst_n, .rgmii_rx_clk, .rgmii_rx_rst_n(rgmii_rst_n),
    .sdram_clk, .sdram_rst_n,
    .soft_reset, .domain_rst_n,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .sdram_clk_pin, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_o, .sdram_dq_oe, .sdram_dq_i(sdram_dq),
    .run, .thr_factor, .noise_bound, .window_start, .window_length, .window_mode,
    .table_we, .table_sel, .table_addr, .table_wdata,
    .core_busy(1'b0), .core_status(slot_number), .sat_count, .loop_worst(16'd1234),
    .ls_valid, .ls_data, .ls_sof, .ls_slot,
    .info_valid, .info_threshold, .info_beams,
    .link_in_status(32'h1), .link_in_count(link_count),
    .link_out_status(32'h2), .link_out_count(link_count)
  );

  sdram_model #(.INIT_TIME(INIT_CYCLES * 8ns)) u_sdram (
    .clk(sdram_clk_pin), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  // Least-squares stream while run is set: 98,304 values a slot, value
  // {slot, index}. One info event a group, whose threshold has bit 31 set in
  // every third slot and whose beams shift by one each slot.
  //
  // The estimator's soft reset cuts the slot in flight as the estimator
  // would. From the first cycle that soft_reset[0] is high, nothing more of
  // that slot is sent, and the next slot starts on time with ls_sof.
  logic slot_cut = 1'b0;
  logic cut_now;

  assign cut_now = slot_cut || soft_reset[0];

  always_ff @(posedge core_clk) begin
    ls_valid   <= 1'b0;
    ls_sof     <= 1'b0;
    info_valid <= 1'b0;
    if (run || slot_cycle != 0) begin
      slot_cycle <= slot_cycle == SLOT_CYCLES - 1 ? 0 : slot_cycle + 1;
      if (slot_cycle < SAMPLES_PER_SLOT && !cut_now) begin
        ls_valid <= 1'b1;
        ls_sof   <= slot_cycle == 0;
        ls_slot  <= slot_number;
        ls_data  <= {slot_number[14:0], 17'(slot_cycle)};
      end
      if (slot_cycle % 6144 == 6143 && !cut_now) begin
        info_valid     <= 1'b1;
        info_threshold <= {slot_number % 3 == 2, slot_number[14:0], 16'(slot_cycle / 6144)};
        for (int layer = 0; layer < 4; layer++)
          for (int rank = 0; rank < 8; rank++)
            info_beams[layer][rank] <= 5'(rank * 4 + layer + slot_number);
      end
      if (slot_cycle == SLOT_CYCLES - 1) slot_number <= slot_number + 1'b1;

      // cut slot
      if (slot_cycle == SLOT_CYCLES - 1) slot_cut <= 1'b0;
      else if (soft_reset[0])            slot_cut <= 1'b1;
      if (soft_reset[0] && !slot_cut && slot_cycle < SAMPLES_PER_SLOT)
        $display("estimator reset cut slot %0d after %0d values", slot_number, slot_cycle);
    end
  end

  // table writes and every tap window the estimator is given go to files
  // for the checker
  int table_file;
  int window_file;
  logic [13:0] window_last = 'x;
  always_ff @(posedge core_clk) begin
    if (table_we) $fdisplay(table_file, "%0d %03x %09x", table_sel, table_addr, table_wdata);
    if (core_rst_n && {window_mode, window_length, window_start} !== window_last) begin
      $fdisplay(window_file, "%0d %0d %0d", window_start, window_length, window_mode);
      window_last <= {window_mode, window_length, window_start};
    end
  end

  // RGMII receive: low nibble around the rising edge, high nibble around the falling
  task automatic send_byte(input logic [7:0] value, input logic valid, input logic error);
    @(negedge rgmii_rx_clk);
    #2000;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rx_clk);
    #2000;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid ^ error;
  endtask

  // RGMII transmit, sampled 2 ns after each TXC edge like the PHY
  int tx_file;
  int tx_frames = 0;
  logic [7:0] tx_bytes [$];
  logic [3:0] low_nibble;
  logic       tx_enable;

  always @(posedge rgmii_txc) begin
    #2000;
    low_nibble = rgmii_txd;
    tx_enable  = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2000;
    if (tx_enable) begin
      tx_bytes.push_back({rgmii_txd, low_nibble});
    end else if (tx_bytes.size() != 0) begin
      string line;
      line = "";
      foreach (tx_bytes[i]) line = {line, $sformatf("%02x", tx_bytes[i])};
      $fdisplay(tx_file, "%s", line);
      $fflush(tx_file);
      tx_frames++;
      tx_bytes.delete();
    end
  end

  // stimulus file: D bb byte, E bb byte with RX_ER, W n idle cycles,
  // R n reset of domain n for 40 of its cycles
  initial begin
    string stim_name, out_name, table_name, window_name, line;
    int stim, code, value;
    byte kind;

    if (!$value$plusargs("stim=%s", stim_name)) abort_test("no +stim");
    if (!$value$plusargs("tx=%s", out_name)) abort_test("no +tx");
    if (!$value$plusargs("tables=%s", table_name)) abort_test("no +tables");
    if (!$value$plusargs("windows=%s", window_name)) abort_test("no +windows");
    stim = $fopen(stim_name, "r");
    if (stim == 0) abort_test({"cannot open ", stim_name});
    tx_file    = $fopen(out_name, "w");
    table_file = $fopen(table_name, "w");
    window_file = $fopen(window_name, "w");

    #1000 board_rst_n = 0;
    repeat (5) @(posedge core_clk);
    board_rst_n = 1;
    repeat (INIT_CYCLES + 100) @(posedge sdram_clk);

    while ($fgets(line, stim) != 0) begin
      code = $sscanf(line, "%c %h", kind, value);
      if (code != 2) abort_test({"bad stimulus line ", line});
      case (kind)
        "D": send_byte(8'(value), 1'b1, 1'b0);
        "E": send_byte(8'(value), 1'b1, 1'b1);
        "W": repeat (value) send_byte(8'h00, 1'b0, 1'b0);
        "R": begin
          forced_reset[value] = 1'b1;
          repeat (40) @(posedge rgmii_rx_clk);
          forced_reset[value] = 1'b0;
        end
        default: abort_test({"bad stimulus line ", line});
      endcase
    end

    repeat (20000) @(posedge rgmii_rx_clk);
    check(u_sdram.errors == 0, $sformatf("SDRAM model saw %0d timing errors", u_sdram.errors));
    check(tx_frames > 0, "no response frame");
    $display("response frames %0d, SDRAM reads %0d writes %0d refreshes %0d",
             tx_frames, u_sdram.reads, u_sdram.writes, u_sdram.refreshes);
    $fclose(tx_file);
    $fclose(table_file);
    $fclose(window_file);
    finish_test();
  end

endmodule
