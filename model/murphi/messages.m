-- Tagus-PRM message model

const
  BLOCKS : 2;
  ENTRIES : 2;
  VALUES : 2;
  DESCS : 2;
  CREDITS : 2;
  DEPTH : 2;
  FLIGHT : 2;
  RECEIVES : BLOCKS * ENTRIES;

type
  Block : 0..BLOCKS-1;
  Entry : 0..ENTRIES-1;
  Fill : 0..ENTRIES;
  Value : scalarset(VALUES);
  Desc : scalarset(DESCS);
  Kind : enum { POST, HEADER, RESULT };
  State : enum { EMPTY, FILLING, FULL };

  -- Fields that a kind does not use stay undefined
  Message : record
    kind : Kind;
    src : Value;
    src_wild : boolean;
    desc : Desc;
    hit : boolean;
    block : Block;
    entry : Entry;
  end;

  -- A header carries the result that the reference expects for it
  Op : record
    message : Message;
    expected : Message;
  end;

  Slot : record
    planed : boolean;
    valid : boolean;
    src : Value;
    src_wild : boolean;
    desc : Desc;
  end;

  Claim : record
    block : Block;
    entry : Entry;
  end;

var
  -- sender and consumer
  post_offered : boolean;
  header_offered : boolean;
  results : 0..CREDITS;

  -- matcher
  ingress : array [0..DEPTH-1] of Op;
  ingress_count : 0..DEPTH;
  flight : array [0..FLIGHT-1] of Claim;
  flight_count : 0..FLIGHT;
  outstanding : 0..CREDITS;
  slots : array [Block] of array [Entry] of Slot;
  state : array [Block] of State;
  fill : array [Block] of Fill;
  live : array [Block] of Fill;
  rank : array [Block] of Block;
  filling : Block;
  flushing : boolean;

  -- reference: live receives in posting order
  receives : array [0..RECEIVES-1] of Message;
  receive_count : 0..RECEIVES;

-- Matching

function posted_matches(posted : Message; src : Value) : boolean;
begin
  if posted.src_wild then
    return true;
  end;
  return posted.src = src;
end;

function slot_matches(slot : Slot; src : Value) : boolean;
begin
  if !slot.planed | !slot.valid then
    return false;
  end;
  if slot.src_wild then
    return true;
  end;
  return slot.src = src;
end;

-- Block allocator

function open_blocks() : 0..BLOCKS;
var count : 0..BLOCKS;
begin
  count := 0;
  for b : Block do
    if state[b] != EMPTY then
      count := count + 1;
    end;
  end;
  return count;
end;

function post_room() : boolean;
begin
  return fill[filling] < ENTRIES;
end;

-- Make the lowest-numbered empty block the filling block, if any
procedure open_lowest_empty();
var found : boolean;
begin
  found := false;
  for b : Block do
    if !found & state[b] = EMPTY then
      found := true;
      rank[b] := open_blocks();
      state[b] := FILLING;
      fill[b] := 0;
      filling := b;
    end;
  end;
end;

procedure reserve(var post : Message);
begin
  post.block := filling;
  post.entry := fill[filling];
  fill[filling] := fill[filling] + 1;
  live[filling] := live[filling] + 1;
  if fill[filling] = ENTRIES then
    state[filling] := FULL;
    open_lowest_empty();
  end;
end;

procedure release(block : Block);
begin
  assert live[block] > 0 "live count underflow";
  live[block] := live[block] - 1;
  if state[block] = FULL & live[block] = 0 then
    for b : Block do
      if state[b] != EMPTY & rank[b] > rank[block] then
        rank[b] := rank[b] - 1;
      end;
    end;
    state[block] := EMPTY;
    undefine rank[block];
    fill[block] := 0;
    if state[filling] != FILLING then
      open_lowest_empty();
    end;
  end;
end;

