-- Messages of one book: two redundant connections, the sequencer's verdicts and park records for
-- one instrument, the descriptor stream and the host's driver. Update k carries identifiers 2k-1
-- and 2k, so a snapshot can fall inside an update. The sequencer acts atomically here, and the
-- host may see OP_STATUS done before older descriptors reach it. A partner's copy is a duplicate
-- only when the parked update sits at its home row, which the model leaves open, so a copy may
-- also park beside it.

const
  -- Seeded faults for make model-faults: 1 descriptors keep order only within a tid, 2 the
  -- host applies ranges made before its snapshot, 3 a snapshot leaves waiting records without
  -- a deadline, 4 records are dropped without a descriptor
  FAULT: 0;
  UPDATES: 4;
  ID_MAX: 2 * UPDATES;
  PARK_RECORDS: 3;
  PARK_SNAPSHOT_LIMIT: 2;
  QUEUE_DEPTH: 5;
  QUEUE_ROOM: PARK_RECORDS + 1;  -- worst case of one step: a descriptor and an event per record
  LOSSES: 2;
  REMOVALS: 1;

type
  Conn: 0..1;
  Update: 1..UPDATES;
  NextUpdate: 1..UPDATES + 1;
  Ident: 0..ID_MAX;
  Verdict: 0..9;
  RecordIndex: 0..PARK_RECORDS - 1;
  RecordCount: 0..PARK_RECORDS;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;

  InstrumentState: enum { FREE, UNSYNCED, ARMED, SYNCED };
  DescriptorType: enum { MESSAGE, RELEASE, DROP, RESYNC };
  Operation: enum { OP_NONE, OP_INSERT, OP_REMOVE, OP_ARM, OP_SNAPSHOT };
  HostState: enum { HOST_FREE, HOST_INSERTING, HOST_UNSYNCED, HOST_ARMING, HOST_ARMED,
                    HOST_SNAPSHOT, HOST_SYNCED };

  ParkRecord: record
    conn: Conn;
    update: Update;
    deadline: boolean;        -- false while the instrument waits for its snapshot
  end;

  Descriptor: record
    kind: DescriptorType;
    verdict: Verdict;         -- MESSAGE only
    conn: Conn;
    update: Update;
    tid: Conn;
    first: Ident;             -- apply, apply trimmed and release
    last_applied: Ident;      -- the instrument's L after the event
    early: boolean;           -- checking only: made before the latest snapshot operation ran
  end;

var
  next_update: array [Conn] of NextUpdate;
  losses: 0..LOSSES;

  -- sequencer and table
  state: InstrumentState;
  last_applied: Ident;
  park: array [RecordIndex] of ParkRecord;
  park_count: RecordCount;

  -- descriptors on their way to the host
  queue: array [QueueIndex] of Descriptor;
  queue_count: QueueCount;

  -- host operation registers
  operation: Operation;
  operation_ran: boolean;
  operation_id: Ident;

  -- host driver
  host: HostState;
  host_applied: Ident;
  host_parked: array [Conn] of array [Update] of boolean;
  removals: 0..REMOVALS;

function first_id(k: Update): Ident;
begin
  return 2 * k - 1;
end;

function last_id(k: Update): Ident;
begin
  return 2 * k;
end;

function delivered(): Ident;
var highest: 0..UPDATES;
begin
  highest := 0;
  for c: Conn do
    if next_update[c] - 1 > highest then
      highest := next_update[c] - 1;
    endif;
  endfor;
  return 2 * highest;
end;

-- descriptor queue

procedure emit_on(tid: Conn; kind: DescriptorType; verdict: Verdict; conn: Conn; k: Update;
                  first: Ident);
begin
  assert queue_count < QUEUE_DEPTH "descriptor queue overflow";
  queue[queue_count].tid := tid;
  queue[queue_count].kind := kind;
  queue[queue_count].verdict := verdict;
  queue[queue_count].conn := conn;
  queue[queue_count].update := k;
  queue[queue_count].first := first;
  queue[queue_count].last_applied := last_applied;
  queue[queue_count].early := false;
  queue_count := queue_count + 1;
