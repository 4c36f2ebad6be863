`timescale 1ps/1ps
// proto_top at its pins against the bit-exact model, slot by slot. A
// scenario file adds link faults, resets and stalls at given times.
module tb_top;
  import tb_pkg::*;

  logic ref_clk = 0;
  logic sys_rst_n = 0;
  logic lvds_in_clk, lvds_in_frame, lvds_in_credit;
  logic [15:0] lvds_in_data;
  logic lvds_out_clk, lvds_out_frame, lvds_out_credit;
  logic [7:0] lvds_out_data;
  logic rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;
  logic mdc, phy_rst_n;
  wire mdio;
  logic sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  logic [3:0] led;

  proto_top dut (.*);

  // Credit lines that a scenario can cut. A cut line idles high.
  logic source_credit, sink_credit;
  bit cut_in_credit = 0;
  bit cut_out_credit = 0;
  assign source_credit = cut_in_credit ? 1'b1 : lvds_in_credit;
  assign lvds_out_credit = cut_out_credit ? 1'b1 : sink_credit;

  lvds_source #(.PAIRS(16), .PAYLOAD_WORDS(64), .INPUT_FORMAT(1), .CAPACITY(8)) source (
    .clk_pin(lvds_in_clk), .frame_pin(lvds_in_frame), .data_pins(lvds_in_data),
    .credit_pin(source_credit));
  lvds_sink #(.PAIRS(8), .PAYLOAD_WORDS(256), .INPUT_FORMAT(0), .CAPACITY(16)) sink (
    .clk_pin(lvds_out_clk), .frame_pin(lvds_out_frame), .data_pins(lvds_out_data),
    .credit_pin(sink_credit));
  rgmii_phy phy (.rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd), .txc(rgmii_txc),
                 .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));
  sdram_model sdram (.clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
                     .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
                     .dqm(sdram_dqm), .dq(sdram_dq));

  localparam realtime US = 1.0e6;
  localparam realtime SLOT_PERIOD = 2000.0 * US;

  // 25 MHz reference with its drift
  real ref_ppm = plusarg_real("ref_ppm", 40.0);
  initial begin
    realtime start = $realtime;
    real half = 20000.0 * (1.0 + ref_ppm * 1.0e-6);
    for (longint k = 1; ; k++) begin
      #(longint'(start + k * half) - longint'($realtime));
      ref_clk = !ref_clk;
    end
  end

  // Expected output of each model slot. The case sets of a scenario lie back
  // to back, so slot k of set s starts at model_first[s * set_slots + k].
  string cases = plusarg_string("cases", "build/tb/cases/top3");
  string case_names [$];
  logic [63:0] model_words [$];
  int model_first [$];
  int model_length [$];
  int set_slots = 0;
  logic [13:0] set_window [$];

  localparam int GROUPS = 16;
  localparam int GROUP_SAMPLES = 98304 / GROUPS;
  localparam int HEADER_WORDS = 16;
  localparam int GROUP_WORDS = HEADER_WORDS + 3072;
  localparam logic [13:0] FIGURE_NONE = 14'h3FFF;
  localparam logic [31:0] ID_VALUE = 32'h43480002;

  function automatic int split_model(string path);
    int first = model_words.size();
    int slots_before = model_first.size();
    read_hex(path, model_words);
    for (int i = first; i < model_words.size(); i++) begin
      if (model_words[i][63:48] == 16'h5A01) first = i;
      if (model_words[i][63:48] == 16'h5A03) begin
        model_first.push_back(first);
        model_length.push_back(i - first + 1);
      end
    end
    if (model_first.size() == slots_before) abort_test({"no slot in ", path});
    return model_first.size() - slots_before;
  endfunction

  // window field of a layer header, laid out as the window word of the core
  function automatic logic [13:0] header_window(logic [63:0] third, logic [63:0] fourth);
    return {fourth[63], fourth[62:56], third[61:56]};
  endfunction

  function automatic logic [13:0] register_window(logic [31:0] value);
    return {value[16], value[14:8], value[5:0]};
  endfunction

  function automatic logic [31:0] window_value(logic [13:0] window);
    return {15'd0, window[13], 1'b0, window[12:6], 2'd0, window[5:0]};
  endfunction

  // The first set is the one the host script loads. The others sit beside it
  // and each holds the same input slots under another window.
  function automatic void read_sets();
    int cut;
    string folder;
    if (case_names.size() == 0) begin
      for (cut = cases.len(); cut > 0 && cases[cut - 1] != "/"; cut--);
      case_names.push_back(cases.substr(cut, cases.len() - 1));
    end
    cut = cases.len() - case_names[0].len();
    if (cut < 1 || cases.substr(cut - 1, cases.len() - 1) != {"/", case_names[0]})
      abort_test({"+cases=", cases, " is not the scenario's first case set ", case_names[0]});
    folder = cases.substr(0, cut - 1);
    foreach (case_names[set]) begin
      int slots_read = split_model({folder, case_names[set], "/output.hex"});
      int header;
      if (set == 0) set_slots = slots_read;
      else if (slots_read != set_slots) abort_test({"case sets ", case_names[0], " and ", case_names[set],
                                                     " differ in slots"});
      header = model_first[set * set_slots] + 1;
      if (model_words[header][63:48] != 16'h5A02)
        abort_test({"case set ", case_names[set], " does not start with a layer header"});
      set_window.push_back(header_window(model_words[header + 2], model_words[header + 3]));
    end
  endfunction

  function automatic int set_named(string name);
    foreach (case_names[set]) if (case_names[set] == name) return set;
    abort_test({"case set ", name, " is not on the scenario's cases line"});
    return 0;
  endfunction

  // Slot n carries model slot n mod K, so only the slot number fields differ.
  function automatic logic [63:0] expected_word(int set, int number, int index);
    logic [63:0] word = model_words[model_first[set * set_slots + number % set_slots] + index];
    if (word[63:48] == 16'h5A01 || word[63:48] == 16'h5A03) word[47:32] = 16'(number);
    return word;
  endfunction

  // Layer header words three and four, which hold the figures and the window
  function automatic bit figure_word(int index);
    int position = (index - 1) % GROUP_WORDS;
    return index >= 1 && position < HEADER_WORDS && position % 4 >= 2;
  endfunction

  // scenario
  string link_name = "input";
  realtime event_time [$];
  string event_words [$][$];
  string setting_words [$][$];
  string expect_name [$];
  string expect_text [$];
  int expect_value [$];
  int expect_second [$];
  int slots = plusarg_int("slots", 3);
  realtime last_event_end = 0;
  int events_done = 0;

  function automatic void split(string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word != "") words.push_back(word);
        word = "";
      end else word = {word, line[i]};
    end
    if (word != "") words.push_back(word);
  endfunction

  function automatic void read_scenario(string path);
    int fd = $fopen(path, "r");
    string line;
    string words [$];
    if (fd == 0) abort_test({"cannot open ", path});
    while ($fgets(line, fd) > 0) begin
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      if (words[0] == "link" && words.size() == 2) link_name = words[1];
      else if (words[0] == "cases" && words.size() >= 2) case_names = words[1:$];
      else if (words[0] == "slots" && words.size() == 2) slots = words[1].atoi();
      else if (words[0] == "set" && words.size() >= 3) begin
        words = words[1:$];
        setting_words.push_back(words);
      end
      else if (words[0] == "at" && words.size() >= 3) begin
        event_time.push_back(words[1].atoreal() * US);
        words = words[2:$];
        event_words.push_back(words);
      end else if (words[0] == "expect" && words.size() >= 2) begin
        expect_name.push_back(words[1]);
        expect_text.push_back(words.size() > 2 ? words[2] : "");
        expect_value.push_back(words.size() > 2 ? words[2].atoi() : 0);
        expect_second.push_back(words.size() > 3 ? words[3].atoi() : 0);
      end else abort_test({"bad scenario line: ", line});
    end
    $fclose(fd);
    if (link_name != "input" && link_name != "output") abort_test({"unknown link ", link_name});

    // Enough slots to see the recovery, counted from the last event
    foreach (expect_name[i])
      if (expect_name[i] == "recovered_within_slots")
        foreach (event_time[e])
          if (slots < int'(event_time[e] / SLOT_PERIOD) + 2 + expect_value[i])
            slots = int'(event_time[e] / SLOT_PERIOD) + 2 + expect_value[i];
  endfunction

  // Each domain reset forces the input of its reset synchronizer, so it is
  // asserted at once and released on its own clock as in the design.
`define TB_HOLD_RESET(path) begin force path = 0; #(duration); release path; end

  task automatic reset_domain(string name, realtime duration);
    case (name)
      "core_clk": `TB_HOLD_RESET(dut.u_clocks.u_core_rst.rst_n_in)
      "link_rx_clk": `TB_HOLD_RESET(dut.link_rx_rst_n)
      "link_tx_clk": `TB_HOLD_RESET(dut.u_clocks.u_link_tx_rst.rst_n_in)
      "rgmii_rx_clk": `TB_HOLD_RESET(dut.u_clocks.u_rgmii_rx_rst.rst_n_in)
      "sdram_clk": `TB_HOLD_RESET(dut.u_clocks.u_sdram_rst.rst_n_in)
      default: abort_test({"unknown clock domain ", name});
    endcase
  endtask

  // A host frame that starts in the first RXC cycle after the domain leaves
  // reset, and a second one later. One of them must be answered.
  int host_probes = 0;
  int host_answers = 0;

  task automatic probe_host(string domain);
    int answered = phy.responses;
    if (domain == "rgmii_rx_clk") wait (dut.rgmii_rx_rst_n);
    else wait (dut.sdram_rst_n);
    phy.play({cases, "/probe.txt"}, 0);
    #(20.0 * US);
    phy.play({cases, "/probe.txt"}, 0);
    #(200.0 * US);
    host_probes++;
    if (phy.responses > answered && phy.last_read == ID_VALUE) host_answers++;
    $display("%t: host answered %0d of 2 frames after the %s reset", $realtime, phy.responses - answered, domain);
  endtask

  // First cycle after a domain reset. Each scenario holds the reset and then
  // times its release so that a transfer waits at every port of the domain
  // that a neighbour not in reset can drive. The ports are sampled at the
  // first edge where the logic sees its reset high.
  string first_domain = "";
  string first_port [$];
  bit first_presented [$];
  bit first_taken [$];
  bit first_expect_taken [$];
  realtime first_release = 0;

  function automatic void first_record(string port, bit presented, bit taken, bit expect_taken);
    first_port.push_back(port);
    first_presented.push_back(presented);
    first_taken.push_back(taken);
    first_expect_taken.push_back(expect_taken);
    $display("%t: first cycle after the %s reset: %s presented %0d, taken %0d", $realtime,
             first_domain, port, presented, taken);
  endfunction

  // A command frame of register reads, the 17 input pair registers over and
  // over and then the ID register, so the register bus is busy for about
  // 1,000 core cycles with short gaps.
  task automatic send_register_reads();
    logic [7:0] body [$];
    logic [31:0] words [$];
    logic [31:0] crc = 32'hFFFFFFFF;
    int commands = 17;
    words.push_back({16'h7100, 8'h43, 8'(commands)});
    repeat (commands - 1) begin
      words.push_back(32'h0200_0011);
      words.push_back(32'h0000_0040);
    end
    words.push_back(32'h0200_0001);
    words.push_back(32'h0000_0000);
    body = '{8'h02, 8'h51, 8'h43, 8'h48, 8'h45, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'haa, 8'h01,
             8'h88, 8'hb5};
    foreach (words[i])
      for (int b = 3; b >= 0; b--) body.push_back(words[i][8*b +: 8]);
    foreach (body[i]) crc = crc32_byte(crc, body[i]);
    crc = ~crc;
    for (int b = 0; b < 4; b++) body.push_back(crc[8*b +: 8]);
    repeat (7) phy.send_byte(8'h55, 1);
    phy.send_byte(8'hD5, 1);
    foreach (body[i]) phy.send_byte(body[i], 1);
    repeat (12) phy.send_byte(8'h00, 0);
  endtask

  // core_clk: a register read and the rest of an input block meet the first
  // cycle. The reset starts with a block header on the input link, and the
  // release is timed from the period of the register reads. The block must
  // not be stored, because it belongs to the epoch that the reset ended.
  int rx_commits = 0;

  always @(posedge dut.link_rx_clk) if (dut.u_link_rx.wr_commit && dut.u_link_rx.wr_space) rx_commits++;

  task automatic core_first_cycle(realtime duration);
`ifdef NETLIST
    abort_test("the core_clk first-cycle case reads host_cmd counters, which the netlist does not keep");
