-- Receiver link-side pipeline, cycle by cycle: header check, payload, CRC commit

-- BUG selects a known-bad variant for the negative runs (0 is the design):
--   1 a restart does not abort the block in progress
--   2 the core opens with blocks of the old incarnation still queued
--   3 a restart aborts the block but does not skip its rest
--   4 a training word inside a block is a frame pattern error
const
  BUG: 0;
  EPOCHS: 3;
  MOD: 4;
  FIFO_DEPTH: 2;

type
  epoch_t: 0..EPOCHS-1;
  seq_t: 0..MOD-1;
  word_kind_t: enum { IDLE, HEADER, PAYLOAD, CRC_GOOD, CRC_BAD, TRAIN };

  entry_t: record
    epoch: epoch_t;
    seq: seq_t;
  end;

  sync_t: record
    token: boolean;
    epoch: epoch_t;
    open: boolean;
  end;

var
  -- core side
  c_token: boolean;
  c_epoch: epoch_t;
  c_open: boolean;
  c_expect: seq_t;
  c_ack_seen: boolean;

  -- two-flop synchronizer into the link clock, and the acknowledge back
  sync1: sync_t;
  sync2: sync_t;
  ack1: boolean;
  ack2: boolean;

  -- link side
  rx_aligned: boolean;
  skipping: boolean;
  rx_token: boolean;
  rx_epoch: epoch_t;
  rx_open: boolean;
  rx_expect: seq_t;
  in_block: boolean;
  header_ok: boolean;
  header_seq: seq_t;
  header_epoch: epoch_t;
  payload_seen: boolean;

  fifo: array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count: 0..FIFO_DEPTH;

  -- the line as the far end framed it, and whether it broke that framing
  -- since the receiver last aligned
  line_block: boolean;
  line_bad: boolean;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure drop_block();
begin
  in_block := false;
  header_ok := false;
  undefine header_seq;
  undefine header_epoch;
  payload_seen := false;
end;

-- A frame pattern error clears the aligned state, and the receiver ignores
-- the line until the far end's training pattern aligns it again.
procedure frame_error();
begin
  assert line_bad "frame pattern error on a well-formed line";
  drop_block();
  skipping := false;
  rx_aligned := false;
end;

-- one link clock cycle with the given word on the input
procedure link_cycle(kind: word_kind_t; epoch: epoch_t; seq: seq_t);
var restart: boolean;
var payload: boolean;
var continues: boolean;
begin
  restart := sync2.token != rx_token;
  payload := kind = PAYLOAD | kind = CRC_GOOD | kind = CRC_BAD;

  -- framing of the line: a block is a header, payload words and a CRC word,
  -- and the training pattern may cut it anywhere
  if (payload & !line_block) | ((kind = HEADER | kind = IDLE) & line_block) then
    line_bad := true;
  end;
  switch kind
  case HEADER:
    line_block := true;
  case CRC_GOOD, CRC_BAD, TRAIN:
    line_block := false;
  else
  end;

  -- the rest of an aborted block is skipped up to the next other word
  if skipping & !payload then
    skipping := false;
  end;
  continues := false;

  if !rx_aligned then
    if kind = TRAIN then
      rx_aligned := true;
      line_bad := false;
    end;
  elsif skipping then
  else
    switch kind
    case HEADER:
      if in_block then
        frame_error();
      else
        in_block := true;
        header_seq := seq;
        header_epoch := epoch;
        header_ok := rx_open & epoch = rx_epoch & seq = rx_expect;
        payload_seen := false;
        continues := true;
      end;
    case PAYLOAD:
      if in_block then
        payload_seen := true;
        continues := true;
      else
        frame_error();
      end;
    case CRC_GOOD:
      -- a restart in the CRC word cycle aborts the block too
      if !in_block then
        frame_error();
      elsif payload_seen & header_ok & !restart then
        if fifo_count < FIFO_DEPTH then
          fifo[fifo_count].epoch := header_epoch;
          fifo[fifo_count].seq := header_seq;
          fifo_count := fifo_count + 1;
          rx_expect := (rx_expect + 1) % MOD;
        end;
      end;
      drop_block();
    case CRC_BAD:
      if !in_block then
        frame_error();
      end;
      drop_block();
    case IDLE:
      if in_block then
        frame_error();
      end;
    case TRAIN:
      -- ends the block without a check, the far end sends it again
      if in_block & BUG = 4 then
        frame_error();
      end;
      drop_block();
    end;
  end;

  -- A restart aborts the block in progress, because a boolean token can go
  -- round twice within one block and a compare at the CRC word would miss it.
  if restart then
    if BUG != 1 then
      drop_block();
      if continues & BUG != 3 then
        skipping := true;
      end;
    end;
    rx_token := sync2.token;
    rx_epoch := sync2.epoch;
    rx_open := false;
    rx_expect := 0;
  elsif sync2.open & !rx_open then
    rx_open := true;
  end;
  sync2 := sync1;
  sync1.token := c_token;
  sync1.epoch := c_epoch;
  sync1.open := c_open;
  ack2 := ack1;
  ack1 := rx_token;
end;

startstate "power on"
  c_token := false;
  c_epoch := 0;
  c_open := false;
  c_expect := 0;
  c_ack_seen := true;
  sync1.token := false;
  sync1.epoch := 0;
  sync1.open := false;
  sync2 := sync1;
  ack1 := false;
  ack2 := false;
  rx_aligned := true;
  skipping := false;
  rx_token := false;
  rx_epoch := 0;
  rx_open := false;
  rx_expect := 0;
  drop_block();
  undefine fifo;
  fifo_count := 0;
  line_block := false;
  line_bad := false;
end;

-- input words, one a cycle, any order
ruleset e: epoch_t; q: seq_t do
  rule "header word"
    true
  ==>
  begin
    link_cycle(HEADER, e, q);
  end;
end;

rule "payload word" true ==> begin link_cycle(PAYLOAD, 0, 0); end;
rule "good CRC word" true ==> begin link_cycle(CRC_GOOD, 0, 0); end;
rule "bad CRC word" true ==> begin link_cycle(CRC_BAD, 0, 0); end;
rule "idle word" true ==> begin link_cycle(IDLE, 0, 0); end;
rule "training word" true ==> begin link_cycle(TRAIN, 0, 0); end;

-- core side: a restart (same or next epoch) closes, and opening waits for the acknowledge

ruleset next: boolean do
  rule "core restarts the epoch"
    ack2 = c_token
  ==>
  begin
    c_token := !c_token;
    if next then
      c_epoch := (c_epoch + 1) % EPOCHS;
    end;
    c_open := false;
    c_expect := 0;
  end;
end;

rule "core opens"
  ack2 = c_token & !c_open & (fifo_count = 0 | BUG = 2)
==>
begin
  c_open := true;
  c_expect := 0;
end;

rule "core takes a block"
  fifo_count > 0
==>
var b: entry_t;
begin
  b := fifo[0];
  pop_fifo();
  if c_open & ack2 = c_token & b.epoch = c_epoch then
    assert b.seq = c_expect "block out of order after a restart";
    c_expect := (c_expect + 1) % MOD;
  end;
end;