end;

procedure emit(kind: DescriptorType; verdict: Verdict; conn: Conn; k: Update; first: Ident);
begin
  emit_on(conn, kind, verdict, conn, k, first);
end;

procedure pop_descriptor(index: QueueIndex);
begin
  for i: QueueIndex do
    if i >= index & i < queue_count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- park buffer

procedure remove_record(index: RecordIndex);
begin
  for i: RecordIndex do
    if i >= index & i < park_count - 1 then
      park[i] := park[i + 1];
    endif;
  endfor;
  park_count := park_count - 1;
  undefine park[park_count];
end;

procedure add_record(conn: Conn; k: Update; deadline: boolean);
begin
  park[park_count].conn := conn;
  park[park_count].update := k;
  park[park_count].deadline := deadline;
  park_count := park_count + 1;
end;

function partner_parked(k: Update): boolean;
begin
  return exists i: RecordIndex do i < park_count & park[i].update = k endexists;
end;

-- A parked update is found only at its home row
function duplicate(k: Update; home: boolean): boolean;
begin
  return home & partner_parked(k);
end;

procedure drop_all();
begin
  while park_count > 0 do
    if FAULT != 4 then
      emit(DROP, 0, park[0].conn, park[0].update, 0);
    endif;
    remove_record(0);
  endwhile;
end;

-- Walk the records in arrival order until a walk changes nothing
procedure process_parked();
var changed: boolean;
var i: 0..PARK_RECORDS;
var k: Update;
var first: Ident;
begin
  changed := true;
  while changed do
    changed := false;
    i := 0;
    while i < park_count do
      k := park[i].update;
      if last_id(k) <= last_applied then
        emit(DROP, 0, park[i].conn, k, 0);
        remove_record(i);
        changed := true;
      elsif first_id(k) <= last_applied + 1 then
        first := last_applied + 1;
        last_applied := last_id(k);
        emit(RELEASE, 0, park[i].conn, k, first);
        remove_record(i);
        changed := true;
      else
        i := i + 1;
      endif;
    endwhile;
  endwhile;
end;

procedure resync_instrument();
begin
  state := UNSYNCED;
  drop_all();
end;

-- verdict of one message
procedure sequence_message(conn: Conn; k: Update; home: boolean);
var u_first: Ident;
var u_last: Ident;
var first: Ident;
begin
  u_first := first_id(k);
  u_last := last_id(k);
  switch state
  case FREE:
    emit(MESSAGE, 6, conn, k, 0);
  case UNSYNCED:
    emit(MESSAGE, 9, conn, k, 0);
  case ARMED:
    if duplicate(k, home) then
      emit(MESSAGE, 8, conn, k, 0);
    elsif park_count < PARK_SNAPSHOT_LIMIT & park_count < PARK_RECORDS then
      add_record(conn, k, false);
      emit(MESSAGE, 3, conn, k, 0);
    else
      state := UNSYNCED;
      emit(MESSAGE, 4, conn, k, 0);
      drop_all();
    endif;
  case SYNCED:
    if u_last <= last_applied then
      emit(MESSAGE, 2, conn, k, 0);
    elsif u_first <= last_applied + 1 then
      first := last_applied + 1;
      last_applied := u_last;
      if u_first = first then
        emit(MESSAGE, 0, conn, k, first);
      else
        emit(MESSAGE, 1, conn, k, first);
      endif;
      process_parked();
    elsif duplicate(k, home) then
      emit(MESSAGE, 8, conn, k, 0);
    elsif park_count < PARK_RECORDS then
      add_record(conn, k, true);
      emit(MESSAGE, 3, conn, k, 0);
    else
      state := UNSYNCED;
      emit(MESSAGE, 4, conn, k, 0);
      drop_all();
    endif;
  endswitch;
end;

