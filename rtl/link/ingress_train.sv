// Deskew sequencer for the input pairs
//
// A scan loads every delay line to tap 0 and steps all of them together
// through the 128 taps, with an eye check of CHECK_WORDS words at each tap.
// Each lane then steps alone to its own centre, the centres are checked once
// more, and each lane's word select is set from its marker against the frame
// pair's. Any failure waits a little and scans again. A frame pattern error
// retrains at once, while a host retrain first asks the far end for training
// and scans at the first training word, or after TRAIN_WAIT cycles without one.
module ingress_train #(
  parameter int LANES = 17,
  parameter int CHECK_WORDS = 16,
  parameter int SETTLE = 8,
  parameter int PAUSE = 256,
  // Four credit message periods of 120 cycles, twice the time that a request
  // takes to reach the far end.
  parameter int TRAIN_WAIT = 480
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  retrain,
  input  logic                  retrain_host,
  input  logic                  train_word,

  input  logic [LANES-1:0]      lane_good,
  input  logic [LANES-1:0][1:0] lane_slip,
  input  logic [LANES-1:0]      lane_edge_found,

  output logic                  delay_load,
  output logic                  delay_step,
  output logic                  to_target,
  output logic                  check_clear,
  output logic                  check_sample,
  output logic                  check_done,
  output logic                  scanning,
  output logic                  scan_done,
  output logic [LANES-1:0][3:0] select,
  output logic                  aligned,
  output logic                  train_request,
  output logic                  failed
);

  localparam int FRAME = LANES - 1;

  typedef enum logic [2:0] {
    S_LOAD, S_SETTLE, S_CHECK, S_NEXT, S_CENTRE, S_ALIGNED, S_PAUSE
  } state_t;

  state_t     state;
  logic [8:0] count;
  logic [6:0] scan_tap;

  // Relative word offset of each lane against the frame pair. The lane
  // summaries are registered, so the decision reads them a cycle late.
  logic [LANES-1:0]      offset_bad, offset_bad_q, good_q, edges_q;
  logic [LANES-1:0][3:0] select_next, select_ready;
  logic                  all_good, all_edges, any_offset_bad;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] diff;
      diff = lane_slip[i] - lane_slip[FRAME];
      offset_bad[i] = diff == 2'd2;
      unique case (diff)
        2'd1:    select_next[i] = 4'd5 + {2'b00, lane_slip[FRAME]};
        2'd3:    select_next[i] = 4'd3 + {2'b00, lane_slip[FRAME]};
        default: select_next[i] = 4'd4 + {2'b00, lane_slip[FRAME]};
      endcase
    end
  end

  // two register stages, because the lanes sit far apart in the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_bad_q   <= '0;
      good_q         <= '0;
      edges_q        <= '0;
      all_good       <= 1'b0;
      all_edges      <= 1'b0;
      any_offset_bad <= 1'b0;
      select_ready   <= {LANES{4'd4}};
    end else begin
      offset_bad_q   <= offset_bad;
      good_q         <= lane_good;
      edges_q        <= lane_edge_found;
      all_good       <= &good_q;
      all_edges      <= &edges_q;
      any_offset_bad <= |offset_bad_q;
      select_ready   <= select_next;
    end
  end

  assign check_clear  = state == S_CHECK && count == 0;
  assign check_sample = state == S_CHECK && count != 0;
  assign check_done   = state == S_CHECK && count == 9'(CHECK_WORDS - 1);
  assign aligned      = state == S_ALIGNED;

  // Host retrain. The request is held until the scan starts, long after
  // aligned has fallen, so the core never sees it drop while aligned is high.
  logic wait_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_request <= 1'b0;
      wait_over     <= 1'b0;
    end else begin
      if (state == S_ALIGNED && retrain_host) train_request <= 1'b1;
      else if (state == S_LOAD)               train_request <= 1'b0;
      wait_over <= train_request && (train_word || count == 9'(TRAIN_WAIT));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_PAUSE;
      count      <= '0;
      scan_tap   <= '0;
      scanning   <= 1'b1;
      delay_load <= 1'b0;
      delay_step <= 1'b0;
      to_target  <= 1'b0;
      scan_done  <= 1'b0;
      failed     <= 1'b0;
      select     <= {LANES{4'd4}};
    end else begin
      delay_load <= 1'b0;
      delay_step <= 1'b0;
      scan_done  <= 1'b0;
      failed     <= 1'b0;
      count      <= count + 1'b1;

      unique case (state)
        S_LOAD: begin
          delay_load <= 1'b1;
          scan_tap   <= '0;
          if (count == 3) begin
            if (scanning) state <= S_SETTLE;
            else          state <= S_CENTRE;
            count <= '0;
          end
        end

        S_SETTLE:
          if (count == 9'(SETTLE)) begin
            state <= S_CHECK;
            count <= '0;
          end

        S_CHECK:
          if (check_done) begin
            state <= S_NEXT;
            count <= '0;
          end

        // lane results, edges included, and their summaries settle six
        // cycles after check_done
        S_NEXT: if (count == 9'd6) begin
          count <= '0;
          if (scanning && scan_tap != 7'd127) begin
            delay_step <= 1'b1;
            scan_tap   <= scan_tap + 1'b1;
            state      <= S_SETTLE;
          end else if (scanning) begin
            scan_done <= 1'b1;
            if (all_edges) begin
              scanning   <= 1'b0;
              to_target  <= 1'b1;
              state      <= S_LOAD;
            end else begin
              failed <= 1'b1;
              state  <= S_PAUSE;
            end
          end else if (all_good && !any_offset_bad) begin
            select <= select_ready;
            state  <= S_ALIGNED;
          end else begin
            failed <= 1'b1;
            state  <= S_PAUSE;
          end
        end

        // after the load, one step pulse every other cycle until each lane
        // has reached its own target
        S_CENTRE:
          if (count == 9'd256) begin
            state <= S_SETTLE;
            count <= '0;
          end else begin
            delay_step <= !count[0];
          end

        // the count times the wait for training words
        S_ALIGNED: begin
          if (!train_request) count <= '0;
          if (retrain || wait_over) begin
            state <= S_PAUSE;
            count <= '0;
          end
        end

        S_PAUSE:
          if (count == 9'(PAUSE)) begin
            scanning  <= 1'b1;
            to_target <= 1'b0;
            state     <= S_LOAD;
            count     <= '0;
          end
      endcase
    end
  end

endmodule
