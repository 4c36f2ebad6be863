// Trace capture of the least-squares stream into the SDRAM ring.
//
// Once armed, capture starts at the next slot start and writes whole slots
// into a ring of 64 slots, ring slot k at word k * 98,304. The trigger ends
// the ring after a host-set number of further slots. The words cross to
// sdram_clk in a FIFO with a two-bit marker that puts the writer at word 0,
// at the base of the next ring slot, or closes the capture. The writer
// answers the closing marker with a toggle, so the stop is reported only
// after every word has gone to the SDRAM controller.
module trace_capture
  import host_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // least-squares stream and events from the estimator
  input  logic                    ls_valid,
  input  logic [31:0]             ls_data,
  input  logic                    ls_sof,
  input  logic [15:0]             ls_slot,
  input  logic                    info_valid,
  input  logic [31:0]             info_threshold,
  input  logic [3:0][7:0][4:0]    info_beams,

  // registers
  input  logic                    arm,
  input  logic [1:0]              kind,
  input  logic [5:0]              post_slots,
  input  logic [31:0]             value,
  output logic [31:0]             status,
  output logic [31:0]             trigger_info,
  output logic                    busy,

  input  logic                    sdram_clk,
  input  logic                    sdram_rst_n,
  output logic                    write_valid,
  input  logic                    write_ready,
  output logic [SDRAM_ADDR_W-1:0] write_addr,
  output logic [31:0]             write_data
);

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    ARMED     = 3'd1,
    CAPTURE   = 3'd2,
    POST      = 3'd3,
    FLUSH     = 3'd4,
    STOPPED   = 3'd5
  } state_t;

  localparam logic [1:0] WORD = 2'b00;
  localparam logic [1:0] FIRST = 2'b01;
  localparam logic [1:0] LAST = 2'b10;
  localparam logic [1:0] START = 2'b11;
  localparam int RING_WORDS = TRACE_SLOT_WORDS * TRACE_SLOTS;

  localparam logic [1:0] KIND_SLOT = 2'd0;
  localparam logic [1:0] KIND_BEAM = 2'd1;
  localparam logic [1:0] KIND_THRESHOLD = 2'd2;
  localparam logic [1:0] KIND_IMMEDIATE = 2'd3;

  state_t      state;
  logic        lost, triggered, end_pending;
  logic [5:0]  ring_slot, trigger_ring, stop_ring, remaining;
  logic [6:0]  slots_written;
  logic [15:0] trigger_slot;

  logic        fifo_valid, fifo_ready;
  logic [33:0] fifo_data;
  logic        out_valid, out_ready;
  logic [33:0] out_data;

  logic        done_toggle, done_seen, done_seen_last, writer_running, running_seen;

  // trigger events
  logic       beam_hit, event_hit, start_hit;
  logic [7:0] rank_hit [4];

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    for (genvar rank = 0; rank < N_RANK; rank++) begin : g_rank
      assign rank_hit[layer][rank] = info_beams[layer][rank] == value[4:0];
    end
  end

  assign beam_hit = rank_hit[value[9:8]] != 0;

  assign start_hit = kind == KIND_IMMEDIATE || (kind == KIND_SLOT && ls_slot == value[15:0]);
  always_comb begin
    case (kind)
      KIND_SLOT:      event_hit = ls_valid && ls_sof && ls_slot == value[15:0];
      KIND_BEAM:      event_hit = info_valid && beam_hit;
      KIND_THRESHOLD: event_hit = info_valid && info_threshold >= value;
      default:        event_hit = 1'b0;
    endcase
  end

  // core side
  logic new_slot, finishing;

  assign new_slot  = ls_valid && ls_sof;
  assign finishing = state == POST && new_slot && remaining == 0;
  assign busy      = state != IDLE && state != STOPPED;

  always_comb begin
    fifo_valid = 1'b0;
    fifo_data  = {WORD, ls_data};
    if (state == ARMED && new_slot) begin
      fifo_valid = 1'b1;
      fifo_data  = {FIRST, ls_data};
    end else if ((state == CAPTURE || state == POST) && ls_valid && !finishing) begin
      fifo_valid = 1'b1;
      if (new_slot) fifo_data = {START, ls_data};
    end else if (finishing || end_pending) begin
      fifo_valid = 1'b1;
      fifo_data  = {LAST, 32'd0};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= IDLE;
      lost           <= 1'b0;
      triggered      <= 1'b0;
      end_pending    <= 1'b0;
      ring_slot      <= '0;
      trigger_ring   <= '0;
      stop_ring      <= '0;
      remaining      <= '0;
      slots_written  <= '0;
      trigger_slot   <= '0;
      done_seen_last <= 1'b0;
    end else begin
      done_seen_last <= done_seen;

      // a lost word of the stream cannot be repaired, so it is only flagged
      if (fifo_valid && !fifo_ready && !end_pending && !finishing) lost <= 1'b1;
      if (end_pending && fifo_ready) end_pending <= 1'b0;
      if (finishing && !fifo_ready) end_pending <= 1'b1;

      case (state)
        ARMED: if (new_slot) begin
          state <= CAPTURE;
          if (start_hit) begin
            triggered    <= 1'b1;
            trigger_slot <= ls_slot;
            trigger_ring <= '0;
            remaining    <= post_slots;
            state        <= POST;
          end
        end

        CAPTURE, POST: begin
          if (new_slot) begin
            ring_slot     <= ring_slot + 1'b1;
            slots_written <= slots_written == 7'(TRACE_SLOTS) ? slots_written : slots_written + 1'b1;
          end

          if (finishing) begin
            stop_ring <= ring_slot;
            state     <= FLUSH;
          end else if (state == POST && new_slot) begin
            remaining <= remaining - 1'b1;
          end else if (state == CAPTURE && event_hit) begin
            triggered    <= 1'b1;
            trigger_slot <= ls_slot;
            trigger_ring <= new_slot ? ring_slot + 1'b1 : ring_slot;
            remaining    <= post_slots;
            state        <= POST;
          end
        end

        // the done edge is taken two cycles late, after any reset of the
        // SDRAM side that caused it has shown on running_seen
        FLUSH: if (done_seen != done_seen_last && !end_pending) state <= STOPPED;

        default: ;
      endcase

      if (busy && !running_seen) begin
        lost  <= 1'b1;
        state <= IDLE;
      end

      if (arm) begin
        state         <= ARMED;
        lost          <= 1'b0;
        triggered     <= 1'b0;
        end_pending   <= 1'b0;
        ring_slot     <= '0;
        slots_written <= '0;
      end
    end
  end

  assign status       = {10'd0, stop_ring, 1'b0, slots_written, 4'd0, lost, 3'(state)};
  assign trigger_info = {triggered, 9'd0, trigger_ring, trigger_slot};

  // trace FIFO: Gray pointers, block RAM with its output register
  logic        fifo_push, fifo_pop, fifo_avail, fifo_read_run;
  logic [8:0]  fifo_write_index, fifo_read_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] fifo_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fifo_push = fifo_valid && fifo_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo_ctrl #(.ADDR_W(9)) u_fifo_ctrl (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_push(fifo_push),
    .wr_ready(fifo_ready), .wr_index(fifo_write_index), .wr_run(),
    .rd_clk(sdram_clk), .rd_rst_n(sdram_rst_n), .rd_pop(fifo_pop),
    .rd_avail(fifo_avail), .rd_index(fifo_read_index), .rd_run(fifo_read_run)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  frame_ram #(.SLOTS(1)) u_fifo_ram (
    .wr_clk(core_clk), .wr_en(fifo_push), .wr_slot(1'b0), .wr_addr(fifo_write_index),
    .wr_data({2'd0, fifo_data}),
    .rd_clk(sdram_clk), .rd_slot(1'b0), .rd_addr(fifo_read_index), .rd_data(fifo_read_word)
  );

  // Words come out two cycles after their pop, so pops are allowed only while
  // the four-word queue behind the RAM has room for every word in flight.
  logic [1:0]  in_flight;
  logic [2:0]  queued;
  logic [1:0]  queue_head, queue_tail;
  logic [33:0] queue [4];
  logic        queue_take;

  assign fifo_pop   = fifo_avail && 3'(queued) + 3'(in_flight[0]) + 3'(in_flight[1]) < 3'd4;
  assign out_valid  = queued != 0;
  assign out_data   = queue[queue_head];
  assign queue_take = out_valid && out_ready;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      in_flight  <= '0;
      queued     <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (!fifo_read_run) begin
      in_flight  <= '0;
      queued     <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      in_flight <= {in_flight[0], fifo_pop};
      if (in_flight[1]) queue_tail <= queue_tail + 1'b1;
      if (queue_take)   queue_head <= queue_head + 1'b1;
      queued <= queued + 3'(in_flight[1]) - 3'(queue_take);
    end
  end

  always_ff @(posedge sdram_clk)
    if (in_flight[1]) queue[queue_tail] <= fifo_read_word[33:0];

  sync_bits #(.STAGES(4)) u_done_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(done_toggle), .q(done_seen)
  );

  sync_bits u_running_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(writer_running), .q(running_seen)
  );

  // SDRAM side writer
  // Each slot starts at its own ring base rather than after the last word
  // written, because an estimator reset can cut a slot short.
  logic [SDRAM_ADDR_W-1:0] next_addr, next_base;

  assign write_valid = out_valid && out_data[33:32] != LAST;
  always_comb begin
    case (out_data[33:32])
      FIRST:   write_addr = '0;
      START:   write_addr = next_base;
      default: write_addr = next_addr;
    endcase
  end
  assign write_data  = out_data[31:0];
  assign out_ready   = write_ready || (out_valid && out_data[33:32] == LAST);

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      next_addr      <= '0;
      next_base      <= '0;
      done_toggle    <= 1'b0;
      writer_running <= 1'b0;
    end else begin
      writer_running <= 1'b1;
      // the increment works on the register alone, the marker only picks
      if (write_valid && write_ready) begin
        if (out_data[33:32] == FIRST)                            next_addr <= SDRAM_ADDR_W'(1);
        else if (out_data[33:32] == START)                       next_addr <= next_base + 1'b1;
        else if (next_addr == SDRAM_ADDR_W'(RING_WORDS - 1))     next_addr <= '0;
        else                                                     next_addr <= next_addr + 1'b1;

        if (out_data[33:32] == FIRST)
          next_base <= SDRAM_ADDR_W'(TRACE_SLOT_WORDS);
        else if (out_data[33:32] == START)
          next_base <= next_base == SDRAM_ADDR_W'(RING_WORDS - TRACE_SLOT_WORDS)
                       ? '0 : next_base + SDRAM_ADDR_W'(TRACE_SLOT_WORDS);
      end
      if (out_valid && out_data[33:32] == LAST) done_toggle <= !done_toggle;
    end
  end

endmodule