`else
    int answered = phy.responses;
    int commits;
    bit presented;
    int period = 0;
    int since = -1;
    fork
      send_register_reads();
    join_none
    while (period == 0) begin
      @(posedge dut.core_clk);
      if (since >= 0) since++;
      if (dut.u_host.bus_valid) begin
        if (since > 0 && dut.u_host.u_cmd.words_done != 0) period = since;
        since = 0;
      end
    end
    if (period < 3) abort_test($sformatf("register reads every %0d cycles, too fast to align", period));
    wait (source.block_word == 0);
    force dut.u_clocks.u_core_rst.rst_n_in = 0;
    #(duration);
    do @(posedge dut.core_clk);
    while (!(dut.u_host.bus_valid && dut.u_host.u_cmd.words_done + 16'd1 < dut.u_host.u_cmd.word_count));
    repeat (period - 3) @(posedge dut.core_clk);
    #1;
    release dut.u_clocks.u_core_rst.rst_n_in;
    first_release = $realtime;

    @(posedge dut.core_rst_n);
    @(posedge dut.core_clk);
    first_domain = "core_clk";
    first_record("register bus", dut.u_host.bus_valid, dut.u_host.bus_valid, 1);
    presented = source.block_word >= 0;
    commits = rx_commits;
    #(1.0 * US);
    first_record("input link block", presented, rx_commits > commits, 0);

    #(200.0 * US);
    host_probes++;
    if (phy.responses > answered && phy.last_read == ID_VALUE) host_answers++;
    $display("%t: host answered %0d frame after the core_clk reset", $realtime, phy.responses - answered);
`endif
  endtask

  // link_rx_clk: a reset too short for core_clk to act on, starting with a
  // block header, so block words and the old epoch's opening are both still
  // presented when the link side leaves reset.
  task automatic link_rx_first_cycle(realtime duration);
    wait (source.block_word == 0);
    force dut.link_rx_rst_n = 0;
    #(duration);
    release dut.link_rx_rst_n;
    first_release = $realtime;

    @(posedge dut.u_link_rx.rx_rst_n);
    @(posedge dut.link_rx_clk);
    first_domain = "link_rx_clk";
    first_record("block words", source.block_word >= 0, dut.u_link_rx.aligned_words, 0);
    first_record("epoch opening", dut.u_link_rx.open, dut.u_link_rx.open_ack, 0);
  endtask

  // link_tx_clk: a whole block waits in the store, and the release is timed
  // so that a credit message from the sink starts in the first cycle. The
  // sink starts a message every 960 ns from 1 us.
  realtime credit_fall = 0;
  int tx_messages = 0;

  always @(negedge lvds_out_credit) credit_fall = $realtime;
  always @(posedge dut.link_tx_clk) if (dut.u_link_tx.message_valid) tx_messages++;

  task automatic link_tx_first_cycle(realtime duration);
    realtime period, message_start, last_edge;
    int messages;
    bit presented;
    force dut.u_clocks.u_link_tx_rst.rst_n_in = 0;
    #(duration);
    wait (dut.u_link_tx.rd_avail);
    @(posedge dut.link_tx_clk);
    last_edge = $realtime;
    @(posedge dut.link_tx_clk);
    period = $realtime - last_edge;
    message_start = 1.0 * US + $ceil(($realtime - 1.0 * US) / (0.96 * US)) * 0.96 * US;
    forever begin
      if (message_start - $realtime <= 2 * period) message_start += 0.96 * US;
      else if (message_start - $realtime <= 3 * period) break;
      @(posedge dut.link_tx_clk);
    end
    #1;
    release dut.u_clocks.u_link_tx_rst.rst_n_in;
    first_release = $realtime;

    @(posedge dut.link_tx_rst_n);
    @(posedge dut.link_tx_clk);
    first_domain = "link_tx_clk";
    first_record("output block", dut.u_link_tx.rd_avail, dut.u_link_tx.pop, 0);
    messages = tx_messages;
    presented = credit_fall > $realtime - period && credit_fall <= $realtime;
    #(1.0 * US);
    first_record("credit message", presented, tx_messages > messages, 1);
  endtask

  task automatic reset_first_cycle(string name, realtime duration);
    case (name)
      "core_clk": core_first_cycle(duration);
      "link_rx_clk": link_rx_first_cycle(duration);
      "link_tx_clk": link_tx_first_cycle(duration);
      default: abort_test({"no first-cycle case for ", name});
    endcase
  endtask

  task automatic apply(string words[$]);
    string name = words[0];
    realtime duration = words.size() > 1 ? words[$].atoreal() * US : 0;
    bit input_link = link_name == "input";
    $display("%t: %s", $realtime, name);
    case (name)
      "stop_clock": source.clock_gap_bits = int'(duration / 2000.0);
      "clock_gap_cycles": begin
        source.clock_gap_bits = 2 * words[1].atoi();
        duration = 2 * words[1].atoi() * 2000.0;
      end
      "stick_frame": begin
        source.frame_stuck_value = words[1].atoi() != 0;
        source.frame_stuck = 1;
        #(duration);
        source.frame_stuck = 0;
        duration = 0;
      end
      "drop_credit_messages": begin
        if (input_link) cut_in_credit = 1;
        else cut_out_credit = 1;
        #(duration);
        cut_in_credit = 0;
        cut_out_credit = 0;
        duration = 0;
      end
      "reset_domain": begin
        reset_domain(words[1], duration);
        duration = 0;
        if (words[1] == "rgmii_rx_clk" || words[1] == "sdram_clk") probe_host(words[1]);
      end
      "reset_first_cycle": begin
        reset_first_cycle(words[1], duration);
        duration = first_release - $realtime;
      end
      "reset_far_end": begin
        if (input_link) source.reset_sender(duration);
        else sink.reset_receiver(duration);
        duration = 0;
      end
      "withhold_credit": sink.withhold_until = $realtime + duration;
      "far_end_aligned": sink.aligned_restart = words[1].atoi() != 0;
      "far_end_fault": sink.fault("far end fault");
      "far_end_silent": begin
        sink.silent_until = $realtime + duration;
        cut_out_credit = 1;
        #(duration);
        cut_out_credit = 0;
        duration = 0;
      end
      "on_output_block": begin
        on_output_block(words[1].atoi(), words[2:$]);
        duration = 0;
      end
      "slow_sink": begin
        sink.drain_ps = words[1].atoreal() * US;
        #(duration);
        sink.drain_ps = 0;
        duration = 0;
      end
      "flip_bit": source.flip_pair = words[1].atoi();
      "slot_fault": begin
        source.fault_next_slot(words[1]);
        duration = 0;
      end
      "resend_cut_block": begin
        source.resend_cut = words[1].atoi() != 0;
        duration = 0;
      end
      "next_slot": begin
        next_slot(words[1:$]);
        duration = 0;
      end
      "control_write": begin
        control_write(words[1].atohex());
        duration = 0;
      end
      "skew": foreach (source.skew_ps[d]) source.skew_ps[d] = d * words[1].atoi() / 15;
      "clock_phase": source.clock_offset_ps = words[1].atoi();
      "link_ppm": source.bit_ps = 2000.0 * (1.0 + words[1].atoreal() * 1.0e-6);
      "trace_arm": begin
        trace_arm(words);
        duration = 0;
      end
      "trace_read_words": begin
        trace_read_words = words[1].atoi();
        duration = 0;
      end
      "trace_stall": begin
        trace_stall(duration);
        duration = 0;
      end
      "window_write": begin
        if (words.size() != 3) abort_test("window_write needs a register value and a status, both in hex");
        window_write(words[1].atohex(), words[2].atohex());
        duration = 0;
      end
      "on_figures": begin
        on_figures(words[1:$]);
        duration = 0;
      end
      default: abort_test({"unknown scenario event ", name});
    endcase
    if ($realtime + duration > last_event_end) last_event_end = $realtime + duration;
  endtask

  // Window register writes in mid-run. Each accepted write must switch the
  // window once, at a group between two that the write brackets: the last
  // group whose layer headers had left chest_core before the write was sent,
  // which took its window earlier, and the first group whose input had not
  // ended at the core when the answer came, which takes its window later.
  localparam int REG_WINDOW = 'h0007;
  logic [31:0] window_register;
  logic [13:0] write_window [$];
  int write_after [$];
  int write_before [$];
  int refusals_expected = 0;
  int core_out_slot = 0;
  int core_out_key = -1;
  int core_in_slot = 0;
  int core_in_key = 0;

  task automatic window_write(logic [31:0] value, int status);
    logic [31:0] words [$];
    logic [31:0] results [$];
    int after = core_out_key;
