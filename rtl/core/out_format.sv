// Output stream formatter
//
// We start a group once its info record, the first word of all four filter
// streams and the 16 figures of the group from each engine are in view, and
// decide there whether it is sent. A group whose info or data carries drop,
// and every later group of the slot, is read and thrown away with its
// figures. A sent group gets its four layer headers and then four words from
// each layer in turn, between the slot header and trailer.
module out_format
  import chest_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              en,

  input  logic                              info_valid,
  output logic                              info_ready,
  input  logic [3:0]                        info_group,
  input  logic [15:0]                       info_slot,
  input  logic                              info_drop,
  input  logic [PWR_W-1:0]                  info_noise,
  input  logic [PWR_W-1:0]                  info_threshold,
  input  logic [1:0]                        info_class,
  input  logic [N_LAYER-1:0][N_SEL-1:0][4:0] info_beams,
  input  logic [13:0]                       info_window,

  input  logic [N_LAYER-1:0]                ff_valid,
  output logic [N_LAYER-1:0]                ff_ready,
  input  logic [N_LAYER-1:0][63:0]          ff_data,
  input  logic [N_LAYER-1:0][3:0]           ff_group,
  input  logic [N_LAYER-1:0][15:0]          ff_slot,
  input  logic [N_LAYER-1:0]                ff_drop,
  input  logic [N_LAYER-1:0]                ff_last,

  input  logic [1:0]                        spread_valid,
  input  logic [1:0][1:0]                   spread_layer,
  input  logic [1:0][2:0]                   spread_rank,
  input  logic [1:0][3:0]                   spread_group,
  input  logic [1:0][15:0]                  spread_slot,
  input  logic [1:0][SPREAD_W-1:0]          spread_figure,

  output logic                              out_valid,
  output logic [63:0]                       out_data,
  output logic                              out_sos,
  output logic                              out_eos,

  output logic                              trailer_sent,
  output logic                              trailer_drop
);

  typedef enum logic [2:0] {
    WAIT_GROUP,
    SLOT_HEAD,
    LAYER_HEAD,
    DATA,
    DISCARD,
    TRAILER
  } state_t;

  state_t                  state;
  logic [15:0]             slot;
  logic                    in_slot;
  logic                    slot_dropped;
  logic [4:0]              groups_sent;
  logic [3:0]              head_count;
  logic [1:0]              word, layer;
  logic [7:0]              subcarrier;
  logic [N_LAYER-1:0]      discarded;

  logic                    group_ready;
  logic                    new_slot;
  logic                    group_drop;
  logic                    data_take;
  logic                    group_end;
  logic [N_LAYER-1:0]      discard_take;
  logic [63:0]             head_word;

  // Figure FIFOs
  //
  // An engine sends the 16 figures of a group in header order, lower layer
  // first and each layer by rank. We pack them four to a word, which is half
  // the figure field of a layer header, so a header word takes one read. The
  // cell holds eight words and the packing register three more figures, 35
  // in all, two more than can be in flight.
  localparam int PACK = N_SEL / 2;
  localparam int PACK_W = PACK * SPREAD_W;
  localparam int FIGURE_WORDS = FIGURE_FIFO / PACK;
  localparam int WORD_AW = $clog2(FIGURE_WORDS);
  localparam int GROUP_WORDS = 2 * N_SEL / PACK;

  // The pointers wrap by overflow.
  if (2 ** WORD_AW != FIGURE_WORDS) begin : g_bad_depth
    $error("out_format: %0d figure words is not a power of two", FIGURE_WORDS);
  end

  logic [1:0]              figure_read;
  logic                    figure_skip;
  logic [1:0]              figures_ready;
  logic [1:0][PACK_W-1:0]  figure_word;

  for (genvar e = 0; e < 2; e++) begin : g_figure
    logic [PACK-2:0][SPREAD_W-1:0] waiting;
    logic [$clog2(PACK)-1:0]       waiting_count;
    logic                          push;
    logic [WORD_AW-1:0]            write_ptr, read_ptr;
    logic [WORD_AW:0]              words;

    // The stream has no ready, so the write side never waits for en.
    assign push = spread_valid[e] && waiting_count == $bits(waiting_count)'(PACK - 1);
    assign figures_ready[e] = words >= (WORD_AW+1)'(GROUP_WORDS);

    chest_ram_1r1w #(
      .DEPTH(FIGURE_WORDS),
      .WIDTH(PACK_W)
    ) u_store (
      .clk,
      .wen_n(!push),
      .waddr(write_ptr),
      .wdata({spread_figure[e], waiting}),
      .ren_n(!figure_read[e]),
      .raddr(read_ptr),
      .rdata(figure_word[e])
    );

    always_ff @(posedge clk)
      if (spread_valid[e]) waiting <= {spread_figure[e], waiting[PACK-2:1]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_count <= '0;
        write_ptr <= '0;
        read_ptr <= '0;
        words <= '0;
      end else begin
        if (spread_valid[e]) waiting_count <= waiting_count + 1'b1;
        if (push) write_ptr <= write_ptr + 1'b1;
        if (figure_read[e]) read_ptr <= read_ptr + 1'b1;
        if (figure_skip) read_ptr <= read_ptr + WORD_AW'(GROUP_WORDS);
        words <= words + (WORD_AW+1)'(push) - (WORD_AW+1)'(figure_read[e])
                 - (figure_skip ? (WORD_AW+1)'(GROUP_WORDS) : '0);
      end
    end

`ifndef SYNTHESIS
    // tags of the figures held, checked when their group starts
    typedef struct packed {
      logic [1:0]  layer;
      logic [2:0]  rank;
      logic [3:0]  group;
      logic [15:0] slot;
    } tag_t;

    tag_t tags [$];
    int   held;

    assign held = PACK * int'(words) + int'(waiting_count);

    always @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        tags.delete();
      end else begin
        if (en && state == WAIT_GROUP && group_ready) begin
          if (tags.size() < 2 * N_SEL)
            $error("out_format: group %0d started with %0d figures of engine %0d", info_group,
                   tags.size(), e);
          else
            for (int k = 0; k < 2 * N_SEL; k++) begin
              if (tags[k].group != info_group || tags[k].slot != info_slot)
                $error("out_format: figure of group %0d slot %0d from engine %0d under group %0d slot %0d",
                       tags[k].group, tags[k].slot, e, info_group, info_slot);
              if (tags[k].layer != 2'(2 * e + k / N_SEL) || tags[k].rank != 3'(k % N_SEL))
                $error("out_format: figure %0d of engine %0d carries layer %0d rank %0d", k, e,
                       tags[k].layer, tags[k].rank);
            end
          for (int k = 0; k < 2 * N_SEL; k++) if (tags.size() != 0) void'(tags.pop_front());
        end

        if (spread_valid[e]) begin
          if (held >= FIGURE_FIFO)
            $error("out_format: figure_room, engine %0d found %0d figures held", e, held);
          tags.push_back({spread_layer[e], spread_rank[e], spread_group[e], spread_slot[e]});
        end
      end
`endif
  end

  // A header word of figures is read in the cycle before it is sent.
  always_comb begin
    figure_read = '0;
    if (en && state == LAYER_HEAD && (head_count[1:0] == 2'd1 || head_count[1:0] == 2'd2))
      figure_read[head_count[3]] = 1'b1;
  end

  assign group_ready = info_valid && &ff_valid && &figures_ready;
  assign new_slot = info_group == '0 || !in_slot || info_slot != slot;
  assign group_drop = info_drop || |ff_drop || (slot_dropped && !new_slot);

  // reads of the filter streams
  always_comb begin
    ff_ready = '0;
    if (en && state == DATA) ff_ready[layer] = 1'b1;
    if (en && state == DISCARD) ff_ready = ~discarded;
  end

  assign data_take = state == DATA && en && ff_valid[layer];
  assign discard_take = ff_ready & ff_valid & {N_LAYER{state == DISCARD}};
  assign group_end = (data_take && subcarrier == 8'(SC_PER_GROUP - 1) && layer == 2'd3 && word == 2'd3)
                  || (state == DISCARD && &(discarded | (discard_take & ff_last)));
  assign info_ready = en && group_end;
  assign figure_skip = en && state == DISCARD && group_end;

  // layer headers, four words each
  always_comb begin
    logic [1:0] head_layer;
    logic [PACK_W-1:0] figures;
    head_layer = head_count[3:2];
    figures = figure_word[head_layer[1]];
    case (head_count[1:0])
      2'd0: head_word = {TYPE_GROUP_HEAD, info_group, head_layer, info_class, info_beams[head_layer]};
      2'd1: head_word = {info_noise, info_threshold};
      2'd2: head_word = {2'b00, info_window[5:0], figures};
      default: head_word = {info_window[13], info_window[12:6], figures};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_GROUP;
      slot <= '0;
      in_slot <= 1'b0;
      slot_dropped <= 1'b0;
      groups_sent <= '0;
      head_count <= '0;
      word <= '0;
      layer <= '0;
      subcarrier <= '0;
      discarded <= '0;
      out_valid <= 1'b0;
      out_sos <= 1'b0;
      out_eos <= 1'b0;
      trailer_sent <= 1'b0;
      trailer_drop <= 1'b0;
    end else if (en) begin
      out_valid <= 1'b0;
      out_sos <= 1'b0;
      out_eos <= 1'b0;
      trailer_sent <= 1'b0;

      case (state)
        WAIT_GROUP: if (group_ready) begin
          if (new_slot) begin
            slot <= info_slot;
            in_slot <= 1'b1;
            slot_dropped <= 1'b0;
            groups_sent <= '0;
            state <= SLOT_HEAD;
          end else if (group_drop) begin
            state <= DISCARD;
          end else begin
            state <= LAYER_HEAD;
          end
        end

        SLOT_HEAD: begin
          out_valid <= 1'b1;
          out_sos <= 1'b1;
          out_data <= {TYPE_SLOT_HEAD, slot, 32'd0};
          if (info_drop || |ff_drop) state <= DISCARD;
          else state <= LAYER_HEAD;
        end

        LAYER_HEAD: begin
          out_valid <= 1'b1;
          out_data <= head_word;
          head_count <= head_count + 1'b1;
          if (head_count == 4'd15) state <= DATA;
        end

        DATA: if (data_take) begin
          out_valid <= 1'b1;
          out_data <= ff_data[layer];
          word <= word + 1'b1;
          if (word == 2'd3) begin
            layer <= layer + 1'b1;
            if (layer == 2'd3) subcarrier <= subcarrier + 1'b1;
          end
          if (group_end) begin
            subcarrier <= '0;
            groups_sent <= groups_sent + 1'b1;
            if (info_group == 4'(N_GROUP - 1)) state <= TRAILER;
            else state <= WAIT_GROUP;
          end
        end

        DISCARD: begin
          slot_dropped <= 1'b1;
          discarded <= discarded | (discard_take & ff_last);
          if (group_end) begin
            discarded <= '0;
            if (info_group == 4'(N_GROUP - 1)) state <= TRAILER;
            else state <= WAIT_GROUP;
          end
        end

        TRAILER: begin
          out_valid <= 1'b1;
          out_eos <= 1'b1;
          out_data <= {TYPE_SLOT_TRAIL, slot, slot_dropped, groups_sent, 26'd0};
          in_slot <= 1'b0;
          trailer_sent <= 1'b1;
          trailer_drop <= slot_dropped;
          state <= WAIT_GROUP;
        end

        default: state <= WAIT_GROUP;
      endcase
    end
  end

`ifndef SYNTHESIS
  for (genvar l = 0; l < N_LAYER; l++) begin : g_check
    same_group: assert property (@(posedge clk)
        ff_ready[l] && ff_valid[l] |-> ff_group[l] == info_group && ff_slot[l] == info_slot)
      else $error("out_format: layer %0d data of group %0d under info of group %0d", l, ff_group[l], info_group);
    last_in_place: assert property (@(posedge clk)
        data_take && layer == 2'(l) |-> ff_last[l] == (subcarrier == 8'(SC_PER_GROUP - 1) && word == 2'd3))
      else $error("out_format: last flag of layer %0d out of place", l);
  end
`endif

endmodule
