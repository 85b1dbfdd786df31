-- Retry, grant and resend between two ports and one slice

const
  PORTS: 2;
  TAGS: 2;
  GROUPS: 2;
  QUEUE: 2;
  INGRESS: 4;
  STREAM: 4;
  CHAINS: 4;

  -- Step 2 of the reservation order. false gives the earlier interface
  -- text, which reserves only for the oldest waiting group.
  RESERVE_FOR_RESENDS: true;

  -- false makes the record check ignore the chain generation
  CHECK_GENERATION: true;

type
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  group_t: 0..GROUPS-1;
  entries_t: 0..QUEUE;
  members_t: 0..PORTS*TAGS;
  chain_t: 0..CHAINS-1;

  requester_state_t: enum { IDLE, SENT, RETRIED, DUE, RESENT };
  kind_t: enum { DONE, RETRY, GRANT };

  request_t: record
    port: port_t;
    tag: tag_t;
    retry: boolean;
  end;

  flit_t: record
    kind: kind_t;
    tag: tag_t;
    group: group_t;
    chain: chain_t;
  end;

  -- The group stands for the line address.
  requester_t: record
    state: requester_state_t;
    group: group_t;
  end;

  -- chain and granted are known to the model only.
  retry_record_t: record
    valid: boolean;
    group: group_t;
    generation: boolean;
    chain: chain_t;
    granted: boolean;
  end;

  -- generation is the one written into new records.
  group_state_t: record
    waiting: boolean;
    length: members_t;
    filled: boolean;
    generation: boolean;
    chain: chain_t;
    expected: members_t;
    reserved: entries_t;
  end;

var
  requester: array [port_t] of array [tag_t] of requester_t;
  ingress: array [0..INGRESS-1] of request_t;
  ingress_count: 0..INGRESS;
  stream: array [port_t] of array [0..STREAM-1] of flit_t;
  stream_count: array [port_t] of 0..STREAM;
  retry_record: array [port_t] of array [tag_t] of retry_record_t;
  group: array [group_t] of group_state_t;
  age: array [0..GROUPS-1] of group_t;
  age_count: 0..GROUPS;
  queued: array [port_t] of array [tag_t] of boolean;
  -- false for a new request that hit and was performed at once
  holds: array [port_t] of array [tag_t] of boolean;

-- Queue occupancy

function busy_entries(): members_t;
var n: members_t;
begin
  n := 0;
  for p: port_t do
    for t: tag_t do
      if queued[p][t] & holds[p][t] then n := n + 1; end;
    end;
  end;
  return n;
end;

function reserved_entries(): members_t;
var n: members_t;
begin
  n := 0;
  for g: group_t do
    n := n + group[g].reserved;
  end;
  return n;
end;

function free_entries(): members_t;
begin
  return QUEUE - busy_entries() - reserved_entries();
end;

function smaller(a: members_t; b: members_t): members_t;
begin
  if a < b then
    return a;
  else
    return b;
  end;
end;

-- Entries a waiting group must hold before its grant
function target(g: group_t): entries_t;
begin
  return smaller(group[g].length, QUEUE);
end;

-- Oldest waiting group with its fills complete
function released(): boolean;
begin
  return age_count > 0 & group[age[0]].filled;
end;

-- Record check of a resend from port p with tag t
function record_matches(p: port_t; t: tag_t): boolean;
var g: group_t;
begin
  if !retry_record[p][t].valid then
    return false;
  end;
  g := requester[p][t].group;
  return retry_record[p][t].group = g
    & group[g].expected > 0
    & (!CHECK_GENERATION | retry_record[p][t].generation != group[g].generation);
end;

-- Records of a group whose resend has not arrived
function granted_records(g: group_t): members_t;
var n: members_t;
begin
  n := 0;
  for p: port_t do
    for t: tag_t do
      if retry_record[p][t].valid & retry_record[p][t].group = g & retry_record[p][t].granted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Ingress head

function head_is_resend(): boolean;
begin
  return ingress_count > 0 & ingress[0].retry;
end;

function head_group(): group_t;
begin
  return requester[ingress[0].port][ingress[0].tag].group;
end;