-- the connections

ruleset c: Conn do

  rule "deliver"
    next_update[c] <= UPDATES & queue_count + QUEUE_ROOM <= QUEUE_DEPTH
  ==>
  begin
    sequence_message(c, next_update[c], true);
    next_update[c] := next_update[c] + 1;
  end;

  rule "deliver a copy whose partner is away from its home row"
    next_update[c] <= UPDATES & queue_count + QUEUE_ROOM <= QUEUE_DEPTH
    & partner_parked(next_update[c])
  ==>
  begin
    sequence_message(c, next_update[c], false);
    next_update[c] := next_update[c] + 1;
  end;

  rule "lose"
    next_update[c] <= UPDATES & losses < LOSSES
  ==>
  begin
    next_update[c] := next_update[c] + 1;
    losses := losses + 1;
  end;

endruleset;

-- park timeout of the oldest record with a deadline

rule "park timeout"
  (exists i: RecordIndex do i < park_count & park[i].deadline endexists)
  & queue_count + QUEUE_ROOM <= QUEUE_DEPTH
==>
var found: boolean;
begin
  found := false;
  for i: RecordIndex do
    if !found & i < park_count then
      if park[i].deadline then
        -- a timeout's resync goes out on tid 2 x book, book 0 here
        emit_on(0, RESYNC, 0, park[i].conn, park[i].update, 0);
        found := true;
      endif;
    endif;
  endfor;
  resync_instrument();
end;

-- host operations run by the sequencer

rule "run operation"
  operation != OP_NONE & !operation_ran & queue_count + QUEUE_ROOM <= QUEUE_DEPTH
==>
begin
  switch operation
  case OP_INSERT:
    if state = FREE then
      state := UNSYNCED;
      last_applied := 0;
    endif;
  case OP_REMOVE:
    if state != FREE then
      drop_all();
      state := FREE;
    endif;
  case OP_ARM:
    if state != FREE then
      state := ARMED;
    endif;
  case OP_SNAPSHOT:
    if state != FREE then
      state := SYNCED;
      last_applied := operation_id;
      for i: QueueIndex do
        if i < queue_count then
          queue[i].early := true;
        endif;
      endfor;
      process_parked();
      for i: RecordIndex do
        if i < park_count & FAULT != 3 then
          park[i].deadline := true;
        endif;
      endfor;
    endif;
  endswitch;
  operation_ran := true;
end;

-- host driver

rule "host inserts"
  host = HOST_FREE & operation = OP_NONE
==>
begin
  operation := OP_INSERT;
  host := HOST_INSERTING;
end;

rule "host arms"
  host = HOST_UNSYNCED & operation = OP_NONE
==>
begin
  operation := OP_ARM;
  host := HOST_ARMING;
end;

-- The snapshot is fetched after ARM is seen done, so it holds at least every update that the
-- connections have delivered by then
ruleset s: Ident do
  rule "host writes snapshot"
    host = HOST_ARMED & operation = OP_NONE & s >= delivered()
  ==>
  begin
    operation := OP_SNAPSHOT;
    operation_id := s;
    host_applied := s;
    host := HOST_SNAPSHOT;
  end;
endruleset;

rule "host removes"
  removals < REMOVALS & operation = OP_NONE & host != HOST_FREE & host != HOST_INSERTING
==>
begin
  operation := OP_REMOVE;
  removals := removals + 1;
  host := HOST_FREE;
end;

rule "host reads OP_STATUS done"
  operation != OP_NONE & operation_ran
==>
begin
  switch operation
  case OP_INSERT:
    if host = HOST_INSERTING then
      host := HOST_UNSYNCED;
    endif;
  case OP_ARM:
    if host = HOST_ARMING then
      host := HOST_ARMED;
    endif;
  case OP_SNAPSHOT:
    if host = HOST_SNAPSHOT then
      host := HOST_SYNCED;
    endif;
  case OP_REMOVE:
  endswitch;
  operation := OP_NONE;
  operation_ran := false;
  undefine operation_id;
