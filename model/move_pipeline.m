-- Group move in the lookup pipeline

-- Model size
const
  BANKS: 2;
  SLOTS_PER_BANK: 2;
  ROWS: 2;
  VALUES: 2;
  ROB: 2;
  WAIT_BOUND: 2;
  STALL_LIMIT: WAIT_BOUND + 3;

-- Rules under test
-- Each switch selects the rule that the design uses (true) or a rule of an
-- earlier draft (false). The checker finds a counterexample for every false one.
const
  NOTE_CURRENT_POINTER: true;
  HOLD_SEEN_AT_ONCE: true;
  DIRTY_AT_READ: true;
  TABLE_PRIORITY: true;
  ROB_ROOM: true;

type
  bank_t: 0..BANKS-1;
  index_t: 0..SLOTS_PER_BANK-1;
  row_t: 0..ROWS-1;
  value_t: 0..VALUES-1;
  rob_t: 0..ROB-1;
  pointer_t: 0..2*ROB-1;
  wait_t: 0..WAIT_BOUND;
  stall_t: 0..STALL_LIMIT;

  slot_state_t: enum { Free, Mapped, Target };

  key_stage_t: enum { KeyNone, KeyDirectory, KeyQueue, KeyDone };

  -- one key, held in the reorder slot that it was given
  key_t: record
    stage: key_stage_t;
    row: row_t;
    bank: bank_t;
    index: index_t;
    allowed: array [value_t] of boolean;
  end;

  op_phase_t: enum { OpNone, OpWaiting, OpAnswered };
  op_kind_t: enum { OpRead, OpWrite };
  owner_t: enum { OwnControl, OwnCopy };

  table_op_t: record
    phase: op_phase_t;
    kind: op_kind_t;
    owner: owner_t;
    index: index_t;
    row: row_t;
    value: value_t;
    waited: wait_t;
  end;

  config_state_t: enum { CfgIdle, CfgHold, CfgTable };

  move_state_t: enum { MoveIdle, MoveCopy, MoveDrain };
  copy_phase_t: enum { CopyNone, CopyRead, CopyHeld, CopyWrite };

  move_t: record
    state: move_state_t;
    source_bank: bank_t;
    source_index: index_t;
    target_bank: bank_t;
    target_index: index_t;
    dirty: array [row_t] of boolean;
    copy: copy_phase_t;
    copy_row: row_t;
    held_value: value_t;
    drain_count: 0..ROB;
    stall: stall_t;
  end;

var
  -- directory of the one entry
  entry_bank: bank_t;
  entry_index: index_t;
  slot_state: array [bank_t] of array [index_t] of slot_state_t;
  memory: array [bank_t] of array [index_t] of array [row_t] of value_t;

  -- Checker state, as in the message model
  logical: array [row_t] of value_t;

  -- lookup pipeline and reorder buffer
  select_valid: boolean;
  select_row: row_t;
  key: array [rob_t] of key_t;
  alloc_pointer: pointer_t;
  alloc_pointer_late: pointer_t;
  retire_pointer: pointer_t;

  table_op: array [bank_t] of table_op_t;

  config_state: config_state_t;
  config_row: row_t;
  config_value: value_t;
  hold: boolean;
  hold_late: boolean;

  move: move_t;

-- Shared functions
function slot_of(p: pointer_t): rob_t;
begin
  return p % ROB;
end;

function in_flight(): 0..ROB;
begin
  return (alloc_pointer + 2*ROB - retire_pointer) % (2*ROB);
end;

-- Other traffic matters only to a bank with a key or a table operation waiting
function bank_wanted(b: bank_t): boolean;
begin
  return table_op[b].phase = OpWaiting
         | exists q: rob_t do key[q].stage = KeyQueue & key[q].bank = b end;
end;

function table_free(b: bank_t): boolean;
begin
  return table_op[b].phase = OpNone;
end;

function no_dirty(): boolean;
begin
  return forall r: row_t do !move.dirty[r] end;
end;

procedure clear_key(k: rob_t);
begin
  undefine key[k];
  key[k].stage := KeyNone;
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
  table_op[b].waited := 0;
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
  move.stall := 0;
end;

procedure free_slot(b: bank_t; i: index_t);
begin
  -- Forget the contents of a free slot
  slot_state[b][i] := Free;
  for r: row_t do
    memory[b][i][r] := 0;
  end;
end;

