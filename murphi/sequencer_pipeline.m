-- The update sequencer's three-stage read-modify-write pipeline, cycle by cycle, on single-port
-- tag and state macros with one cycle of read latency. Every operation is also applied at
-- acceptance to a reference copy of the tables, and the pipeline's result must match it. Names 1
-- and 2 share bucket 0, and name 3 sits in bucket 1 but hashes onto name 1's slot.

const
  -- Seeded faults for make model-faults: 1 forward from stage 3 when the name matches rather
  -- than the slot, 2 no stall when stage 1 reads the bank that stage 3 writes, 3 a move starts
  -- without waiting for the operations ahead of it to leave
  FAULT: 0;
  MAX_OPERATIONS: 5;
  SLOTS: 4;
  L_MAX: 2;

type
  Name: 0..3;                 -- 0 is no name
  Slot: 0..SLOTS - 1;
  Bank: 0..1;
  Row: 0..1;
  Bucket: 0..1;
  Displacement: 0..3;
  HashFunction: 0..1;
  Ident: 0..L_MAX;
  Target: 0..2;               -- new displacement entries that a move of bucket 0 may take
  Result: 0..9;

  InstrumentState: enum { FREE, UNSYNCED, ARMED, SYNCED };
  OperationKind: enum { MESSAGE, INSERT, REMOVE, ARM, SNAPSHOT, MOVE };
  MovePhase: enum { MOVE_IDLE, MOVE_READ, MOVE_WRITE0, MOVE_WRITE1 };

  Entry: record
    d: Displacement;
    f: HashFunction;
  end;

  StateWord: record
    state: InstrumentState;
    last_applied: Ident;
    parked: boolean;          -- the instrument holds park records
    bucket: Bucket;
  end;

  Operation: record
    kind: OperationKind;
    name: Name;
    argument: Ident;          -- u of a message, S of a snapshot, target of a move
  end;

  Stage: record
    valid: boolean;
    operation: Operation;
    expected: Result;         -- the reference's result
    slot: Slot;
    tag: Name;
    word: StateWord;
  end;

  MoveWord: record
    tag: Name;
    word: StateWord;
  end;

var
  -- tables
  displacement: array [Bucket] of Entry;
  tag_memory: array [Slot] of Name;
  state_memory: array [Slot] of StateWord;
  tag_read: array [Bank] of Name;
  state_read: array [Bank] of StateWord;

  -- pipeline
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;
  move_phase: MovePhase;
  move_buffer: array [Slot] of MoveWord;

  -- reference
  reference_displacement: array [Bucket] of Entry;
  reference_tag: array [Slot] of Name;
  reference_state: array [Slot] of StateWord;
  accepted: 0..MAX_OPERATIONS;

-- hashes

function h1(name: Name): Bucket;
begin
  if name = 3 then return 1; else return 0; endif;
end;

function h2(f: HashFunction; name: Name): Slot;
begin
  if f = 0 then
    switch name case 1: return 0; case 2: return 1; else return 0; endswitch;
  else
    switch name case 1: return 0; case 2: return 2; else return 3; endswitch;
  endif;
end;

function slot_with(e: Entry; name: Name): Slot;
begin
  return h2(e.f, name) ^ e.d;
end;

function target_entry(t: Target): Entry;
var e: Entry;
begin
  switch t
  case 0: e.d := 1; e.f := 0;
  case 1: e.d := 2; e.f := 1;
  else    e.d := 3; e.f := 0;
  endswitch;
  return e;
end;

function bank_of(s: Slot): Bank;
begin
  return s / 2;
end;

function row_of(s: Slot): Row;
begin
  return s % 2;
end;

function free_word(): StateWord;
var w: StateWord;
begin
  w.state := FREE;
  w.last_applied := 0;
  w.parked := false;
  w.bucket := 0;
  return w;
end;

-- One operation on one slot's words, shared by the reference and stage 3. Returns the verdict
-- of a message or the result of a host operation, and updates the words in place.
procedure decide(op: Operation; slot: Slot; var tag: Name; var word: StateWord; var result: Result);
var found: boolean;
begin
  found := tag = op.name & word.state != FREE;
  switch op.kind
  case MESSAGE:
    if !found then
      result := 6;
    elsif word.state = UNSYNCED then
      result := 9;
    elsif word.state = SYNCED & op.argument <= word.last_applied then
      result := 2;
    elsif word.state = SYNCED & op.argument = word.last_applied + 1 then
      result := 0;
      word.last_applied := op.argument;
      word.parked := false;
    elsif !word.parked then
      result := 3;
      word.parked := true;
    else
      result := 4;
      word.state := UNSYNCED;
      word.parked := false;
    endif;
  case INSERT:
    if word.state != FREE then
      result := 2;
    else
      result := 0;
      tag := op.name;
      word.state := UNSYNCED;
      word.last_applied := 0;
      word.parked := false;
      word.bucket := h1(op.name);
    endif;
  case REMOVE:
    if !found then
      result := 1;
    else
      result := 0;
      tag := 0;
      word := free_word();
    endif;
  case ARM:
    if !found then
      result := 1;
    else
      result := 0;
      word.state := ARMED;
    endif;
  case SNAPSHOT:
    if !found then
      result := 1;
    else
      result := 0;
      word.state := SYNCED;
      word.last_applied := op.argument;
      word.parked := false;
    endif;
  else
    error "a move does not run through decide";
  endswitch;
