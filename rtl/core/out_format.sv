// Output stream formatter
//
// We start a group once its info record and the first word of all four
// filter streams are in view, and decide there whether it is sent. A group
// whose info or data carries drop, and every later group of the slot, is read
// and thrown away. A sent group gets its four layer headers and then four
// words from each layer in turn, between the slot header and trailer.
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

  input  logic [N_LAYER-1:0]                ff_valid,
  output logic [N_LAYER-1:0]                ff_ready,
  input  logic [N_LAYER-1:0][63:0]          ff_data,
  input  logic [N_LAYER-1:0][3:0]           ff_group,
  input  logic [N_LAYER-1:0][15:0]          ff_slot,
  input  logic [N_LAYER-1:0]                ff_drop,
  input  logic [N_LAYER-1:0]                ff_last,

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
  logic [2:0]              head_count;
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

  assign group_ready = info_valid && &ff_valid;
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

  // layer headers, two words each
  always_comb begin
    logic [1:0] head_layer;
    head_layer = head_count[2:1];
    if (!head_count[0])
      head_word = {TYPE_GROUP_HEAD, info_group, head_layer, info_class, info_beams[head_layer]};
    else
      head_word = {info_noise, info_threshold};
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
          if (head_count == 3'd7) state <= DATA;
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
