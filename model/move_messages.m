-- Group move messages

-- Model size
const
  BANKS: 2;
  SLOTS_PER_BANK: 2;
  ENTRIES: 2;
  ROWS: 2;
  VALUES: 2;
  REQUESTS: 4;

-- Rules under test
-- Each switch selects the rule that the design uses (true) or a rule of an
-- earlier draft (false). The checker finds a counterexample for every false one.
const
  DIRTY_AT_READ: true;
  CANCEL_WAITS: true;
  TABLE_HOLD: true;
  START_RECHECK: true;
  UNMAP_DRAIN: true;
  MAP_CHECK: true;
  SLOT_WRITE_CHECK: true;

type
  bank_t: scalarset(BANKS);
  index_t: scalarset(SLOTS_PER_BANK);
  entry_t: scalarset(ENTRIES);
  row_t: 0..ROWS-1;
  value_t: 0..VALUES-1;

  slot_state_t: enum { Free, Reserved, Mapped, Target };

  directory_entry_t: record
    valid: boolean;
    bank: bank_t;
    index: index_t;
  end;

  op_phase_t: enum { OpNone, OpWaiting, OpAnswered };
  op_kind_t: enum { OpRead, OpWrite };
  owner_t: enum { OwnControl, OwnCopy };

  -- table operation of one partition, from request to answer
  table_op_t: record
    phase: op_phase_t;
    kind: op_kind_t;
    owner: owner_t;
    index: index_t;
    row: row_t;
    value: value_t;
    by_entry: boolean;
    entry: entry_t;
  end;

  request_kind_t: enum { RowByEntry, RowBySlot, DirMap, DirUnmap, SlotReserve, SlotFree };

  request_t: record
    kind: request_kind_t;
    entry: entry_t;
    bank: bank_t;
    index: index_t;
    row: row_t;
    value: value_t;
  end;

  config_state_t: enum { CfgIdle, CfgHold, CfgSend, CfgTable, CfgDrain };

  move_state_t: enum { MoveIdle, MoveCopy, MoveCancel, MoveDrain };
  copy_phase_t: enum { CopyNone, CopyRead, CopyHeld, CopyWrite };

  decision_t: record
    valid: boolean;
    entry: entry_t;
    source_bank: bank_t;
    source_index: index_t;
    bank: bank_t;
    index: index_t;
  end;

  move_t: record
    state: move_state_t;
    entry: entry_t;
    source_bank: bank_t;
    source_index: index_t;
    target_bank: bank_t;
    target_index: index_t;
    dirty: array [row_t] of boolean;
    copy: copy_phase_t;
    copy_row: row_t;
    held_value: value_t;
  end;

  key_state_t: enum { KeyNone, KeyAllocated, KeyQueued, KeyRead };

  key_t: record
    state: key_state_t;
    entry: entry_t;
    row: row_t;
    bank: bank_t;
    index: index_t;
    allowed: array [value_t] of boolean;
    before_flip: boolean;
    before_unmap: boolean;
  end;

var
  directory: array [entry_t] of directory_entry_t;
  slot_state: array [bank_t] of array [index_t] of slot_state_t;
  memory: array [bank_t] of array [index_t] of array [row_t] of value_t;

  -- Checker state
  -- logical holds the row that the last completed control write gave each
  -- entry, and key.allowed the rows that a key may return: the row at its
  -- directory read and every row written to it before its SRAM read.
  logical: array [entry_t] of array [row_t] of value_t;

  table_op: array [bank_t] of table_op_t;

  requests_left: 0..REQUESTS;
  request: request_t;
  config_state: config_state_t;
  config_bank: bank_t;
  config_index: index_t;
  drain_bank: bank_t;
  drain_index: index_t;

  decision: decision_t;
  move: move_t;
  key: key_t;

-- Shared functions
function names(e: entry_t; b: bank_t; i: index_t): boolean;
begin
  return directory[e].valid & directory[e].bank = b & directory[e].index = i;
end;

function moving(e: entry_t): boolean;
begin
  return move.state = MoveCopy & move.entry = e;
end;

function no_dirty(): boolean;
begin
  return forall r: row_t do !move.dirty[r] end;
end;

function table_free(b: bank_t): boolean;
begin
  return table_op[b].phase = OpNone;
end;

procedure clear_op(b: bank_t);
begin
  undefine table_op[b];
  table_op[b].phase := OpNone;
end;

