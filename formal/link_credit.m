-- Credit and epoch protocol of one link, message level

-- BUG selects a known-bad variant for the negative runs (0 is the design):
--   1 literal compare n < freed + CAP, which wraps
--   2 no training request, so a new epoch is announced before the link is aligned
--   3 receiver reset restarts its credit in the same epoch
--   4 frame pattern error keeps the aligned state
--   5 sender keeps its count after a mid-slot epoch change
--   6 stuck frame pair is not a fault
--   7 a fault advances an epoch that was never announced
--   8 the sender keeps a stale epoch
--   9 the sender is not held while an epoch is pending
--  10 the link side restarts out of its own reset before the core has closed
const
  BUG: 0;
  MOD: 4;
  CAP: 2;
  EPOCHS: 3;
  SLOT_BLOCKS: 2;
  WIRE_DEPTH: 2;
  CREDIT_DEPTH: 1;

type
  epoch_t: 0..EPOCHS-1;
  seq_t: 0..MOD-1;
  index_t: 0..SLOT_BLOCKS-1;
  wire_count_t: 0..WIRE_DEPTH;
  credit_count_t: 0..CREDIT_DEPTH;
  fifo_count_t: 0..CAP;
  age_t: 0..3;

  block_t: record
    epoch: epoch_t;
    seq: seq_t;
    index: index_t;
    age: age_t;
  end;

  message_t: record
    epoch: epoch_t;
    freed: seq_t;
    train: boolean;
    age: age_t;
  end;

  sender_mode_t: enum { NOTE, RESYNC, RUN };

var
  -- sender
  s_mode: sender_mode_t;
  s_epoch: epoch_t;
  s_next: seq_t;
  s_index: index_t;
  s_freed: seq_t;
  s_train: boolean;
  s_age: age_t;
  s_pending: boolean;
  s_pending_epoch: epoch_t;

  -- block wire, sender to receiver
  wire: array [0..WIRE_DEPTH-1] of block_t;
  wire_count: wire_count_t;
  frame_stuck: boolean;

  -- credit wire, receiver to sender
  credit: array [0..CREDIT_DEPTH-1] of message_t;
  credit_count: credit_count_t;

  -- receiver, link clock side
  rx_aligned: boolean;
  rx_slipped: boolean;
  rx_token: boolean;
  rx_epoch: epoch_t;
  rx_expect: seq_t;
  rx_blocked: boolean;
  rx_fault: boolean;
  rx_resync: boolean;
  rx_open: boolean;
  rx_fresh: boolean;

  -- block FIFO between the two receiver clocks
  fifo: array [0..CAP-1] of block_t;
  fifo_count: fifo_count_t;

  -- receiver, core clock side
  c_epoch: epoch_t;
  c_token: boolean;
  c_open: boolean;
  c_pending: boolean;
  c_announced_epoch: epoch_t;
  c_freed: seq_t;
  delivered: boolean;
  calm: boolean;

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function has_credit(): boolean;
begin
  if BUG = 1 then
    return s_next < (s_freed + CAP) % MOD;
  end;
  return (s_next + MOD - s_freed) % MOD < CAP;
end;

procedure clear_wire();
begin
  undefine wire;
  wire_count := 0;
end;

procedure pop_wire();
begin
  -- queues hold at most two entries
  if WIRE_DEPTH = 2 then
    wire[0] := wire[WIRE_DEPTH-1];
  end;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;
end;

procedure pop_credit();
begin
  if CREDIT_DEPTH = 2 then
    credit[0] := credit[CREDIT_DEPTH-1];
  end;
  undefine credit[CREDIT_DEPTH-1];
  credit_count := credit_count - 1;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure pop_fifo();
begin
  for i: 0..CAP-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[CAP-1];
  fifo_count := fifo_count - 1;
end;

-- receiver advances its epoch after a fault or its own reset
procedure frame_error();
begin
  if BUG != 4 then
    rx_aligned := false;
  end;
  rx_fault := true;
  rx_blocked := true;