end;

-- Descriptor beats leave the egress in the order that the sequencer made them, whatever their
-- tid. With fault 1 they keep order only within a tid, as data beats do.
ruleset index: QueueIndex do
rule "host reads descriptor"
  index < queue_count
  & (index = 0
     | (FAULT = 1 & !(exists j: QueueIndex do j < index & queue[j].tid = queue[index].tid endexists)))
==>
var d: Descriptor;
var synced: boolean;
var early: boolean;
var is_apply: boolean;
begin
  d := queue[index];
  pop_descriptor(index);
  synced := host = HOST_SNAPSHOT | host = HOST_SYNCED;
  early := d.early | (operation = OP_SNAPSHOT & !operation_ran);
  is_apply := (d.kind = MESSAGE & (d.verdict = 0 | d.verdict = 1)) | d.kind = RELEASE;

  -- park bookkeeping
  if d.kind = MESSAGE & d.verdict = 3 then
    assert !host_parked[d.conn][d.update] "update parked twice";
    host_parked[d.conn][d.update] := true;
  endif;
  if d.kind = RELEASE | d.kind = DROP then
    assert host_parked[d.conn][d.update] "release or drop of an update that is not parked";
    host_parked[d.conn][d.update] := false;
  endif;

  -- applied ranges
  if is_apply & synced then
    if last_id(d.update) <= host_applied & FAULT != 2 then
      assert early "range applied twice";
    else
      assert !early "range from before the snapshot reaches past it";
      assert d.first = host_applied + 1 "applied range does not continue the book";
      assert d.first >= first_id(d.update) & d.first <= last_id(d.update) "first outside the update";
      host_applied := last_id(d.update);
    endif;
  endif;
  if d.kind = MESSAGE & d.verdict = 2 & synced & !early then
    assert last_id(d.update) <= host_applied "stale verdict on an update that the host lacks";
  endif;
  if synced & !early & d.kind != RESYNC & !(d.kind = MESSAGE & (d.verdict = 4 | d.verdict = 6)) then
    assert d.last_applied = host_applied "host and sequencer disagree on L";
  endif;

  -- resync
  if (d.kind = MESSAGE & d.verdict = 4) | d.kind = RESYNC then
    if host != HOST_FREE & host != HOST_INSERTING then
      host := HOST_UNSYNCED;
    endif;
  endif;
end;
endruleset;

rule "quiescent"
  next_update[0] > UPDATES & next_update[1] > UPDATES & queue_count = 0 & park_count = 0
  & operation = OP_NONE & host = HOST_SYNCED
==>
begin
end;

startstate "idle"
begin
  for c: Conn do
    next_update[c] := 1;
    for k: Update do
      host_parked[c][k] := false;
    endfor;
  endfor;
  losses := 0;
  state := FREE;
  last_applied := 0;
  park_count := 0;
  undefine park;
  queue_count := 0;
  undefine queue;
  operation := OP_NONE;
  operation_ran := false;
  undefine operation_id;
  host := HOST_FREE;
  host_applied := 0;
  removals := 0;
end;

-- invariants

invariant "host and table agree on parked updates"
  queue_count = 0 ->
    forall c: Conn do forall k: Update do
      host_parked[c][k] = (exists i: RecordIndex do
                             i < park_count & park[i].conn = c & park[i].update = k endexists)
    endforall endforall;

invariant "host and table agree on L when idle"
  (queue_count = 0 & operation = OP_NONE & host = HOST_SYNCED) ->
    (state = SYNCED & last_applied = host_applied);

invariant "records wait only with a deadline unless armed"
  forall i: RecordIndex do
    i < park_count -> (park[i].deadline | state = ARMED)
  endforall;

liveness "the book settles"
  next_update[0] > UPDATES & next_update[1] > UPDATES & queue_count = 0 & park_count = 0
  & operation = OP_NONE & host = HOST_SYNCED;