end;

-- A move of bucket 0 on a copy of every slot. Returns its result and the new words.
procedure decide_move(target: Target; var words: array [Slot] of MoveWord; var result: Result);
var entry: Entry;
var moved: array [Slot] of MoveWord;
var taken: array [Slot] of boolean;
var new_slot: Slot;
var outside: boolean;
var held: boolean;
begin
  entry := target_entry(target);
  held := false;
  outside := false;
  for s: Slot do
    taken[s] := false;
    moved[s].tag := 0;
    moved[s].word := free_word();
  endfor;
  for s: Slot do
    if words[s].word.state != FREE & words[s].word.bucket = 0 then
      if words[s].word.parked then
        held := true;
      endif;
      new_slot := slot_with(entry, words[s].tag);
      taken[new_slot] := true;
      moved[new_slot] := words[s];
    endif;
  endfor;
  for s: Slot do
    if taken[s] & words[s].word.state != FREE & words[s].word.bucket != 0 then
      outside := true;
    endif;
  endfor;
  if held then
    result := 3;
  elsif outside then
    result := 2;
  else
    result := 0;
    for s: Slot do
      if taken[s] then
        words[s] := moved[s];
      elsif words[s].word.state != FREE & words[s].word.bucket = 0 then
        words[s].tag := 0;
        words[s].word := free_word();
      endif;
    endfor;
  endif;
end;

-- the reference, one operation at a time in acceptance order
procedure reference_apply(op: Operation; var result: Result);
var slot: Slot;
var words: array [Slot] of MoveWord;
begin
  if op.kind = MOVE then
    for s: Slot do
      words[s].tag := reference_tag[s];
      words[s].word := reference_state[s];
    endfor;
    decide_move(op.argument, words, result);
    for s: Slot do
      reference_tag[s] := words[s].tag;
      reference_state[s] := words[s].word;
    endfor;
    if result = 0 then
      reference_displacement[0] := target_entry(op.argument);
    endif;
  else
    slot := slot_with(reference_displacement[h1(op.name)], op.name);
    decide(op, slot, reference_tag[slot], reference_state[slot], result);
  endif;
end;

function writes(st: Stage): boolean;
begin
  return st.valid & st.operation.kind != MOVE;
end;

procedure clear_stage(var st: Stage);
begin
  st.valid := false;
  undefine st.operation;
  undefine st.expected;
  undefine st.slot;
  undefine st.tag;
  undefine st.word;
end;

