// Host port: RGMII MAC, command interpreter, registers, trace and SDRAM
module host_top
  import host_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = BOARD_MAC,
  parameter int SDRAM_INIT_CYCLES = 12500
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rgmii_rx_clk,
  input  logic        rgmii_rx_rst_n,
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,

  // soft resets out and every domain's own reset back, in control bit order
  output logic [N_SOFT_RESETS-1:0] soft_reset,
  input  logic [N_SOFT_RESETS-1:0] domain_rst_n,

  // RGMII
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  // SDRAM pins, the top places the DQ tristate buffers
  output logic        sdram_clk_pin,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_o,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_i,

  // estimator controls and tables, on core_clk
  output logic        run,
  output logic [15:0] thr_factor,
  output logic [31:0] noise_bound [3],
  output logic [5:0]  window_start,
  output logic [6:0]  window_length,
  output logic        window_mode,
  output logic        table_we,
  output logic        table_sel,
  output logic [11:0] table_addr,
  output logic [33:0] table_wdata,
  input  logic        core_busy,
  input  logic [15:0] core_status,
  input  logic        core_table_error,
  input  logic [15:0] sat_count [5],
  input  logic [15:0] loop_worst,

  // trace observe port and events
  input  logic        ls_valid,
  input  logic [31:0] ls_data,
  input  logic        ls_sof,
  input  logic [15:0] ls_slot,
  input  logic        info_valid,
  input  logic [31:0] info_threshold,
  input  logic [3:0][7:0][4:0] info_beams,

  // link status and counters, on core_clk
  input  logic [31:0] link_in_status,
  input  logic [31:0] link_in_count [3],
  input  logic [31:0] link_out_status,
  input  logic [31:0] link_out_count [3],
  input  logic [15:0] link_train_failures,
  input  logic [N_LANES-1:0][6:0] lane_delay,
  input  logic [N_LANES-1:0][3:0] lane_select,
  output logic        link_retrain_req,
  input  logic        link_retrain_ack
);

  // receive side on rgmii_rx_clk
  logic [7:0]             rx_byte;
  logic                   rx_dv, rx_er, rx_preamble, rx_sfd;
  logic                   rx_slot_ready, rx_slot_push, rx_store_we;
  logic [SLOT_ADDR_W-1:0] rx_write_slot, rx_read_slot;
  logic [SLOT_WORD_W-1:0] rx_store_addr, rx_read_addr;
  logic [31:0]            rx_store_data, rx_read_data;
  logic [2:0]             rx_error_toggle, rx_error_seen, rx_error_last;
  logic                   rx_run, rx_avail, rx_pop, rx_re;

  rgmii_rx u_rgmii_rx (
    .clk(rgmii_rx_clk), .rgmii_rxd, .rgmii_rx_ctl,
    .rx_data(rx_byte), .rx_dv, .rx_er, .rx_preamble, .rx_sfd
  );

  mac_rx u_mac_rx (
    .clk(rgmii_rx_clk), .rst_n(rgmii_rx_rst_n),
    .rx_data(rx_byte), .rx_dv, .rx_er, .rx_preamble, .rx_sfd,
    .slot_ready(rx_slot_ready), .slot_push(rx_slot_push),
    .store_we(rx_store_we), .store_addr(rx_store_addr), .store_data(rx_store_data),
    .fcs_error_toggle(rx_error_toggle[0]),
    .length_error_toggle(rx_error_toggle[1]),
    .lost_toggle(rx_error_toggle[2])
  );

  // command frame store, rgmii_rx_clk to core_clk
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo_ctrl #(.ADDR_W(SLOT_ADDR_W)) u_rx_slots (
    .wr_clk(rgmii_rx_clk), .wr_rst_n(rgmii_rx_rst_n), .wr_push(rx_slot_push),
    .wr_ready(rx_slot_ready), .wr_index(rx_write_slot), .wr_run(),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_pop(rx_pop),
    .rd_avail(rx_avail), .rd_index(rx_read_slot), .rd_run(rx_run)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dual_clock_ram #(.WIDTH(32), .ADDR_W(STORE_ADDR_W)) u_rx_store (
    .wr_clk(rgmii_rx_clk), .wr_en(rx_store_we),
    .wr_addr({rx_write_slot, rx_store_addr}), .wr_data(rx_store_data),
    .rd_clk(core_clk), .rd_en(rx_re),
    .rd_addr({rx_read_slot, rx_read_addr}), .rd_data(rx_read_data)
  );

  // Frames are at least 672 ns apart, so each drop toggles at most once in
  // 33 core cycles and the two-flop copy never misses an edge.
  sync_bits #(.WIDTH(3)) u_rx_error_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(rx_error_toggle), .q(rx_error_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) rx_error_last <= '0;
    else             rx_error_last <= rx_error_seen;

  // command interpreter and registers on core_clk
  logic                   tx_run, tx_ready, tx_push, tx_we;
  logic [SLOT_ADDR_W-1:0] tx_write_slot, tx_read_slot;
  logic [SLOT_WORD_W-1:0] tx_addr, tx_read_addr;
  logic [31:0]            tx_data, tx_read_data;

  logic                   bus_valid, bus_write, bus_ack;
  logic [15:0]            bus_addr;
  logic [31:0]            bus_wdata, bus_rdata;
  bus_status_t            bus_status;

  logic                   req_valid, req_ready, rsp_valid, rsp_ready;
  logic [59:0]            req_data;
  logic [35:0]            rsp_data;
  logic                   sdram_ready, sdram_running, trace_busy;

  logic                   length_error, opcode_error, write_refused, frame_done, frame_dropped;
  logic                   window_refused;
  logic [N_ERROR_COUNTERS-1:0] error_event;

  logic                   trace_arm;
  logic [1:0]             trace_kind;
  logic [5:0]             trace_post;
  logic [31:0]            trace_value, trace_status, trace_trigger;
  logic [N_SOFT_RESETS-1:0] domain_seen_rst_n;

  host_cmd #(.MAC_ADDRESS(MAC_ADDRESS)) u_cmd (
    .clk(core_clk), .rst_n(core_rst_n),
    .rx_run, .rx_avail, .rx_pop, .rx_re, .rx_addr(rx_read_addr), .rx_data(rx_read_data),
    .tx_run, .tx_ready, .tx_push, .tx_we, .tx_addr, .tx_data,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status,
    .sdram_req_valid(req_valid), .sdram_req_ready(req_ready), .sdram_req_data(req_data),
    .sdram_rsp_valid(rsp_valid), .sdram_rsp_ready(rsp_ready), .sdram_rsp_data(rsp_data),
    .sdram_running, .trace_busy,
    .length_error, .opcode_error, .write_refused, .frame_done, .frame_dropped
  );

  // A refused tap window write is answered like a refused table write but
  // is not counted. window_refused changes only when a write is refused, and
  // the bus carries one request at a time, so it still describes the refusal
  // that write_refused reports a cycle after the answer.
  assign error_event = {
    core_table_error,
    frame_dropped,
    frame_done,
    write_refused && !window_refused,
    rx_error_seen[2] ^ rx_error_last[2],
    opcode_error,
    length_error || (rx_error_seen[1] ^ rx_error_last[1]),
    rx_error_seen[0] ^ rx_error_last[0]
  };

  sync_bits #(.WIDTH(N_SOFT_RESETS)) u_domain_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(domain_rst_n), .q(domain_seen_rst_n)
  );

  sync_bits u_sdram_ready_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(sdram_ready), .q(sdram_running)
  );

  reg_file u_regs (
    .clk(core_clk), .rst_n(core_rst_n),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status,
    .run, .thr_factor, .noise_bound, .window_start, .window_length, .window_mode,
    .table_we, .table_sel, .table_addr, .table_wdata,
    .core_busy, .core_status, .sat_count, .loop_worst,
    .link_in_status, .link_in_count, .link_out_status, .link_out_count,
    .link_train_failures, .lane_delay, .lane_select, .link_retrain_req, .link_retrain_ack,
    .soft_reset, .domain_status({sdram_running, ~domain_seen_rst_n}), .window_refused,
    .trace_arm, .trace_kind, .trace_post, .trace_value,
    .trace_status, .trace_trigger,
    .error_event
  );

  // One reset synchronizer per block of the sdram_clk domain, so that each
  // release net stays inside its block instead of crossing the device from
  // one flop (a 0.04 ns miss on seed 2 of the routed design).
  logic mac_rst_n, mem_rst_n, trace_rst_n;
  reset_sync u_mac_rst   (.clk(sdram_clk), .rst_n_in(sdram_rst_n), .rst_n(mac_rst_n));
  reset_sync u_mem_rst   (.clk(sdram_clk), .rst_n_in(sdram_rst_n), .rst_n(mem_rst_n));
  reset_sync u_trace_rst (.clk(sdram_clk), .rst_n_in(sdram_rst_n), .rst_n(trace_rst_n));

  // response frame store, core_clk to sdram_clk
  logic tx_avail, tx_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo_ctrl #(.ADDR_W(SLOT_ADDR_W)) u_tx_slots (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_push(tx_push),
    .wr_ready(tx_ready), .wr_index(tx_write_slot), .wr_run(tx_run),
    .rd_clk(sdram_clk), .rd_rst_n(mac_rst_n), .rd_pop(tx_pop),
    .rd_avail(tx_avail), .rd_index(tx_read_slot), .rd_run()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] tx_read_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  frame_ram u_tx_store (
    .wr_clk(core_clk), .wr_en(tx_we), .wr_slot(tx_write_slot), .wr_addr(tx_addr),
    .wr_data({4'd0, tx_data}),
    .rd_clk(sdram_clk), .rd_slot(tx_read_slot), .rd_addr(tx_read_addr),
    .rd_data({tx_read_spare, tx_read_data})
  );

  // transmit side on sdram_clk
  logic [7:0] tx_byte;
  logic       tx_en, tx_er;

  mac_tx u_mac_tx (
    .clk(sdram_clk), .rst_n(mac_rst_n),
    .slot_avail(tx_avail), .slot_pop(tx_pop),
    .store_addr(tx_read_addr), .store_data(tx_read_data),
    .tx_data(tx_byte), .tx_en, .tx_er
  );

  rgmii_tx u_rgmii_tx (
    .clk(sdram_clk), .tx_data(tx_byte), .tx_en, .tx_er,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl
  );

  // host access FIFOs, core_clk to sdram_clk and back
  logic        req_out_valid, req_out_ready;
  logic [59:0] req_out;
  logic        host_valid, host_ready, host_rsp_valid;
  logic [59:0] host_req;
  logic [3:0]  host_rsp_tag;
  logic [31:0] host_rsp_data;
  logic        rsp_fifo_ready, rsp_room;

  async_fifo #(.WIDTH(60), .ADDR_W(2)) u_req_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n),
    .wr_valid(req_valid), .wr_ready(req_ready), .wr_data(req_data),
    .rd_clk(sdram_clk), .rd_rst_n(mem_rst_n),
    .rd_valid(req_out_valid), .rd_ready(req_out_ready), .rd_data(req_out)
  );

  host_request #(.WIDTH(60)) u_request (
    .clk(sdram_clk), .rst_n(mem_rst_n),
    .in_valid(req_out_valid), .in_ready(req_out_ready), .in_data(req_out),
    .room(rsp_room),
    .out_valid(host_valid), .out_ready(host_ready), .out_data(host_req)
  );

  async_fifo #(.WIDTH(36), .ADDR_W(2)) u_rsp_fifo (
    .wr_clk(sdram_clk), .wr_rst_n(mem_rst_n),
    .wr_valid(host_rsp_valid), .wr_ready(rsp_fifo_ready), .wr_data({host_rsp_tag, host_rsp_data}),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n),
    .rd_valid(rsp_valid), .rd_ready(rsp_ready), .rd_data(rsp_data)
  );

  // trace capture and SDRAM controller
  logic                    write_valid, write_ready;
  logic [SDRAM_ADDR_W-1:0] write_addr;
  logic [31:0]             write_data;
  logic                    trace_valid, trace_ready;
  logic [SDRAM_ADDR_W-1:0] trace_addr;
  logic [31:0]             trace_data;

  trace_capture u_trace (
    .core_clk, .core_rst_n,
    .ls_valid, .ls_data, .ls_sof, .ls_slot,
    .info_valid, .info_threshold, .info_beams,
    .arm(trace_arm), .kind(trace_kind), .post_slots(trace_post), .value(trace_value),
    .status(trace_status), .trigger_info(trace_trigger), .busy(trace_busy),
    .sdram_clk, .sdram_rst_n(trace_rst_n),
    .write_valid, .write_ready, .write_addr, .write_data
  );

  // The controller takes a host request only when no trace word waits, so
  // the trace valid must come from a flop. Straight from the writer's queue
  // it crossed the die into the request skid's enables (9.5 ns, seed 2).
  chest_skid #(.WIDTH(SDRAM_ADDR_W + 32)) u_trace_skid (
    .clk(sdram_clk), .rst_n(trace_rst_n),
    .in_valid(write_valid), .in_ready(write_ready), .in_data({write_addr, write_data}),
    .out_valid(trace_valid), .out_ready(trace_ready), .out_data({trace_addr, trace_data})
  );

  // Only one host request is ever in flight, so the answer FIFO always has
  // room. Its ready is taken a cycle late from a flop, which keeps the
  // FIFO's pointer compare out of the controller's request path (7.94 ns on
  // seed 3 of the release 1.0 run). The request is held with it, so no
  // request leaves host_request that the controller did not take.
  always_ff @(posedge sdram_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) rsp_room <= 1'b0;
    else            rsp_room <= rsp_fifo_ready;
  end

`ifndef SYNTHESIS
  rsp_fits: assert property (@(posedge sdram_clk) disable iff (!mem_rst_n)
    host_rsp_valid |-> rsp_fifo_ready)
    else $error("host_top: SDRAM answer found the answer FIFO full");
`endif

  sdram_ctrl #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) u_sdram (
    .clk(sdram_clk), .rst_n(mem_rst_n), .ready(sdram_ready),
    .trace_valid, .trace_ready, .trace_addr, .trace_data,
    .host_valid, .host_ready,
    .host_write(host_req[55]), .host_addr(host_req[54:32]), .host_wdata(host_req[31:0]),
    .host_tag(host_req[59:56]),
    .host_rsp_valid, .host_rsp_tag, .host_rsp_data,
    .sdram_clk(sdram_clk_pin), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
    .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_o, .sdram_dq_oe, .sdram_dq_i
  );

endmodule