end;

-- An epoch that was never announced restarts instead of advancing, because no
-- block can carry it yet.
-- epoch changes seen by everything in flight and by the sender's knowledge
procedure age_in_flight();
begin
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count & wire[i].age < 3 then
      wire[i].age := wire[i].age + 1;
    end;
  end;
  for i: 0..CREDIT_DEPTH-1 do
    if i < credit_count & credit[i].age < 3 then
      credit[i].age := credit[i].age + 1;
    end;
  end;
  if s_age < 2 then
    s_age := s_age + 1;
  end;

  -- The sender's freshness timer (two message periods) runs out long before
  -- the receiver can go round the epoch space, so a stale sender drops the
  -- rest of its slot and asks for resync.
  if s_mode = RUN & s_age >= 2 & BUG != 8 then
    s_mode := RESYNC;
    s_next := 0;
    s_index := 0;
    s_pending := false;
    undefine s_pending_epoch;
  end;
end;

procedure advance_epoch();
begin
  -- toggle only with no request outstanding, so two restarts never cancel
  if rx_token = c_token then
    c_token := !c_token;
  end;
  c_open := false;
  if !c_pending | BUG = 7 then
    c_epoch := next_epoch(c_epoch);
    age_in_flight();
  end;
  c_pending := true;
end;

procedure sender_start_epoch(e: epoch_t; f: seq_t);
begin
  s_epoch := e;
  s_next := 0;
  s_index := 0;
  s_freed := f;
  s_pending := false;
  undefine s_pending_epoch;
  s_mode := RUN;
end;

procedure sender_reset();
begin
  s_mode := NOTE;
  undefine s_epoch;
  s_next := 0;
  s_index := 0;
  s_freed := 0;
  s_train := false;
  s_age := 2;
  s_pending := false;
  undefine s_pending_epoch;
end;

procedure power_on();
begin
  sender_reset();
  clear_wire();
  frame_stuck := false;
  undefine credit;
  credit_count := 0;
  rx_aligned := false;
  rx_slipped := false;
  rx_token := false;
  rx_epoch := 0;
  rx_expect := 0;
  rx_blocked := false;
  rx_fault := false;
  rx_resync := false;
  rx_open := false;
  rx_fresh := false;
  clear_fifo();
  c_epoch := 0;
  c_token := false;
  c_open := false;
  c_pending := true;
  c_announced_epoch := EPOCHS - 1;
  c_freed := 0;
  delivered := false;
  calm := false;
end;

startstate "power on"
  power_on();
end;

-- The receiver powers up while the far end still holds epoch 0 of an earlier
-- run. The far end's freshness limit ran out while the receiver was down, so
-- it waits for resync with that epoch noted, just as after its own reset.
ruleset n: seq_t do
  startstate "power on with the far end running"
    power_on();
    s_mode := RESYNC;
    s_epoch := 0;
    s_freed := n;
  end;
end;

-- faults can stop for good at any time; progress is judged from then on
rule "faults stop"
  !calm
==>
begin
  calm := true;
  delivered := false;
end;

-- sender

-- the sender starts a block only while its last credit message is fresh
rule "sender sends a block"
  s_mode = RUN & !s_train & s_age <= 1 & wire_count < WIRE_DEPTH & has_credit()
==>
begin
  wire[wire_count].epoch := s_epoch;
  wire[wire_count].seq := s_next;
  wire[wire_count].index := s_index;
  wire[wire_count].age := s_age;
  wire_count := wire_count + 1;
  s_next := (s_next + 1) % MOD;
  if s_index = SLOT_BLOCKS - 1 then
    s_index := 0;
    if s_pending then
      sender_start_epoch(s_pending_epoch, 0);
    end;
  else
    s_index := s_index + 1;
  end;
  delivered := false;
end;

rule "sender takes a credit message"
  credit_count > 0