procedure send(kind: op_kind_t; owner: owner_t; b: bank_t; i: index_t; r: row_t; v: value_t);
begin
  assert table_free(b) "table port busy";
  table_op[b].phase := OpWaiting;
  table_op[b].kind := kind;
  table_op[b].owner := owner;
  table_op[b].index := i;
  table_op[b].row := r;
  table_op[b].by_entry := false;
  if kind = OpWrite then
    table_op[b].value := v;
  end;
end;

procedure clear_move();
begin
  undefine move;
  move.state := MoveIdle;
  for r: row_t do
    move.dirty[r] := false;
  end;
  move.copy := CopyNone;
end;

procedure clear_key();
begin
  undefine key;
  key.state := KeyNone;
  key.before_flip := false;
  key.before_unmap := false;
end;

procedure free_slot(b: bank_t; i: index_t);
begin
  -- Forget the contents of a free slot
  slot_state[b][i] := Free;
  for r: row_t do
    memory[b][i][r] := 0;
  end;
end;

-- Complete a request at once, so the host can raise the next one
procedure finish_request(failed: boolean);
begin
  config_state := CfgIdle;
  undefine request;
  undefine config_bank;
  undefine config_index;
end;

procedure cancel_move();
begin
  if CANCEL_WAITS then
    move.state := MoveCancel;
    for r: row_t do
      move.dirty[r] := false;
    end;
    if move.copy = CopyHeld then
      move.copy := CopyNone;
      undefine move.copy_row;
      undefine move.held_value;
    end;
  else
    free_slot(move.target_bank, move.target_index);
    clear_move();
  end;
end;

-- Reset state with both groups in one bank
ruleset b0: bank_t do
  startstate "two groups in one bank"
  begin
    for e: entry_t do
      directory[e].valid := false;
      undefine directory[e].bank;
      undefine directory[e].index;
    end;
    for b: bank_t do
      for i: index_t do
        free_slot(b, i);
      end;
      clear_op(b);
    end;

    -- Map every entry to a slot of bank b0
    for e: entry_t do
      for i: index_t do
        if !directory[e].valid & slot_state[b0][i] = Free then
          directory[e].valid := true;
          directory[e].bank := b0;
          directory[e].index := i;
          slot_state[b0][i] := Mapped;
        end;
      end;
      for r: row_t do
        logical[e][r] := 0;
      end;
    end;

    requests_left := REQUESTS;
    undefine request;
    config_state := CfgIdle;
    undefine config_bank;
    undefine config_index;
    undefine drain_bank;
    undefine drain_index;
    undefine decision;
    decision.valid := false;
    clear_move();
    clear_key();
  end;
end;

-- Configuration unit
procedure write_directory(e: entry_t; map: boolean; b: bank_t; i: index_t);
var
  unmaps: boolean;
  old_bank: bank_t;
  old_index: index_t;
begin
  if map then
    unmaps := directory[e].valid & !names(e, b, i);
  else
    unmaps := directory[e].valid;
  end;
  if unmaps then
    old_bank := directory[e].bank;
    old_index := directory[e].index;
  end;

  -- Cancel an unflipped move of this entry
  if moving(e) then
    cancel_move();
  end;

  -- Write the entry
  if map then
    if !names(e, b, i) then
      directory[e].valid := true;
      directory[e].bank := b;
      directory[e].index := i;
      slot_state[b][i] := Mapped;
      for r: row_t do
        logical[e][r] := memory[b][i][r];
      end;
    end;
  else
    undefine directory[e];
    directory[e].valid := false;
    for r: row_t do
      logical[e][r] := 0;
    end;
  end;

  -- Release the old slot
  if unmaps then
    if UNMAP_DRAIN then
      drain_bank := old_bank;
      drain_index := old_index;
      if key.state != KeyNone then
        key.before_unmap := true;
      end;
      config_state := CfgDrain;
    else
      slot_state[old_bank][old_index] := Reserved;
      finish_request(false);
    end;
  else
    finish_request(false);
  end;
end;

procedure start_request();
var
  e: entry_t;
  b: bank_t;
  i: index_t;
