// Ethernet receive MAC for host command frames.
//
// A frame of our EtherType is written word by word into a free slot of the
// receive frame store, two bytes offset so that the payload starts on word 4.
// The FCS is checked over the whole frame and the slot is handed on only when
// the frame is good. The first word of the slot is written last and carries
// the frame length without FCS.
module mac_rx
  import host_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [7:0]             rx_data,
  input  logic                   rx_dv,
  input  logic                   rx_er,
  input  logic                   rx_preamble,
  input  logic                   rx_sfd,

  input  logic                   slot_ready,
  output logic                   slot_push,
  output logic                   store_we,
  output logic [SLOT_WORD_W-1:0] store_addr,
  output logic [31:0]            store_data,

  output logic                   fcs_error_toggle,
  output logic                   length_error_toggle,
  output logic                   lost_toggle
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    DATA,
    WRITE_TAIL,
    WRITE_HEAD,
    PUSH
  } state_t;

  state_t      state;
  logic [10:0] count;
  logic [31:0] crc;
  logic [31:0] word;
  logic [15:0] head_bytes;
  logic        have_slot, ours, errored, too_long, crc_good, runt;

  // byte position in the store, two ahead of count
  logic [1:0]             lane;
  logic [SLOT_WORD_W-1:0] word_index;
  logic                   past_head;
  logic                   frame_end;
  logic [10:0]            frame_bytes;

  assign frame_end   = state == DATA && !rx_dv;
  assign frame_bytes = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= WAIT_IDLE;
      count               <= '0;
      crc                 <= '1;
      word                <= '0;
      head_bytes          <= '0;
      have_slot           <= 1'b0;
      ours                <= 1'b0;
      errored             <= 1'b0;
      too_long            <= 1'b0;
      crc_good            <= 1'b0;
      runt                <= 1'b0;
      lane                <= '0;
      word_index          <= '0;
      past_head           <= 1'b0;
      slot_push           <= 1'b0;
      store_we            <= 1'b0;
      store_addr          <= '0;
      store_data          <= '0;
      fcs_error_toggle    <= 1'b0;
      length_error_toggle <= 1'b0;
      lost_toggle         <= 1'b0;
    end else begin
      slot_push <= 1'b0;
      store_we  <= 1'b0;

      // checks of the finished frame, one cycle behind the byte counters
      crc_good <= crc == CRC_RESIDUE;
      runt     <= frame_bytes < 11'(MIN_FRAME_BYTES);

      case (state)
        // a reset may end in mid-frame, so wait for the gap first
        WAIT_IDLE: if (!rx_dv) state <= IDLE;

        IDLE: if (rx_dv) begin
          if (rx_preamble && !rx_er) state <= PREAMBLE;
          else                            state <= WAIT_IDLE;
        end

        PREAMBLE: begin
          count     <= '0;
          crc       <= '1;
          ours      <= 1'b0;
          errored   <= 1'b0;
          too_long  <= 1'b0;
          lane       <= 2'd2;
          word_index <= '0;
          past_head  <= 1'b0;
          have_slot  <= slot_ready;
          if (!rx_dv)                   state <= IDLE;
          else if (rx_er)               state <= WAIT_IDLE;
          else if (rx_sfd)              state <= DATA;
          else if (!rx_preamble)        state <= WAIT_IDLE;
        end

        DATA: begin
          if (frame_end) begin
            state <= WRITE_TAIL;
          end else begin
            crc  <= crc32_byte(crc, rx_data);
            word <= {word[23:0], rx_data};
            if (rx_er) errored <= 1'b1;
            if (count == 11'(MAX_FRAME_BYTES)) too_long <= 1'b1;
            else count <= count + 1'b1;

            lane <= lane + 1'b1;
            if (lane == 2'd3) begin
              word_index <= word_index + 1'b1;
              past_head  <= 1'b1;
            end

            if (count == 11'd13) ours <= {word[7:0], rx_data} == ETHERTYPE;
            if (count == 11'd1) head_bytes <= {word[7:0], rx_data};

            if (lane == 2'd3 && past_head && !too_long) begin
              store_we   <= have_slot;
              store_addr <= word_index;
              store_data <= {word[23:0], rx_data};
            end
          end
        end

        // the partial last word holds only FCS bytes or payload past the
        // length, but write it anyway so that no stale byte stays in range
        WRITE_TAIL: begin
          store_we   <= have_slot;
          store_addr <= word_index;
          store_data <= word << {~lane, 3'b000};
          state      <= WRITE_HEAD;

          if (!ours) begin
            state <= WAIT_IDLE;
          end else if (errored || !crc_good) begin
            fcs_error_toggle <= !fcs_error_toggle;
            state            <= WAIT_IDLE;
          end else if (too_long || runt) begin
            length_error_toggle <= !length_error_toggle;
            state               <= WAIT_IDLE;
          end else if (!have_slot) begin
            lost_toggle <= !lost_toggle;
            state       <= WAIT_IDLE;
          end
        end

        WRITE_HEAD: begin
          store_we   <= 1'b1;
          store_addr <= '0;
          store_data <= {5'd0, frame_bytes - 11'd4, head_bytes};
          state      <= PUSH;
        end

        PUSH: begin
          slot_push <= 1'b1;
          state     <= IDLE;
        end

        default: state <= WAIT_IDLE;
      endcase
    end
  end

endmodule