-- one clock cycle; with offer the input operation is accepted into stage 1
procedure cycle(offer: boolean; op: Operation);
var next1: Stage;
var next2: Stage;
var next3: Stage;
var result: Result;
var write_tag: Name;
var write_word: StateWord;
var write_bank: Bank;
var write_valid: boolean;
var read_valid: boolean;
var read_slot: Slot;
var stall: boolean;
var forward: boolean;
var slot: Slot;
var move_done: boolean;
var words: array [Slot] of MoveWord;
begin
  clear_stage(next1);
  clear_stage(next2);
  clear_stage(next3);
  write_valid := false;
  read_valid := false;
  move_done := false;

  -- stage 3: verdict and write issue
  if writes(stage3) then
    write_tag := stage3.tag;
    write_word := stage3.word;
    decide(stage3.operation, stage3.slot, write_tag, write_word, result);
    assert result = stage3.expected "the pipeline's result differs from the reference";
    write_valid := true;
    write_bank := bank_of(stage3.slot);
  endif;

  -- stage 2: read data, forwarding, tag compare
  if stage2.valid then
    next3 := stage2;
    next3.tag := tag_read[bank_of(stage2.slot)];
    next3.word := state_read[bank_of(stage2.slot)];
    if FAULT = 1 then
      forward := writes(stage3) & stage3.operation.name = stage2.operation.name;
    else
      forward := writes(stage3) & stage3.slot = stage2.slot;
    endif;
    if forward then
      next3.tag := write_tag;
      next3.word := write_word;
    endif;
  endif;

  -- stage 1: hash and read issue, or a move's own steps
  stall := false;
  if stage1.valid & stage1.operation.kind = MOVE then
    stall := true;
    switch move_phase
    case MOVE_IDLE:
      if FAULT = 3 | (!stage2.valid & !stage3.valid) then
        move_phase := MOVE_READ;
      endif;
    case MOVE_READ:
      -- both rows of both banks, two cycles in the design, taken here at one edge
      if FAULT = 3 | !write_valid then
        for s: Slot do
          move_buffer[s].tag := tag_memory[s];
          move_buffer[s].word := state_memory[s];
        endfor;
        move_phase := MOVE_WRITE0;
      endif;
    case MOVE_WRITE0:
      words := move_buffer;
      decide_move(stage1.operation.argument, words, result);
      assert result = stage1.expected "the move's result differs from the reference";
      if result = 0 then
        move_buffer := words;
        for s: Slot do
          if row_of(s) = 0 then
            tag_memory[s] := words[s].tag;
            state_memory[s] := words[s].word;
          endif;
        endfor;
        move_phase := MOVE_WRITE1;
      else
        move_done := true;
      endif;
    case MOVE_WRITE1:
      for s: Slot do
        if row_of(s) = 1 then
          tag_memory[s] := move_buffer[s].tag;
          state_memory[s] := move_buffer[s].word;
        endif;
      endfor;
      displacement[0] := target_entry(stage1.operation.argument);
      move_done := true;
    endswitch;
  elsif stage1.valid then
    slot := slot_with(displacement[h1(stage1.operation.name)], stage1.operation.name);
    if FAULT != 2 & write_valid & write_bank = bank_of(slot) then
      stall := true;
    else
      assert !(write_valid & write_bank = bank_of(slot)) "a read and a write meet on one bank";
      read_valid := true;
      read_slot := slot;
      next2 := stage1;
      next2.slot := slot;
    endif;
  endif;

  -- the clock edge: macros, then stage registers
  if write_valid then
    tag_read[write_bank] := tag_memory[stage3.slot];
    state_read[write_bank] := state_memory[stage3.slot];
    tag_memory[stage3.slot] := write_tag;
    state_memory[stage3.slot] := write_word;
  endif;
  if read_valid then
    tag_read[bank_of(read_slot)] := tag_memory[read_slot];
    state_read[bank_of(read_slot)] := state_memory[read_slot];
  endif;

  if move_done then
    move_phase := MOVE_IDLE;
    undefine move_buffer;
    stall := false;
  endif;
  if stall then
    next1 := stage1;
  elsif offer then
    next1.valid := true;
    next1.operation := op;
    reference_apply(op, result);
    next1.expected := result;
    accepted := accepted + 1;
  endif;
  stage1 := next1;
  stage2 := next2;
  stage3 := next3;
end;

-- A stall holds stage 1, so an operation offered then is not taken: that cycle is an idle one
function can_accept(): boolean;
begin
  return accepted < MAX_OPERATIONS & (!stage1.valid | stage1.operation.kind != MOVE);
end;

rule "idle cycle"
  stage1.valid | stage2.valid | stage3.valid
==>
var none: Operation;
begin
  undefine none;
  cycle(false, none);
end;

ruleset kind: OperationKind; name: 1..3; argument: Ident do
  rule "offer"
    can_accept()
    & (kind != MESSAGE | argument >= 1)
    & ((kind != INSERT & kind != REMOVE & kind != ARM) | argument = 0)
    & (kind != SNAPSHOT | argument != 1)
    & (kind != MOVE | name = 1)
  ==>
  var op: Operation;
  begin
    op.kind := kind;
    op.name := name;
    op.argument := argument;
    cycle(true, op);
  end;
endruleset;

rule "done"
  accepted = MAX_OPERATIONS & !stage1.valid & !stage2.valid & !stage3.valid
==>
begin
end;

startstate "two names registered"
var w: StateWord;
begin
  displacement[0].d := 0;
  displacement[0].f := 0;
  displacement[1].d := 0;
  displacement[1].f := 0;
  for s: Slot do
    tag_memory[s] := 0;
    state_memory[s] := free_word();
  endfor;
  -- name 1 synchronized at L = 0 in slot 0, name 2 registered in slot 1
  w := free_word();
  w.state := SYNCED;
  tag_memory[0] := 1;
  state_memory[0] := w;
  w.state := UNSYNCED;
  tag_memory[1] := 2;
  state_memory[1] := w;
  for b: Bank do
    tag_read[b] := 0;
    state_read[b] := free_word();
  endfor;
  reference_displacement := displacement;
  reference_tag := tag_memory;
  reference_state := state_memory;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  move_phase := MOVE_IDLE;
  undefine move_buffer;
  accepted := 0;
end;

invariant "the tables equal the reference when the pipeline is empty"
  (!stage1.valid & !stage2.valid & !stage3.valid) ->
    (displacement = reference_displacement & tag_memory = reference_tag
     & state_memory = reference_state);