-- Reset state with the group in bank 0
ruleset i0: index_t do
  startstate "group in bank 0"
  begin
    for b: bank_t do
      for i: index_t do
        free_slot(b, i);
      end;
      clear_op(b);
    end;
    entry_bank := 0;
    entry_index := i0;
    slot_state[0][i0] := Mapped;
    for r: row_t do
      logical[r] := 0;
    end;
    select_valid := false;
    undefine select_row;
    for k: rob_t do
      clear_key(k);
    end;
    alloc_pointer := 0;
    alloc_pointer_late := 0;
    retire_pointer := 0;
    config_state := CfgIdle;
    undefine config_row;
    undefine config_value;
    hold := false;
    hold_late := false;
    clear_move();
  end;
end;

-- One core clock cycle
-- Every unit reads the registers as they were at the start of the cycle (the
-- old_ copies) and writes the next values.
-- Inputs: a key arriving for a row (arrival = ROWS means none), other lookups
-- taking bank 0 and bank 1, res_ready, a control write of a row (ROWS means
-- none), and a move decision towards the lowest free slot of the other bank.
-- An input is varied only in cycles where it can change the next state.
ruleset arrival: 0..ROWS; busy0: boolean; busy1: boolean; ready: boolean;
        control: 0..ROWS; start: boolean do
rule "cycle"
  (start -> move.state = MoveIdle)
  & (busy0 -> bank_wanted(0))
  & (busy1 -> bank_wanted(1))
  & (!ready -> key[slot_of(retire_pointer)].stage = KeyDone)
  & (control != ROWS -> config_state = CfgIdle)
==>
var
  old_entry_bank: bank_t;
  old_entry_index: index_t;
  old_logical: array [row_t] of value_t;
  old_key: array [rob_t] of key_t;
  old_op: array [bank_t] of table_op_t;
  old_move: move_t;
  old_hold: boolean;
  old_alloc_pointer: pointer_t;
  old_select_valid: boolean;
  old_select_row: row_t;
  retired: 0..1;
  busy: boolean;
  grant_key: 0..ROB;
  b: bank_t;
  i: 0..SLOTS_PER_BANK;
  k: 0..ROB;
  directory_moves: boolean;
  select_moves: boolean;
  set_row: 0..ROWS;
  acted: boolean;
  progress: boolean;
  hold_seen: boolean;
