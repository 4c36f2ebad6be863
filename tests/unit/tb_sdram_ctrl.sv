`timescale 1ps/1ps
// sdram_ctrl against the SDRAM model and a reference memory, with reads and writes packed tight
module tb_sdram_ctrl;
  import tb_pkg::*;
  import host_pkg::*;

  logic clk = 0;
  logic rst_n = 0;

  always #4000 clk = !clk;

  logic                    ready;
  logic                    trace_valid = 0;
  logic                    trace_ready;
  logic [SDRAM_ADDR_W-1:0] trace_addr = '0;
  logic [31:0]             trace_data = '0;
  logic                    host_valid = 0;
  logic                    host_ready;
  logic                    host_write = 0;
  logic [SDRAM_ADDR_W-1:0] host_addr = '0;
  logic [31:0]             host_wdata = '0;
  logic [3:0]              host_tag = '0;
  logic                    host_rsp_valid;
  logic [3:0]              host_rsp_tag;
  logic [31:0]             host_rsp_data;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_o;
  logic        sdram_dq_oe;
  wire  [31:0] sdram_dq;

  assign sdram_dq = sdram_dq_oe ? sdram_dq_o : 'z;

  sdram_ctrl #(.INIT_CYCLES(200)) dut (
    .clk, .rst_n, .ready,
    .trace_valid, .trace_ready, .trace_addr, .trace_data,
    .host_valid, .host_ready, .host_write, .host_addr, .host_wdata, .host_tag,
    .host_rsp_valid, .host_rsp_tag, .host_rsp_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_o, .sdram_dq_oe, .sdram_dq_i(sdram_dq)
  );

  sdram_model #(.INIT_TIME(1us)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  int requests = plusarg_int("requests", 20000);

  // Both ends driving
  //
  // The model drives read data from tAC to tOH around its edges, and our
  // enable moves on our clock edges, so any overlap shows in zero-delay time.
  int contentions = 0;

  always @(sdram.out_drive, sdram_dq_oe)
    if (sdram.out_drive === 1'b1 && sdram_dq_oe === 1'b1) begin
      contentions++;
      if (contentions <= 5) $display("FAIL both ends drive DQ at %0t", $realtime);
    end

  // Read to write spacing at the pins, sampled in the middle of each command
  int     closest_write = 1000;
  longint cycle = 0, last_read = -1000;

  always @(negedge clk) begin
    cycle++;
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0101) last_read = cycle;
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0100 && cycle - last_read < closest_write)
      closest_write = int'(cycle - last_read);
  end

  // Reference memory and answers
  //
  // Requests run in the order they are taken, so the memory is updated as
  // each is taken, and a read expects what the memory holds then.
  logic [31:0] memory [int];
  typedef struct {
    logic [3:0]  tag;
    bit          known;
    logic [31:0] data;
  } answer_t;
  answer_t answers[$];
  int reads_checked = 0;

  always @(negedge clk) begin
    if (host_rsp_valid) begin
      if (answers.size() == 0) begin
        check(0, $sformatf("answer with tag %0d and nothing asked", host_rsp_tag));
      end else begin
        answer_t expected;
        expected = answers.pop_front();
        check(host_rsp_tag == expected.tag,
              $sformatf("answer tag %0d where %0d was asked", host_rsp_tag, expected.tag));
        if (expected.known) begin
          check(host_rsp_data == expected.data,
                $sformatf("read %h where %h was written", host_rsp_data, expected.data));
          reads_checked++;
        end
      end
    end
  end

  // Addresses in two rows of bank 0 and one of bank 1, so rows change often
  function automatic logic [SDRAM_ADDR_W-1:0] random_address();
    logic [SDRAM_ADDR_W-1:0] address;
    address = SDRAM_ADDR_W'($urandom_range(15));
    case ($urandom_range(5))
      0: address[9 +: 12] = 12'd1;
      1: address[21 +: 2] = 2'd1;
      default: ;
    endcase
    return address;
  endfunction

  initial begin
    int taken = 0;
    int host_share;

    repeat (4) @(posedge clk);
    rst_n <= 1;
    wait (ready);
    host_share = 80;

    // Stimulus changes at the falling edge, and the handshake is read
    // just after it, when the ready outputs have settled for the cycle.
    while (taken < requests) begin
      if (taken % 500 == 0) host_share = $urandom_range(60, 100);
      @(negedge clk);
      trace_valid = chance(100 - host_share);
      trace_addr  = random_address();
      trace_data  = $urandom;
      host_valid  = chance(90);
      host_write  = chance(40);
      host_addr   = random_address();
      host_wdata  = $urandom;
      host_tag    = host_tag + 1'b1;
      #1;
      if (trace_valid && trace_ready) begin
        memory[int'(trace_addr)] = trace_data;
        taken++;
      end else if (host_valid && host_ready) begin
        answers.push_back('{host_tag, !host_write && memory.exists(int'(host_addr)),
                            memory.exists(int'(host_addr)) ? memory[int'(host_addr)] : '0});
        if (host_write) memory[int'(host_addr)] = host_wdata;
        taken++;
      end
    end
    @(negedge clk);
    trace_valid = 0;
    host_valid  = 0;
    repeat (50) @(posedge clk);

    check(answers.size() == 0, $sformatf("%0d requests not answered", answers.size()));
    check(reads_checked > requests / 10, $sformatf("only %0d reads checked", reads_checked));
    check(closest_write == 6, $sformatf("closest write %0d cycles after a read, 6 expected", closest_write));
    check(contentions == 0, $sformatf("both ends drove DQ %0d times", contentions));
    check(sdram.errors == 0, $sformatf("%0d SDRAM model errors", sdram.errors));
    $display("%0d requests, %0d reads checked, closest write %0d cycles after a read",
             requests, reads_checked, closest_write);
    finish_test();
  end

endmodule
