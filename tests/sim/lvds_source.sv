`timescale 1ps/1ps
// Far-end sender of an LVDS link: block framing, credit, skew, drift and faults
module lvds_source #(
  parameter int PAIRS = 16,
  parameter int PAYLOAD_WORDS = 64,
  parameter bit INPUT_FORMAT = 1,
  parameter int CAPACITY = 8
) (
  output logic clk_pin,
  output logic frame_pin,
  output logic [PAIRS-1:0] data_pins,
  input  logic credit_pin
);
  import tb_pkg::*;

  localparam int W = 4 * PAIRS;
  localparam int UNITS = W / 32;

  // line settings, changed by the testbench before or during a run
  real bit_ps = 2000.0;
  int clock_offset_ps = 500;
  int skew_ps [PAIRS];
  real slot_period_ps = 2.0e9;
  bit enabled = 0;

  // faults
  int clock_gap_bits = 0;
  int flip_pair = -1;
  bit frame_stuck = 0;
  bit frame_stuck_value = 0;

  // fault carried by block 0 of the next slot, and when it reached the line
  localparam int FAULT_CRC = 1;
  localparam int FAULT_GAP = 2;
  localparam int FAULT_RESYNC = 3;
  int slot_fault = 0;
  int block_fault = 0;
  bit resync_next = 0;
  realtime fault_time = -1;
  logic [3:0] fault_epoch;
  realtime announce_time = -1;

  // a block cut by the training pattern goes again from its header
  bit resend_cut = 0;
  int block_first_unit = 0;
  int blocks_resent = 0;

  // slots queued for sending, 32-bit units in wire order
  logic [31:0] units[$];
  int slot_first[$];
  int slot_length[$];
  int slot_number[$];

  // what happened to each slot
  realtime slot_start_time[$];
  bit slot_abandoned[$];

  // last good credit message
  bit message_seen = 0;
  realtime message_time = 0;
  logic [3:0] far_epoch = '0;
  logic [5:0] freed = '0;
  bit training_request = 1;
  int messages = 0;
  int message_errors = 0;

  // sender state
  bit noted = 0;
  bit waiting_epoch = 1;
  logic [3:0] noted_epoch;
  logic [3:0] epoch = '0;
  int block_count = 0;
  int slot_index = 0;
  int unit_index = 0;
  int block_word = -1;
  int block_used = 0;
  logic [31:0] crc;
  realtime first_slot_time = 0;
  int blocks_sent = 0;
  int training_words = 0;
  int resync_words = 0;
  int resyncs = 0;
  int trainings = 0;
  bit in_reset = 0;

  initial foreach (skew_ps[d]) skew_ps[d] = 0;

  // The freed count arrives modulo 64, so a larger capacity cannot be judged.
  initial if (CAPACITY < 1 || CAPACITY > 63) abort_test($sformatf("lvds_source: capacity %0d", CAPACITY));

  // Icarus takes no ref argument, and the four-state run fills the queues itself.
`ifndef __ICARUS__
  task automatic add_slot(int number, ref logic [31:0] slot_units[$]);
    slot_first.push_back(units.size());
    slot_length.push_back(slot_units.size());
    slot_number.push_back(number);
    foreach (slot_units[i]) units.push_back(slot_units[i]);
  endtask