-- Resend at the head that holds no reserved entry
function head_waits_for_entry(): boolean;
begin
  return head_is_resend()
    & record_matches(ingress[0].port, ingress[0].tag)
    & group[head_group()].reserved = 0;
end;

-- Chain number of a new chain, one that no record of the group holds
function free_chain(g: group_t): chain_t;
var used: boolean;
begin
  for c: chain_t do
    used := false;
    for p: port_t do
      for t: tag_t do
        if retry_record[p][t].valid & retry_record[p][t].group = g & retry_record[p][t].chain = c then
          used := true;
        end;
      end;
    end;
    if !used then
      return c;
    end;
  end;
  error "no free chain number";
end;

procedure pop_ingress();
begin
  for i: 0..INGRESS-2 do
    ingress[i] := ingress[i+1];
  end;
  undefine ingress[INGRESS-1];
  ingress_count := ingress_count - 1;
end;

procedure push_ingress(p: port_t; t: tag_t; retry: boolean);
begin
  assert ingress_count < INGRESS "ingress overflow";
  ingress[ingress_count].port := p;
  ingress[ingress_count].tag := t;
  ingress[ingress_count].retry := retry;
  ingress_count := ingress_count + 1;
end;

procedure push_stream(p: port_t; kind: kind_t; t: tag_t; g: group_t; c: chain_t);
var n: 0..STREAM;
begin
  n := stream_count[p];
  assert n < STREAM "response stream overflow";
  stream[p][n].kind := kind;
  if kind != GRANT then
    stream[p][n].tag := t;
  end;
  if kind != DONE then
    stream[p][n].group := g;
  end;
  if kind = GRANT then
    stream[p][n].chain := c;
  end;
  stream_count[p] := n + 1;
end;

procedure pop_stream(p: port_t);
begin
  for i: 0..STREAM-2 do
    stream[p][i] := stream[p][i+1];
  end;
  undefine stream[p][STREAM-1];
  stream_count[p] := stream_count[p] - 1;
end;

-- Reservation order, one entry at a time. A resend waiting at the head
-- takes the next free entry, so nothing is reserved while it waits.
procedure reserve();
var g: group_t;
begin
  if RESERVE_FOR_RESENDS then
    for h: group_t do
      while free_entries() > 0
          & !head_waits_for_entry()
          & group[h].expected > group[h].reserved do
        group[h].reserved := group[h].reserved + 1;
      end;
    end;
  end;

  while released()
      & free_entries() > 0
      & !head_waits_for_entry()
      & group[age[0]].reserved < target(age[0]) do
    g := age[0];
    group[g].reserved := group[g].reserved + 1;
  end;
end;

startstate
begin
  for p: port_t do
    for t: tag_t do
      requester[p][t].state := IDLE;
      undefine requester[p][t].group;
      retry_record[p][t].valid := false;
      undefine retry_record[p][t].group;
      undefine retry_record[p][t].generation;
      undefine retry_record[p][t].chain;
      undefine retry_record[p][t].granted;
      queued[p][t] := false;
      holds[p][t] := false;
    end;
    undefine stream[p];
    stream_count[p] := 0;
  end;
  undefine ingress;
  ingress_count := 0;
  for g: group_t do
    group[g].waiting := false;
    group[g].length := 0;
    group[g].filled := false;
    group[g].generation := false;
    undefine group[g].chain;
    group[g].expected := 0;
    group[g].reserved := 0;
  end;
  undefine age;
  age_count := 0;
end;

-- Requester sends a new request
ruleset p: port_t; t: tag_t; g: group_t do
  rule "send"
    requester[p][t].state = IDLE & ingress_count < INGRESS
  ==>
  begin
    requester[p][t].state := SENT;
    requester[p][t].group := g;
    push_ingress(p, t, false);
    reserve();
  end;
end;

-- Requester resends after a grant
ruleset p: port_t; t: tag_t do
  rule "resend"
    requester[p][t].state = DUE & ingress_count < INGRESS
  ==>
  begin
    requester[p][t].state := RESENT;
    push_ingress(p, t, true);
    reserve();
  end;
end;