begin
  switch request.kind
  case RowByEntry:
    e := request.entry;
    if !directory[e].valid then
      finish_request(true);
    elsif TABLE_HOLD then
      config_state := CfgHold;
    else
      -- Translate at once and send later
      config_bank := directory[e].bank;
      config_index := directory[e].index;
      if moving(e) then
        move.dirty[request.row] := true;
      end;
      config_state := CfgSend;
    end;

  case RowBySlot:
    b := request.bank;
    i := request.index;
    if slot_state[b][i] != Reserved & (SLOT_WRITE_CHECK | slot_state[b][i] != Mapped) then
      finish_request(true);
    else
      config_bank := b;
      config_index := i;
      config_state := CfgSend;
    end;

  case DirMap:
    e := request.entry;
    b := request.bank;
    i := request.index;
    if !MAP_CHECK | slot_state[b][i] = Reserved | names(e, b, i) then
      write_directory(e, true, b, i);
    else
      finish_request(true);
    end;

  case DirUnmap:
    e := request.entry;
    if directory[e].valid then
      write_directory(e, false, directory[e].bank, directory[e].index);
    else
      finish_request(false);
    end;

  case SlotReserve:
    b := request.bank;
    i := request.index;
    if slot_state[b][i] = Free then
      slot_state[b][i] := Reserved;
      finish_request(false);
    else
      finish_request(true);
    end;

  case SlotFree:
    b := request.bank;
    i := request.index;
    if slot_state[b][i] = Reserved then
      free_slot(b, i);
      finish_request(false);
    else
      finish_request(true);
    end;
  end;
end;

-- Host requests
procedure raise_request(kind: request_kind_t);
begin
  requests_left := requests_left - 1;
  undefine request;
  request.kind := kind;
end;

ruleset e: entry_t; r: row_t do
  rule "host writes row by entry"
    config_state = CfgIdle & requests_left > 0
  ==>
  begin
    raise_request(RowByEntry);
    request.entry := e;
    request.row := r;
    request.value := (logical[e][r] + 1) % VALUES;
    start_request();
  end;
end;

ruleset b: bank_t; i: index_t; r: row_t do
  rule "host writes row by slot"
    config_state = CfgIdle & requests_left > 0
  ==>
  begin
    raise_request(RowBySlot);
    request.bank := b;
    request.index := i;
    request.row := r;
    request.value := (memory[b][i][r] + 1) % VALUES;
    start_request();
  end;
end;

ruleset e: entry_t; b: bank_t; i: index_t do
  rule "host maps entry"
    config_state = CfgIdle & requests_left > 0
  ==>
  begin
    raise_request(DirMap);
    request.entry := e;
    request.bank := b;
    request.index := i;
    start_request();
  end;
end;

ruleset e: entry_t do
  rule "host unmaps entry"
    config_state = CfgIdle & requests_left > 0
  ==>
  begin
    raise_request(DirUnmap);
    request.entry := e;
    start_request();
  end;
end;

ruleset b: bank_t; i: index_t do
  rule "host reserves slot"
    config_state = CfgIdle & requests_left > 0
  ==>
  begin
    raise_request(SlotReserve);
    request.bank := b;
    request.index := i;
    start_request();
  end;

  rule "host frees slot"
    config_state = CfgIdle & requests_left > 0
  ==>
  begin
    raise_request(SlotFree);
    request.bank := b;
    request.index := i;
    start_request();
  end;
end;

rule "config translates and sends under hold"
  config_state = CfgHold & table_free(directory[request.entry].bank)
==>
var e: entry_t;
begin
  e := request.entry;
  assert directory[e].valid "entry lost under hold";
  if moving(e) then
    move.dirty[request.row] := true;
  end;
  send(OpWrite, OwnControl, directory[e].bank, directory[e].index, request.row, request.value);
  table_op[directory[e].bank].by_entry := true;
  table_op[directory[e].bank].entry := e;
  config_state := CfgTable;
end;

rule "config sends row"
  config_state = CfgSend & table_free(config_bank)
==>
begin
  send(OpWrite, OwnControl, config_bank, config_index, request.row, request.value);
  if request.kind = RowByEntry then
    table_op[config_bank].by_entry := true;
    table_op[config_bank].entry := request.entry;
  end;
  config_state := CfgTable;
end;

ruleset b: bank_t do
  rule "config takes table done"
    table_op[b].phase = OpAnswered & table_op[b].owner = OwnControl
  ==>
  begin
    if config_state != CfgTable then
      error "table done while config does not wait";
    end;
    clear_op(b);
    finish_request(false);
  end;
end;

rule "config ends drain"
  config_state = CfgDrain & !key.before_unmap
