// Credit messages on the input link's credit pair, and the link epoch
//
// Messages of 24 bits go back to back at CYCLES_PER_BIT core cycles a bit.
// A fault moves to the next epoch, or restarts the current one if it was
// never announced, and training is requested until the new epoch is
// announced. The link side is restarted and then opened, one request at a
// time, and the epoch is announced once the open is acknowledged. The epoch
// registers are cleared only at power-on, so a reset of this domain alone
// always leads to a new epoch.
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
  input  logic       link_ready,
  input  logic       aligned,
  input  logic       token_ack,
  input  logic       open_ack,
  input  logic       freed,

  output logic       token,
  output logic [3:0] epoch,
  output logic       open,
  output logic [3:0] announced,
  output logic       pending,
  output logic       credit
);

  localparam int MSG_BITS = 24;

  // leaving reset counts as a fault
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

  // message framing
  logic [10:0]         fields;
  logic [MSG_BITS-1:0] message;
  logic [4:0]          bit_index;
  logic [$clog2(CYCLES_PER_BIT+1)-1:0] bit_timer;
  logic                bit_end, message_start, message_end;
  logic [5:0]          freed_count;

  assign fields        = {pending || !aligned, announced, freed_count};
  assign bit_end       = bit_timer == $bits(bit_timer)'(CYCLES_PER_BIT - 1);
  assign message_start = bit_end && bit_index == 0;
  assign message_end   = bit_end && bit_index == 5'(MSG_BITS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message   <= '1;
      bit_index <= '0;
      bit_timer <= '0;
      credit    <= 1'b1;
    end else begin
      bit_timer <= bit_timer + 1'b1;
      if (bit_end) begin
        bit_timer <= '0;
        if (message_start) begin
          message <= credit_message(fields);
          credit  <= 1'b0;
        end else begin
          credit <= message[bit_index];
        end
        bit_index <= message_end ? '0 : bit_index + 1'b1;
      end
    end
  end

  // An announced epoch is held until one whole message has carried it, so
  // faults meanwhile wait in fault_held.
  logic       hold, hold_sent, fault_held, change;
  logic       need_restart, idle_request, announce;
  logic [2:0] ready_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold       <= 1'b0;
      hold_sent  <= 1'b0;
      fault_held <= 1'b0;
    end else begin
      if (announce) begin
        hold      <= 1'b1;
        hold_sent <= 1'b0;
      end else if (hold && message_start) begin
        hold_sent <= 1'b1;
      end else if (hold && hold_sent && message_end) begin
        hold <= 1'b0;
      end
      if (change)                   fault_held <= 1'b0;
      else if (fault || !live_seen) fault_held <= live;
    end
  end

  assign change = live && !hold && (fault || fault_held || !live_seen);

  // epoch state, power-on reset only
  assign idle_request = token_ack == token;
  assign announce     = live && pending && open && open_ack && idle_request && !need_restart && !change;

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      token        <= 1'b0;
      epoch        <= '0;
      open         <= 1'b0;
      announced    <= '1;
      pending      <= 1'b1;
      need_restart <= 1'b1;
    end else if (live) begin
      // The opening is withdrawn at once, because a link side fresh out of
      // its own reset waits for that before it takes a restart.
      if (change) begin
        pending      <= 1'b1;
        need_restart <= 1'b1;
        open         <= 1'b0;
        if (!pending) epoch <= epoch + 1'b1;
      end else if (need_restart && idle_request) begin
        token        <= !token;
        open         <= 1'b0;
        need_restart <= 1'b0;
      end else if (pending && !need_restart && !open && idle_request &&
                   ready_count == 3'(READY_CYCLES)) begin
        open <= 1'b1;
      end else if (announce) begin
        pending   <= 1'b0;
        announced <= epoch;
      end
    end
  end

  // The link must look ready for a few cycles running, because its
  // synchronized flags, the old open acknowledge among them, can arrive one
  // cycle apart from the token acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                ready_count <= '0;
    else if (!link_ready || !idle_request || need_restart) ready_count <= '0;
    else if (ready_count != 3'(READY_CYCLES))  ready_count <= ready_count + 1'b1;
  end

  // freed count of the announced epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)        freed_count <= '0;
    else if (announce) freed_count <= '0;
    else if (freed)    freed_count <= freed_count + 1'b1;
  end

`ifndef SYNTHESIS
  // one restart request at a time
  logic token_last, ack_last;

  always @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) begin
      token_last <= 1'b0;
      ack_last   <= 1'b0;
    end else begin
      token_last <= token;
      ack_last   <= token_ack;
      if (token != token_last && ack_last != token_last)
        $error("credit_sender: restart token toggled while the last request was unacknowledged");
    end
`endif

endmodule