begin
  old_entry_bank := entry_bank;
  old_entry_index := entry_index;
  old_logical := logical;
  old_key := key;
  old_op := table_op;
  old_move := move;
  old_hold := hold;
  old_alloc_pointer := alloc_pointer;
  old_select_valid := select_valid;
  if select_valid then
    old_select_row := select_row;
  end;
  progress := false;
  set_row := ROWS;

  -- Take answers registered in the last cycle
  for p: bank_t do
    if old_op[p].phase = OpAnswered then
      clear_op(p);
    end;
  end;

  -- Retire the oldest key
  retired := 0;
  k := slot_of(retire_pointer);
  if ready & old_key[k].stage = KeyDone then
    clear_key(k);
    retire_pointer := (retire_pointer + 1) % (2*ROB);
    retired := 1;
  end;

  -- Arbitrate each bank
  for p: bank_t do
    if p = 0 then busy := busy0; else busy := busy1; end;
    grant_key := ROB;
    for q: rob_t do
      if old_key[q].stage = KeyQueue & old_key[q].bank = p then
        grant_key := q;
      end;
    end;

    if old_op[p].phase = OpWaiting
       & ((TABLE_PRIORITY & old_op[p].waited = WAIT_BOUND)
          | (!busy & grant_key = ROB)) then
      -- Serve the table operation
      i := old_op[p].index;
      if old_op[p].kind = OpRead then
        table_op[p].value := memory[p][i][old_op[p].row];
      else
        memory[p][i][old_op[p].row] := old_op[p].value;
        if old_op[p].owner = OwnControl then
          logical[old_op[p].row] := old_op[p].value;
          for q: rob_t do
            if old_key[q].stage = KeyQueue & old_key[q].row = old_op[p].row then
              key[q].allowed[old_op[p].value] := true;
            end;
          end;
        end;
      end;
      table_op[p].phase := OpAnswered;
      undefine table_op[p].waited;
    else
      if old_op[p].phase = OpWaiting & old_op[p].waited < WAIT_BOUND then
        table_op[p].waited := old_op[p].waited + 1;
      end;
      if !busy & grant_key != ROB then
        -- Serve the queued key
        assert old_key[grant_key].allowed[memory[p][old_key[grant_key].index][old_key[grant_key].row]]
          "lookup returned a row that no write gave";
        assert slot_state[p][old_key[grant_key].index] != Free "lookup read a free slot";
        undefine key[grant_key];
        key[grant_key].stage := KeyDone;
      end;
    end;
  end;

  -- Control unit
  switch config_state
  case CfgIdle:
    if control != ROWS then
      config_row := control;
      config_value := (old_logical[control] + 1) % VALUES;
      config_state := CfgHold;
      hold := true;
    end;
  case CfgHold:
    -- Translate, mark and send in one cycle, under the hold set a cycle before
    if old_op[old_entry_bank].phase = OpNone then
      if old_move.state = MoveCopy then
        move.dirty[config_row] := true;
        set_row := config_row;
        move.stall := 0;
      end;
      send(OpWrite, OwnControl, old_entry_bank, old_entry_index, config_row, config_value);
      config_state := CfgTable;
      hold := false;
    end;
  case CfgTable:
    for p: bank_t do
      if old_op[p].phase = OpAnswered & old_op[p].owner = OwnControl then
        config_state := CfgIdle;
        undefine config_row;
        undefine config_value;
      end;
    end;
  end;

  -- Rebalancer
  if HOLD_SEEN_AT_ONCE then
    hold_seen := old_hold;
  else
    hold_seen := hold_late;
  end;

  -- Keep the late copies only for the draft rules
  if !HOLD_SEEN_AT_ONCE then
    hold_late := old_hold;
  end;

  -- Take copy answers
  for p: bank_t do
    if old_op[p].phase = OpAnswered & old_op[p].owner = OwnCopy then
      if old_op[p].kind = OpRead then
        if !(old_move.state = MoveCopy & old_move.copy = CopyRead) then
          error "copy data in a state that does not expect it";
        end;
        move.copy := CopyHeld;
        move.held_value := old_op[p].value;
      else
        if !(old_move.state = MoveCopy & old_move.copy = CopyWrite) then
          error "copy done in a state that does not expect it";
        end;
        if !DIRTY_AT_READ & set_row != old_move.copy_row then
          move.dirty[old_move.copy_row] := false;
        end;
        move.copy := CopyNone;
        undefine move.copy_row;
      end;
      progress := true;
    end;
  end;

  switch old_move.state
  case MoveIdle:
    b := 1 - old_entry_bank;
    i := SLOTS_PER_BANK;
    for j: index_t do
      if i = SLOTS_PER_BANK & slot_state[b][j] = Free then
        i := j;
      end;
    end;
    if start & i != SLOTS_PER_BANK then
      slot_state[b][i] := Target;
      move.state := MoveCopy;
      move.source_bank := old_entry_bank;
      move.source_index := old_entry_index;
      move.target_bank := b;
      move.target_index := i;
      for r: row_t do
        move.dirty[r] := true;
      end;
      move.stall := 0;
    end;

  case MoveCopy:
    acted := false;
    if !hold_seen & !progress then
      if old_move.copy = CopyNone & !(forall r: row_t do !old_move.dirty[r] end)
         & old_op[old_move.source_bank].phase = OpNone then
        -- Read the lowest dirty row
        for r: row_t do
          if !acted & old_move.dirty[r] then
            send(OpRead, OwnCopy, old_move.source_bank, old_move.source_index, r, 0);
            move.copy := CopyRead;
            move.copy_row := r;
            if DIRTY_AT_READ & set_row != r then
              move.dirty[r] := false;
            end;
            acted := true;
          end;
        end;
      elsif old_move.copy = CopyHeld & old_op[old_move.target_bank].phase = OpNone then
        send(OpWrite, OwnCopy, old_move.target_bank, old_move.target_index,
             old_move.copy_row, old_move.held_value);
        move.copy := CopyWrite;
        undefine move.held_value;
        acted := true;
      elsif old_move.copy = CopyNone & (forall r: row_t do !old_move.dirty[r] end) then
        -- Flip and note the allocation pointer
        for r: row_t do
          assert memory[old_move.target_bank][old_move.target_index][r] = old_logical[r]
            "target differs from the group at the flip";
        end;
        entry_bank := old_move.target_bank;
        entry_index := old_move.target_index;
        slot_state[old_move.target_bank][old_move.target_index] := Mapped;
        if NOTE_CURRENT_POINTER then
          move.drain_count := (old_alloc_pointer + 2*ROB - retire_pointer) % (2*ROB);
        else
          move.drain_count := (alloc_pointer_late + 2*ROB - retire_pointer) % (2*ROB);
        end;
        move.state := MoveDrain;
        undefine move.stall;
        acted := true;
      end;
    end;

    -- Count cycles without progress outside a hold
    if move.state = MoveCopy then
      if acted | progress | hold_seen | set_row != ROWS then
        move.stall := 0;
      else
        assert old_move.stall < STALL_LIMIT "copy engine makes no progress";
        move.stall := old_move.stall + 1;
      end;
    end;

  case MoveDrain:
    if old_move.drain_count > 0 then
      move.drain_count := old_move.drain_count - retired;
    end;
    if move.drain_count = 0 then
      -- Free the old slot
      for q: rob_t do
        assert !(key[q].stage = KeyQueue & key[q].bank = old_move.source_bank
                 & key[q].index = old_move.source_index) "old slot freed under a key in flight";
      end;
      free_slot(old_move.source_bank, old_move.source_index);
      clear_move();
    end;
  end;

  -- Directory stage, credit check against the queue of the last cycle
  directory_moves := true;
  k := ROB;
  for q: rob_t do
    if old_key[q].stage = KeyDirectory then
      k := q;
    end;
  end;
  if k != ROB then
    if exists q: rob_t do old_key[q].stage = KeyQueue & old_key[q].bank = old_entry_bank end then
      -- Wait whole in the credit stage and read the directory again
      directory_moves := false;
    else
      key[k].stage := KeyQueue;
      key[k].bank := old_entry_bank;
      key[k].index := old_entry_index;
      for v: value_t do
        key[k].allowed[v] := false;
      end;
      key[k].allowed[old_logical[key[k].row]] := true;
      key[k].allowed[logical[key[k].row]] := true;
    end;
  end;

  -- Select stage allocates the reorder slot on its way to the directory stage
  select_moves := false;
  if old_select_valid & directory_moves then
    k := slot_of(old_alloc_pointer);
    if !ROB_ROOM | old_key[k].stage = KeyNone then
      key[k].stage := KeyDirectory;
      key[k].row := old_select_row;
      alloc_pointer := (old_alloc_pointer + 1) % (2*ROB);
      select_moves := true;
    end;
  end;
  if !NOTE_CURRENT_POINTER then
    alloc_pointer_late := old_alloc_pointer;
  end;

  -- Accept a key into the select stage
  if !old_select_valid | select_moves then
    if arrival != ROWS then
      select_valid := true;
      select_row := arrival;
    else
      select_valid := false;
      undefine select_row;
    end;
  end;