`ifdef NETLIST
    abort_test("window_write bounds the switch from chest_core ports, which the netlist run does not watch");
`endif
    words = '{32'h0100_0001, REG_WINDOW, value, 32'h0200_0001, REG_WINDOW};
    phy.run_commands(2, words, results);
    if (results.size() != 5) abort_test("window write: the answer has no read data");
    $display("%t: window register write %h, status %h, reads %h", $realtime, value, results[0][23:16],
             results[4]);
    check(results[0][23:16] == 8'(status),
          $sformatf("window write %h: status %h, expected %h", value, results[0][23:16], 8'(status)));
    if (status != 0) refusals_expected++;
    else begin
      bit known = 0;
      foreach (set_window[set]) if (set_window[set] == register_window(value)) known = 1;
      if (!known) abort_test($sformatf("no case set of the scenario has the window of %h", value));
      window_register = value;
      allowed_windows.push_back(register_window(value));
      write_window.push_back(register_window(value));
      write_after.push_back(after);
      write_before.push_back(core_in_key);
    end
    check(results[4] == window_register,
          $sformatf("window register reads %h after writing %h, expected %h", results[4], value, window_register));
  endtask

  function automatic string group_name(int key);
    return $sformatf("slot %0d group %0d", key / GROUPS, key % GROUPS);
  endfunction

  // Windows of the received groups in order: each change must be to the
  // window of the next accepted write, inside that write's bounds.
  function automatic void check_window_switch();
    logic [13:0] current = set_window[0];
    int next = 0;
    int switches = 0;
    int expected = 0;
    foreach (write_window[w]) if (write_window[w] != (w == 0 ? set_window[0] : write_window[w - 1])) expected++;
    foreach (log_window[k]) begin
      if (log_window[k] == current) continue;
      while (next < write_window.size() && write_window[next] == current) next++;
      if (next >= write_window.size() || log_window[k] != write_window[next]) begin
        check(0, $sformatf("%s uses window %h after %h, which no write set", group_name(log_key[k]),
                           window_value(log_window[k]), window_value(current)));
        return;
      end
      $display("window %h from %s, the write fell between %s and %s", window_value(log_window[k]),
               group_name(log_key[k]), group_name(write_after[next]), group_name(write_before[next]));
      check(log_key[k] > write_after[next] && log_key[k] <= write_before[next],
            $sformatf("window %h switched at %s, outside the write's bounds", window_value(log_window[k]),
                      group_name(log_key[k])));
      current = log_window[k];
      next++;
      switches++;
    end
    check(switches == expected && expected > 0,
          $sformatf("%0d window switches in the output, expected %0d", switches, expected));
  endfunction

  task automatic check_window_register();
    logic [31:0] values [$];
    phy.read_words(0, REG_WINDOW, 1, values);
    if (values.size() != 1) abort_test("window register not read");
    $display("window register %h", values[0]);
    check(values[0] == window_register, $sformatf("window register %h, expected %h", values[0], window_register));
  endtask

  // Figure records reaching out_format. The count per group of engine 0
  // times an event, and the most that out_format holds while the core
  // output is held shows that a stall met queued figures.
  int figure_group_key = -1;
  int figure_group_count = 0;
  int stall_figures_worst [2] = '{0, 0};
  localparam int FIGURES_BEFORE_EVENT = 4;

`ifndef NETLIST
  always @(posedge dut.core_clk) begin
    int key;
    if (dut.u_core.u_of.spread_valid[0]) begin
      key = int'(dut.u_core.u_of.spread_slot[0]) * GROUPS + int'(dut.u_core.u_of.spread_group[0]);
      figure_group_count = key == figure_group_key ? figure_group_count + 1 : 1;
      figure_group_key = key;
    end
    if (!dut.out_ready) begin
      if (dut.u_core.u_of.g_figure[0].held > stall_figures_worst[0])
        stall_figures_worst[0] = dut.u_core.u_of.g_figure[0].held;
      if (dut.u_core.u_of.g_figure[1].held > stall_figures_worst[1])
        stall_figures_worst[1] = dut.u_core.u_of.g_figure[1].held;
    end
  end
`endif

  task automatic on_figures(string words[$]);
    realtime limit = $realtime + 2.0 * SLOT_PERIOD;
`ifdef NETLIST
    abort_test("on_figures watches out_format, which the netlist run does not keep");
`endif
    while (figure_group_count != FIGURES_BEFORE_EVENT && $realtime < limit) @(posedge dut.core_clk);
    if (figure_group_count != FIGURES_BEFORE_EVENT) abort_test("on_figures: no figure records arrived");
    $display("%t: %0d of 16 figure records of engine 0 for %s are in out_format", $realtime,
             figure_group_count, group_name(figure_group_key));
    apply(words);
  endtask

  // An event at the first block of the source's next slot
  task automatic next_slot(string words[$]);
    int started = source.slot_start_time.size();
    wait (source.slot_start_time.size() > started);
    $display("%t: source starts slot %0d", $realtime, started);
    apply(words);
  endtask

  // Input link status and counters, 0010 to 0014, read over the host port
  // before the source starts and at the end
  localparam int REG_INPUT_LINK = 'h0010;
  logic [31:0] link_before [$];
  logic [31:0] link_after [$];

  task automatic read_input_link(output logic [31:0] values[$]);
    phy.read_words(0, REG_INPUT_LINK, 5, values);
    if (values.size() != 5) abort_test("input link registers not read");
    $display("%t: input link registers %h %h %h %h %h", $realtime, values[0], values[1], values[2], values[3],
             values[4]);
  endtask

  function automatic void check_input_link(string name, int delta);
    int index, low, width, moved;
    case (name)
      "epoch": begin index = 0; low = 4; width = 4; end
      "gaps": begin index = 0; low = 8; width = 8; end
      "overflows": begin index = 0; low = 16; width = 8; end
      "clock_losses": begin index = 0; low = 24; width = 8; end
      "crc": begin index = 1; low = 0; width = 16; end
      "frame": begin index = 2; low = 0; width = 16; end
      "dropped": begin index = 3; low = 0; width = 16; end
      "training_failures": begin index = 4; low = 0; width = 16; end
      default: abort_test({"unknown input link field ", name});
    endcase
    moved = int'(((link_after[index] >> low) - (link_before[index] >> low)) & ((32'd1 << width) - 1));
    check(moved == delta, $sformatf("input link %s moved by %0d (%h to %h), expected %0d", name, moved,
                                    link_before[index], link_after[index], delta));
  endfunction

  // falls of the input link's aligned status while the source runs
  int alignment_losses = 0;

