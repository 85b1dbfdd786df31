-- Slice pipeline from lookup to write-back

const
  ROWS: 4;
  LINES: 4;

  -- With fills, one address more than the line buffer holds
  FILLS: false;
  ADDRESSES: LINES;
  FILL_RESERVE: 2;
  OPERATION_ENTRIES: 2 * LINES - ROWS;
  BUFFER_ENTRIES: OPERATION_ENTRIES + FILL_RESERVE;
  WAITING: 2;

type
  address_t: 0..ADDRESSES-1;
  half_t: 0..1;
  word_t: 0..1;
  macro_t: 0..1;
  value_t: 0..1;

  line_state_t: enum { ABSENT, FILLING, PRESENT };
  place_t: enum { MACRO0, MACRO1, BUFFER };

  line_t: record
    state: line_state_t;
    place: array [half_t] of place_t;
  end;

  -- The half copy carries only the watched word.
  operation_t: record
    valid: boolean;
    address: address_t;
    half: half_t;
    word: word_t;
    from_macro: boolean;
    copy: value_t;
  end;

var
  line: array [address_t] of line_t;
  reserved: 0..BUFFER_ENTRIES;
  filling: boolean;

  -- Watched word (word 0 of half 0 of one address)
  watched: address_t;
  stored: value_t;
  memory: value_t;
  shadow: value_t;
  dirty: boolean;

  read_stage: operation_t;
  alu_stage: operation_t;
  waiting: array [0..WAITING-1] of operation_t;
  waiting_count: 0..WAITING;

-- Occupancy

function macro_halves(m: macro_t): 0..2*ADDRESSES;
var n: 0..2*ADDRESSES;
begin
  n := 0;
  for a: address_t do
    if line[a].state = PRESENT then
      for h: half_t do
        if (m = 0 & line[a].place[h] = MACRO0) | (m = 1 & line[a].place[h] = MACRO1) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function buffer_halves(): 0..2*ADDRESSES;
var n: 0..2*ADDRESSES;
begin
  n := 0;
  for a: address_t do
    if line[a].state = PRESENT then
      for h: half_t do
        if line[a].place[h] = BUFFER then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function resident_lines(): 0..ADDRESSES;
var n: 0..ADDRESSES;
begin
  n := 0;
  for a: address_t do
    if line[a].state != ABSENT then
      n := n + 1;
    end;
  end;
  return n;
end;

function place_of(m: macro_t): place_t;
begin
  if m = 0 then return MACRO0; else return MACRO1; end;
end;

function is_watched(op: operation_t): boolean;
begin
  return op.valid & op.address = watched & op.half = 0;
end;

function same_half(x: operation_t; y: operation_t): boolean;
begin
  return x.valid & y.valid & x.address = y.address & x.half = y.half;
end;

-- A half is in use from lookup until its result is written
function in_use(a: address_t; h: half_t; lookup: operation_t): boolean;
begin
  return (lookup.valid & lookup.address = a & lookup.half = h)
       | (read_stage.valid & read_stage.address = a & read_stage.half = h)
       | (alu_stage.valid & alu_stage.address = a & alu_stage.half = h);
end;

function line_waits(a: address_t): boolean;
begin
  for i: 0..WAITING-1 do
    if i < waiting_count & waiting[i].address = a then
      return true;
    end;
  end;
  return false;
end;

-- First waiting operation whose line is present and that no older one of its line precedes
function replay_index(): 0..WAITING;
var older: boolean;
begin
  for i: 0..WAITING-1 do
    if i < waiting_count & line[waiting[i].address].state = PRESENT then
      older := false;
      for j: 0..WAITING-1 do
        if j < i & waiting[j].address = waiting[i].address then
          older := true;
        end;
      end;
      if !older then
        return i;
      end;
    end;
  end;
  return WAITING;
end;

-- A replayed operation is the oldest of its line, so only a new request waits behind others
function proceeds(lookup: operation_t; replay: boolean): boolean;
begin
  return lookup.valid
       & line[lookup.address].state = PRESENT
       & (replay | !line_waits(lookup.address));
