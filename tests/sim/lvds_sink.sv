`timescale 1ps/1ps
// Far-end receiver of an LVDS link: deserializer, block checks, epoch and credit
module lvds_sink #(
  parameter int PAIRS = 8,
  parameter int PAYLOAD_WORDS = 256,
  parameter bit INPUT_FORMAT = 0,
  parameter int CAPACITY = 16
) (
  input  logic clk_pin,
  input  logic frame_pin,
  input  logic [PAIRS-1:0] data_pins,
  output logic credit_pin
);
  import tb_pkg::*;

  localparam int W = 4 * PAIRS;
  localparam int UNITS = W / 32;
  localparam int SEQ_BITS = INPUT_FORMAT ? 16 : 12;

  // settings
  int input_slot_blocks = 768;
  real drain_ps = 0;
  realtime withhold_until = 0;
  int training_needed = 16;
  bit in_reset = 0;
  int trainings = 0;
  int sample_delay_ps = -1;
  bit verbose = 1;
  bit aligned_restart = 0;
  realtime silent_until = 0;
  bit watch_epochs = 0;

  // received slots, 32-bit units in wire order
  logic [31:0] units[$];
  int slot_length[$];
  int slot_number[$];

  // events seen on the line
  int faults = 0;
  int frame_errors = 0;
  int crc_errors = 0;
  int sequence_errors = 0;
  int overruns = 0;
  int stale_blocks = 0;
  int lost_slots = 0;
  int blocks = 0;
  int resyncs = 0;
  int slot_blocks = 0;
  int watched_epochs = 0;
  int late_resyncs = 0;
  int late_old_blocks = 0;
  realtime last_fault_time = 0;
  string last_fault = "";

  // receiver state
  logic [3:0] epoch = 4'd0;
  logic [3:0] pending_epoch = 4'd1;
  bit training_request = 1;
  int training_count = 0;
  int freed = 0;
  int buffered = 0;
  int expected_sequence = 0;
  int training_messages = 0;
  bit skip_payload = 0;

  // The sender asks for resync until it has taken the message that names the
  // new epoch, so a request is a fault only from 400 ns after that message.
  localparam realtime SENDER_LATENCY = 400000;
  bit epoch_named = 0;
  bit epoch_watched = 0;
  bit sender_left_epoch = 0;
  realtime resync_fault_from = 0;

  // block in progress
  bit in_block = 0;
  int block_word = 0;
  logic [31:0] crc;
  logic [W-1:0] header;
  logic [W-1:0] payload [PAYLOAD_WORDS];
  bit block_stale = 0;

  // slot in progress
  logic [31:0] slot_units[$];
  bit in_slot = 0;
  int next_block_index = 0;
  int current_slot = 0;

  function automatic void fault(string why);
    faults++;
    last_fault = why;
    if (verbose) $display("%t link fault: %s", $realtime, why);
    last_fault_time = $realtime;
    in_block = 0;
    if (in_slot) lost_slots++;
    in_slot = 0;
    slot_units.delete();
    if (!training_request) begin
      pending_epoch = epoch + 1;
      trainings++;
    end
    training_request = 1;
    training_count = 0;
    training_messages = 0;
  endfunction

  function automatic void new_epoch(logic [3:0] value);
    if (verbose) $display("%t link epoch %0d", $realtime, value);
    epoch = value;
    pending_epoch = value + 1;
    epoch_named = 0;
    epoch_watched = watch_epochs;
    if (watch_epochs) watched_epochs++;
    sender_left_epoch = 0;
    freed = 0;
    buffered = 0;
    expected_sequence = 0;
    if (in_slot) lost_slots++;
    in_slot = 0;
    slot_units.delete();
  endfunction

  function automatic void deliver_block();
    int used;
    bit first, last;
    blocks++;
    buffered++;
    if (INPUT_FORMAT) begin
      logic [63:0] wide = 64'(header);
      int slot = int'(wide[35:20]);
      int index = int'(wide[19:10]);
      used = PAYLOAD_WORDS;
      first = index == 0;
      last = index == input_slot_blocks - 1;
      if (!first && (!in_slot || index != next_block_index || slot != current_slot)) begin
        sequence_errors++;
        if (in_slot) lost_slots++;
        in_slot = 0;
        slot_units.delete();
        return;
      end
      current_slot = slot;
      next_block_index = index + 1;
    end else begin
      used = int'(header[7:0]) + 1;
      first = header[15];
      last = header[14];
      if (!first && !in_slot) return;
    end

    if (first) begin
      if (in_slot) lost_slots++;
      slot_units.delete();
      in_slot = 1;
    end
    slot_blocks = first ? 1 : slot_blocks + 1;
    for (int i = 0; i < used; i++)
      for (int u = 0; u < UNITS; u++) slot_units.push_back(payload[i][32*u +: 32]);
    if (last) begin
      slot_length.push_back(slot_units.size());
      slot_number.push_back(current_slot);
      foreach (slot_units[i]) units.push_back(slot_units[i]);
      slot_units.delete();
      in_slot = 0;
    end
  endfunction

  function automatic void start_block(logic [W-1:0] word);
    logic [63:0] wide = 64'(word);
    logic [3:0] word_epoch = INPUT_FORMAT ? wide[55:52] : wide[31:28];
    int number = INPUT_FORMAT ? int'(wide[51:36]) : int'(wide[27:16]);
    int outstanding;
    header = word;
    in_block = 1;
    block_word = 0;
    crc = crc32_word(32'hFFFFFFFF, 64'(word), W / 8);
    block_stale = word_epoch != epoch || (INPUT_FORMAT && wide[63:56] != 8'hB5);
    if (word_epoch != epoch && sender_left_epoch) begin
      late_old_blocks++;
      if (verbose) $display("%t link block of epoch %0d in epoch %0d", $realtime, word_epoch, epoch);
    end
    if (block_stale) return;
    if (number != expected_sequence % (1 << SEQ_BITS)) begin
      sequence_errors++;
      fault($sformatf("sequence %0d, expected %0d", number, expected_sequence));
      return;
    end

    // The sink compares its own whole counts of the epoch rather than the
    // 6-bit freed field, so an overrun of any size is counted.
    outstanding = expected_sequence - freed;
    if (outstanding >= CAPACITY) overruns++;
    expected_sequence++;
  endfunction

  // While training is requested only training words count, and nothing
  // else is a fault, because the far end answers a request about 1 us late.
  function automatic void take_word(logic [W-1:0] word, logic [3:0] frame);
    bit resync = frame == FRAME_IDLE && word[W-1 -: 8] == 8'h1D && word[0];
    if (in_reset) return;
    if (resync && epoch_watched && epoch_named && $realtime >= resync_fault_from) late_resyncs++;
    if (training_request) begin
      in_block = 0;
      if (frame == FRAME_TRAINING && word == {PAIRS{4'b1000}}) training_count++;
      else training_count = 0;
      if (training_count >= training_needed) begin
        training_request = 0;
        new_epoch(pending_epoch);
      end
      return;
    end

    // rest of a block cut by the restart
    if (skip_payload && frame == FRAME_PAYLOAD) return;
    skip_payload = 0;

    if (frame == FRAME_TRAINING || resync) sender_left_epoch = 1;
    case (frame)
      FRAME_TRAINING: if (in_block) fault("training inside a block");
      FRAME_IDLE: begin
        if (in_block) fault("idle inside a block");
        else if (word[W-1 -: 8] != 8'h1D) fault("idle word");
        else if (resync && epoch_named && $realtime >= resync_fault_from) begin
          resyncs++;
          fault("resync request");
        end
      end
      FRAME_HEADER: begin
        if (in_block) fault("header inside a block");
        else start_block(word);
      end
      FRAME_PAYLOAD: begin
        if (!in_block) fault("payload outside a block");
        else if (block_word < PAYLOAD_WORDS) begin
          payload[block_word] = word;
          crc = crc32_word(crc, 64'(word), W / 8);
          block_word++;
        end else begin
          in_block = 0;
          if (block_stale) stale_blocks++;
          else if (word != W'(32'(~crc))) begin
            crc_errors++;
            fault("CRC");
          end else deliver_block();
        end
      end
      default: begin
        frame_errors++;
        fault($sformatf("frame pattern %b", frame));
      end
    endcase
  endfunction

  // Sample each bit half a bit time after the data transitions seen last,
  // because the far end may send its clock edge-aligned or centred. A fixed
  // delay is used instead where the pairs are skewed on purpose. The bit is
  // read back at the next clock edge from the recorded pin changes, so the
  // sampling point needs no time step of its own. Reading the recorded values
  // rather than the pins gives the same bit whichever runs first when a pin
  // changes on the clock edge.
  realtime last_edge = 0;
  realtime transition_phase = 0;
  realtime sample_time = 0;
  bit sample_pending = 0;
  bit pins_seen = 0;
  logic [PAIRS:0] pins_now;
  logic [PAIRS:0] pins_before;
  realtime pin_change [PAIRS + 1];
  logic [3:0] history [PAIRS];
  logic [3:0] frame_history = '0;
  longint bit_count = 0;
  bit locked = 0;
  longint lock_offset = 0;

  initial foreach (pin_change[d]) pin_change[d] = 0;

  // pin PAIRS is the frame pair
  function automatic void note_change(int pin, logic value);
    realtime phase = $realtime - last_edge;
    pins_before[pin] = pins_now[pin];
    pins_now[pin] = value;
    pin_change[pin] = $realtime;
    while (phase >= 2000) phase -= 2000;
    transition_phase = phase;
  endfunction

  for (genvar d = 0; d < PAIRS; d++) begin : pin
    always @(posedge data_pins[d] or negedge data_pins[d]) note_change(d, data_pins[d]);
  end

  always @(posedge frame_pin or negedge frame_pin) note_change(PAIRS, frame_pin);

  function automatic logic pin_at(int pin, realtime at);
    return pin_change[pin] > at ? pins_before[pin] : pins_now[pin];
  endfunction

  task automatic take_bit();
    logic [W-1:0] word;
    for (int d = 0; d < PAIRS; d++) history[d] = {pin_at(d, sample_time), history[d][3:1]};
    frame_history = {pin_at(PAIRS, sample_time), frame_history[3:1]};
    bit_count++;
    if (!locked && (frame_history == FRAME_HEADER || frame_history == FRAME_IDLE ||
                    frame_history == FRAME_TRAINING)) begin
      locked = 1;
      lock_offset = bit_count % 4;
    end
    if (locked && bit_count % 4 == lock_offset) begin
      for (int d = 0; d < PAIRS; d++) word[4*d +: 4] = history[d];
      take_word(word, frame_history);
      if (training_request && frame_history != FRAME_TRAINING) locked = 0;
    end
  endtask

  always @(posedge clk_pin or negedge clk_pin) begin
    realtime delay;
    if (!pins_seen) begin
      pins_now = {frame_pin, data_pins};
      pins_seen = 1;
    end
    if (sample_pending) take_bit();
    last_edge = $realtime;
    delay = sample_delay_ps >= 0 ? sample_delay_ps : transition_phase + 1000;
    if (delay >= 2000) delay -= 2000;
    sample_time = $realtime + delay;
    sample_pending = 1;
  end

  // A receiver in reset sends no credit messages. Leaving reset is a fault,
  // so the epoch advances after training.

  task automatic reset_receiver(realtime duration);
    in_reset = 1;
    #(duration);
    in_reset = 0;
    fault("receiver reset");
  endtask

  // Drain the buffer and free blocks, unless credit is withheld
  always begin
    #(drain_ps > 0 ? drain_ps : 8000.0);
    if ($realtime >= withhold_until) begin
      while (buffered > 0) begin
        buffered--;
        freed++;
        if (drain_ps > 0) break;
      end
    end
  end

  // Credit messages back to back, 40 ns a bit: four zeros, then the data and
  // CRC bits in groups of three, each group closed by a one. A receiver that
  // stays aligned through a fault requests training in one message and names
  // the new epoch in the next. After a silence it names it at once.
  initial begin
    logic [10:0] data;
    logic [14:0] body;
    credit_pin = 1;
    #1000000;
    forever begin
      while (in_reset) #40000;
      if ($realtime < silent_until) begin
        #(silent_until - $realtime);
        if (training_request) training_messages++;
      end
      if (aligned_restart && training_request && training_messages > 0) begin
        training_request = 0;
        skip_payload = 1;
        new_epoch(pending_epoch);
      end
      if (training_request) training_messages++;
      else if (!epoch_named) begin
        epoch_named = 1;
        resync_fault_from = $realtime + 960000 + SENDER_LATENCY;
      end
      data = {training_request, epoch, 6'(freed)};
      body = {crc4(data), data};
      credit_pin = 0;
      #160000;
      for (int g = 0; g < 5; g++) begin
        for (int i = 0; i < 3; i++) begin
          credit_pin = body[3 * g + i];
          #40000;
        end
        credit_pin = 1;
        #40000;
      end
    end
  end

endmodule
