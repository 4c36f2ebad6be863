`timescale 1ps/1ps
// Four-state run of proto_top in Icarus, with traffic on both links and the host port
module tb_xcheck;
  import tb_pkg::*;

  logic ref_clk = 0;
  logic sys_rst_n = 0;
  logic lvds_in_clk, lvds_in_frame, lvds_in_credit;
  logic [15:0] lvds_in_data;
  logic lvds_out_clk, lvds_out_frame, lvds_out_credit;
  logic [7:0] lvds_out_data;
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

  lvds_source #(.PAIRS(16), .PAYLOAD_WORDS(64), .INPUT_FORMAT(1), .CAPACITY(8)) source (
    .clk_pin(lvds_in_clk), .frame_pin(lvds_in_frame), .data_pins(lvds_in_data),
    .credit_pin(lvds_in_credit));
  lvds_sink #(.PAIRS(8), .PAYLOAD_WORDS(256), .INPUT_FORMAT(0), .CAPACITY(16)) sink (
    .clk_pin(lvds_out_clk), .frame_pin(lvds_out_frame), .data_pins(lvds_out_data),
    .credit_pin(lvds_out_credit));

  // Icarus reads a time literal in a parameter default as zero, so the
  // model's times are given here in ps.
  sdram_model #(.INIT_TIME(100.0e6), .REFRESH_GAP(7812.0e3), .CLK_DELAY(3000.0), .T_AC(5400.0),
                .T_OH(2500.0)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  always #20000 ref_clk = !ref_clk;
  always #4000 rgmii_rxc = !rgmii_rxc;

  // host frames

  int responses = 0;
  logic tx_frame = 0;

  always @(posedge rgmii_txc) begin
    #2000;
    if (tx_frame && !rgmii_tx_ctl) responses++;
    tx_frame = rgmii_tx_ctl;
  end

  // The PHY delays RXC by 2 ns, so data change a quarter period ahead of each edge.
  task automatic send_byte(logic [7:0] value, logic valid);
    @(negedge rgmii_rxc);
    #2000;
    rgmii_rxd = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rxc);
    #2000;
    rgmii_rxd = value[7:4];
    rgmii_rx_ctl = valid;
  endtask

  // "D bb" a byte, "W n" n idle cycles, "A n" wait for n responses since the start of the script
  task automatic play(string path);
    int fd;
    int base;
    int count;
    int value;
    string line;
    byte kind;
    realtime limit;
    fd = $fopen(path, "r");
    if (fd == 0) abort_test({"cannot open ", path});
    base = responses;
    while ($fgets(line, fd) > 0) begin
      count = $sscanf(line, "%c %h", kind, value);
      if (count != 2) abort_test({"bad script line ", line});
      case (kind)
        "D": send_byte(8'(value), 1);
        "W": repeat (value) send_byte(8'h00, 0);
        "A": begin
          limit = $realtime + 2.0e9;
          while (responses < base + value && $realtime < limit) @(posedge rgmii_rxc);
          if (responses < base + value) abort_test($sformatf("no response %0d to %s", value, path));
        end
        default: abort_test({"bad script line ", line});
      endcase
    end
    $fclose(fd);
  endtask

  // Every output pin. mdio is never driven, and the SDRAM data pins are
  // checked while the controller drives them.
  wire [47:0] pins = {lvds_in_credit, lvds_out_clk, lvds_out_frame, lvds_out_data, rgmii_txc,
                      rgmii_tx_ctl, rgmii_txd, mdc, phy_rst_n, sdram_clk, sdram_cke, sdram_cs_n,
                      sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, led};
  wire        dq_drive = dut.sdram_dq_oe;
  wire [31:0] dq_driven = dq_drive === 1'b1 ? sdram_dq : 32'd0;

  bit pins_checking = 0;
  bit core_checking = 0;
  int pin_unknown = 0;
  int mdio_driven = 0;

  always @(pins, dq_drive, dq_driven, mdio)
    if (pins_checking) begin
      // a change may pass through X for no time between two known values
      #1;
      if ($isunknown(pins) || $isunknown(dq_drive) || $isunknown(dq_driven)) begin
        if (pin_unknown < 5)
          $display("%t: pins %b, SDRAM data enable %b, data %h", $realtime, pins, dq_drive, dq_driven);
        pin_unknown++;
      end
      if (mdio !== 1'bz) mdio_driven++;
    end

  // chest_core ports, sampled on core_clk

  wire [202:0] core_ports = {dut.u_core.in_valid, dut.u_core.in_ready, dut.u_core.out_valid,
                             dut.u_core.out_ready, dut.u_core.obs_valid, dut.u_core.evt_slot_valid,
                             dut.u_core.evt_group_valid, dut.u_core.busy, dut.u_core.tbl_error,
                             dut.u_core.tbl_we, dut.u_core.run, dut.u_core.sat_count,
                             dut.u_core.loop_worst, dut.u_core.slots_in, dut.u_core.slots_out,
                             dut.u_core.slots_dropped};

  // fields that count only with their valid
  wire [65:0]  out_fields = {dut.u_core.out_sos, dut.u_core.out_eos, dut.u_core.out_data};
  wire [49:0]  obs_fields = {dut.u_core.obs_sof, dut.u_core.obs_drop, dut.u_core.obs_slot,
                             dut.u_core.obs_data};
  wire [15:0]  slot_fields = dut.u_core.evt_slot;
  wire [211:0] group_fields = {dut.u_core.evt_group, dut.u_core.evt_group_slot, dut.u_core.evt_mask,
                               dut.u_core.evt_threshold, dut.u_core.evt_noise};

  // every handshake between the units and every unit enable
  wire [67:0] core_units = {
    dut.u_core.phase_en, dut.u_core.ls_en, dut.u_core.ls_room, dut.u_core.ls_valid,
    dut.u_core.bx_in_valid, dut.u_core.bx_in_ready, dut.u_core.de_valid, dut.u_core.de_ready,
    dut.u_core.vec_valid, dut.u_core.vec_ready, dut.u_core.thr_valid, dut.u_core.thr_ready,
    dut.u_core.dd_valid, dut.u_core.dd_ready, dut.u_core.info_valid, dut.u_core.info_ready,
    dut.u_core.info_room, dut.u_core.of_ff_valid, dut.u_core.of_ff_ready, dut.u_core.oi_valid,
    dut.u_core.oi_ready, dut.u_core.of_en, dut.u_core.of_room, dut.u_core.of_valid,
    dut.u_core.u_ns.step};

  wire [31:0] lane_units = {
    dut.u_core.g_beam[0].en, dut.u_core.g_beam[0].valid, dut.u_core.g_beam[1].en,
    dut.u_core.g_beam[1].valid, dut.u_core.g_beam[2].en, dut.u_core.g_beam[2].valid,
    dut.u_core.g_beam[3].en, dut.u_core.g_beam[3].valid,
    dut.u_core.g_filter[0].en, dut.u_core.g_filter[0].in_valid_l, dut.u_core.g_filter[0].in_ready_l,
    dut.u_core.g_filter[0].fi_valid, dut.u_core.g_filter[0].fi_ready, dut.u_core.g_filter[0].valid,
    dut.u_core.g_filter[1].en, dut.u_core.g_filter[1].in_valid_l, dut.u_core.g_filter[1].in_ready_l,
    dut.u_core.g_filter[1].fi_valid, dut.u_core.g_filter[1].fi_ready, dut.u_core.g_filter[1].valid,
    dut.u_core.g_filter[2].en, dut.u_core.g_filter[2].in_valid_l, dut.u_core.g_filter[2].in_ready_l,
    dut.u_core.g_filter[2].fi_valid, dut.u_core.g_filter[2].fi_ready, dut.u_core.g_filter[2].valid,
    dut.u_core.g_filter[3].en, dut.u_core.g_filter[3].in_valid_l, dut.u_core.g_filter[3].in_ready_l,
    dut.u_core.g_filter[3].fi_valid, dut.u_core.g_filter[3].fi_ready, dut.u_core.g_filter[3].valid};

  wire [5:0] engine_units = {
    dut.u_core.g_engine[0].u_de.en_write, dut.u_core.g_engine[0].u_de.en_ifft,
    dut.u_core.g_engine[0].u_de.en_back, dut.u_core.g_engine[1].u_de.en_write,
    dut.u_core.g_engine[1].u_de.en_ifft, dut.u_core.g_engine[1].u_de.en_back};

  // the estimator's neighbours on core_clk and the register bus
  wire [3:0] top_units = {dut.group_valid, dut.info_valid, dut.u_host.bus_valid, dut.u_host.bus_ack};
  wire [34:0] bus_response = {dut.u_host.bus_rdata, dut.u_host.bus_status};

  int core_cycles = 0;
  int samples_in = 0;
  int core_unknown = 0;
  int field_unknown = 0;
  int unit_unknown = 0;
  int bus_unknown = 0;
  int bus_responses = 0;

  function automatic void report(string what, int count, logic [255:0] value);
    if (count < 5) $display("%t: %s %b", $realtime, what, value);
  endfunction

  always @(posedge dut.core_clk)
    if (core_checking) begin
      core_cycles++;
      if (dut.u_core.in_valid === 1'b1 && dut.u_core.in_ready === 1'b1) samples_in++;
      if ($isunknown(core_ports)) begin
        report("chest_core ports", core_unknown, 256'(core_ports));
        core_unknown++;
      end
      if ((dut.u_core.out_valid && $isunknown(out_fields)) || (dut.u_core.obs_valid && $isunknown(obs_fields))
          || (dut.u_core.evt_slot_valid && $isunknown(slot_fields))
          || (dut.u_core.evt_group_valid && $isunknown(group_fields))) begin
        report("output fields", field_unknown, 256'(out_fields));
        report("observe fields", field_unknown, 256'(obs_fields));
        report("group event fields", field_unknown, 256'(group_fields));
        field_unknown++;
      end
      if ($isunknown(core_units) || $isunknown(lane_units) || $isunknown(engine_units)
          || $isunknown(top_units)) begin
        report("core handshakes", unit_unknown, 256'(core_units));
        report("filter and beam handshakes", unit_unknown, 256'(lane_units));
        report("engine and top handshakes", unit_unknown, 256'({engine_units, top_units}));
        unit_unknown++;
      end
      if (dut.u_host.bus_ack === 1'b1) begin
        bus_responses++;
        if ($isunknown(bus_response)) begin
          report("register bus response", bus_unknown, 256'(bus_response));
          bus_unknown++;
        end
      end
    end

  initial begin
    int fd;
    logic [63:0] word;
    string cases;
    string sweep;
    int cycles;
    int sweeps;
    int slots_expected;
    realtime time_limit;

    cases = plusarg_string("cases", "build/tb/cases/top3");
    sweep = plusarg_string("sweep", "build/tb/cases/xcheck/sweep.txt");
    cycles = plusarg_int("cycles", 5000);
    slots_expected = plusarg_int("slots_out", 0);
    sweeps = 0;
    // one model slot, straight into the source's queue
    fd = $fopen({cases, "/input.hex"}, "r");
    if (fd == 0) abort_test({"cannot open ", cases, "/input.hex"});
    while (source.units.size() < 98304 && $fscanf(fd, "%h", word) == 1) source.units.push_back(word[31:0]);
    $fclose(fd);
    if (source.units.size() != 98304) abort_test("input.hex holds less than one slot");
    source.slot_first.push_back(0);
    source.slot_length.push_back(98304);
    source.slot_number.push_back(0);

    #1000000;
    sys_rst_n = 1;
    wait (dut.core_rst_n === 1'b1);
    @(posedge dut.core_clk);
    core_checking = 1;
    $display("%t: core_clk domain out of reset", $realtime);

    fork
      wait (dut.core_reg_rst_n === 1'b1 && dut.link_rx_rst_n === 1'b1 && dut.link_tx_rst_n === 1'b1
            && dut.rgmii_rx_rst_n === 1'b1 && dut.sdram_rst_n === 1'b1);
      #100000000;
    join_any
    check(dut.core_reg_rst_n === 1'b1 && dut.link_rx_rst_n === 1'b1 && dut.link_tx_rst_n === 1'b1
          && dut.rgmii_rx_rst_n === 1'b1 && dut.sdram_rst_n === 1'b1, "every domain out of reset");
    pins_checking = 1;
    $display("%t: every domain out of reset", $realtime);

    play({cases, "/host.txt"});
    $display("%t: tables loaded and run set, %0d responses", $realtime, responses);
    source.enabled = 1;

    // a register sweep every 100 us until the cycles are done
    time_limit = $realtime + 1.0e11;
    while (core_cycles < cycles && $realtime < time_limit) begin
      play(sweep);
      sweeps++;
      $display("%t: %0d core cycles, input link up %b, %0d samples into chest_core, %0d output blocks",
               $realtime, core_cycles, dut.rx_up, samples_in, sink.blocks);
      $fflush();
      #100000000;
    end
    play(sweep);
    sweeps++;

    $display("%0d core cycles checked after reset: %0d with unknown chest_core ports, %0d with unknown fields under a valid, %0d with unknown unit handshakes or enables",
             core_cycles, core_unknown, field_unknown, unit_unknown);
    $display("pins: %0d unknown, mdio driven %0d times; register bus: %0d responses in %0d sweeps, %0d unknown",
             pin_unknown, mdio_driven, bus_responses, sweeps, bus_unknown);
    $display("traffic: %0d samples and %0d slots into chest_core, %0d slots out, %0d output blocks at the sink, %0d sink faults; SDRAM model %0d errors, %0d writes",
             samples_in, dut.u_core.slots_in, dut.u_core.slots_out, sink.blocks, sink.faults, sdram.errors,
             sdram.writes);
    $display("threshold loop worst %0d cycles on loop_worst", dut.u_core.loop_worst);
    check(core_cycles >= cycles, "core cycles checked");
    check(core_unknown == 0, "unknown chest_core port");
    check(field_unknown == 0, "unknown chest_core field under its valid");
    check(unit_unknown == 0, "unknown unit handshake or enable");
    check(pin_unknown == 0, "unknown output pin");
    check(mdio_driven == 0, "mdio driven");
    check(bus_responses > 0 && bus_unknown == 0, "unknown register bus response");
    check(dut.u_core.slots_in > 0, "no slot reached chest_core");
    check(dut.u_core.slots_out >= slots_expected && sink.slot_length.size() >= slots_expected,
          $sformatf("%0d slots out of chest_core and %0d at the sink, expected %0d",
                    dut.u_core.slots_out, sink.slot_length.size(), slots_expected));
    check(sdram.errors == 0, "SDRAM command timing");
    finish_test();
  end

endmodule
