-- Backend link protocol: one FPGA transmitter, one storage controller

const
  SEQ_MOD: 8;
  SEQ_HALF: 4;
  UNITS: 10;
  BUFFER: 2;
  WINDOW: 3;
  CHANNEL: 4;

  -- false gives the first plan, where the controller takes its base from TRAIN_BASE
  USE_RESUME: true;

  -- lane tests the FPGA may start in one run
  LANE_TESTS: 2;
  -- false lets the FPGA's control-word path run during a lane test, so a
  -- PRBS word can pass for a control word
  GATE_RECEIVE: true;

type
  Seq: 0..SEQ_MOD-1;
  UnitId: 0..UNITS-1;
  UnitCount: 0..UNITS;
  ReplayCount: 0..WINDOW;
  BufferCount: 0..BUFFER;
  WordCount: 0..CHANNEL;

  TestCount: 0..LANE_TESTS;

  WordKind: enum { UNIT, TRAIN_BASE, ACK, CREDIT, NAK, TRAIN_RESUME,
                   LANE_TEST, PRBS, TRAINING };

  Word: record
    kind: WordKind;
    seq: Seq;
    unit: UnitId;
  end;

  Channel: record
    count: WordCount;
    word: array [0..CHANNEL-1] of Word;
  end;

  LinkState: enum { LINK_UP, LINK_LOST, LINK_TRAINING,
                    TEST_WAITING, TEST_COUNTING, TEST_ENDING };
  ControllerState: enum { CTRL_RUNNING, CTRL_DOWN, CTRL_WAIT_BASE, CTRL_TEST };

var
  -- FPGA transmitter
  link: LinkState;
  next_unit: UnitCount;
  replay: array [0..WINDOW-1] of UnitId;
  replay_count: ReplayCount;
  oldest: Seq;
  send_pos: ReplayCount;
  limit: Seq;
  awaiting_credit: boolean;
  gated: boolean;
  tests_left: TestCount;

  -- controller
  ctrl: ControllerState;
  resume: Seq;
  rx_next: Seq;
  nak_sent: boolean;
  buffer: array [0..BUFFER-1] of UnitId;
  buffer_count: BufferCount;
  delivered: UnitCount;

  -- wires
  to_ctrl: Channel;
  to_fpga: Channel;

  -- no further faults once set
  calm: boolean;

-- sequence arithmetic

function seq_add(a: Seq; n: 0..SEQ_MOD): Seq;
begin
  return (a + n) % SEQ_MOD;
end;

