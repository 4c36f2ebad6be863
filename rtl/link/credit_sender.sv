// Credit messages on the input link's credit pair, and the link epoch
//
// Messages go back to back at CYCLES_PER_BIT core cycles a bit: start bit,
// freed count, announced epoch and training request, CRC-4 and stop bit.
// The epoch advances on every fault and on leaving reset, and a new epoch is
// announced only once the link side has learned it, is aligned and unblocked
// and the block store is empty. The epoch registers are cleared only at
// power-on, so a reset of this domain alone always moves to a new epoch.
module credit_sender
  import crc_pkg::*;
#(
  parameter int CYCLES_PER_BIT = 2,
  parameter int READY_CYCLES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       por_rst_n,

  input  logic       fault,
  input  logic       resync,
  input  logic       link_ready,
  input  logic       aligned,
  input  logic       token_ack,
  input  logic       freed,

  output logic       token,
  output logic [3:0] epoch,
  output logic [3:0] announced,
  output logic       pending,
  output logic       advance,
  output logic       credit
);

  // leaving reset
  logic live, live_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live      <= 1'b0;
      live_seen <= 1'b0;
    end else begin
      live      <= 1'b1;
      live_seen <= live;
    end
  end

  // epoch state, power-on reset only
  logic [2:0] ready_count;
  logic       announce;

  assign advance  = live && (fault || (resync && !pending) || !live_seen);
  assign announce = live && pending && !advance && ready_count == 3'(READY_CYCLES);

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      token     <= 1'b0;
      epoch     <= '0;
      announced <= '1;
      pending   <= 1'b1;
    end else if (advance) begin
      token   <= !token;
      pending <= 1'b1;
      if (!pending) epoch <= epoch + 1'b1;
    end else if (announce) begin
      pending   <= 1'b0;
      announced <= epoch;
    end
  end

  // the link must look ready for a few cycles running, because its
  // synchronized flags can arrive one cycle apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                 ready_count <= '0;
    else if (!link_ready || token_ack != token) ready_count <= '0;
    else if (ready_count != 3'(READY_CYCLES))   ready_count <= ready_count + 1'b1;
  end

  // freed count of the announced epoch
  logic [11:0] freed_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)        freed_count <= '0;
    else if (announce) freed_count <= '0;
    else if (freed)    freed_count <= freed_count + 1'b1;
  end

  // message framing
  localparam int MSG_BITS = 23;

  logic [16:0]         fields;
  logic [3:0]          check;
  logic [MSG_BITS-1:0] message;
  logic [4:0]          bit_index;
  logic [$clog2(CYCLES_PER_BIT+1)-1:0] bit_timer;

  assign fields = {!aligned, announced, freed_count};

  always_comb begin
    check = '0;
    for (int i = 0; i < 17; i++) check = crc4_bit(check, fields[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message   <= '1;
      bit_index <= '0;
      bit_timer <= '0;
      credit    <= 1'b1;
    end else begin
      bit_timer <= bit_timer + 1'b1;
      if (bit_timer == $bits(bit_timer)'(CYCLES_PER_BIT - 1)) begin
        bit_timer <= '0;
        if (bit_index == 0) begin
          message <= {1'b1, check, fields, 1'b0};
          credit  <= 1'b0;
        end else begin
          credit <= message[bit_index];
        end
        bit_index <= bit_index == 5'(MSG_BITS - 1) ? '0 : bit_index + 1'b1;
      end
    end
  end

endmodule