==>
begin
  assert slot_state[drain_bank][drain_index] = Mapped "drained slot changed";
  slot_state[drain_bank][drain_index] := Reserved;
  undefine drain_bank;
  undefine drain_index;
  finish_request(false);
end;

-- Rebalancer decision
-- With the recheck at start, a waiting decision adds no behaviour, because any
-- pair that passes the recheck could have been registered just before. The
-- decision register is therefore used only by the draft rule without recheck.
function move_allowed(e: entry_t; b: bank_t; i: index_t): boolean;
begin
  return directory[e].valid & slot_state[b][i] = Free & directory[e].bank != b;
end;

ruleset e: entry_t; b: bank_t; i: index_t do
  rule "rebalancer registers decision"
    !START_RECHECK & !decision.valid & move_allowed(e, b, i)
  ==>
  begin
    decision.valid := true;
    decision.entry := e;
    decision.source_bank := directory[e].bank;
    decision.source_index := directory[e].index;
    decision.bank := b;
    decision.index := i;
  end;

  rule "rebalancer starts move"
    move.state = MoveIdle & config_state != CfgHold
    & (START_RECHECK -> move_allowed(e, b, i))
    & (!START_RECHECK -> (decision.valid & decision.entry = e
                         & decision.bank = b & decision.index = i))
  ==>
  begin
    slot_state[b][i] := Target;
    move.state := MoveCopy;
    move.entry := e;
    if START_RECHECK then
      move.source_bank := directory[e].bank;
      move.source_index := directory[e].index;
    else
      move.source_bank := decision.source_bank;
      move.source_index := decision.source_index;
    end;
    undefine decision;
    decision.valid := false;
    move.target_bank := b;
    move.target_index := i;
    for r: row_t do
      move.dirty[r] := true;
    end;
  end;
end;

-- Copy engine
ruleset r: row_t do
  rule "copy engine reads row"
    move.state = MoveCopy & config_state != CfgHold & move.dirty[r]
    & move.copy = CopyNone & table_free(move.source_bank)
  ==>
  begin
    send(OpRead, OwnCopy, move.source_bank, move.source_index, r, 0);
    move.copy := CopyRead;
    move.copy_row := r;
    if DIRTY_AT_READ then
      move.dirty[r] := false;
    end;
  end;
end;

rule "copy engine writes held row"
  move.state = MoveCopy & config_state != CfgHold & move.copy = CopyHeld
  & table_free(move.target_bank)
==>
begin
  send(OpWrite, OwnCopy, move.target_bank, move.target_index, move.copy_row, move.held_value);
  move.copy := CopyWrite;
  undefine move.held_value;
end;

ruleset b: bank_t do
  rule "copy engine takes answer"
    table_op[b].phase = OpAnswered & table_op[b].owner = OwnCopy
  ==>
  begin
    if table_op[b].kind = OpRead then
      if move.copy != CopyRead then
        error "copy data that the engine did not ask for";
      end;
      switch move.state
      case MoveCopy:
        move.copy := CopyHeld;
        move.held_value := table_op[b].value;
      case MoveCancel:
        move.copy := CopyNone;
        undefine move.copy_row;
      else
        error "copy data in a move state that does not expect it";
      end;
    else
      if move.copy != CopyWrite then
        error "copy done that the engine did not ask for";
      end;
      switch move.state
      case MoveCopy:
        if !DIRTY_AT_READ then
          move.dirty[move.copy_row] := false;
        end;
        move.copy := CopyNone;
        undefine move.copy_row;
      case MoveCancel:
        move.copy := CopyNone;
        undefine move.copy_row;
      else
        error "copy done in a move state that does not expect it";
      end;
    end;
    clear_op(b);
  end;
end;

rule "rebalancer flips"
  move.state = MoveCopy & config_state != CfgHold & no_dirty() & move.copy = CopyNone
==>
var e: entry_t;
begin
  e := move.entry;
  for r: row_t do
    assert memory[move.target_bank][move.target_index][r] = logical[e][r]
      "target differs from the group at the flip";
  end;
  directory[e].bank := move.target_bank;
  directory[e].index := move.target_index;
  slot_state[move.target_bank][move.target_index] := Mapped;
  if key.state != KeyNone then
    key.before_flip := true;
  end;
  move.state := MoveDrain;
end;

rule "rebalancer frees old slot"
  move.state = MoveDrain & !key.before_flip