-- Requester takes the next response flit
ruleset p: port_t do
  rule "receive"
    stream_count[p] > 0
  ==>
  var flit: flit_t;
  var found: boolean;
  begin
    flit := stream[p][0];
    pop_stream(p);

    switch flit.kind
    case DONE:
      if requester[p][flit.tag].state != SENT & requester[p][flit.tag].state != RESENT then
        error "DONE for a tag that is not outstanding";
      end;
      requester[p][flit.tag].state := IDLE;
      undefine requester[p][flit.tag].group;

    case RETRY:
      if requester[p][flit.tag].state = RESENT then
        error "RETRY of a resend";
      end;
      if requester[p][flit.tag].state != SENT then
        error "RETRY for a tag that is not outstanding";
      end;
      if requester[p][flit.tag].group != flit.group then
        error "RETRY with the wrong group";
      end;
      requester[p][flit.tag].state := RETRIED;

    case GRANT:
      found := false;
      for t: tag_t do
        if requester[p][t].state = RETRIED & requester[p][t].group = flit.group then
          found := true;
          if !retry_record[p][t].valid | retry_record[p][t].chain != flit.chain then
            error "GRANT releases a request of another chain";
          end;
          requester[p][t].state := DUE;
        elsif retry_record[p][t].valid
            & retry_record[p][t].group = flit.group
            & retry_record[p][t].granted
            & retry_record[p][t].chain = flit.chain
            & requester[p][t].state = SENT then
          error "GRANT overtook a RETRY of its chain";
        end;
      end;
      if !found then
        error "GRANT for a group with no RETRY outstanding at the port";
      end;
    end;
    reserve();
  end;
end;

-- Slice answers a new request at the ingress head
-- A hit that is performed at once takes no entry and is never answered
-- RETRY; a miss needs an entry that is neither busy nor reserved.
ruleset hit: boolean do
rule "new request"
  ingress_count > 0 & !ingress[0].retry
==>
var p: port_t;
var t: tag_t;
var g: group_t;
begin
  p := ingress[0].port;
  t := ingress[0].tag;
  g := requester[p][t].group;
  pop_ingress();

  if !hit & free_entries() = 0 then
    if retry_record[p][t].valid then
      error "RETRY for a tag that already has a record";
    end;
    if !group[g].waiting then
      group[g].waiting := true;
      group[g].chain := free_chain(g);
      age[age_count] := g;
      age_count := age_count + 1;
    end;
    retry_record[p][t].valid := true;
    retry_record[p][t].group := g;
    retry_record[p][t].generation := group[g].generation;
    retry_record[p][t].chain := group[g].chain;
    retry_record[p][t].granted := false;
    group[g].length := group[g].length + 1;
    push_stream(p, RETRY, t, g, 0);
  else
    if !hit then
      if RESERVE_FOR_RESENDS then
        for h: group_t do
          assert group[h].reserved >= group[h].expected "new request took an entry that a resend needs";
        end;
      end;
      if released() then
        assert group[age[0]].reserved >= target(age[0]) "new request took an entry that the oldest group needs";
      end;
    end;
    queued[p][t] := true;
    holds[p][t] := !hit;
  end;
  reserve();
end;
end;

-- Slice takes a resend at the ingress head
rule "resend arrives"
  ingress_count > 0 & ingress[0].retry
  & (!record_matches(ingress[0].port, ingress[0].tag)
     | group[head_group()].reserved > 0
     | free_entries() > 0)
==>
var p: port_t;
var t: tag_t;
var g: group_t;
begin
  p := ingress[0].port;
  t := ingress[0].tag;
  g := requester[p][t].group;

  if !retry_record[p][t].valid then
    error "resend without a record";
  end;
  if retry_record[p][t].group != g then
    error "resend to another group than its record";
  end;
  if !retry_record[p][t].granted then
    error "resend before its group was granted";
  end;
  if !record_matches(p, t) then
    error "record check answers a granted resend ERROR";
  end;
  pop_ingress();

  if group[g].reserved > 0 then
    group[g].reserved := group[g].reserved - 1;
  end;
  queued[p][t] := true;
  holds[p][t] := true;
  retry_record[p][t].valid := false;
  undefine retry_record[p][t].group;
  undefine retry_record[p][t].generation;
  undefine retry_record[p][t].chain;
  undefine retry_record[p][t].granted;
  group[g].expected := group[g].expected - 1;
  reserve();
