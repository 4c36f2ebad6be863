`timescale 1ps/1ps
// Behavioural 256 Mb x32 SDR SDRAM that checks the controller's command timing
module sdram_model #(
  parameter int ROW_W = 12,
  parameter int COL_W = 9,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RFC = 9,
  parameter int T_RAS = 6,
  parameter int T_RC = 8,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int CAS_LATENCY = 3,
  parameter realtime INIT_TIME = 100us,
  parameter realtime REFRESH_GAP = 7812ns,
  parameter realtime CLK_DELAY = 3ns,
  parameter realtime T_AC = 5.4ns,
  parameter realtime T_OH = 2.5ns
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int WORDS = 4 << (ROW_W + COL_W);

  logic [31:0] memory [WORDS];
  int unsigned errors = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned refreshes = 0;

  // state per bank, times in clock cycles
  logic             bank_open [4];
  logic [ROW_W-1:0] bank_row [4];
  longint           last_active [4], last_precharge [4], last_write [4];
  longint           last_refresh, last_mrs, cycle;
  realtime          last_refresh_time;
  logic             mode_set, precharged_all;
  int               refresh_count;
  int               cas;

  // read data leaves tAC after the edge before its cycle and holds tOH
  logic [31:0] out_data;
  logic        out_drive;
  longint      busy_until;

  assign dq = out_drive ? out_data : 'z;

  // the board delays the clock that the SDRAM sees
  logic clk_seen;
  always @(clk) clk_seen <= #(CLK_DELAY) clk;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL sdram_model at %0t: %s", $realtime, what);
  endfunction

  function automatic void need(longint since, int cycles, string what);
    if (cycle - since < cycles)
      fail($sformatf("%s after %0d cycles, needs %0d", what, cycle - since, cycles));
  endfunction

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b]      = 1'b0;
      bank_row[b]       = '0;
      last_active[b]    = -1000;
      last_precharge[b] = -1000;
      last_write[b]     = -1000;
    end
    last_refresh      = -1000;
    last_mrs          = -1000;
    cycle             = 0;
    mode_set          = 1'b0;
    precharged_all    = 1'b0;
    refresh_count     = 0;
    cas               = CAS_LATENCY;
    out_drive         = 1'b0;
    out_data          = '0;
    busy_until        = -1;
    last_refresh_time = 0;
  end

  realtime period = 8ns;
  realtime last_edge = 0;

  task automatic drive_read(input logic [31:0] value, input int latency);
    realtime start;
    start = (latency - 1) * period + T_AC;
    fork
      begin
        #(start);
        out_data  = value;
        out_drive = 1'b1;
      end
      begin
        #(latency * period + T_OH);
        if (out_data === value) out_drive = 1'b0;
      end
    join_none
  endtask

  always @(posedge clk_seen) begin
    logic [3:0] command;
    int bank;
    int address;

    if (last_edge != 0) period = $realtime - last_edge;
    last_edge = $realtime;
    cycle++;
    command = {cs_n, ras_n, cas_n, we_n};
    bank    = ba;

    // CKE low means the controller is in reset. Commands are ignored, and
    // once CKE is back the whole power-up sequence must follow again. The
    // refresh gap of a restart is not checked, because it is within the
    // retention time when refresh runs at twice the needed rate.
    if (!cke) begin
      command        = 4'b0111;
      mode_set       = 1'b0;
      precharged_all = 1'b0;
      refresh_count  = 0;
    end

    if (command[3] == 1'b0 && command != 4'b0111) begin
      if ($realtime < INIT_TIME) fail("command before the power-up wait");
      if (command != 4'b0010 && !precharged_all && !mode_set) fail("command before the precharge of power-up");
      need(last_refresh, T_RFC, "command after REFRESH");
      need(last_mrs, T_MRD, "command after LOAD MODE");
    end

    case (command)
      4'b0011: begin  // ACTIVE
        if (!mode_set) fail("ACTIVE before the mode register is loaded");
        if (bank_open[bank]) fail($sformatf("ACTIVE to open bank %0d", bank));
        need(last_precharge[bank], T_RP, "ACTIVE after PRECHARGE");
        need(last_active[bank], T_RC, "ACTIVE after ACTIVE");
        bank_open[bank]   = 1'b1;
        bank_row[bank]    = a[ROW_W-1:0];
        last_active[bank] = cycle;
      end

      4'b0101, 4'b0100: begin  // READ, WRITE
        if (!bank_open[bank]) fail($sformatf("%s to closed bank %0d", command[0] ? "READ" : "WRITE", bank));
        need(last_active[bank], T_RCD, "READ or WRITE after ACTIVE");
        if (a[10]) fail("auto precharge is not used");
        address = (bank << (ROW_W + COL_W)) | (int'(bank_row[bank]) << COL_W) | int'(a[COL_W-1:0]);
        if (command[0]) begin
          reads++;
          busy_until = cycle + cas;
          drive_read(memory[address], cas);
        end else begin
          writes++;
          if (cycle <= busy_until) fail("WRITE while read data is still on the bus");
          if (dqm != 4'b0000) fail("byte masks are not used");
          if ($isunknown(dq)) fail("WRITE with unknown data");
          memory[address]  = dq;
          last_write[bank] = cycle;
        end
      end

      4'b0010: begin  // PRECHARGE
        for (int b = 0; b < 4; b++) begin
          if (a[10] || b == bank) begin
            if (bank_open[b]) begin
              need(last_active[b], T_RAS, "PRECHARGE after ACTIVE");
              need(last_write[b], T_WR, "PRECHARGE after WRITE");
            end
            bank_open[b]      = 1'b0;
            last_precharge[b] = cycle;
          end
        end
        if (a[10]) precharged_all = 1'b1;
      end

      4'b0001: begin  // REFRESH
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b]) fail("REFRESH with a bank open");
          need(last_precharge[b], T_RP, "REFRESH after PRECHARGE");
        end
        if (mode_set && $realtime - last_refresh_time > REFRESH_GAP)
          fail($sformatf("refresh gap of %0t", $realtime - last_refresh_time));
        last_refresh_time = $realtime;
        last_refresh      = cycle;
        refresh_count++;
        refreshes++;
      end

      4'b0000: begin  // LOAD MODE REGISTER
        for (int b = 0; b < 4; b++) if (bank_open[b]) fail("LOAD MODE with a bank open");
        if (refresh_count < 2) fail("LOAD MODE before two refreshes");
        if (a[2:0] != 3'b000) fail("burst length other than 1");
        if (a[6:4] != 3'(CAS_LATENCY)) fail($sformatf("CAS latency %0d in the mode register", a[6:4]));
        cas      = int'(a[6:4]);
        mode_set = 1'b1;
        last_mrs = cycle;
        last_refresh_time = $realtime;
      end

      default: ;
    endcase

    if (mode_set && $realtime - last_refresh_time > REFRESH_GAP + 1us) begin
      fail("refresh overdue");
      last_refresh_time = $realtime;
    end
  end

endmodule
