// Host command interpreter on core_clk.
//
// A received frame is walked twice. The first pass checks the payload kind,
// every opcode and that the command list fits the payload, and drops the
// whole frame on any fault. The second pass runs the commands one word at a
// time, with one request in flight, on the register bus or the SDRAM access
// FIFOs. It builds the response in a slot of the transmit frame store that
// is reserved before the first command runs. A restart of the command store
// abandons the frame, and a restart of the response store while the response
// is built drops that response.
module host_cmd
  import host_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = BOARD_MAC,
  parameter int SLOT_TIMEOUT = 65535,
  parameter int SDRAM_TIMEOUT = 1023
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // receive frame store
  input  logic                   rx_run,
  input  logic                   rx_avail,
  output logic                   rx_pop,
  output logic                   rx_re,
  output logic [SLOT_WORD_W-1:0] rx_addr,
  input  logic [31:0]            rx_data,

  // transmit frame store
  input  logic                   tx_run,
  input  logic                   tx_ready,
  output logic                   tx_push,
  output logic                   tx_we,
  output logic [SLOT_WORD_W-1:0] tx_addr,
  output logic [31:0]            tx_data,

  // register bus
  output logic                   bus_valid,
  output logic                   bus_write,
  output logic [15:0]            bus_addr,
  output logic [31:0]            bus_wdata,
  input  logic                   bus_ack,
  input  logic [31:0]            bus_rdata,
  input  bus_status_t            bus_status,

  // SDRAM access FIFOs: tag, write, word address, data
  output logic                   sdram_req_valid,
  input  logic                   sdram_req_ready,
  output logic [59:0]            sdram_req_data,
  input  logic                   sdram_rsp_valid,
  output logic                   sdram_rsp_ready,
  input  logic [35:0]            sdram_rsp_data,
  input  logic                   sdram_running,
  input  logic                   trace_busy,

  output logic                   length_error,
  output logic                   opcode_error,
  output logic                   write_refused,
  output logic                   frame_done,
  output logic                   frame_dropped
);

  typedef enum logic [4:0] {
    IDLE,
    FETCH,
    FETCH_WAIT,
    HEAD0,
    HEAD2,
    HEAD3,
    HEAD4,
    CHECK,
    GET_SLOT,
    CMD_FETCH,
    CMD_HEAD,
    CMD_ADDR,
    WORD,
    WORD_ISSUE,
    BUS_WAIT,
    REQ_WAIT,
    RSP_WAIT,
    CMD_END,
    CMD_END_ADDR,
    FINISH,
    PUSH,
    DROP
  } state_t;

  localparam int MAX_RESPONSE_WORDS = MAX_PAYLOAD_BYTES / 4;

  state_t      state, after_fetch;
  logic [10:0] frame_len;
  logic [31:0] src_high;
  logic [15:0] src_low;
  logic [15:0] sequence_number;
  logic [7:0]  command_count, command_index;
  logic [16:0] payload_words;
  logic [16:0] read_pos, write_pos, header_pos;
  logic [7:0]  opcode, status;
  logic [15:0] word_count, words_done;
  logic [31:0] address;
  logic [31:0] fetched;
  logic [3:0]  tag;
  logic [15:0] timer;
  logic [3:0]  finish_step;
  logic        rx_restarted, tx_restarted;

  logic        is_write, is_sdram, valid_opcode;
  logic [16:0] command_words, response_need;
  logic [31:0] word_address;
  logic [8:0]  payload_limit;

  assign is_write      = opcode == OP_REG_WRITE || opcode == OP_SDRAM_WRITE;
  assign is_sdram      = opcode == OP_SDRAM_WRITE || opcode == OP_SDRAM_READ;
  assign valid_opcode  = fetched[31:24] == OP_REG_WRITE || fetched[31:24] == OP_REG_READ
                       || fetched[31:24] == OP_SDRAM_WRITE || fetched[31:24] == OP_SDRAM_READ;
  assign command_words = 17'd2 + ((fetched[31:24] == OP_REG_WRITE || fetched[31:24] == OP_SDRAM_WRITE)
                                  ? {1'b0, fetched[15:0]} : 17'd0);
  assign response_need = write_pos + 17'd2 + (is_write ? 17'd0 : {1'b0, word_count})
                       + {8'd0, command_count - command_index - 8'd1, 1'b0};
  assign word_address  = address + {16'd0, words_done};
  assign payload_limit = 9'((frame_len - 11'd14) >> 2);

  assign rx_pop  = state == DROP && !rx_restarted;
  assign tx_push = state == PUSH && !rx_restarted && !tx_restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      after_fetch     <= IDLE;
      rx_re           <= 1'b0;
      rx_addr         <= '0;
      tx_we           <= 1'b0;
      tx_addr         <= '0;
      tx_data         <= '0;
      bus_valid       <= 1'b0;
      bus_write       <= 1'b0;
      bus_addr        <= '0;
      bus_wdata       <= '0;
      sdram_req_valid <= 1'b0;
      sdram_req_data  <= '0;
      sdram_rsp_ready <= 1'b0;
      frame_len       <= '0;
      src_high        <= '0;
      src_low         <= '0;
      sequence_number <= '0;
      command_count   <= '0;
      command_index   <= '0;
      payload_words   <= '0;
      read_pos        <= '0;
      write_pos       <= '0;
      header_pos      <= '0;
      opcode          <= '0;
      status          <= ST_OK;
      word_count      <= '0;
      words_done      <= '0;
      address         <= '0;
      fetched         <= '0;
      tag             <= '0;
      timer           <= '0;
      finish_step     <= '0;
      rx_restarted    <= 1'b0;
      tx_restarted    <= 1'b0;
      length_error    <= 1'b0;
      opcode_error    <= 1'b0;
      write_refused   <= 1'b0;
      frame_done      <= 1'b0;
      frame_dropped   <= 1'b0;
    end else begin
      rx_re           <= 1'b0;
      tx_we           <= 1'b0;
      bus_valid       <= 1'b0;
      sdram_rsp_ready <= 1'b0;
      length_error    <= 1'b0;
      opcode_error    <= 1'b0;
      write_refused   <= 1'b0;
      frame_done      <= 1'b0;
      frame_dropped   <= 1'b0;

      // A reset of either side of a frame store moves its slot index back to
      // 0. We note it from the first edge at which a read or write could have
      // used the wrong slot until the frame ends, or for the response store
      // until a slot is taken.
      rx_restarted <= !rx_run || (rx_restarted && state != IDLE);
      tx_restarted <= !tx_run || (tx_restarted && !(state == GET_SLOT && tx_ready));

      case (state)
        IDLE: if (rx_avail) begin
          rx_re       <= 1'b1;
          rx_addr     <= '0;
          after_fetch <= HEAD0;
          state       <= FETCH;
        end

        // the store answers two cycles after the read is registered, and its
        // slow block RAM output is registered before any decoding
        FETCH:      state <= FETCH_WAIT;
        FETCH_WAIT: begin
          fetched <= rx_data;
          if (rx_restarted) state <= IDLE;
          else              state <= after_fetch;
        end

        // first pass: frame header and command list
        HEAD0: begin
          frame_len   <= fetched[26:16];
          rx_re       <= 1'b1;
          rx_addr     <= 9'd2;
          after_fetch <= HEAD2;
          state       <= FETCH;
        end

        HEAD2: begin
          src_high    <= fetched;
          rx_re       <= 1'b1;
          rx_addr     <= 9'd3;
          after_fetch <= HEAD3;
          state       <= FETCH;
        end

        HEAD3: begin
          src_low       <= fetched[31:16];
          payload_words <= {8'd0, payload_limit};
          rx_re         <= 1'b1;
          rx_addr       <= 9'd4;
          after_fetch   <= HEAD4;
          state         <= FETCH;
        end

        HEAD4: begin
          sequence_number <= fetched[31:16];
          command_count   <= fetched[7:0];
          command_index   <= '0;
          read_pos        <= 17'd1;
          if (fetched[15:8] != KIND_COMMAND || fetched[7:0] == 0) begin
            opcode_error <= 1'b1;
            state        <= DROP;
          end else begin
            rx_re       <= 1'b1;
            rx_addr     <= 9'd5;
            after_fetch <= CHECK;
            state       <= FETCH;
          end
        end

        CHECK: begin
          if (read_pos + 17'd2 > payload_words) begin
            length_error <= 1'b1;
            state        <= DROP;
          end else if (!valid_opcode) begin
            opcode_error <= 1'b1;
            state        <= DROP;
          end else if (fetched[15:0] == 0 || read_pos + command_words > payload_words) begin
            length_error <= 1'b1;
            state        <= DROP;
          end else if (command_index + 1'b1 == command_count) begin
            timer <= '0;
            state <= GET_SLOT;
          end else begin
            command_index <= command_index + 1'b1;
            read_pos      <= read_pos + command_words;
            rx_re         <= 1'b1;
            rx_addr       <= 9'(17'd4 + read_pos + command_words);
            after_fetch   <= CHECK;
            state         <= FETCH;
          end
        end

        // second pass, only once a response slot is ours
        GET_SLOT: begin
          timer <= timer + 1'b1;
          if (rx_restarted) begin
            state <= IDLE;
          end else if (tx_ready) begin
            tx_we         <= 1'b1;
            tx_addr       <= 9'd4;
            tx_data       <= {sequence_number, KIND_RESPONSE, command_count};
            command_index <= '0;
            read_pos      <= 17'd1;
            write_pos     <= 17'd1;
            state         <= CMD_FETCH;
          end else if (timer == 16'(SLOT_TIMEOUT)) begin
            frame_dropped <= 1'b1;
            state         <= DROP;
          end
        end

        // a frame whose command store restarted is abandoned between words
        CMD_FETCH: begin
          if (rx_restarted) begin
            state <= IDLE;
          end else if (command_index == command_count) begin
            finish_step <= '0;
            state       <= FINISH;
          end else begin
            rx_re       <= 1'b1;
            rx_addr     <= 9'(17'd4 + read_pos);
            after_fetch <= CMD_HEAD;
            state       <= FETCH;
          end
        end

        CMD_HEAD: begin
          opcode      <= fetched[31:24];
          word_count  <= fetched[15:0];
          rx_re       <= 1'b1;
          rx_addr     <= 9'(17'd5 + read_pos);
          after_fetch <= CMD_ADDR;
          state       <= FETCH;
        end

        CMD_ADDR: begin
          address    <= fetched;
          words_done <= '0;
          status     <= ST_OK;
          header_pos <= write_pos;
          write_pos  <= write_pos + 17'd2;
          state      <= WORD;
          if (response_need > 17'(MAX_RESPONSE_WORDS)) begin
            status <= ST_NO_ROOM;
            state  <= CMD_END;
          end else if (is_sdram && trace_busy) begin
            status <= ST_REFUSED;
            state  <= CMD_END;
          end else if (is_sdram && !sdram_running) begin
            status <= ST_NOT_READY;
            state  <= CMD_END;
          end
        end

        WORD: begin
          if (rx_restarted) begin
            state <= IDLE;
          end else if (words_done == word_count) begin
            state <= CMD_END;
          end else if (is_write) begin
            rx_re       <= 1'b1;
            rx_addr     <= 9'(17'd6 + read_pos + {1'b0, words_done});
            after_fetch <= WORD_ISSUE;
            state       <= FETCH;
          end else begin
            state <= WORD_ISSUE;
          end
        end

        WORD_ISSUE: begin
          timer <= '0;
          if (is_sdram) begin
            if (word_address >= 32'(2 ** SDRAM_ADDR_W)) begin
              status <= ST_ADDRESS;
              state  <= CMD_END;
            end else begin
              sdram_req_valid <= 1'b1;
              sdram_req_data  <= {tag, is_write, word_address[SDRAM_ADDR_W-1:0], fetched};
              state           <= REQ_WAIT;
            end
          end else begin
            if (word_address > 32'hFFFF) begin
              status <= ST_ADDRESS;
              state  <= CMD_END;
            end else begin
              bus_valid <= 1'b1;
              bus_write <= is_write;
              bus_addr  <= word_address[15:0];
              bus_wdata <= fetched;
              state     <= BUS_WAIT;
            end
          end
        end

        BUS_WAIT: if (bus_ack) begin
          if (bus_status == BUS_REFUSED) begin
            status        <= ST_REFUSED;
            write_refused <= 1'b1;
            state         <= CMD_END;
          end else if (bus_status == BUS_ADDRESS) begin
            status <= ST_ADDRESS;
            state  <= CMD_END;
          end else begin
            if (!is_write) begin
              tx_we     <= 1'b1;
              tx_addr   <= 9'(17'd4 + write_pos);
              tx_data   <= bus_rdata;
              write_pos <= write_pos + 1'b1;
            end
            words_done <= words_done + 1'b1;
            state      <= WORD;
          end
        end

        // a reset of the SDRAM side ends the wait with a time-out
        REQ_WAIT: begin
          timer <= timer + 1'b1;
          if (sdram_req_ready) begin
            sdram_req_valid <= 1'b0;
            timer           <= '0;
            state           <= RSP_WAIT;
          end else if (timer == 16'(SDRAM_TIMEOUT)) begin
            sdram_req_valid <= 1'b0;
            status          <= ST_NOT_READY;
            state           <= CMD_END;
          end
        end

        // answers with an old tag belong to a request that timed out
        RSP_WAIT: begin
          timer           <= timer + 1'b1;
          sdram_rsp_ready <= 1'b1;
          if (sdram_rsp_valid && sdram_rsp_ready) begin
            sdram_rsp_ready <= 1'b0;
            if (sdram_rsp_data[35:32] == tag) begin
              if (!is_write) begin
                tx_we     <= 1'b1;
                tx_addr   <= 9'(17'd4 + write_pos);
                tx_data   <= sdram_rsp_data[31:0];
                write_pos <= write_pos + 1'b1;
              end
              tag        <= tag + 1'b1;
              words_done <= words_done + 1'b1;
              state      <= WORD;
            end
          end else if (timer == 16'(SDRAM_TIMEOUT)) begin
            tag    <= tag + 1'b1;
            status <= ST_NOT_READY;
            state  <= CMD_END;
          end
        end

        CMD_END: begin
          tx_we   <= 1'b1;
          tx_addr <= 9'(17'd4 + header_pos);
          tx_data <= {opcode, status, words_done};
          state   <= CMD_END_ADDR;
        end

        CMD_END_ADDR: begin
          tx_we         <= 1'b1;
          tx_addr       <= 9'(17'd5 + header_pos);
          tx_data       <= address;
          read_pos      <= read_pos + 17'd2 + (is_write ? {1'b0, word_count} : 17'd0);
          command_index <= command_index + 1'b1;
          state         <= CMD_FETCH;
        end

        // Ethernet header, the length word last
        FINISH: begin
          tx_we       <= 1'b1;
          finish_step <= finish_step + 1'b1;
          case (finish_step)
            4'd0: begin
              tx_addr <= 9'd1;
              tx_data <= {src_high[15:0], src_low};
            end
            4'd1: begin
              tx_addr <= 9'd2;
              tx_data <= MAC_ADDRESS[47:16];
            end
            4'd2: begin
              tx_addr <= 9'd3;
              tx_data <= {MAC_ADDRESS[15:0], ETHERTYPE};
            end
            default: begin
              tx_addr <= 9'd0;
              tx_data <= {5'd0, 11'(17'd14 + (write_pos << 2)), src_high[31:16]};
              state   <= PUSH;
            end
          endcase
        end

        // An abandoned frame ends without a push or a pop. A frame whose
        // response store restarted is popped without its response, which
        // counts as dropped.
        PUSH: begin
          frame_done    <= !rx_restarted;
          frame_dropped <= !rx_restarted && tx_restarted;
          if (rx_restarted) state <= IDLE;
          else              state <= DROP;
        end

        DROP:    state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

endmodule