==>
var m: message_t;
begin
  m := credit[0];
  pop_credit();
  s_train := m.train;
  switch s_mode
  case NOTE:
    s_epoch := m.epoch;
    s_mode := RESYNC;
  case RESYNC:
    if m.epoch != s_epoch & !m.train then
      sender_start_epoch(m.epoch, m.freed);
      s_age := m.age;
    end;
  case RUN:
    -- only a message naming the sender's epoch keeps that epoch fresh
    if m.epoch = s_epoch then
      s_freed := m.freed;
      s_age := m.age;
    elsif !m.train then
      s_age := m.age;
      if BUG = 5 & s_index != 0 then
        s_pending := true;
        s_pending_epoch := m.epoch;
      else
        sender_start_epoch(m.epoch, m.freed);
      end;
    end;
  end;
  delivered := false;
end;

rule "sender resets alone"
  !calm & (true)
==>
begin
  sender_reset();
  clear_wire();
  delivered := false;
end;

-- the resync request travels in idle words, so a stuck frame pair hides it
rule "receiver sees a resync request"
  wire_count = 0 & s_mode = RESYNC & !s_train & !frame_stuck & rx_aligned & !rx_slipped & !rx_resync
==>
begin
  rx_resync := true;
  delivered := false;
end;

-- the training pattern aligns the receiver
rule "receiver aligns on training"
  s_train & !rx_aligned & !frame_stuck
==>
begin
  rx_aligned := true;
  rx_slipped := false;
  delivered := false;
end;

-- receiver, link clock side

rule "receiver checks a block"
  wire_count > 0
==>
var b: block_t;
begin
  b := wire[0];
  pop_wire();
  if frame_stuck then
    -- with a stuck frame pair no header is recognized
    if BUG != 6 then
      frame_error();
    end;
  elsif rx_slipped then
    frame_error();
  elsif !rx_aligned | rx_blocked | !rx_open | b.epoch != rx_epoch then
    -- undecodable, faulted or older epoch: discarded before the FIFO
  elsif b.seq != rx_expect then
    rx_fault := true;
    rx_blocked := true;
  else
    assert fifo_count < CAP "block FIFO overflow";
    fifo[fifo_count] := b;
    fifo_count := fifo_count + 1;
    rx_expect := (rx_expect + 1) % MOD;
  end;
  delivered := false;
end;

-- every lost block shows as a CRC error, a frame pattern error or a clock loss
rule "block fails its CRC"
  !calm & (wire_count > 0 & rx_aligned & !rx_slipped & !frame_stuck)
==>
begin
  pop_wire();
  rx_fault := true;
  rx_blocked := true;
  delivered := false;
end;

rule "frame pattern error on a bit error"
  !calm & (wire_count > 0)
==>
begin
  pop_wire();
  frame_error();
  delivered := false;
end;

rule "frame pair sticks"
  !calm & (!frame_stuck)
==>
begin
  frame_stuck := true;
  delivered := false;
end;

-- a stuck level is no legal pattern, so idle words show it too
rule "stuck frame pair seen in idle words"
  frame_stuck & BUG != 6
==>
begin
  frame_error();
  delivered := false;
end;

-- idle words show a shifted word boundary too
rule "shifted boundary seen in idle words"
  rx_slipped & rx_aligned
==>
begin
  frame_error();
  delivered := false;
end;

rule "frame pair recovers"
  frame_stuck
==>
begin
  frame_stuck := false;
  delivered := false;
end;

-- a clock gap below the loss limit shifts the word boundary
rule "short link clock gap"
  !calm & (rx_aligned & !rx_slipped)
==>
begin
  rx_slipped := true;
  delivered := false;
end;

-- A clock loss, or a host reset of the link clock domain alone, returns every
-- link-side register to its reset value, the restart token included. The core
-- side sees the reset as a fault.
rule "link domain resets alone"
  !calm
==>
begin
  rx_aligned := false;
  rx_slipped := false;
  rx_token := false;
  rx_epoch := 0;
  rx_open := false;
  rx_fresh := true;
  rx_expect := 0;
  rx_blocked := false;
  rx_resync := false;
  rx_fault := true;
  clear_wire();
  clear_fifo();
  delivered := false;