end;

-- Operation completes and its response frees the entry
ruleset p: port_t; t: tag_t do
  rule "complete"
    queued[p][t]
  ==>
  begin
    queued[p][t] := false;
    holds[p][t] := false;
    push_stream(p, DONE, t, 0, 0);
    reserve();
  end;
end;

-- Walk, fill and lock the oldest waiting group, once the resends of its
-- earlier grant have all arrived
rule "fill"
  age_count > 0
  & !group[age[0]].filled
  & group[age[0]].expected = 0
==>
begin
  group[age[0]].filled := true;
  reserve();
end;

-- Grant slot of the oldest waiting group
rule "grant"
  released()
  & group[age[0]].reserved >= target(age[0])
==>
var g: group_t;
var mask: array [port_t] of boolean;
begin
  g := age[0];
  assert group[g].expected = 0 "group granted while resends of its earlier grant arrive";
  for p: port_t do
    mask[p] := false;
    for t: tag_t do
      if retry_record[p][t].valid
          & retry_record[p][t].group = g
          & retry_record[p][t].generation = group[g].generation then
        assert retry_record[p][t].chain = group[g].chain "waiting record of an old chain";
        retry_record[p][t].granted := true;
        mask[p] := true;
      end;
    end;
    if mask[p] then
      push_stream(p, GRANT, 0, g, group[g].chain);
    end;
  end;

  group[g].expected := group[g].length;
  group[g].length := 0;
  group[g].waiting := false;
  group[g].filled := false;
  group[g].generation := !group[g].generation;
  undefine group[g].chain;
  for i: 0..GROUPS-2 do
    if i + 1 < age_count then
      age[i] := age[i+1];
    else
      undefine age[i];
    end;
  end;
  undefine age[GROUPS-1];
  age_count := age_count - 1;
  reserve();
end;

-- Each request has exactly one place
invariant "request ownership"
  forall p: port_t do forall t: tag_t do
    (requester[p][t].state = IDLE
       -> !queued[p][t] & !retry_record[p][t].valid)
    &
    (requester[p][t].state = IDLE | requester[p][t].state = RETRIED | requester[p][t].state = DUE
       ? 0 : 1)
    =
    ((queued[p][t] ? 1 : 0)
     + (exists i: 0..INGRESS-1 do i < ingress_count & ingress[i].port = p & ingress[i].tag = t end ? 1 : 0)
     + (exists i: 0..STREAM-1 do i < stream_count[p] & stream[p][i].kind != GRANT & stream[p][i].tag = t end ? 1 : 0))
  end end;

invariant "retried requests keep their record"
  forall p: port_t do forall t: tag_t do
    (requester[p][t].state = RETRIED | requester[p][t].state = DUE)
      -> retry_record[p][t].valid
  end end;

-- A resend sent now would be taken exactly when its request was granted
invariant "record check matches exactly the granted records"
  forall p: port_t do forall t: tag_t do
    retry_record[p][t].valid
      -> record_matches(p, t) = retry_record[p][t].granted
  end end;

invariant "expected resends are the granted records"
  forall g: group_t do
    group[g].expected = granted_records(g)
  end;

invariant "queue never overbooked"
  busy_entries() + reserved_entries() <= QUEUE;

invariant "resend waiting at the head has an operation to wait for"
  head_waits_for_entry() & free_entries() = 0 -> busy_entries() > 0;

invariant "reserved entries belong to waiting or granted groups"
  forall g: group_t do
    group[g].reserved > 0 -> group[g].waiting | group[g].expected > 0
  end;

invariant "reservations never exceed the members that will use them"
  forall g: group_t do
    group[g].reserved <= (group[g].expected > 0 ? group[g].expected : group[g].length)
  end;

liveness "every request can finish and every lock and reservation can clear"
  ingress_count = 0
  & stream_count[0] = 0 & stream_count[1] = 0
  & (forall p: port_t do forall t: tag_t do requester[p][t].state = IDLE end end)
  & (forall g: group_t do
       !group[g].waiting & group[g].expected = 0 & group[g].reserved = 0
     end);