-- Reference outcome at header acceptance
function expect_result(src : Value) : Message;
var outcome : Message;
var found : boolean;
var at : 0..RECEIVES;
begin
  undefine outcome;
  outcome.kind := RESULT;
  outcome.hit := false;
  found := false;
  at := 0;
  for i : 0..RECEIVES-1 do
    if !found & i < receive_count then
      if posted_matches(receives[i], src) then
        found := true;
        at := i;
      end;
    end;
  end;
  if found then
    outcome.hit := true;
    outcome.block := receives[at].block;
    outcome.entry := receives[at].entry;
    outcome.desc := receives[at].desc;
  end;
  return outcome;
end;

procedure forget_receive(block : Block; entry : Entry);
var found : boolean;
begin
  found := false;
  for i : 0..RECEIVES-2 do
    if i + 1 < receive_count then
      if receives[i].block = block & receives[i].entry = entry then
        found := true;
      end;
      if found then
        receives[i] := receives[i + 1];
      end;
    end;
  end;
  receive_count := receive_count - 1;
  undefine receives[receive_count];
end;

-- Matcher side of the post and header ports
procedure matcher_receive(message : Message);
var op : Op;
begin
  undefine op;
  op.message := message;
  switch message.kind
  case POST:
    assert post_room() "post accepted without a reserved entry";
    reserve(op.message);
    receives[receive_count] := op.message;
    receive_count := receive_count + 1;
  case HEADER:
    assert outstanding < CREDITS "header accepted without a credit";
    outstanding := outstanding + 1;
    op.expected := expect_result(message.src);
    if op.expected.hit then
      forget_receive(op.expected.block, op.expected.entry);
    end;
  else
    error "matcher: unexpected message";
  end;
  ingress[ingress_count] := op;
  ingress_count := ingress_count + 1;
end;

procedure pop_ingress();
begin
  for i : 0..DEPTH-2 do
    ingress[i] := ingress[i + 1];
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

-- Write a post into the planes and the descriptor store
procedure write_post(post : Message);
begin
  alias slot : slots[post.block][post.entry] do
    assert state[post.block] != EMPTY "post into an empty block";
    assert !slot.planed "post over a live entry";
    slot.planed := true;
    slot.valid := true;
    slot.src_wild := post.src_wild;
    if post.src_wild then
      undefine slot.src;
    else
      slot.src := post.src;
    end;
    slot.desc := post.desc;
  end;
end;

-- Look up a header, claim the winner, read its descriptor and check the
-- result against the reference; the result queue keeps header order
procedure lookup(op : Op);
var found : boolean;
var block : Block;
var entry : Entry;
begin
  found := false;
  for age : Block do
    for b : Block do
      if !found & state[b] != EMPTY then
        if rank[b] = age then
          for e : Entry do
            if !found & slot_matches(slots[b][e], op.message.src) then
              found := true;
              block := b;
              entry := e;
            end;
          end;
        end;
      end;
    end;
  end;

  assert found = op.expected.hit "hit differs from the reference";
  if found then
    assert block = op.expected.block & entry = op.expected.entry "index differs from the reference";
    assert slots[block][entry].desc = op.expected.desc "descriptor differs from the one posted";
    slots[block][entry].valid := false;
    flight[flight_count].block := block;
    flight[flight_count].entry := entry;
    flight_count := flight_count + 1;
  end;

  assert results < CREDITS "result queue overflow";
  results := results + 1;
end;

-- Consumer side of the result port
procedure consumer_receive(message : Message);
begin
  switch message.kind
  case RESULT:
    if outstanding = 0 then
      error "consumer: result without an outstanding header";
    end;
    outstanding := outstanding - 1;
  else
    error "consumer: unexpected message";
  end;
end;

-- Sender

rule "offer post"
  !post_offered
==>
begin
  post_offered := true;
end;

rule "offer header"
  !header_offered
==>
begin
  header_offered := true;
end;

-- Request a flush only while no post waits, so that a flush is never the
-- way out of a full matcher in the liveness checks
rule "request flush"
  !flushing & !post_offered
==>
begin
  flushing := true;
end;