end;

function macro_read(lookup: operation_t; replay: boolean): 0..2;
begin
  if proceeds(lookup, replay) then
    if line[lookup.address].place[lookup.half] = MACRO0 then return 0; end;
    if line[lookup.address].place[lookup.half] = MACRO1 then return 1; end;
  end;
  return 2;
end;

procedure empty(var op: operation_t);
begin
  op.valid := false;
  undefine op.address;
  undefine op.half;
  undefine op.word;
  undefine op.from_macro;
  undefine op.copy;
end;

procedure remove_waiting(i: 0..WAITING-1);
begin
  for j: 0..WAITING-2 do
    if j >= i then
      waiting[j] := waiting[j+1];
    end;
  end;
  empty(waiting[WAITING-1]);
  waiting_count := waiting_count - 1;
end;

startstate
begin
  -- Start cold, or warm with half 0 of every line in macro 0
  for a: address_t do
    if FILLS then
      line[a].state := ABSENT;
      undefine line[a].place;
    else
      line[a].state := PRESENT;
      line[a].place[0] := MACRO0;
      line[a].place[1] := MACRO1;
    end;
  end;
  reserved := 0;
  filling := false;
  watched := 0;
  if FILLS then
    undefine stored;
  else
    stored := 0;
  end;
  memory := 0;
  shadow := 0;
  dirty := false;
  empty(read_stage);
  empty(alu_stage);
  for i: 0..WAITING-1 do
    empty(waiting[i]);
  end;
  waiting_count := 0;
end;

-- Operation looked up in this cycle: a replay ahead of a new request
function next_lookup(incoming: operation_t): operation_t;
var index: 0..WAITING;
begin
  index := replay_index();
  if index < WAITING then
    return waiting[index];
  end;
  return incoming;
end;

-- Drain choice: the first free entry in address order, into the macro
-- that is not read, or into the emptier macro when neither is read
function drain_choice(lookup: operation_t; replay: boolean): operation_t;
var op: operation_t;
var m: macro_t;
begin
  empty(op);
  for a: address_t do
    for h: half_t do
      if !op.valid & line[a].state = PRESENT & line[a].place[h] = BUFFER & !in_use(a, h, lookup) then
        if macro_read(lookup, replay) = 2 then
          if macro_halves(1) < macro_halves(0) then m := 1; else m := 0; end;
        else
          m := 1 - macro_read(lookup, replay);
        end;
        if macro_halves(m) < ROWS then
          op.valid := true;
          op.address := a;
          op.half := h;
          op.word := m;
        end;
      end;
    end;
  end;
  return op;
end;

procedure cycle(incoming: operation_t);
var drain: operation_t;
var lookup: operation_t;
var result: operation_t;
var operand: operation_t;
var index: 0..WAITING;
var replay: boolean;
var read: 0..2;
begin
  -- Select the lookup operation
  index := replay_index();
  replay := index < WAITING;
  if replay then
    lookup := waiting[index];
  else
    lookup := incoming;
  end;
  read := macro_read(lookup, replay);
  drain := drain_choice(lookup, replay);
  if replay then
    remove_waiting(index);
  end;

  -- Compute the ALU result
  result := alu_stage;
  if result.valid then
    if is_watched(result) then
      if result.word = 0 then
        assert result.copy = shadow "read a stale value of the watched word";
        shadow := 1 - shadow;
        result.copy := 1 - result.copy;
        dirty := true;
      end;
    end;
  end;

  -- Select the operand half: forward, buffer or macro
  operand := read_stage;
  if operand.valid then
    if is_watched(operand) then
      if same_half(operand, result) then
        operand.copy := result.copy;
      elsif !operand.from_macro then
        operand.copy := stored;
      end;
    end;
  end;

  -- Write the result half into its buffer entry
  if result.valid then
    assert line[result.address].state = PRESENT & line[result.address].place[result.half] = BUFFER
      "result half has no buffer entry";
    if is_watched(result) then
      stored := result.copy;
    end;
  end;

  -- Drain one buffer entry into the macro that is not read
  if drain.valid then
    line[drain.address].place[drain.half] := place_of(drain.word);
  end;

  -- Look up, read the macro and allocate a buffer entry
  if lookup.valid then
    if line[lookup.address].state != PRESENT | (!replay & line_waits(lookup.address)) then
      if waiting_count < WAITING then
        waiting[waiting_count] := lookup;
        waiting_count := waiting_count + 1;
      end;
      empty(lookup);
    elsif read != 2 then
      if buffer_halves() + reserved < BUFFER_ENTRIES then
        line[lookup.address].place[lookup.half] := BUFFER;
        lookup.from_macro := true;
        if is_watched(lookup) then
          lookup.copy := stored;
        end;
      else
        error "hit stalled for a write buffer entry";
      end;
    else
      lookup.from_macro := false;
    end;
  end;

  alu_stage := operand;
  read_stage := lookup;