end;

-- request and acknowledge toggle from the core side, so a restart in the same epoch is seen too
-- Out of its own reset the link side takes no restart until the core side has
-- closed, because its reset token may differ from the core's by chance and an
-- old opening would still stand.
rule "link side learns the epoch"
  rx_token != c_token & (!rx_fresh | !c_open | BUG = 10)
==>
begin
  rx_token := c_token;
  rx_open := false;
  rx_fresh := false;
  rx_epoch := c_epoch;
  rx_expect := 0;
  rx_blocked := false;
  delivered := false;
end;

-- receiver, core clock side

rule "core takes a fault or resync request"
  rx_fault | rx_resync
==>
begin
  rx_fault := false;
  rx_resync := false;
  advance_epoch();
  delivered := false;
end;

-- The link side opens before any credit message names the epoch, so no block
-- of it can arrive at a closed link side.
rule "core opens the new epoch"
  c_pending & !c_open & rx_token = c_token & !rx_blocked & fifo_count = 0 & (rx_aligned | BUG = 2)
==>
begin
  c_open := true;
  delivered := false;
end;

rule "link side opens"
  c_open & rx_token = c_token & !rx_open & (!rx_fresh | BUG = 10)
==>
begin
  rx_open := true;
  delivered := false;
end;

rule "core announces the new epoch"
  c_pending & c_open & rx_open & rx_token = c_token
==>
begin
  c_pending := false;
  c_announced_epoch := c_epoch;
  c_freed := 0;
  delivered := false;
end;

rule "core resets alone"
  !calm & (true)
==>
begin
  clear_fifo();
  c_freed := 0;
  if BUG = 3 then
    c_pending := false;
    c_freed := 0;
    rx_expect := 0;
    rx_blocked := false;
    rx_open := true;
  else
    advance_epoch();
  end;
  delivered := false;
end;

rule "core takes a block from the FIFO"
  fifo_count > 0
==>
var b: block_t;
begin
  b := fifo[0];
  pop_fifo();
  if c_pending | b.epoch != c_announced_epoch then
    -- older epoch: dropped without credit
  else
    -- freed counts the blocks taken in this epoch, so it is also the next sequence number
    assert b.seq = c_freed "block out of order within an epoch";
    assert b.index = c_freed % SLOT_BLOCKS "slot boundary lost within an epoch";
    c_freed := (c_freed + 1) % MOD;
    delivered := b.index = SLOT_BLOCKS - 1;
  end;
end;

rule "core sends a credit message"
  credit_count < CREDIT_DEPTH
==>
begin
  credit[credit_count].epoch := c_announced_epoch;
  credit[credit_count].freed := c_freed;
  -- the sender is held on training from a fault until the new epoch is announced
  credit[credit_count].train := BUG != 2 & (!rx_aligned | (c_pending & BUG != 9));
  credit[credit_count].age := 0;
  credit_count := credit_count + 1;
  delivered := false;
end;

rule "credit message lost"
  !calm & (credit_count > 0)
==>
begin
  pop_credit();
  delivered := false;
end;

-- Each announced epoch is held for at least one whole credit message, and a
-- credit message or block is in flight for less than that, so neither sees
-- more than one epoch change on its way. Three epochs here stand for sixteen.
assume "flight shorter than one epoch hold"
  forall i: 0..WIRE_DEPTH-1 do i >= wire_count | wire[i].age <= 2 end &
  forall i: 0..CREDIT_DEPTH-1 do i >= credit_count | credit[i].age <= 1 end;

invariant "sender within its credit"
  s_mode != RUN | s_age > 1 | c_pending | s_epoch != c_announced_epoch | BUG != 0 |
  (s_next + MOD - c_freed) % MOD <= CAP;

liveness "a whole slot is delivered once faults stop" !calm | delivered;