-- Matcher

-- The contents of an offered post or header are chosen at acceptance,
-- because they do not affect the ready signals
ruleset src : Value; src_wild : boolean; desc : Desc do
  rule "accept post"
    post_offered & !flushing & post_room() & ingress_count < DEPTH
  ==>
  var message : Message;
  begin
    undefine message;
    message.kind := POST;
    message.src_wild := src_wild;
    if !src_wild then
      message.src := src;
    end;
    message.desc := desc;
    matcher_receive(message);
    post_offered := false;
  end;
end;

-- A header needs only a credit, whatever the state of the blocks
ruleset src : Value do
  rule "accept header"
    header_offered & !flushing & outstanding < CREDITS & ingress_count < DEPTH
  ==>
  var message : Message;
  begin
    undefine message;
    message.kind := HEADER;
    message.src := src;
    matcher_receive(message);
    header_offered := false;
  end;
end;

-- A winner not yet known holds back nothing but its own consume, so the
-- consumes of up to FLIGHT lookups may trail behind later operations
rule "issue"
  ingress_count > 0 & flight_count < FLIGHT
==>
begin
  switch ingress[0].message.kind
  case POST:
    write_post(ingress[0].message);
  case HEADER:
    lookup(ingress[0]);
  else
    error "scheduler: unexpected operation";
  end;
  pop_ingress();
end;

rule "consume"
  flight_count > 0
==>
begin
  alias slot : slots[flight[0].block][flight[0].entry] do
    assert slot.planed & !slot.valid "consume of an entry that is not claimed";
    undefine slot;
    slot.planed := false;
    slot.valid := false;
  end;
  release(flight[0].block);
  for i : 0..FLIGHT-2 do
    flight[i] := flight[i + 1];
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

-- Empty the blocks once every earlier operation has completed; queued
-- results stay deliverable
rule "finish flush"
  flushing & ingress_count = 0 & flight_count = 0
==>
begin
  for b : Block do
    for e : Entry do
      undefine slots[b][e];
      slots[b][e].planed := false;
      slots[b][e].valid := false;
    end;
    state[b] := EMPTY;
    fill[b] := 0;
    live[b] := 0;
    undefine rank[b];
  end;
  state[0] := FILLING;
  rank[0] := 0;
  filling := 0;
  undefine receives;
  receive_count := 0;
  flushing := false;
end;

-- Consumer

rule "take result"
  results > 0
==>
var message : Message;
begin
  undefine message;
  message.kind := RESULT;
  consumer_receive(message);
  results := results - 1;
end;

startstate "plane clear done"
begin
  post_offered := false;
  header_offered := false;
  results := 0;
  undefine ingress;
  ingress_count := 0;
  undefine flight;
  flight_count := 0;
  outstanding := 0;
  for b : Block do
    for e : Entry do
      undefine slots[b][e];
      slots[b][e].planed := false;
      slots[b][e].valid := false;
    end;
    state[b] := EMPTY;
    fill[b] := 0;
    live[b] := 0;
    undefine rank[b];
  end;
  state[0] := FILLING;
  rank[0] := 0;
  filling := 0;
  flushing := false;
  undefine receives;
  receive_count := 0;
end;

-- Properties

invariant "empty blocks hold nothing"
  forall b : Block do
    state[b] = EMPTY -> (live[b] = 0 & forall e : Entry do !slots[b][e].planed end)
  end;

invariant "filling block is open"
  state[filling] != EMPTY;

invariant "results stay within the credits"
  results <= outstanding;

liveness "results drain"
  outstanding = 0 & ingress_count = 0 & flight_count = 0;

liveness "posts resume"
  !post_offered;

liveness "headers flow"
  !header_offered;

cover "post refused while entries are free"
  post_offered & !flushing & !post_room()
  & (exists b : Block do live[b] < ENTRIES end);

cover "header accepted while posts are refused"
  header_offered & !flushing & !post_room() & outstanding < CREDITS & ingress_count < DEPTH;