`ifndef NETLIST
  always @(negedge dut.rx_aligned) if (source.enabled) alignment_losses++;
`endif

  // An event when the output sink has taken a given count of blocks of a slot
  task automatic on_output_block(int count, string words[$]);
    realtime limit = $realtime + 2.0 * SLOT_PERIOD;
    while (sink.slot_blocks == count && $realtime < limit) @(posedge lvds_out_clk);
    while (sink.slot_blocks != count && $realtime < limit) @(posedge lvds_out_clk);
    if (sink.slot_blocks != count) abort_test($sformatf("on_output_block: no slot reached block %0d", count));
    $display("%t: output sink has %0d blocks of the slot, epoch %0d", $realtime, count, sink.epoch);
    sink.watch_epochs = 1;
    apply(words);
  endtask

  // Trace capture and the loop figure over the host port
  localparam int REG_CONTROL = 'h0001;
  localparam int REG_LOOP_WORST = 'h000D;
  localparam int REG_TRACE_CONTROL = 'h0020;
  localparam int REG_TRACE_STATUS = 'h0022;
  localparam int TRACE_SLOT_WORDS = 98304;
  localparam int READ_CHUNK = 368;

  int trace_post = -1;
  int trace_read_words = TRACE_SLOT_WORDS;
  logic [63:0] ls_words [$];

  task automatic control_write(logic [31:0] value);
    $display("%t: control register write %h", $realtime, value);
    phy.write_registers(REG_CONTROL, {value});
  endtask

  task automatic trace_arm(string words[$]);
    int kind;
    case (words[1])
      "slot": kind = 0;
      "beam": kind = 1;
      "threshold": kind = 2;
      "immediate": kind = 3;
      default: abort_test({"unknown trigger kind ", words[1]});
    endcase
    if (words.size() != 4) abort_test("trace_arm needs kind, value and post-trigger slots");
    trace_post = words[3].atoi();
    phy.write_registers(REG_TRACE_CONTROL, {32'(kind | trace_post << 8), 32'(words[2].atoi())});
    phy.write_registers(REG_CONTROL, {32'h0001_0001});
  endtask

  function automatic logic [31:0] ls_word(int number, int index);
    int model_slots = ls_words.size() / TRACE_SLOT_WORDS;
    return ls_words[(number % model_slots) * TRACE_SLOT_WORDS + index][31:0];
  endfunction

  function automatic void load_ls_words();
    if (ls_words.size() == 0) read_hex({cases, "/ls.hex"}, ls_words);
    if (ls_words.size() != set_slots * TRACE_SLOT_WORDS) abort_test("ls.hex and output.hex differ in slots");
  endfunction

  // Ring position of the next least-squares word at the trace input, counted
  // from the first slot start after the arm
  int trace_ring_slot = -2;
  int trace_index = 0;

  function automatic int trace_position();
    return trace_ring_slot < 0 ? -1 : trace_ring_slot * TRACE_SLOT_WORDS + trace_index;
  endfunction

`ifndef NETLIST
  always @(posedge dut.core_clk) begin
    if (dut.u_host.u_trace.arm) trace_ring_slot = -1;
    else if (dut.u_host.u_trace.ls_valid && trace_ring_slot >= -1) begin
      if (dut.u_host.u_trace.ls_sof) begin
        trace_ring_slot++;
        trace_index = 0;
        if (dut.u_host.u_trace.busy)
          $display("%t: trace input: slot %0d starts, ring slot %0d", $realtime, dut.u_host.u_trace.ls_slot,
                   trace_ring_slot);
      end
      trace_index++;
    end
  end
`endif

  // Trace FIFO filled in mid-capture. No pin can do it, because the SDRAM has
  // no wait pin, host SDRAM commands are refused during a capture and an
  // SDRAM reset ends the capture. We force the ready of the controller's
  // request skid low instead. The force sits where the ready is driven, so
  // the skid itself sees it and never takes a word that the trace misses.
  int stall_first = -1;
  int stall_last = -1;

  task automatic trace_stall(realtime duration);
`ifdef NETLIST
    abort_test("trace_stall forces a net inside sdram_ctrl, which the netlist does not keep");
`else
    if (trace_position() < 0) abort_test("trace_stall before the capture has started");
    force dut.u_host.u_sdram.u_first.in_ready = 1'b0;
    stall_first = trace_position();
    #(duration);
    release dut.u_host.u_sdram.u_first.in_ready;
    stall_last = trace_position();
    $display("%t: trace stall over, ring positions %0d to %0d came in during it", $realtime, stall_first,
             stall_last - 1);
`endif
  endtask

  // Ring pre-fill for trace_after_loss, with a value that is no word of
  // ls.hex, so an unwritten ring word cannot pass for a written one
  localparam int TRACE_SLOTS = 64;
  logic [31:0] trace_fill;

  function automatic void fill_ring();
    bit used [logic [31:0]];
    load_ls_words();
    foreach (ls_words[k]) used[ls_words[k][31:0]] = 1;
    trace_fill = 32'hDEADBEEF;
    while (used.exists(trace_fill)) trace_fill++;
    for (int k = 0; k < TRACE_SLOTS * TRACE_SLOT_WORDS; k++) sdram.memory[k] = trace_fill;
    $display("SDRAM trace ring filled with %h, which is no word of ls.hex", trace_fill);
  endfunction

  // The loss must end within this many words of the stall's release, which
  // is far more than the trace FIFO's read side and its Gray pointer
  // crossing back to core_clk take to free a word.
  localparam int STALL_TAIL_WORDS = 64;

  // The capture must have stopped with the trigger and ring the scenario
  // names, and every ring slot must hold the model's least-squares words.
  // After a stall, the words that keep the pre-fill must run unbroken from
  // inside the stall to its end, with at most a few more gaps just after it,
  // and every other ring word must be the model's word at its own position.
  task automatic check_trace(int first, int trigger, bit after_loss);
    logic [31:0] values [$];
    logic [31:0] status, info;
    int ring = trigger - first;
    int stop = ring + trace_post;
    int in_memory = 0;
    int read = 0;
    int differ = 0;
    int misplaced = 0;
    int unwritten = 0;
    int read_unwritten = 0;
    int run_first [$];
    int run_last [$];
    int starts_lost = 0;
    int outside = 0;
    realtime limit = $realtime + 2.0 * SLOT_PERIOD;

    if (trace_post < 0) abort_test("trace check without trace_arm");
    if (after_loss && stall_last < 0) abort_test("trace_after_loss without a finished trace_stall");
    load_ls_words();

    do begin
      phy.read_words(0, REG_TRACE_STATUS, 2, values);
      if (values.size() != 2) abort_test("trace status not read");
      if (values[0][2:0] != 5) #(50.0 * US);
    end while (values[0][2:0] != 5 && $realtime < limit);
    status = values[0];
    info = values[1];
    $display("%t: trace status %h, trigger %h", $realtime, status, info);
    check(status[2:0] == 5, $sformatf("trace state %0d, not stopped", status[2:0]));
    if (after_loss) check(status[3], "trace lost flag clear after a loss");
    else check(!status[3], "trace lost flag set");
    check(int'(status[14:8]) == stop + 1, $sformatf("%0d slots written, expected %0d", status[14:8], stop + 1));
    check(int'(status[21:16]) == stop, $sformatf("stop position %0d, expected %0d", status[21:16], stop));
    check(info == {1'b1, 9'd0, 6'(ring), 16'(trigger)},
          $sformatf("trigger register %h, expected slot %0d in ring slot %0d", info, trigger, ring));

    // SDRAM contents, every word of the ring
    for (int r = 0; r <= stop; r++)
      for (int i = 0; i < TRACE_SLOT_WORDS; i++) begin
        logic [31:0] word;
        int position = r * TRACE_SLOT_WORDS + i;
        word = sdram.memory[position];
        in_memory++;
        if (word === ls_word(first + r, i)) continue;
        if (after_loss && word === trace_fill) begin
          if (run_last.size() == 0 || run_last[$] != position - 1) begin
            run_first.push_back(position);
            run_last.push_back(position);
          end else run_last[$] = position;
          if (i == 0) starts_lost++;
          unwritten++;
          continue;
        end
        if (word === ls_word(first + r + 1, i) || (first + r > 0 && word === ls_word(first + r - 1, i)))
          misplaced++;
        if (differ < 10)
          $display("SDRAM ring slot %0d word %0d: %h, expected %h", r, i, word, ls_word(first + r, i));
        differ++;
      end
    check(differ == 0, $sformatf("%0d of %0d ring words in the SDRAM differ from the model, %0d of them a word of the slot before or after",
                                 differ, in_memory, misplaced));

    if (after_loss) begin
      $display("%0d ring words unwritten in %0d runs, %0d slot starts among them", unwritten, run_first.size(),
               starts_lost);
      foreach (run_first[k])
        if (k < 10)
          $display("unwritten: ring slot %0d words %0d to %0d (positions %0d to %0d)", run_first[k] / TRACE_SLOT_WORDS,
                   run_first[k] % TRACE_SLOT_WORDS, run_last[k] % TRACE_SLOT_WORDS, run_first[k], run_last[k]);
      check(unwritten > 0, "no ring word was left unwritten");
      check(starts_lost > 0, "the lost words take in no slot start");
      if (unwritten > 0) begin
        check(run_first[0] >= stall_first && run_first[0] < stall_last && run_last[0] >= stall_last - 1,
              $sformatf("first unwritten run %0d to %0d, expected a start from %0d to %0d and an end at %0d or later",
                        run_first[0], run_last[0], stall_first, stall_last - 1, stall_last - 1));
        check(run_last[$] < stall_last + STALL_TAIL_WORDS,
              $sformatf("last unwritten position %0d, expected below %0d", run_last[$], stall_last + STALL_TAIL_WORDS));
      end

      // ring slots past the stop position
      for (int k = (stop + 1) * TRACE_SLOT_WORDS; k < TRACE_SLOTS * TRACE_SLOT_WORDS; k++)
        if (sdram.memory[k] !== trace_fill) begin
          if (outside < 10) $display("SDRAM word %0d past the stop position: %h", k, sdram.memory[k]);
          outside++;
        end
      check(outside == 0, $sformatf("%0d SDRAM words past the stop position were written", outside));
    end

    // The same words read back over the host port. A partial read takes the
    // first and last halves of the count from each ring slot.
    differ = 0;
    for (int r = 0; r <= stop; r++) begin
      int half = trace_read_words >= TRACE_SLOT_WORDS ? TRACE_SLOT_WORDS : trace_read_words / 2;
      for (int part = 0; part < (half == TRACE_SLOT_WORDS ? 1 : 2); part++) begin
        int from = part == 0 ? 0 : TRACE_SLOT_WORDS - half;
        for (int i = from; i < from + half; i += READ_CHUNK) begin
          int count = from + half - i < READ_CHUNK ? from + half - i : READ_CHUNK;
          phy.read_words(1, r * TRACE_SLOT_WORDS + i, count, values);
          check(values.size() == count, $sformatf("ring slot %0d word %0d: %0d of %0d words read",
                                                  r, i, values.size(), count));
          foreach (values[k]) begin
            int position = r * TRACE_SLOT_WORDS + i + k;
            read++;
            if (values[k] === ls_word(first + r, i + k)) continue;
            if (after_loss && values[k] === trace_fill && sdram.memory[position] === trace_fill) begin
              read_unwritten++;
              continue;
            end
            if (differ < 10)
              $display("host read ring slot %0d word %0d: %h, expected %h", r, i + k, values[k],
                       ls_word(first + r, i + k));
            differ++;
          end
        end
      end
    end
    check(differ == 0, $sformatf("%0d of %0d ring words read over the host port differ", differ, read));
    if (after_loss)
      check(read_unwritten == unwritten, $sformatf("%0d of the %0d unwritten ring words read over the host port",
                                                   read_unwritten, unwritten));
    check(sdram.errors == 0, $sformatf("SDRAM model saw %0d timing errors", sdram.errors));
    $display("SDRAM model: %0d writes, %0d reads, %0d refreshes, %0d timing errors", sdram.writes, sdram.reads,
             sdram.refreshes, sdram.errors);
    $display("%t: trace ring slots 0 to %0d hold slots %0d to %0d, %0d words checked in the SDRAM, %0d read over the host port",
             $realtime, stop, first, first + stop, in_memory, read);
  endtask

  task automatic check_loop_register();
    logic [31:0] values [$];
    phy.read_words(0, REG_LOOP_WORST, 1, values);
    if (values.size() != 1) abort_test("loop worst register not read");
    $display("loop worst register %0d cycles", values[0][15:0]);
    check(values[0][15:0] == 16'(loop_worst()),
          $sformatf("loop worst register %0d, simulation %0d cycles", values[0][15:0], loop_worst()));
  endtask

  // The model's own case sets must agree outside the figure words before the
  // output is compared with the second one.
  function automatic void compare_sets(int other);
    int differ = 0;
    int words = 0;
    if (other == 0) abort_test("data_as names the case set that the output is compared with anyway");
    data_as_set = other;
    for (int k = 0; k < set_slots; k++)
      if (model_length[other * set_slots + k] != model_length[k])
        abort_test({"case sets ", case_names[0], " and ", case_names[other], " differ in slot length"});
    for (int k = 0; k < set_slots; k++)
      for (int i = 0; i < model_length[k]; i++)
        if (!figure_word(i)) begin
          words++;
          if (expected_word(0, k, i) !== expected_word(other, k, i)) differ++;
        end
    $display("model: %0d words of case set %s outside the figure words, %0d differ from case set %s", words,
             case_names[0], differ, case_names[other]);
    check(differ == 0, $sformatf("model case sets %s and %s differ in %0d words outside the figure words",
                                 case_names[0], case_names[other], differ));
  endfunction

  // Output slots as they complete at the sink
  typedef enum {GOOD, DROPPED, BAD} outcome_t;
  outcome_t outcome [int];
  int groups_sent [int];
  int checked_slots = 0;
  int word_errors = 0;
  int last_number = -1;
  int order_errors = 0;

  // Each group is compared with the case set of the window in its header,
  // among the windows the host has set so far.
  logic [13:0] allowed_windows [$];
  int log_key [$];
  logic [13:0] log_window [$];
  int figures_none = 0;
  int figures_kept = 0;
  int data_as_set = -1;
  int data_as_words = 0;
  int data_as_differ = 0;

  function automatic logic [63:0] received(int first, int index);
    return {sink.units[first + 2 * index + 1], sink.units[first + 2 * index]};
  endfunction

  function automatic int set_of_window(logic [13:0] window);
    foreach (allowed_windows[a])
      if (allowed_windows[a] == window)
        foreach (set_window[set]) if (set_window[set] == window) return set;
    return 0;
  endfunction

  function automatic void count_figures(logic [63:0] word);
    for (int rank = 0; rank < 4; rank++)
      if (word[14 * rank +: 14] == FIGURE_NONE) figures_none++;
      else figures_kept++;
  endfunction

  function automatic void check_slot(int first, int length);
    logic [63:0] word;
    logic [63:0] trailer;
    int number, words, sent;
    int set = 0;
    bit dropped;
    word = received(first, 0);
    words = length / 2;
    number = int'(word[47:32]);
    trailer = {sink.units[first + length - 1], sink.units[first + length - 2]};
    dropped = trailer[31];
    sent = int'(trailer[30:26]);
    if (word[63:48] != 16'h5A01 || trailer[63:48] != 16'h5A03 || length % 2 != 0) begin
      $display("output slot %0d is not framed by a header and trailer", checked_slots);
      outcome[number] = BAD;
      return;
    end
    if (number <= last_number) order_errors++;
    last_number = number;
    groups_sent[number] = sent;
    outcome[number] = dropped ? DROPPED : GOOD;
    if (!dropped && words != model_length[number % set_slots]) outcome[number] = BAD;
    if (dropped && words != 2 + sent * GROUP_WORDS) outcome[number] = BAD;
    for (int i = 0; i < words - 1; i++) begin
      word = received(first, i);
      if (i % GROUP_WORDS == 1 && i + 3 < words) begin
        logic [13:0] window = header_window(received(first, i + 2), received(first, i + 3));
        set = set_of_window(window);
        log_key.push_back(number * GROUPS + i / GROUP_WORDS);
        log_window.push_back(window);
      end
      if (word !== expected_word(set, number, i)) begin
        if (word_errors < 10)
          $display("slot %0d word %0d: %h, expected %h (case set %s)", number, i, word,
                   expected_word(set, number, i), case_names[set]);
        word_errors++;
        outcome[number] = BAD;
      end
      if (figure_word(i)) count_figures(word);
      else if (data_as_set >= 0 && !dropped) begin
        data_as_words++;
        if (word !== expected_word(data_as_set, number, i)) data_as_differ++;
      end
    end
    if (!dropped && trailer !== expected_word(0, number, words - 1)) outcome[number] = BAD;
    $display("%t: slot %0d %s, %0d groups", $realtime, number, outcome[number].name(), sent);
  endfunction

  realtime output_times [$];

  initial begin
    int first = 0;
    forever begin
      wait (sink.slot_length.size() > checked_slots);
      check_slot(first, sink.slot_length[checked_slots]);
      output_times.push_back($realtime);
      first += sink.slot_length[checked_slots];
      checked_slots++;
    end
  end

  // Core input time of each slot, from its first sample to its last
  int slot_samples = 0;
  int slot_cycles = 0;
  int slot_cycles_worst = 0;
  int slots_timed = 0;

`ifndef NETLIST
  always @(posedge dut.core_clk) begin
    if (slot_samples > 0) slot_cycles++;
    if (dut.in_valid && dut.in_ready) begin
      if (dut.in_sof) begin
        slot_samples = 0;
        slot_cycles = 1;
        core_in_slot = int'(dut.in_slot);
      end
      slot_samples++;
      core_in_key = core_in_slot * GROUPS + slot_samples / GROUP_SAMPLES;
      if (slot_samples == 98304) begin
        slots_timed++;
        if (slot_cycles > slot_cycles_worst) slot_cycles_worst = slot_cycles;
        slot_samples = 0;
      end
    end

    // group headers leaving the core
    if (dut.out_valid && dut.out_ready) begin
      if (dut.out_data[63:48] == 16'h5A01) core_out_slot = int'(dut.out_data[47:32]);
      if (dut.out_data[63:48] == 16'h5A02 && dut.out_data[43:42] == 2'd0)
        core_out_key = core_out_slot * GROUPS + int'(dut.out_data[47:44]);
    end
  end
`endif

  function automatic void report_rates();
    realtime span, gap, gap_worst;
    if (slots_timed > 0) $display("core input slot time worst %0d cycles over %0d slots", slot_cycles_worst, slots_timed);
    if (plusarg_int("slot_budget", 0) > 0)
      check(slots_timed > 0 && slot_cycles_worst <= plusarg_int("slot_budget", 0),
            $sformatf("core input slot time worst %0d cycles over %0d slots", slot_cycles_worst, slots_timed));
    if (output_times.size() < 2) return;
    span = output_times[$] - output_times[0];
    gap_worst = 0;
    for (int i = 1; i < output_times.size(); i++) begin
      gap = output_times[i] - output_times[i - 1];
      if (gap > gap_worst) gap_worst = gap;
    end
    $display("output %0d slots, one every %.4f ms, longest gap %.4f ms, %.2f Mb/s",
             output_times.size(), span / (output_times.size() - 1) / 1.0e9, gap_worst / 1.0e9,
             32.0e6 * (sink.units.size() - sink.slot_length[0]) / span);
  endfunction

  // link state every 100 us with +trace_links
  initial
    if (plusarg_int("trace_links", 0)) forever begin
      #(100.0 * US);
      $display("%t: source epoch %0d/%0d train %0d msgs %0d blocks %0d slot %0d | rx up %0d aligned %0d epoch %0d crc %0d frame %0d | sink epoch %0d train %0d blocks %0d faults %0d | tx run %0d train %0d",
               $realtime, source.epoch, source.far_epoch, source.training_request, source.messages,
               source.blocks_sent, source.slot_index, dut.rx_up, dut.rx_aligned, dut.rx_epoch,
               dut.rx_crc_errors, dut.rx_frame_errors, sink.epoch, sink.training_request, sink.blocks,
               sink.faults, dut.tx_running, dut.tx_training);
    end

  initial
    if (plusarg_int("trace_words", 0)) begin
      wait (source.enabled);
      repeat (plusarg_int("trace_words", 0)) begin
        @(posedge dut.u_link_rx.u_deframe.clk);
        if (dut.u_link_rx.u_deframe.aligned_in)
          $display("%t: rx word %h frame %b error %b", $realtime, dut.u_link_rx.u_deframe.data_in,
                   dut.u_link_rx.u_deframe.frame_in, dut.u_link_rx.u_deframe.frame_error);
      end
    end

  event report_lanes;
`ifndef NETLIST
  for (genvar l = 0; l < 17; l++) begin : lane_report
    always @(report_lanes)
        $display("lane %0d: delay setting %0d, window violations %0d", l,
                 dut.u_link_rx.g_lane[l].u_lane.u_delay.setting,
                 dut.u_link_rx.g_lane[l].u_lane.u_gear.violations);
  end
`endif

  // Threshold loop figure from both engines. The netlist keeps only the
  // chest_core port that feeds the register.
  function automatic int loop_worst();
`ifdef NETLIST
    return int'(dut.u_core.loop_worst);
`else
    int worst = dut.u_core.g_engine[0].u_de.worst_loop;
    if (dut.u_core.g_engine[1].u_de.worst_loop > worst) worst = dut.u_core.g_engine[1].u_de.worst_loop;
    return worst;
`endif
  endfunction

  function automatic void judge();
    int good = 0;
    int dropped = 0;
    int bad = 0;
    int missing = 0;
    int recovery = -1;
    int first_recovered = -1;
    for (int n = 0; n < slots; n++) begin
      if (!outcome.exists(n)) missing++;
      else if (outcome[n] == GOOD) good++;
      else if (outcome[n] == DROPPED) dropped++;
      else bad++;
    end
    $display("threshold loop worst %0d cycles", loop_worst());
`ifndef NETLIST
    $display("figure latency worst %0d and %0d cycles", dut.u_core.g_engine[0].u_de.worst_spread,
             dut.u_core.g_engine[1].u_de.worst_spread);
`endif
    report_rates();
    $display("slots sent %0d: %0d good, %0d dropped, %0d missing, %0d bad; input link CRC %0d, frame %0d",
             slots, good, dropped, missing, bad, dut.rx_crc_errors, dut.rx_frame_errors);
    $display("sink: %0d blocks, %0d faults, %0d overruns; source: %0d trainings, %0d resyncs",
             sink.blocks, sink.faults, sink.overruns, source.trainings, source.resyncs);
    check(bad == 0, $sformatf("%0d output slots differ from the model", bad));
    check(events_done == event_time.size(), $sformatf("%0d of %0d scenario events ran", events_done,
                                                        event_time.size()));
    check(order_errors == 0, "output slots out of order");
    check(sink.overruns == 0, "output link sender overran its credit");
    check(phy.bad_responses == 0 && phy.failed_results == refusals_expected,
          $sformatf("host: %0d bad responses, %0d failed results, %0d refusals expected", phy.bad_responses,
                    phy.failed_results, refusals_expected));

    // Every slot that starts after the recovery window must be good.
    for (int n = 0; n < slots && n < source.slot_start_time.size(); n++)
      if (source.slot_start_time[n] >= last_event_end && outcome.exists(n) && outcome[n] == GOOD) begin
        first_recovered = n;
        recovery = int'((source.slot_start_time[n] - last_event_end) / SLOT_PERIOD);
        break;
      end

    if (expect_name.size() == 0) check(good == slots, $sformatf("%0d of %0d slots good", good, slots));
    foreach (expect_name[i]) begin
      int value = expect_value[i];
      case (expect_name[i])
        "drop_slot": check(dropped == value, $sformatf("%0d dropped slots, expected %0d", dropped, value));
        "recovered_within_slots": begin
          check(first_recovered >= 0 && recovery < value,
                $sformatf("first good slot after the event is %0d, %0d slot periods late",
                          first_recovered, recovery));
          for (int n = first_recovered + 1; first_recovered >= 0 && n < slots; n++)
            check(outcome.exists(n) && outcome[n] == GOOD, $sformatf("slot %0d after recovery", n));
        end
        "frame_errors_min": check(dut.rx_frame_errors >= 16'(value),
                                  $sformatf("%0d frame errors", dut.rx_frame_errors));
        "retrained": check((link_name == "input" ? source.trainings : sink.trainings) == value,
                           $sformatf("retrained %0d times",
                                     link_name == "input" ? source.trainings : sink.trainings));
        "sender_resync": check((link_name == "input" ? source.resyncs : sink.resyncs) == value,
                               $sformatf("sender asked for resync %0d times",
                                         link_name == "input" ? source.resyncs : sink.resyncs));
        "missing_slot": check(missing == value, $sformatf("%0d missing slots, expected %0d", missing, value));
        "slots_cut": check(int'(dut.tx_slots_cut) == value,
                           $sformatf("output link cut %0d slots, expected %0d", dut.tx_slots_cut, value));
        "no_misorder": check(order_errors == 0, "output slots out of order");
        "far_end_epochs": check(sink.watched_epochs == value,
                                $sformatf("output sink announced %0d epochs after the event, expected %0d",
                                          sink.watched_epochs, value));
        "resyncs_after_epoch": check(sink.late_resyncs == value,
                                     $sformatf("%0d resync requests after the sender had the new epoch, expected %0d",
                                               sink.late_resyncs, value));
        "old_epoch_blocks": check(sink.late_old_blocks == value,
                                  $sformatf("%0d blocks of an old epoch after the new one was named, expected %0d",
                                            sink.late_old_blocks, value));
        "no_overflow": check(dut.rx_overflows == 16'd0,
                             $sformatf("input link overflow count %0d", dut.rx_overflows));
        "all_good": check(good == slots, $sformatf("%0d of %0d slots good", good, slots));
        "first_cycle": begin
          check(first_port.size() > 0, "no first-cycle record");
          foreach (first_port[p]) begin
            check(first_presented[p], $sformatf("%s: nothing presented in the first cycle after the %s reset",
                                                first_port[p], first_domain));
            check(first_taken[p] == first_expect_taken[p],
                  $sformatf("%s: taken %0d in the first cycle after the %s reset, expected %0d",
                            first_port[p], first_taken[p], first_domain, first_expect_taken[p]));
          end
        end
        "host_after_reset": check(host_probes > 0 && host_answers == host_probes,
                                  $sformatf("host answered after %0d of %0d resets", host_answers, host_probes));
        "window_switch": check_window_switch();
        "data_as": begin
          $display("%0d words outside the figure words equal case set %s, %0d differ", data_as_words - data_as_differ,
                   case_names[data_as_set], data_as_differ);
          check(data_as_words > 0 && data_as_differ == 0,
                $sformatf("%0d of %0d words outside the figure words differ from case set %s", data_as_differ,
                          data_as_words, case_names[data_as_set]));
        end
        "figure_none": begin
          $display("figures received: %0d of no kept tap (%h), %0d others", figures_none, FIGURE_NONE, figures_kept);
          check(figures_none >= value && figures_kept > 0,
                $sformatf("%0d figures of no kept tap, expected at least %0d", figures_none, value));
        end
        "figures_in_stall": begin
          $display("figure records held in out_format while the core output was held: %0d of engine 0, %0d of engine 1",
                   stall_figures_worst[0], stall_figures_worst[1]);
          check(stall_figures_worst[0] >= value && stall_figures_worst[1] >= value,
                $sformatf("at most %0d and %0d figure records held while the core output was held, expected %0d",
                          stall_figures_worst[0], stall_figures_worst[1], value));
        end
        "input_link": check_input_link(expect_text[i], expect_second[i]);
        "alignment_lost": begin
`ifdef NETLIST
          abort_test("alignment_lost watches the aligned status inside proto_top");
`endif
          check(alignment_losses == value, $sformatf("input link lost its alignment %0d times, expected %0d",
                                                     alignment_losses, value));
        end
        "epoch_within": begin
          realtime taken = source.announce_time - source.fault_time;
          if (source.fault_time >= 0)
            $display("new epoch announced %.3f us after the fault", source.announce_time >= 0 ? taken / US : -1.0);
          check(source.fault_time >= 0, "the source sent no slot fault");
          check(source.announce_time >= 0 && taken <= value * US,
                $sformatf("new epoch announced %.3f us after the fault, expected within %0d us",
                          source.announce_time >= 0 ? taken / US : -1.0, value));
        end
        "blocks_resent": check(source.blocks_resent == value,
                               $sformatf("source sent %0d cut blocks again, expected %0d", source.blocks_resent,
                                         value));
        "trace_capture", "trace_after_loss", "loop_register", "window_register": ;
        default: abort_test({"unknown scenario check ", expect_name[i]});
      endcase
    end
  endfunction

  initial begin
    logic [63:0] inputs [$];
    logic [31:0] slot [$];
    string scenario = plusarg_string("scenario", "");
    realtime start, limit;
    int model_slots;

    if (scenario != "") read_scenario(scenario);
    read_hex({cases, "/input.hex"}, inputs);
    read_sets();
    model_slots = inputs.size() / 98304;
    if (model_slots != set_slots) abort_test("input.hex and output.hex differ in slots");
    allowed_windows.push_back(set_window[0]);
    window_register = window_value(set_window[0]);
    foreach (expect_name[i]) begin
      if (expect_name[i] == "data_as") compare_sets(set_named(expect_text[i]));
      if (expect_name[i] == "trace_after_loss") fill_ring();
    end
    for (int n = 0; n < slots; n++) begin
      slot.delete();
      for (int i = 0; i < 98304; i++) slot.push_back(inputs[(n % model_slots) * 98304 + i][31:0]);
      source.add_slot(n, slot);
    end
    inputs.delete();

    foreach (setting_words[i]) apply(setting_words[i]);
    #1000000;
    sys_rst_n = 1;
    wait (led[0]);
    #(20.0 * US);
    $display("%t: clocks locked", $realtime);
    phy.play({cases, "/host.txt"}, 2000.0 * US);
    $display("%t: host set-up done, %0d responses", $realtime, phy.responses);

    foreach (expect_name[i])
      if (expect_name[i] == "input_link" && link_before.size() == 0) read_input_link(link_before);

    start = $realtime;
    source.enabled = 1;
    foreach (event_time[i]) begin
      automatic int index = i;
      fork
        begin
          #(start + event_time[index] - $realtime);
          apply(event_words[index]);
          events_done++;
        end
      join_none
    end

    limit = start + (slots + 6) * SLOT_PERIOD;
    while ($realtime < limit && outcome.num() < slots &&
           !(source.slots_done() == slots && $realtime > source.slot_start_time[$] + 2.5 * SLOT_PERIOD))
      #(10.0 * US);
    if ($realtime >= limit) $display("time limit reached");
    if (plusarg_int("trace_lanes", 0)) begin
      -> report_lanes;
      #1;
    end
    foreach (expect_name[i]) begin
      if (expect_name[i] == "trace_capture") check_trace(expect_value[i], expect_second[i], 0);
      if (expect_name[i] == "trace_after_loss") check_trace(expect_value[i], expect_second[i], 1);
      if (expect_name[i] == "loop_register") check_loop_register();
      if (expect_name[i] == "window_register") check_window_register();
      if (expect_name[i] == "input_link" && link_after.size() == 0) read_input_link(link_after);
    end
    judge();
    finish_test();
  end

endmodule