`endif

  function automatic void fault_next_slot(string kind);
    case (kind)
      "crc": slot_fault = FAULT_CRC;
      "gap": slot_fault = FAULT_GAP;
      "resync": slot_fault = FAULT_RESYNC;
      default: abort_test({"lvds_source: unknown slot fault ", kind});
    endcase
  endfunction

  function automatic int slots_done();
    return slot_index;
  endfunction

  // A sender leaving reset notes the epoch and asks for resync. While in
  // reset it sends idle words only.
  task automatic reset_sender(realtime duration);
    in_reset = 1;
    abandon_slot();
    #(duration);
    in_reset = 0;
    noted = 0;
    waiting_epoch = 1;
    resyncs++;
  endtask

  function automatic void abandon_slot();
    block_word = -1;
    if (slot_start_time.size() > slot_index) begin
      slot_abandoned[slot_index] = 1;
      slot_index++;
      unit_index = 0;
    end
  endfunction

  // Blocks of the slot in progress
  function automatic logic [W-1:0] payload_word();
    logic [W-1:0] word = '0;
    int base = slot_first[slot_index] + unit_index;
    for (int u = 0; u < UNITS; u++)
      if (unit_index + u < slot_length[slot_index]) word[32*u +: 32] = units[base + u];
    return word;
  endfunction

  function automatic logic [W-1:0] header_word();
    int remaining = (slot_length[slot_index] - unit_index + UNITS - 1) / UNITS;
    block_used = remaining < PAYLOAD_WORDS ? remaining : PAYLOAD_WORDS;
    if (INPUT_FORMAT)
      return W'({8'hB5, epoch, 16'(block_count), 16'(slot_number[slot_index]),
                 10'(unit_index / (UNITS * PAYLOAD_WORDS)), 10'd0});
    return W'({epoch, 12'(block_count), unit_index == 0, remaining <= PAYLOAD_WORDS,
               6'd0, 8'(block_used - 1)});
  endfunction

  // The outstanding count is an unsigned 6-bit difference, as in
  // egress_framer. Read as signed, counts of 32 and more would pass as
  // negative and let the sender run on.
  function automatic bit block_allowed();
    logic [5:0] outstanding;
    if (!enabled || slot_index >= slot_number.size()) return 0;
    if (unit_index == 0 && slot_index > 0 && $realtime < first_slot_time + slot_index * slot_period_ps)
      return 0;
    outstanding = 6'(block_count) - freed;
    return outstanding < CAPACITY;
  endfunction

  task automatic next_word(output logic [W-1:0] word, output logic [3:0] frame);
    logic [W-1:0] idle = W'(64'h1D) << (W - 8);
    word = idle;
    frame = FRAME_IDLE;
    if (!message_seen || in_reset) return;

    if (!noted) begin
      noted_epoch = far_epoch;
      noted = 1;
    end

    if (training_request) begin
      if (block_word >= 0 && resend_cut) begin
        unit_index = block_first_unit;
        block_count--;
        blocks_resent++;
      end
      word = {PAIRS{4'b1000}};
      frame = FRAME_TRAINING;
      training_words++;
      block_word = -1;
      return;
    end

    if (waiting_epoch) begin
      if (far_epoch == noted_epoch) begin
        word = idle | 1;
        resync_words++;
        return;
      end
      waiting_epoch = 0;
      epoch = far_epoch;
      block_count = 0;
      abandon_slot();
    end else if (far_epoch != epoch && block_word < 0) begin
      // A block on the line goes out whole, because an idle word inside it
      // is a frame pattern error. The receiver drops it for its old epoch.
      epoch = far_epoch;
      block_count = 0;
      abandon_slot();
    end

    if (block_word >= 0 && block_word < PAYLOAD_WORDS) begin
      word = block_word < block_used ? payload_word() : '0;
      if (block_word < block_used) unit_index += UNITS;
      crc = crc32_word(crc, 64'(word), W / 8);
      frame = FRAME_PAYLOAD;
      block_word++;
    end else if (block_word == PAYLOAD_WORDS) begin
      word = W'(32'(~crc));
      frame = FRAME_PAYLOAD;
      block_word = -1;
      blocks_sent++;
      if (unit_index >= slot_length[slot_index]) begin
        slot_index++;
        unit_index = 0;
      end
      if (block_fault != 0) begin
        fault_time = $realtime;
        fault_epoch = epoch;
        if (block_fault == FAULT_CRC) word[0] = !word[0];
        resync_next = block_fault == FAULT_RESYNC;
        block_fault = 0;
      end
    end else if (resync_next) begin
      // one resync request between the faulty slot's first two blocks
      word = idle | 1;
      resync_words++;
      resync_next = 0;
      fault_time = $realtime;
    end else if ($realtime - message_time > 2880000.0) begin
      // Three message periods without a message naming our epoch: it has
      // expired, whether or not a block is due, so the slot is dropped and a
      // resync requested as after a reset.
      abandon_slot();
      noted = 1;
      noted_epoch = epoch;
      waiting_epoch = 1;
      resyncs++;
      word = idle | 1;
      return;
    end else if (block_allowed()) begin
      block_fault = 0;
      if (slot_start_time.size() == slot_index) begin
        if (slot_index == 0) first_slot_time = $realtime;
        slot_start_time.push_back($realtime);
        slot_abandoned.push_back(0);
        block_fault = slot_fault;
        slot_fault = 0;
      end

      // A sequence gap skips one number, as if a whole block had been lost.
      if (block_fault == FAULT_GAP) block_count++;
      block_first_unit = unit_index;
      word = header_word();
      crc = crc32_word(32'hFFFFFFFF, 64'(word), W / 8);
      frame = FRAME_HEADER;
      block_count++;
      block_word = 0;
    end
  endtask

  // Serializer. One process drives every pin and wakes once for each
  // distinct offset in the bit, so pins that share a skew change in one time
  // step. A pin at offset zero is driven without a delay, because a change
  // made after a run-time #0 reaches edge-triggered processes only at the
  // next time step under Verilator.
  logic [PAIRS-1:0] line_bits;
  logic line_frame;
  logic line_clock = 0;

  // smallest pin offset above after, or -1
  function automatic int next_offset(int after);
    int next = -1;
    for (int pin = 0; pin < PAIRS + 2; pin++) begin
      int offset = pin < PAIRS ? skew_ps[pin] : pin == PAIRS ? skew_ps[0] : clock_offset_ps;
      if (offset > after && (next < 0 || offset < next)) next = offset;
    end
    return next;
  endfunction

  task automatic drive_pins(int offset);
    for (int d = 0; d < PAIRS; d++)
      if (skew_ps[d] == offset) data_pins[d] = line_bits[d];
    if (skew_ps[0] == offset) frame_pin = line_frame;
    if (clock_offset_ps == offset) clk_pin = line_clock;
  endtask

  initial begin
    realtime start;
    longint k;
    longint bit_time;
    int offset;
    logic [W-1:0] word;
    logic [3:0] frame;
    clk_pin = 0;
    frame_pin = 0;
    data_pins = '0;
    start = $realtime;
    for (k = 0; ; k++) begin
      if (k % 4 == 0) next_word(word, frame);
      for (int d = 0; d < PAIRS; d++) line_bits[d] = word[4 * d + int'(k % 4)];
      // A 2-bit cast of k % 4 stays signed, and Icarus reads index 2 as -2.
      line_frame = frame_stuck ? frame_stuck_value : frame[int'(k % 4)];
      // An error goes into a payload word, where the block CRC must see it.
      if (flip_pair >= 0 && frame == FRAME_PAYLOAD) begin
        line_bits[flip_pair] = !line_bits[flip_pair];
        flip_pair = -1;
      end
      if (clock_gap_bits > 0) clock_gap_bits--;
      else line_clock = !line_clock;

      // pins in order of offset
      bit_time = longint'(start + k * bit_ps);
      offset = next_offset(-1);
      while (offset >= 0) begin
        if (offset >= bit_ps) abort_test($sformatf("lvds_source: offset of %0d ps is not inside a bit", offset));
        if (bit_time + offset > longint'($realtime)) #(bit_time + offset - longint'($realtime));
        drive_pins(offset);
        offset = next_offset(offset);
      end
      #(longint'(start + (k + 1) * bit_ps) - longint'($realtime));
    end
  end

  // Credit messages, 40 ns a bit, sampled mid-bit. A message is a sync of
  // four zeros and five groups of three bits, each group closed by a one.
  always begin
    logic [14:0] bits;
    bit ok;
    @(negedge credit_pin);
    #20000;
    ok = 1;
    for (int i = 0; i < 4 && ok; i++) begin
      if (credit_pin != 0) ok = 0;
      if (i < 3) #40000;
    end
    for (int g = 0; g < 5 && ok; g++) begin
      for (int i = 0; i < 3; i++) begin
        #40000;
        bits[3 * g + i] = credit_pin;
      end
      #40000;
      if (credit_pin != 1) ok = 0;
    end
    if (ok && bits[14:11] == crc4(bits[10:0])) begin
      freed = bits[5:0];
      far_epoch = bits[9:6];
      if (bits[10] && !training_request) trainings++;
      training_request = bits[10];
      message_seen = 1;
      if (bits[9:6] == epoch || waiting_epoch) message_time = $realtime;
      if (fault_time >= 0 && announce_time < 0 && !bits[10] && bits[9:6] != fault_epoch)
        announce_time = $realtime;
      messages++;
    end else if (ok) begin
      message_errors++;
    end
  end

endmodule
