-- Context pipeline, cycle by cycle, with its result history and management edits

const
  STAGES: 10;
  HISTORY_DEPTH: 3;
  SLOTS: 6;
  PSN_MOD: 4;
  PSN_HALF: 2;
  QPS: 2;

  -- half 0 ways 0 and 1, half 1 ways 0 and 1, stash
  LOCATIONS: 5;

type
  Qpn: 0..QPS-1;
  Psn: 0..PSN_MOD-1;
  Location: 0..LOCATIONS-1;
  Stage: 0..STAGES-1;
  SlotCount: 0..SLOTS;
  HistoryIndex: 1..HISTORY_DEPTH;

  Entry: record
    valid: boolean;
    qpn: Qpn;
    psn: Psn;
    nak_sent: boolean;
    control: 0..1;
  end;

  Table: array [Location] of Entry;

  OpKind: enum { OP_NONE, OP_REQUEST, OP_WRITE, OP_MASKED_WRITE,
                 OP_INVALIDATE, OP_MOVE, OP_READ };

  Outcome: enum { ACCEPT, NAK_SEQ, SILENT, DUPLICATE, UNKNOWN_QP,
                  EDIT_DONE, EDIT_REFUSED };

  Op: record
    kind: OpKind;
    qpn: Qpn;
    psn: Psn;
    location: Location;
    destination: Location;

    -- RAM read at the edge ending cycle 0
    snapshot: Table;

    -- select at the edge ending cycle 5
    outcome: Outcome;
    seen: Entry;
    writes: boolean;
    write_qpn: Qpn;
    write_location: Location;
    write_entry: Entry;
    moves: boolean;

    -- what the one-at-a-time model gave at issue
    expect_outcome: Outcome;
    expect_seen: Entry;
  end;

  HistoryEntry: record
    present: boolean;
    qpn: Qpn;
    location: Location;
    entry: Entry;
  end;

var
  ram: Table;
  pipe: array [Stage] of Op;
  history: array [HistoryIndex] of HistoryEntry;
  -- phase of the current cycle in the issue slot, 2 in an operation's cycle -1
  phase: 0..2;
  issued: SlotCount;

  -- one operation at a time, applied at issue
  shadow: Table;

-- entries

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.qpn = b.qpn & a.psn = b.psn & a.nak_sent = b.nak_sent
         & a.control = b.control;
end;