end;
end;

-- Ownership
invariant "entry names a mapped slot"
  slot_state[entry_bank][entry_index] = Mapped;

invariant "target slot belongs to the move"
  forall b: bank_t do forall i: index_t do
    slot_state[b][i] = Target ->
      (move.state = MoveCopy & move.target_bank = b & move.target_index = i)
  end end;

invariant "no key queued for a free slot"
  forall q: rob_t do
    key[q].stage = KeyQueue -> slot_state[key[q].bank][key[q].index] != Free
  end;

invariant "mapped slot is named or draining"
  forall b: bank_t do forall i: index_t do
    slot_state[b][i] = Mapped ->
      ((entry_bank = b & entry_index = i)
       | (move.state = MoveDrain & move.source_bank = b & move.source_index = i))
  end end;

-- Order
invariant "keys in flight match the pointers"
  forall q: rob_t do
    (key[q].stage != KeyNone) = ((q + 2*ROB - retire_pointer) % ROB < in_flight())
  end;

-- Reached cases
cover "move flips"
  move.state = MoveDrain;

cover "drain waits for an older key"
  move.state = MoveDrain & move.drain_count > 0;

cover "row written again while its copy is held"
  move.state = MoveCopy & move.copy = CopyHeld & move.dirty[move.copy_row];

cover "key waits in the credit stage"
  exists q: rob_t do key[q].stage = KeyDirectory end
  & exists q: rob_t do key[q].stage = KeyQueue & key[q].bank = entry_bank end;

cover "table operation takes a cycle by priority"
  exists b: bank_t do table_op[b].phase = OpWaiting & table_op[b].waited = WAIT_BOUND end;

cover "lookup may see old or new row"
  exists q: rob_t do key[q].stage = KeyQueue & (forall v: value_t do key[q].allowed[v] end) end;