end;

function request(a: address_t; h: half_t; w: word_t): operation_t;
var op: operation_t;
begin
  empty(op);
  op.valid := true;
  op.address := a;
  op.half := h;
  if a = watched & h = 0 then
    op.word := w;
  end;
  return op;
end;

function no_operation(): operation_t;
var op: operation_t;
begin
  empty(op);
  return op;
end;

-- One clock cycle, with or without a new request
ruleset a: address_t; h: half_t; w: word_t do
  rule "cycle with request"
    replay_index() = WAITING
    & (w = 1 -> (a = watched & h = 0))
  ==>
  begin
    cycle(request(a, h, w));
  end;
end;

rule "cycle"
begin
  cycle(no_operation());
end;

-- Miss engine: evict a victim and request the fill
ruleset a: address_t; victim: address_t do
  rule "request fill"
    FILLS
    & !filling
    & waiting_count > 0
    & waiting[0].address = a
    & line[a].state = ABSENT
    & buffer_halves() + reserved + 2 <= BUFFER_ENTRIES
    & (resident_lines() = LINES
         -> (line[victim].state = PRESENT
             & !line_waits(victim)
             & !in_use(victim, 0, no_operation()) & !in_use(victim, 1, no_operation())))
    & (resident_lines() < LINES -> victim = a)
  ==>
  begin
    if resident_lines() = LINES then
      if victim = watched then
        if dirty then
          memory := stored;
        end;
        dirty := false;
        undefine stored;
      end;
      line[victim].state := ABSENT;
      undefine line[victim].place;
    end;
    line[a].state := FILLING;
    reserved := reserved + 2;
    filling := true;
  end;
end;

-- Fill return writes both halves into reserved entries
ruleset a: address_t do
  rule "fill returns"
    line[a].state = FILLING
  ==>
  begin
    line[a].state := PRESENT;
    line[a].place[0] := BUFFER;
    line[a].place[1] := BUFFER;
    reserved := reserved - 2;
    filling := false;
    if a = watched then
      stored := memory;
      dirty := false;
    end;
  end;
end;

invariant "watched word matches the shadow when idle"
  (line[watched].state = PRESENT
     & !(read_stage.valid & is_watched(read_stage))
     & !(alu_stage.valid & is_watched(alu_stage)))
    -> stored = shadow;

invariant "memory holds the watched word while its line is out"
  line[watched].state != PRESENT -> memory = shadow;

invariant "macro rows never overbooked"
  macro_halves(0) <= ROWS & macro_halves(1) <= ROWS;

invariant "write buffer never overbooked"
  buffer_halves() + reserved <= BUFFER_ENTRIES;

invariant "line buffer never overbooked"
  resident_lines() <= LINES;

invariant "operations in flight own a buffer entry"
  (read_stage.valid -> line[read_stage.address].state = PRESENT
                       & line[read_stage.address].place[read_stage.half] = BUFFER)
  & (alu_stage.valid -> line[alu_stage.address].state = PRESENT
                        & line[alu_stage.address].place[alu_stage.half] = BUFFER);

liveness "waiting operations can all be performed"
  waiting_count = 0;
