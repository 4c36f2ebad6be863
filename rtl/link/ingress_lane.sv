// One input pair: delay line, 1:4 gearbox, eye search and word select
//
// During a scan the sequencer steps the delay line over its range and runs an
// eye check at every tap. The lane notes the first transition between two
// good stretches and from it places its own eye centre, half a bit away, at
// the smallest delay. The aligned word is picked from the last three gearbox
// words at the select that the sequencer sets after training.
module ingress_lane #(
  parameter int DEFAULT_HALF_BIT_X2 = 80
) (
  input  logic       eclk,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pad,

  input  logic       delay_load_in,
  input  logic       delay_step_in,
  input  logic       to_target_in,

  input  logic       check_clear_in,
  input  logic       check_sample_in,
  input  logic       check_done_in,
  input  logic       scanning_in,
  input  logic       scan_done_in,

  input  logic [3:0] select,
  output logic [3:0] word,

  output logic [6:0] tap,
  output logic       good,
  output logic [1:0] slip,
  output logic       edge_found
);

  // The sequencer strobes fan out to every lane, so each lane takes its own
  // registered copy and the sequencer allows for the extra cycle.
  logic delay_load, delay_step, to_target;
  logic check_clear, check_sample, check_done, scanning, scan_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {delay_load, delay_step, to_target, check_clear, check_sample, check_done, scanning, scan_done} <= '0;
    end else begin
      {delay_load, delay_step, to_target, check_clear, check_sample, check_done, scanning, scan_done} <=
        {delay_load_in, delay_step_in, to_target_in, check_clear_in, check_sample_in, check_done_in,
         scanning_in, scan_done_in};
    end
  end

  // delay line and gearbox
  logic       loadn_q, move_q, delayed;
  logic [3:0] gear, raw;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A(pad), .LOADN(loadn_q), .MOVE(move_q), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX2F u_gear (
    .D(delayed), .SCLK(clk), .ECLK(eclk), .RST(!rst_n), .ALIGNWD(1'b0),
    .Q3(gear[3]), .Q2(gear[2]), .Q1(gear[1]), .Q0(gear[0])
  );

  // tap count follows the MOVE pulses we send
  logic [6:0] target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loadn_q <= 1'b0;
      move_q  <= 1'b0;
      tap     <= '0;
    end else begin
      loadn_q <= !delay_load;
      move_q  <= delay_step && tap != 7'd127 && (!to_target || tap < target);
      if (delay_load)  tap <= '0;
      else if (move_q) tap <= tap + 1'b1;
    end
  end

  // word select over the last three words, bit 0 the earliest
  logic [11:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw     <= '0;
      history <= '0;
      word    <= '0;
    end else begin
      raw     <= gear;
      history <= {raw, history[11:4]};
      word    <= history[select +: 4];
    end
  end

  // eye check: every word of the window the same single marker bit
  logic [3:0] first;
  logic       steady;
  logic       one_hot;
  logic [1:0] slip_now;

  // a marker in bit r of the raw word means the word starts at bit r + 1
  always_comb begin
    unique case (first)
      4'b0001: slip_now = 2'd1;
      4'b0010: slip_now = 2'd2;
      4'b0100: slip_now = 2'd3;
      default: slip_now = 2'd0;
    endcase
  end

  assign one_hot = raw != 0 && (raw & (raw - 1'b1)) == 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= '0;
      steady <= 1'b0;
      good   <= 1'b0;
      slip   <= '0;
    end else begin
      if (check_clear) begin
        first  <= raw;
        steady <= one_hot;
      end else if (check_sample) begin
        steady <= steady && raw == first;
      end
      if (check_done) begin
        good <= steady;
        slip <= slip_now;
      end
    end
  end

  // Edge tracking during a scan, positions kept at twice the tap. It runs
  // from the registered check result, and a found edge is registered once
  // more before it is filed, to keep the adders off the compare path.
  logic       tracked, filing, seen_good, last_good, in_edge, second_found;
  logic [1:0] last_slip;
  logic [6:0] edge_start;
  logic [7:0] first_edge_x2, second_edge_x2;
  logic [7:0] edge_x2, edge_x2_q;
  logic       edge_now, edge_q;

  always_comb begin
    edge_now = 1'b0;
    edge_x2  = '0;
    if (good && in_edge) begin
      edge_now = 1'b1;
      edge_x2  = {1'b0, edge_start} + {1'b0, tap} - 8'd1;
    end else if (good && seen_good && last_good && slip != last_slip) begin
      edge_now = 1'b1;
      edge_x2  = {tap, 1'b0} - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked        <= 1'b0;
      filing         <= 1'b0;
      seen_good      <= 1'b0;
      last_good      <= 1'b0;
      last_slip      <= '0;
      in_edge        <= 1'b0;
      edge_start     <= '0;
      edge_q         <= 1'b0;
      edge_x2_q      <= '0;
      edge_found     <= 1'b0;
      second_found   <= 1'b0;
      first_edge_x2  <= '0;
      second_edge_x2 <= '0;
    end else begin
      tracked   <= check_done && scanning;
      filing    <= tracked;
      edge_q    <= edge_now;
      edge_x2_q <= edge_x2;
      if (delay_load && scanning) begin
        seen_good    <= 1'b0;
        last_good    <= 1'b0;
        in_edge      <= 1'b0;
        edge_found   <= 1'b0;
        second_found <= 1'b0;
      end else begin
        if (tracked) begin
          last_good <= good;
          last_slip <= slip;
          if (!good) begin
            if (seen_good && last_good) begin
              in_edge    <= 1'b1;
              edge_start <= tap;
            end
          end else begin
            seen_good <= 1'b1;
            in_edge   <= 1'b0;
          end
        end
        if (filing && edge_q && !edge_found) begin
          edge_found    <= 1'b1;
          first_edge_x2 <= edge_x2_q;
        end else if (filing && edge_q && !second_found) begin
          second_found   <= 1'b1;
          second_edge_x2 <= edge_x2_q;
        end
      end
    end
  end

  // eye centre half a bit from the first edge, at the smaller delay that fits
  logic [7:0] half_bit_x2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] centre_x2;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    half_bit_x2 = second_found ? 8'((second_edge_x2 - first_edge_x2) >> 1) : 8'(DEFAULT_HALF_BIT_X2);
    if (first_edge_x2 >= half_bit_x2) centre_x2 = {1'b0, first_edge_x2 - half_bit_x2};
    else                              centre_x2 = {1'b0, first_edge_x2} + {1'b0, half_bit_x2};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         target <= '0;
    else if (scan_done) target <= centre_x2[8] ? 7'd127 : centre_x2[7:1];
  end

endmodule