==>
begin
  assert slot_state[move.source_bank][move.source_index] = Mapped "old slot changed while draining";
  free_slot(move.source_bank, move.source_index);
  clear_move();
end;

rule "rebalancer ends cancel"
  move.state = MoveCancel & move.copy = CopyNone
==>
begin
  free_slot(move.target_bank, move.target_index);
  clear_move();
end;

-- Bank arbiters
ruleset b: bank_t do
  rule "arbiter serves table operation"
    table_op[b].phase = OpWaiting
  ==>
  var i: index_t; r: row_t;
  begin
    i := table_op[b].index;
    r := table_op[b].row;
    if table_op[b].kind = OpRead then
      table_op[b].value := memory[b][i][r];
    else
      memory[b][i][r] := table_op[b].value;
      if table_op[b].by_entry then
        logical[table_op[b].entry][r] := table_op[b].value;
        if key.state = KeyQueued & key.entry = table_op[b].entry & key.row = r then
          key.allowed[table_op[b].value] := true;
        end;
      end;
    end;
    table_op[b].phase := OpAnswered;
  end;

  rule "arbiter serves lookup"
    key.state = KeyQueued & key.bank = b
  ==>
  begin
    assert key.allowed[memory[b][key.index][key.row]] "lookup returned a row that no write gave";
    key.state := KeyRead;
  end;
end;

-- Lookup
ruleset e: entry_t; r: row_t do
  rule "key allocated"
    key.state = KeyNone
  ==>
  begin
    key.state := KeyAllocated;
    key.entry := e;
    key.row := r;
  end;
end;

rule "key reads directory"
  key.state = KeyAllocated
==>
var e: entry_t;
begin
  e := key.entry;
  if directory[e].valid then
    key.bank := directory[e].bank;
    key.index := directory[e].index;
    for v: value_t do
      key.allowed[v] := false;
    end;
    key.allowed[logical[e][key.row]] := true;
    key.state := KeyQueued;
  else
    key.state := KeyRead;
  end;
end;

rule "key retires"
  key.state = KeyRead
==>
begin
  clear_key();
end;

-- Ownership
invariant "one valid entry a slot"
  forall b: bank_t do forall i: index_t do
    forall e: entry_t do forall f: entry_t do
      (e != f & names(e, b, i)) -> !names(f, b, i)
    end end
  end end;

invariant "copy source is the slot of the moving entry"
  move.state = MoveCopy -> names(move.entry, move.source_bank, move.source_index);

invariant "valid entry names a mapped slot"
  forall e: entry_t do
    directory[e].valid -> slot_state[directory[e].bank][directory[e].index] = Mapped
  end;

invariant "target slot belongs to the move"
  forall b: bank_t do forall i: index_t do
    slot_state[b][i] = Target ->
      ((move.state = MoveCopy | move.state = MoveCancel)
       & move.target_bank = b & move.target_index = i)
  end end;

invariant "no key reads a free or reserved slot"
  forall b: bank_t do forall i: index_t do
    (slot_state[b][i] = Free | slot_state[b][i] = Reserved)
    -> !(key.state = KeyQueued & key.bank = b & key.index = i)
  end end;

invariant "no table write to a free slot"
  forall b: bank_t do
    (table_op[b].phase = OpWaiting & table_op[b].kind = OpWrite)
    -> slot_state[b][table_op[b].index] != Free
  end;

invariant "mapped slot is named or draining"
  forall b: bank_t do forall i: index_t do
    slot_state[b][i] = Mapped ->
      ((exists e: entry_t do names(e, b, i) end)
       | (move.state = MoveDrain & move.source_bank = b & move.source_index = i)
       | (config_state = CfgDrain & drain_bank = b & drain_index = i))
  end end;

-- Progress
liveness "move ends"
  move.state = MoveIdle;

liveness "request completes"
  config_state = CfgIdle;

-- Reached cases
cover "move flips"
  move.state = MoveDrain;

cover "move cancelled with a copy in flight"
  move.state = MoveCancel & move.copy != CopyNone;

cover "row written again while its copy is held"
  move.state = MoveCopy & move.copy = CopyHeld & move.dirty[move.copy_row];

cover "key older than a flip still in flight"
  key.state = KeyQueued & key.before_flip;

cover "unmap waits for an older key"
  config_state = CfgDrain & key.before_unmap;

cover "lookup may see old or new row"
  key.state = KeyQueued & (forall v: value_t do key.allowed[v] end);
