// SDR SDRAM controller for trace capture and host access.
//
// Every access is one word with burst length 1, so a WRITE or READ can go out
// every cycle while its row is open, and one row stays open until another row
// or a refresh needs the bank. The trace port has priority over the host port.
// All pins leave through I/O-cell registers and the clock leaves inverted, so
// the SDRAM samples in the middle of each command. The DQ output enable rises
// a cycle before the first write word, so no word waits for it. Read data is
// taken from the input register READ_LATENCY cycles after the READ is loaded
// into the pin stage, one cycle after the command register.
module sdram_ctrl
  import host_pkg::*;
#(
  parameter int INIT_CYCLES = 12500,
  parameter int REFRESH_CYCLES = 937,
  parameter int ROW_W = 12,
  parameter int COL_W = 9,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RFC = 9,
  parameter int T_RAS = 6,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int CAS_LATENCY = 3,
  parameter int READ_LATENCY = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    ready,

  // trace port, writes only
  input  logic                    trace_valid,
  output logic                    trace_ready,
  input  logic [SDRAM_ADDR_W-1:0] trace_addr,
  input  logic [31:0]             trace_data,

  // host port, one word per request, every request answered in order
  input  logic                    host_valid,
  output logic                    host_ready,
  input  logic                    host_write,
  input  logic [SDRAM_ADDR_W-1:0] host_addr,
  input  logic [31:0]             host_wdata,
  input  logic [3:0]              host_tag,
  output logic                    host_rsp_valid,
  output logic [3:0]              host_rsp_tag,
  output logic [31:0]             host_rsp_data,

  // pins
  output logic                    sdram_clk,
  output logic                    sdram_cke,
  output logic                    sdram_cs_n,
  output logic                    sdram_ras_n,
  output logic                    sdram_cas_n,
  output logic                    sdram_we_n,
  output logic [1:0]              sdram_ba,
  output logic [12:0]             sdram_a,
  output logic [3:0]              sdram_dqm,
  output logic [31:0]             sdram_dq_o,
  output logic                    sdram_dq_oe,
  input  logic [31:0]             sdram_dq_i
);

  typedef enum logic [2:0] {
    POWER_UP,
    INIT,
    WAIT,
    IDLE,
    OPEN
  } state_t;

  typedef enum logic [3:0] {
    CMD_MRS       = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVE    = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_NOP       = 4'b0111
  } command_t;

  // burst length 1, sequential, CAS latency from the parameter
  localparam logic [12:0] MODE = 13'(CAS_LATENCY << 4);
  localparam logic [12:0] ALL_BANKS = 13'h0400;

  state_t           state, after_wait;
  logic [15:0]      power_count;
  logic             power_done;
  logic [3:0]       count;
  logic [1:0]       init_step;
  logic [15:0]      refresh_count;
  logic             refresh_due;
  logic [1:0]       open_bank;
  logic [ROW_W-1:0] open_row;
  logic [3:0]       since_active, since_write, since_read;

  logic [3:0]       cmd;
  logic [1:0]       ba;
  logic [12:0]      addr;
  logic [31:0]      dq_out, dq_capture, dq_unused;
  logic             dq_drive, dq_enable;
  logic             cke;

  logic [3:0]       pin_cmd;
  logic [1:0]       pin_ba;
  logic [12:0]      pin_addr;
  logic [31:0]      pin_dq;
  logic             pin_drive, pin_cke;

  // answers wait one cycle longer for the pin stage
  localparam int RESPONSE_DELAY = READ_LATENCY + 1;

  logic [RESPONSE_DELAY:0] pipe_valid, pipe_read;
  logic [3:0]              pipe_tag [RESPONSE_DELAY+1];

  // Requests pass a skid buffer and then wait in two slots, filled in turn
  // while one is free and issued in order. The row hit of a slot is worked
  // out from the skid flops as it is filled, and no ready depends on the
  // issue decision, which drives only the command registers and the head.
  logic                    in_ready, first_valid, first_write, first_from_trace;
  logic [SDRAM_ADDR_W-1:0] first_addr;
  logic [31:0]             first_data;
  logic [3:0]              first_tag;

  logic [1:0]              slot_valid, slot_write, slot_from_trace, slot_hit;
  logic [SDRAM_ADDR_W-1:0] slot_addr [2];
  logic [31:0]             slot_data [2];
  logic [3:0]              slot_tag [2];
  logic                    head, fill, space, load;

  logic                    req_valid, req_write, req_from_trace, req_hit;
  logic [SDRAM_ADDR_W-1:0] req_addr;
  logic [ROW_W+1:0]        other_row;
  logic [1:0]              req_bank;
  logic [ROW_W-1:0]        req_row;
  logic                    row_open, is_open, write_ok, issue, can_close, close;
  logic [1:0]              slot_ready;
  logic                    ras_ok, write_done, read_done;

  assign req_valid      = slot_valid[head];
  assign req_write      = slot_write[head];
  assign req_from_trace = slot_from_trace[head];
  assign req_hit        = slot_hit[head];
  assign req_addr       = slot_addr[head];
  assign other_row      = slot_addr[!head][COL_W +: ROW_W + 2];
  assign req_bank       = req_addr[COL_W + ROW_W +: 2];
  assign req_row        = req_addr[COL_W +: ROW_W];

  assign trace_ready = in_ready && trace_valid;
  assign host_ready  = in_ready && !trace_valid;

  chest_skid #(.WIDTH(SDRAM_ADDR_W + 38)) u_first (
    .clk, .rst_n,
    .in_valid(trace_valid || host_valid), .in_ready,
    .in_data(trace_valid ? {1'b1, 1'b1, trace_addr, trace_data, 4'd0}
                         : {host_write, 1'b0, host_addr, host_wdata, host_tag}),
    .out_valid(first_valid), .out_ready(space),
    .out_data({first_write, first_from_trace, first_addr, first_data, first_tag})
  );

  assign space = !slot_valid[fill];
  assign load  = space && first_valid;

  for (genvar i = 0; i < 2; i++) begin : g_slot_ready
    assign slot_ready[i] = slot_valid[i] && slot_hit[i] && (!slot_write[i] || write_ok);
  end

  assign issue = is_open && !refresh_due && slot_ready[head];
  assign can_close = ras_ok && write_done && read_done;

  // A close needs a refresh or a head request to another row, and either
  // keeps issue low, so the two are decided apart rather than in priority.
  // That keeps issue out of the row state's logic, which on the full device
  // ran through eight LUTs (8.85 ns on one seed).
  assign close = (refresh_due || (req_valid && !req_hit)) && can_close;

`ifndef SYNTHESIS
  issue_or_close: assert property (@(posedge clk) disable iff (!rst_n) !(issue && close))
    else $error("sdram_ctrl: issue and close in one cycle");
`endif

  function automatic logic [3:0] bump(input logic [3:0] value);
    return value == 4'hF ? value : value + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= POWER_UP;
      after_wait    <= POWER_UP;
      power_count   <= '0;
      power_done    <= 1'b0;
      count         <= '0;
      init_step     <= '0;
      refresh_count <= '0;
      refresh_due   <= 1'b0;
      open_bank     <= '0;
      open_row      <= '0;
      since_active  <= '1;
      since_write   <= '1;
      since_read    <= '1;
      cke           <= 1'b0;
      ready         <= 1'b0;
      cmd           <= CMD_NOP;
      ba            <= '0;
      addr          <= '0;
      dq_out        <= '0;
      dq_drive      <= 1'b0;
      slot_valid      <= '0;
      slot_write      <= '0;
      slot_from_trace <= '0;
      slot_hit        <= '0;
      for (int i = 0; i < 2; i++) begin
        slot_addr[i] <= '0;
        slot_data[i] <= '0;
        slot_tag[i]  <= '0;
      end
      head            <= 1'b0;
      fill            <= 1'b0;
      row_open        <= 1'b0;
      write_ok       <= 1'b1;
    end else begin
      cmd          <= CMD_NOP;
      dq_drive     <= 1'b0;
      since_active <= bump(since_active);
      since_write  <= bump(since_write);
      since_read   <= bump(since_read);

      // Bank, address and data follow the head slot in every cycle and only
      // matter when a command goes with them, so they need no enable.
      ba     <= req_bank;
      addr   <= 13'(req_addr[COL_W-1:0]);
      dq_out <= slot_data[head];

      // A write command follows a read command by six cycles or more. The
      // read data has then left the bus (tHZ after the SDRAM's third edge)
      // before the output enable turns on, a cycle ahead of the write data.
      write_ok <= since_read >= 4'(CAS_LATENCY + 1);

      // the precharge limits, one cycle ahead of the counters
      ras_ok     <= since_active >= 4'(T_RAS - 1);
      write_done <= since_write >= 4'(T_WR - 1);
      read_done  <= since_read >= 4'(CAS_LATENCY - 1);

      // fill a free slot
      if (load) begin
        slot_valid[fill]      <= 1'b1;
        slot_write[fill]      <= first_write;
        slot_from_trace[fill] <= first_from_trace;
        slot_addr[fill]       <= first_addr;
        slot_data[fill]       <= first_data;
        slot_tag[fill]        <= first_tag;
        slot_hit[fill]        <= row_open && is_open
                                 && first_addr[COL_W + ROW_W +: 2] == open_bank
                                 && first_addr[COL_W +: ROW_W] == open_row;
        fill                  <= !fill;
      end

      // refresh on a fixed period, whatever the delay of the last one
      if (refresh_count == 16'(REFRESH_CYCLES - 1)) begin
        refresh_count <= '0;
        refresh_due   <= 1'b1;
      end else begin
        refresh_count <= refresh_count + 1'b1;
      end

      // a wait of T cycles between commands loads T - 2
      case (state)
        // CKE rises halfway, so NOPs are seen for the second half
        POWER_UP: begin
          power_count <= power_count + 1'b1;
          power_done  <= power_count == 16'(INIT_CYCLES - 2);
          if (power_count == 16'(INIT_CYCLES / 2)) cke <= 1'b1;
          if (power_done) begin
            cmd        <= CMD_PRECHARGE;
            addr       <= ALL_BANKS;
            count      <= 4'(T_RP - 2);
            after_wait <= INIT;
            state      <= WAIT;
          end
        end

        INIT: begin
          init_step <= init_step + 1'b1;
          state     <= WAIT;
          if (init_step == 2'd2) begin
            cmd        <= CMD_MRS;
            addr       <= MODE;
            count      <= 4'(T_MRD - 2);
            after_wait <= IDLE;
          end else begin
            cmd        <= CMD_REFRESH;
            count      <= 4'(T_RFC - 2);
            after_wait <= INIT;
          end
        end

        WAIT: begin
          count <= count - 1'b1;
          if (count == 0) begin
            state   <= after_wait;
            is_open <= after_wait == OPEN;
          end
        end

        IDLE: begin
          ready <= 1'b1;
          if (refresh_due) begin
            cmd         <= CMD_REFRESH;
            refresh_due <= 1'b0;
            count       <= 4'(T_RFC - 2);
            after_wait  <= IDLE;
            state       <= WAIT;
          end else if (req_valid) begin
            // the other slot, when already full, may want the same row
            row_open         <= 1'b1;
            slot_hit[head]   <= 1'b1;
            slot_hit[!head]  <= slot_valid[!head]
                                && other_row == req_addr[COL_W +: ROW_W + 2];
            cmd          <= CMD_ACTIVE;
            addr         <= 13'(req_row);
            open_bank    <= req_bank;
            open_row     <= req_row;
            since_active <= '0;
            ras_ok       <= 1'b0;
            count        <= 4'(T_RCD - 2);
            after_wait   <= OPEN;
            state        <= WAIT;
          end
        end

        OPEN: begin
          if (issue) begin
            slot_valid[head] <= 1'b0;
            head             <= !head;
            cmd      <= req_write ? CMD_WRITE : CMD_READ;
            dq_drive <= req_write;
            if (req_write) begin
              since_write <= '0;
              write_done  <= 1'b0;
            end else begin
              since_read <= '0;
              write_ok   <= 1'b0;
              read_done  <= 1'b0;
            end
          end

          if (close) begin
            row_open   <= 1'b0;
            is_open    <= 1'b0;
            slot_hit   <= '0;
            cmd        <= CMD_PRECHARGE;
            addr[10]   <= 1'b1;
            count      <= 4'(T_RP - 2);
            after_wait <= IDLE;
            state      <= WAIT;
          end
        end

        default: state <= POWER_UP;
      endcase
    end
  end

  // host answers, writes too, so that they come back in order. Stage k
  // holds a request k cycles after its command register was loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid     <= '0;
      pipe_read      <= '0;
      for (int i = 0; i <= RESPONSE_DELAY; i++) pipe_tag[i] <= '0;
      host_rsp_valid <= 1'b0;
      host_rsp_tag   <= '0;
      host_rsp_data  <= '0;
    end else begin
      pipe_valid  <= {pipe_valid[RESPONSE_DELAY-1:0], issue && !req_from_trace};
      pipe_read   <= {pipe_read[RESPONSE_DELAY-1:0], issue && !req_from_trace && !req_write};
      pipe_tag[0] <= slot_tag[head];
      for (int i = 1; i <= RESPONSE_DELAY; i++) pipe_tag[i] <= pipe_tag[i-1];

      host_rsp_valid <= pipe_valid[RESPONSE_DELAY];
      host_rsp_tag   <= pipe_tag[RESPONSE_DELAY];
      host_rsp_data  <= pipe_read[RESPONSE_DELAY] ? dq_capture : 32'd0;
    end
  end

  // The SDRAM takes 57 pins along the whole top edge. Every pin signal gets
  // one more flop here, which the placer can put next to its I/O cell, so the
  // command logic stays compact and only these flops reach across the edge.
  // All pins move by the same cycle, so the command spacing is unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_cmd   <= CMD_NOP;
      pin_ba    <= '0;
      pin_addr  <= '0;
      pin_dq    <= '0;
      pin_drive <= 1'b0;
      pin_cke   <= 1'b0;
    end else begin
      pin_cmd   <= cmd;
      pin_ba    <= ba;
      pin_addr  <= addr;
      pin_dq    <= dq_out;
      pin_drive <= dq_drive;
      pin_cke   <= cke;
    end
  end

  // I/O-cell registers
  ODDRX1F u_clk (.D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(1'b0), .Q(sdram_clk));
  ODDRX1F u_cke (.D0(pin_cke), .D1(pin_cke), .SCLK(clk), .RST(1'b0), .Q(sdram_cke));
  ODDRX1F u_cs (.D0(pin_cmd[3]), .D1(pin_cmd[3]), .SCLK(clk), .RST(1'b0), .Q(sdram_cs_n));
  ODDRX1F u_ras (.D0(pin_cmd[2]), .D1(pin_cmd[2]), .SCLK(clk), .RST(1'b0), .Q(sdram_ras_n));
  ODDRX1F u_cas (.D0(pin_cmd[1]), .D1(pin_cmd[1]), .SCLK(clk), .RST(1'b0), .Q(sdram_cas_n));
  ODDRX1F u_we (.D0(pin_cmd[0]), .D1(pin_cmd[0]), .SCLK(clk), .RST(1'b0), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_ba
    ODDRX1F u_oddr (.D0(pin_ba[i]), .D1(pin_ba[i]), .SCLK(clk), .RST(1'b0), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_addr
    ODDRX1F u_oddr (.D0(pin_addr[i]), .D1(pin_addr[i]), .SCLK(clk), .RST(1'b0), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_dq
    ODDRX1F u_oddr (.D0(pin_dq[i]), .D1(pin_dq[i]), .SCLK(clk), .RST(1'b0), .Q(sdram_dq_o[i]));
    IDDRX1F u_iddr (.D(sdram_dq_i[i]), .SCLK(clk), .RST(1'b0), .Q0(dq_capture[i]), .Q1(dq_unused[i]));
  end

  assign sdram_dqm = 4'b0000;

  // The enable comes from one fabric flop and has no I/O-cell register, so we
  // turn it on in the cycle before the data cells present a write word and
  // off with them. Its route to the 32 pins then has a whole cycle more than
  // the data.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) dq_enable <= 1'b0;
    else        dq_enable <= dq_drive || pin_drive;

  assign sdram_dq_oe = dq_enable;

`ifndef SYNTHESIS
  // read commands of the last cycles
  logic [5:0] read_history;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_history <= '0;
    else        read_history <= {read_history[4:0], cmd == CMD_READ};

  // Read data is on the bus in the fifth and sixth cycles after the READ
  // leaves the command register. The cycle before them is kept free as well,
  // because our enable takes most of a cycle to turn off.
  dq_contention: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(sdram_dq_oe && |read_history[5:2]))
    else $error("sdram_ctrl: DQ enable while read data can be on the bus");
`endif

endmodule