function seq_diff(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function seq_before(a: Seq; b: Seq): boolean;
begin
  return seq_diff(b, a) >= 1 & seq_diff(b, a) < SEQ_HALF;
end;

-- channels

procedure push(var c: Channel; kind: WordKind; seq: Seq);
begin
  assert c.count < CHANNEL "channel overflow";
  c.word[c.count].kind := kind;
  c.word[c.count].seq := seq;
  undefine c.word[c.count].unit;
  c.count := c.count + 1;
end;

procedure pop(var c: Channel);
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < c.count then
      c.word[i] := c.word[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.word[c.count];
end;

-- A controller whose clock has stopped takes nothing off the lanes.
procedure send_to_ctrl(kind: WordKind; seq: Seq; unit: UnitId);
begin
  if ctrl != CTRL_DOWN then
    push(to_ctrl, kind, seq);
    if kind = UNIT then
      to_ctrl.word[to_ctrl.count - 1].unit := unit;
    end;
  end;
end;

procedure flush(var c: Channel);
begin
  c.count := 0;
  undefine c.word;
end;

-- FPGA procedures

procedure free_replay(n: ReplayCount);
begin
  assert n <= replay_count "acknowledged a unit never sent";
  for i: 0..WINDOW-1 do
    if i + n < replay_count then
      replay[i] := replay[i + n];
    end;
  end;
  for i: 0..WINDOW-1 do
    if i >= replay_count - n then
      undefine replay[i];
    end;
  end;
  replay_count := replay_count - n;
  oldest := seq_add(oldest, n);
  if link = LINK_UP then
    if send_pos >= n then
      send_pos := send_pos - n;
    else
      send_pos := 0;
    end;
  end;
end;

procedure take_ack(value: Seq);
begin
  assert seq_diff(value, oldest) <= replay_count "ACK beyond the units sent";
  free_replay(seq_diff(value, oldest));
end;

procedure enter_up(credit: Seq);
begin
  link := LINK_UP;
  limit := credit;
  send_pos := 0;
  undefine awaiting_credit;
end;

-- controller procedures

-- Units held but not yet delivered are dropped, the FPGA resends them from
-- the kept number.
procedure drop_buffer();
begin
  undefine buffer;
  buffer_count := 0;
  rx_next := resume;
  nak_sent := false;
end;

procedure answer_train_base(base: Seq);
begin
  if USE_RESUME then
    assert seq_diff(resume, base) <= WINDOW & !seq_before(resume, base)
      "TRAIN_BASE ahead of the controller";
    rx_next := resume;
    push(to_fpga, TRAIN_RESUME, resume);
  else
    resume := base;
    rx_next := base;
  end;
  push(to_fpga, CREDIT, seq_add(resume, BUFFER));
  nak_sent := false;
  ctrl := CTRL_RUNNING;
end;

startstate "reset"
begin
  link := LINK_UP;
  next_unit := 0;
  undefine replay;
  replay_count := 0;
  oldest := 0;
  send_pos := 0;
  limit := BUFFER;
  undefine awaiting_credit;
  gated := false;
  tests_left := LANE_TESTS;

  ctrl := CTRL_RUNNING;
  resume := 0;
  rx_next := 0;
  nak_sent := false;
  undefine buffer;
  buffer_count := 0;
  delivered := 0;

  flush(to_ctrl);
  flush(to_fpga);
  calm := false;
end;

-- FPGA rules

rule "fpga send unit"
  link = LINK_UP
  & to_ctrl.count < CHANNEL
  & seq_before(seq_add(oldest, send_pos), limit)
  & (send_pos < replay_count
     | (replay_count < WINDOW & next_unit < UNITS))
==>
begin
  if send_pos = replay_count then
    replay[replay_count] := next_unit;
    replay_count := replay_count + 1;
    next_unit := next_unit + 1;
  end;
  send_to_ctrl(UNIT, seq_add(oldest, send_pos), replay[send_pos]);
  send_pos := send_pos + 1;
end;

-- The timer may expire while an ACK is still on its way, so it is allowed
-- at any time while units are out.
rule "fpga replay timeout"
  link = LINK_UP & send_pos > 0
==>
begin
  send_pos := 0;
end;

rule "fpga declares link lost"
  ctrl = CTRL_DOWN & link != LINK_LOST
==>
begin
  link := LINK_LOST;
  undefine send_pos;
  undefine limit;
  undefine awaiting_credit;
  gated := false;
end;

rule "fpga starts training"
  link = LINK_LOST & ctrl != CTRL_DOWN
==>
begin
  send_to_ctrl(TRAIN_BASE, oldest, 0);
  link := LINK_TRAINING;
  awaiting_credit := false;
end;

-- This timer is longer than a training round trip, so it only fires once
-- both directions have gone quiet.
rule "fpga training timeout"
  link = LINK_TRAINING
  & to_ctrl.count = 0 & to_fpga.count = 0
==>
begin
  send_to_ctrl(TRAIN_BASE, oldest, 0);
  awaiting_credit := false;
end;

-- lane test, FPGA side

-- The queues stop and the replay list is kept, as for a lost link. The
-- receive paths are gated from the first LANE_TEST.
rule "fpga starts lane test"
  link = LINK_UP & tests_left > 0 & to_ctrl.count < CHANNEL
==>
begin
  tests_left := tests_left - 1;
  link := TEST_WAITING;
  undefine send_pos;
  undefine limit;
  gated := GATE_RECEIVE;
  send_to_ctrl(LANE_TEST, 0, 0);
end;

-- repeated every 256 words until the checkers lock
rule "fpga repeats LANE_TEST"
  link = TEST_WAITING & to_ctrl.count = 0
==>
begin
  send_to_ctrl(LANE_TEST, 0, 0);
end;

rule "fpga sends PRBS"
  link = TEST_COUNTING & to_ctrl.count = 0
==>
begin
  send_to_ctrl(PRBS, 0, 0);
end;

-- Management ends the test, or the lock timeout abandons it. The receive
-- side then waits for training words to realign.
rule "fpga ends lane test"
  (link = TEST_WAITING | link = TEST_COUNTING) & to_ctrl.count < CHANNEL
==>
begin
  send_to_ctrl(TRAINING, 0, 0);
  link := TEST_ENDING;
end;

rule "fpga repeats training words"
  link = TEST_ENDING & to_ctrl.count = 0
==>
begin
  send_to_ctrl(TRAINING, 0, 0);
end;

-- Without the gate a held link's training logic sees the controller's
-- PRBS words, and one whose bits happen to form a good TRAIN_RESUME with an
-- in-window value frees the units below it.
ruleset v: Seq do
  rule "PRBS word taken as TRAIN_RESUME"
    !GATE_RECEIVE & to_fpga.count > 0 & to_fpga.word[0].kind = PRBS
    & (link = TEST_WAITING | link = TEST_COUNTING)
    & seq_diff(v, oldest) <= replay_count
  ==>
  begin
    pop(to_fpga);
    take_ack(v);
  end;
end;

rule "fpga receives word"
  to_fpga.count > 0
==>
var
  word: Word;
begin
  word := to_fpga.word[0];
  pop(to_fpga);

  if link = TEST_WAITING | link = TEST_COUNTING | link = TEST_ENDING then
    -- only lock and realignment see the lanes, every other word is dropped
    if link = TEST_WAITING & word.kind = PRBS then
      link := TEST_COUNTING;
      send_to_ctrl(PRBS, 0, 0);
    elsif link = TEST_ENDING & word.kind = TRAINING then
      gated := false;
      link := LINK_LOST;
    end;
  elsif word.kind = PRBS then
    error "PRBS word reached the control path";
  elsif word.kind = TRAINING then
    if link = LINK_UP then
      error "training word on a link that is up";
    end;
  else
  switch link
  case LINK_UP:
    switch word.kind
    case ACK:
      take_ack(word.seq);
    case CREDIT:
      if seq_before(word.seq, limit) then
        error "credit limit moved back";
      end;
      limit := word.seq;
    case NAK:
      assert seq_diff(word.seq, oldest) <= replay_count "NAK beyond the units sent";
      send_pos := seq_diff(word.seq, oldest);
    else
      error "unexpected word on a link that is up";
    end;

  case LINK_TRAINING:
    switch word.kind
    case ACK:
      -- refresh from a controller that already answered a lost TRAIN_RESUME
      take_ack(word.seq);
    case TRAIN_RESUME:
      if !USE_RESUME | awaiting_credit then
        error "unexpected TRAIN_RESUME";
      end;
      take_ack(word.seq);
      awaiting_credit := true;
    case CREDIT:
      if !USE_RESUME | awaiting_credit then
        enter_up(word.seq);
      end;
      -- a CREDIT whose TRAIN_RESUME was lost is dropped, the timeout repeats training
    else
      error "unexpected word while training";
    end;

  else
    error "word received while the link is lost";
  end;
  end;
end;

-- controller rules

-- The clock stops, so every word in flight either way is lost.
rule "controller reboots"
  !calm & ctrl != CTRL_DOWN
==>
begin
  ctrl := CTRL_DOWN;
  flush(to_ctrl);
  flush(to_fpga);
  undefine buffer;
  buffer_count := 0;
  undefine rx_next;
  undefine nak_sent;
  if !USE_RESUME then
    undefine resume;
  end;
end;

-- Its clock stays stopped until the FPGA has seen it stop.
rule "controller restarts"
  ctrl = CTRL_DOWN & link = LINK_LOST
==>
begin
  ctrl := CTRL_WAIT_BASE;
end;

rule "controller receives word"
  to_ctrl.count > 0 & ctrl != CTRL_DOWN
==>
var
  word: Word;
begin
  word := to_ctrl.word[0];
  pop(to_ctrl);

  switch word.kind
  case TRAIN_BASE:
    -- a controller in a lane test looks for training words only
    if ctrl = CTRL_TEST then
      return;
    end;
    if ctrl = CTRL_RUNNING
       & (buffer_count != 0 | rx_next != resume) then
      error "TRAIN_BASE after units were taken";
    end;
    answer_train_base(word.seq);

  case LANE_TEST:
    if ctrl = CTRL_RUNNING then
      ctrl := CTRL_TEST;
      drop_buffer();
    elsif ctrl != CTRL_TEST then
      error "LANE_TEST at a controller that is not running";
    end;

  case PRBS:
    if ctrl != CTRL_TEST then
      error "PRBS word at a controller that is not in a lane test";
    end;

  -- the end of a lane test, or a retraining FPGA
  case TRAINING:
    if ctrl = CTRL_RUNNING | ctrl = CTRL_TEST then
      ctrl := CTRL_WAIT_BASE;
      drop_buffer();
    end;

  case UNIT:
    if ctrl = CTRL_TEST then
      -- nothing is delivered during a lane test
    elsif ctrl != CTRL_RUNNING then
      error "unit before training completed";
    elsif word.seq = rx_next then
      if buffer_count >= BUFFER | seq_diff(word.seq, resume) >= BUFFER then
        error "credit exceeded";
      end;
      buffer[buffer_count] := word.unit;
      buffer_count := buffer_count + 1;
      rx_next := seq_add(rx_next, 1);
      nak_sent := false;
    elsif seq_before(rx_next, word.seq) then
      if seq_diff(word.seq, resume) >= BUFFER then
        error "credit exceeded";
      end;
      if !nak_sent & to_fpga.count < CHANNEL then
        push(to_fpga, NAK, rx_next);
        nak_sent := true;
      end;
    end;
    -- an older seq is a replayed unit already held, dropped

  else
    error "unexpected word at the controller";
  end;
end;

rule "controller takes unit from buffer"
  ctrl = CTRL_RUNNING & buffer_count > 0 & to_fpga.count + 2 <= CHANNEL
==>
begin
  if buffer[0] < delivered then
    error "unit delivered twice";
  end;
  if buffer[0] > delivered then
    error "unit lost";
  end;
  delivered := delivered + 1;
  resume := seq_add(resume, 1);

  for i: 0..BUFFER-2 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];

  push(to_fpga, ACK, resume);
  push(to_fpga, CREDIT, seq_add(resume, BUFFER));
end;

rule "controller refreshes ACK and CREDIT"
  ctrl = CTRL_RUNNING & to_ctrl.count = 0 & to_fpga.count = 0
==>
begin
  push(to_fpga, ACK, resume);
  push(to_fpga, CREDIT, seq_add(resume, BUFFER));
end;

rule "controller sends PRBS"
  ctrl = CTRL_TEST & to_fpga.count = 0
==>
begin
  push(to_fpga, PRBS, 0);
end;

-- until it has answered a TRAIN_BASE
rule "controller sends training words"
  ctrl = CTRL_WAIT_BASE & to_fpga.count = 0
==>
begin
  push(to_fpga, TRAINING, 0);
end;

-- faults

rule "unit frame fails CRC"
  !calm & to_ctrl.count > 0 & to_ctrl.word[0].kind = UNIT
==>
begin
  pop(to_ctrl);
end;

rule "control word to controller lost"
  !calm & to_ctrl.count > 0 & to_ctrl.word[0].kind != UNIT
==>
begin
  pop(to_ctrl);
end;

rule "control word to FPGA lost"
  !calm & to_fpga.count > 0
==>
begin
  pop(to_fpga);
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

-- properties

invariant "replay list matches sequence numbers"
  link = LINK_LOST | (next_unit - replay_count) % SEQ_MOD = oldest;

invariant "nothing delivered before it was sent"
  delivered <= next_unit;

-- Checked from every state once faults have stopped, so a reboot cannot be
-- the thing that clears a stuck transfer.
liveness "every unit delivered and acknowledged"
  !calm | (delivered = UNITS & next_unit = UNITS & replay_count = 0
           & link = LINK_UP);