procedure set_empty(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure set_new(var e: Entry; qpn: Qpn);
begin
  e.valid := true;
  e.qpn := qpn;
  e.psn := 0;
  e.nak_sent := false;
  e.control := 0;
end;

function ram_of(l: Location): 0..2;
begin
  return l / 2;
end;

function find(t: Table; qpn: Qpn): 0..LOCATIONS;
begin
  for l: Location do
    if t[l].valid & t[l].qpn = qpn then
      return l;
    end;
  end;
  return LOCATIONS;
end;

function psn_distance(psn: Psn; expected: Psn): Psn;
begin
  return (psn + PSN_MOD - expected) % PSN_MOD;
end;

-- PSN rules shared by the pipeline and the one-at-a-time model
function request_outcome(e: Entry; psn: Psn): Outcome;
var
  distance: Psn;
begin
  if !e.valid then
    return UNKNOWN_QP;
  end;
  distance := psn_distance(psn, e.psn);
  if distance = 0 then
    return ACCEPT;
  elsif distance < PSN_HALF then
    if e.nak_sent then
      return SILENT;
    end;
    return NAK_SEQ;
  end;
  return DUPLICATE;
end;

procedure apply_request(var e: Entry; outcome: Outcome);
begin
  if outcome = ACCEPT then
    e.psn := (e.psn + 1) % PSN_MOD;
    e.nak_sent := false;
  elsif outcome = NAK_SEQ then
    e.nak_sent := true;
  end;
end;

function changes_entry(outcome: Outcome): boolean;
begin
  return outcome = ACCEPT | outcome = NAK_SEQ;
end;

-- one-at-a-time model

procedure run_shadow(var op: Op);
var
  l: 0..LOCATIONS;
  e: Entry;
begin
  switch op.kind
  case OP_REQUEST:
    l := find(shadow, op.qpn);
    if l = LOCATIONS then
      set_empty(e);
    else
      e := shadow[l];
    end;
    op.expect_seen := e;
    op.expect_outcome := request_outcome(e, op.psn);
    if l != LOCATIONS then
      apply_request(shadow[l], op.expect_outcome);
    end;

  case OP_WRITE:
    op.expect_seen := shadow[op.location];
    op.expect_outcome := EDIT_DONE;
    set_new(shadow[op.location], op.qpn);

  case OP_MASKED_WRITE:
    op.expect_seen := shadow[op.location];
    op.expect_outcome := EDIT_DONE;
    shadow[op.location].control := 1;

  case OP_INVALIDATE:
    op.expect_seen := shadow[op.location];
    op.expect_outcome := EDIT_DONE;
    set_empty(shadow[op.location]);

  case OP_MOVE:
    op.expect_seen := shadow[op.location];
    op.expect_outcome := EDIT_DONE;
    shadow[op.destination] := shadow[op.location];
    set_empty(shadow[op.location]);

  case OP_READ:
    op.expect_seen := shadow[op.location];
    op.expect_outcome := EDIT_DONE;
  end;
end;

-- select

-- The newest result that wrote a location wins over the RAM word.
function view(op: Op; l: Location): Entry;
var
  e: Entry;
begin
  e := op.snapshot[l];
  for i := HISTORY_DEPTH to 1 by -1 do
    if history[i].present & history[i].location = l then
      e := history[i].entry;
    end;
  end;
  return e;
end;

procedure plan_write(var op: Op; qpn: Qpn; l: Location; e: Entry);
begin
  op.writes := true;
  op.write_qpn := qpn;
  op.write_location := l;
  op.write_entry := e;
end;

procedure decide(var op: Op);
var
  hit: 0..LOCATIONS;
  newest: 0..HISTORY_DEPTH;
  e: Entry;
  d: Entry;
begin
  op.writes := false;
  op.moves := false;

  switch op.kind
  case OP_REQUEST:
    newest := 0;
    for i := HISTORY_DEPTH to 1 by -1 do
      if history[i].present & history[i].qpn = op.qpn then
        newest := i;
      end;
    end;
    if newest != 0 then
      e := history[newest].entry;
      hit := history[newest].location;
    else
      hit := LOCATIONS;
      for l: Location do
        if op.snapshot[l].valid & op.snapshot[l].qpn = op.qpn then
          if hit != LOCATIONS then
            error "two RAM copies of one QPN";
          end;
          hit := l;
        end;
      end;
      if hit = LOCATIONS then
        set_empty(e);
      else
        e := op.snapshot[hit];
      end;
    end;
    op.seen := e;
    op.outcome := request_outcome(e, op.psn);
    if changes_entry(op.outcome) then
      apply_request(e, op.outcome);
      plan_write(op, op.qpn, hit, e);
    end;

  case OP_WRITE:
    e := view(op, op.location);
    op.seen := e;
    if e.valid then
      op.outcome := EDIT_REFUSED;
    else
      op.outcome := EDIT_DONE;
      set_new(e, op.qpn);
      plan_write(op, op.qpn, op.location, e);
    end;

  case OP_MASKED_WRITE:
    e := view(op, op.location);
    op.seen := e;
    if !e.valid then
      op.outcome := EDIT_REFUSED;
    else
      op.outcome := EDIT_DONE;
      e.control := 1;
      plan_write(op, e.qpn, op.location, e);
    end;

  case OP_INVALIDATE:
    e := view(op, op.location);
    op.seen := e;
    if !e.valid then
      op.outcome := EDIT_REFUSED;
    else
      op.outcome := EDIT_DONE;
      set_empty(d);
      plan_write(op, e.qpn, op.location, d);
    end;

  case OP_MOVE:
    e := view(op, op.location);
    d := view(op, op.destination);
    op.seen := e;
    if !e.valid | d.valid then
      op.outcome := EDIT_REFUSED;
    else
      op.outcome := EDIT_DONE;
      op.moves := true;
      plan_write(op, e.qpn, op.destination, e);
    end;

  case OP_READ:
    op.seen := view(op, op.location);
    op.outcome := EDIT_DONE;
  end;

  if op.outcome != op.expect_outcome then
    error "outcome differs from the one-at-a-time model";
  end;
  if !same_entry(op.seen, op.expect_seen) then
    error "entry seen differs from the one-at-a-time model";
  end;

  undefine op.snapshot;
  undefine op.seen;
  undefine op.outcome;
  undefine op.expect_outcome;
  undefine op.expect_seen;
end;

-- pipeline

function management_busy(): boolean;
begin
  for s: Stage do
    if pipe[s].kind != OP_NONE & pipe[s].kind != OP_REQUEST then
      return true;
    end;
  end;
  return false;
end;

procedure clear_op(var op: Op);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure push_history(op: Op);
var
  older: array [HistoryIndex] of HistoryEntry;
begin
  older := history;
  for i: HistoryIndex do
    if i > 1 then
      history[i] := older[i - 1];
    end;
  end;
  undefine history[1];
  history[1].present := false;
  if op.kind != OP_NONE & op.writes then
    history[1].present := true;
    history[1].qpn := op.write_qpn;
    history[1].location := op.write_location;
    history[1].entry := op.write_entry;
  end;
end;

procedure write_ram(op: Op);
begin
  if op.kind != OP_NONE & op.writes then
    ram[op.write_location] := op.write_entry;
    -- the move's source sits in another RAM, written at the same edge
    if op.moves then
      set_empty(ram[op.location]);
    end;
  end;
end;

procedure shift();
begin
  for s := STAGES - 1 to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  clear_op(pipe[0]);
end;

-- Edge ending cycles 0, 3, 6 and 9: RAM read of stage 0 and write of stage
-- 9. The read comes first, because the RAM gives old data to a read at the
-- edge of a write.
rule "edge ending phase 0"
  phase = 0
==>
begin
  if pipe[0].kind != OP_NONE then
    pipe[0].snapshot := ram;
  end;
  write_ram(pipe[9]);
  shift();
  phase := 1;
end;

-- Edge ending cycles 1, 4 and 7: result of stage 7 into the history
rule "edge ending phase 1"
  phase = 1
==>
begin
  push_history(pipe[7]);
  shift();
  phase := 2;
end;

-- Edge ending cycles 2, 5 and 8 (and -1 of the operation issued): select of
-- stage 5
procedure issue_edge(var next: Op);
begin
  if pipe[5].kind != OP_NONE then
    decide(pipe[5]);
  end;
  shift();
  if next.kind != OP_NONE then
    run_shadow(next);
  end;
  pipe[0] := next;
  phase := 0;
end;

procedure issue(var op: Op);
begin
  issue_edge(op);
  issued := issued + 1;
end;

ruleset q: Qpn; delta: 0..2 do
  rule "issue request"
    phase = 2 & issued < SLOTS
    & (find(shadow, q) != LOCATIONS | delta = 1)
  ==>
  var
    op: Op;
    l: 0..LOCATIONS;
  begin
    clear_op(op);
    op.kind := OP_REQUEST;
    op.qpn := q;
    l := find(shadow, q);
    if l = LOCATIONS then
      op.psn := 0;
    else
      -- delta 0 is a duplicate, 1 the expected PSN, 2 one ahead
      op.psn := (shadow[l].psn + PSN_MOD + delta - 1) % PSN_MOD;
    end;
    issue(op);
  end;
end;

ruleset q: Qpn; l: Location do
  rule "issue management write"
    phase = 2 & issued < SLOTS & !management_busy()
    & find(shadow, q) = LOCATIONS & !shadow[l].valid
  ==>
  var
    op: Op;
  begin
    clear_op(op);
    op.kind := OP_WRITE;
    op.qpn := q;
    op.location := l;
    issue(op);
  end;
end;

ruleset l: Location do
  rule "issue masked write"
    phase = 2 & issued < SLOTS & !management_busy() & shadow[l].valid
  ==>
  var
    op: Op;
  begin
    clear_op(op);
    op.kind := OP_MASKED_WRITE;
    op.location := l;
    issue(op);
  end;

  rule "issue invalidate"
    phase = 2 & issued < SLOTS & !management_busy() & shadow[l].valid
  ==>
  var
    op: Op;
  begin
    clear_op(op);
    op.kind := OP_INVALIDATE;
    op.location := l;
    issue(op);
  end;

  rule "issue management read"
    phase = 2 & issued < SLOTS & !management_busy() & shadow[l].valid
  ==>
  var
    op: Op;
  begin
    clear_op(op);
    op.kind := OP_READ;
    op.location := l;
    issue(op);
  end;
end;

ruleset l: Location; m: Location do
  rule "issue move"
    phase = 2 & issued < SLOTS & !management_busy()
    & ram_of(l) != ram_of(m) & shadow[l].valid & !shadow[m].valid
  ==>
  var
    op: Op;
  begin
    clear_op(op);
    op.kind := OP_MOVE;
    op.location := l;
    op.destination := m;
    issue(op);
  end;
end;

rule "issue nothing"
  phase = 2
==>
var
  op: Op;
begin
  clear_op(op);
  issue_edge(op);
  if issued < SLOTS then
    issued := issued + 1;
  end;
end;

-- Both QPs hash to the one bucket of each half. The runs start with both in
-- the bucket of half 0, or with QP 0 alone, and the moves reach the rest.
ruleset second: boolean do
  startstate "table loaded"
  begin
    for l: Location do
      set_empty(ram[l]);
    end;
    set_new(ram[0], 0);
    if second then
      set_new(ram[1], 1);
    end;
    shadow := ram;
    for s: Stage do
      clear_op(pipe[s]);
    end;
    for i: HistoryIndex do
      undefine history[i];
      history[i].present := false;
    end;
    phase := 2;
    issued := 0;
  end;
end;

invariant "at most one valid copy of a QPN"
  forall q: Qpn do
    forall l: Location do
      forall m: Location do
        l < m & ram[l].valid & ram[m].valid -> ram[l].qpn != q | ram[m].qpn != q
      end
    end
  end;

invariant "table equals the one-at-a-time model when idle"
  (exists s: Stage do pipe[s].kind != OP_NONE end)
  | (forall l: Location do same_entry(ram[l], shadow[l]) end);
