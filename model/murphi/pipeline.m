-- Tagus-PRM pipeline model

const
  BLOCKS : 2;
  ENTRIES : 3;
  DEPTH : 1;
  CONSUMES : 4;
  STAGES : 6;
  DRAIN : 24;
  RECEIVES : BLOCKS * ENTRIES;

type
  Block : 0..BLOCKS-1;
  Entry : 0..ENTRIES-1;
  Fill : 0..ENTRIES;
  Value : enum { KEY_A, KEY_B };
  Kind : enum { LOOKUP, POST, CONSUME };
  State : enum { EMPTY, FILLING, FULL };
  Bits : array [Entry] of boolean;
  Vectors : array [Block] of Bits;
  Depth : 1..STAGES;

  Place : record
    block : Block;
    entry : Entry;
  end;

  -- Fields that a kind or a stage does not use stay undefined
  Op : record
    kind : Kind;
    src : Value;
    target : Place;
    hit : boolean;
    winner : Place;
  end;

  Stage : record
    busy : boolean;
    op : Op;
    plane_bits : Vectors;
    word : Bits;
    cand : Vectors;
    found : Vectors;
    desc : Place;
  end;

  Receive : record
    src : Value;
    place : Place;
  end;

var
  -- top: ingress, issue register, pipeline registers s+1 to s+6
  ingress : array [0..DEPTH-1] of Op;
  ingress_count : 0..DEPTH;
  issue : Stage;
  pipe : array [Depth] of Stage;
  consumes : array [0..CONSUMES-1] of Place;
  consume_count : 0..CONSUMES;

  -- A receive's descriptor is its own index. It is written at s+5 of the
  -- post and undefined once its consume has written, so a read out of
  -- that window fails.
  store : array [Block] of array [Entry] of Place;

  -- top: block allocator
  state : array [Block] of State;
  fill : array [Block] of Fill;
  live : array [Block] of Fill;
  rank : array [Block] of Block;
  filling : Block;

  -- partitions: plane bit and stored key of each entry, valid flops
  plane : Vectors;
  plane_src : array [Block] of array [Entry] of Value;
  valid : Vectors;

  -- reference: receives issued and not yet matched, in posting order, and
  -- entries won and not yet consumed
  receives : array [0..RECEIVES-1] of Receive;
  receive_count : 0..RECEIVES;
  owned : Vectors;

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

procedure reserve(var place : Place);
begin
  place.block := filling;
  place.entry := fill[filling];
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

-- Reference. A post joins the list at the edge that ends its s+3, just
-- after the select of the lookup issued one slot before it, and a lookup
-- takes its receive at the edge that ends its s+4. This is the acceptance
-- order, because the ingress and the pipeline keep it.

procedure note_post(op : Op);
begin
  receives[receive_count].src := op.src;
  receives[receive_count].place := op.target;
  receive_count := receive_count + 1;
end;

procedure expect_result(src : Value; var hit : boolean; var place : Place);
var found : boolean;
var at : 0..RECEIVES;
begin
  found := false;
  at := 0;
  for i : 0..RECEIVES-1 do
    if !found & i < receive_count then
      if receives[i].src = src then
        found := true;
        at := i;
      end;
    end;
  end;
  hit := found;
  if found then
    place := receives[at].place;
    for i : 0..RECEIVES-2 do
      if i >= at & i + 1 < receive_count then
        receives[i] := receives[i + 1];
      end;
    end;
    receive_count := receive_count - 1;
    undefine receives[receive_count];
  end;
end;

-- Ingress

procedure accept_post(src : Value);
var op : Op;
begin
  undefine op;
  op.kind := POST;
  op.src := src;
  reserve(op.target);
  ingress[ingress_count] := op;
  ingress_count := ingress_count + 1;
end;

procedure accept_header(src : Value);
var op : Op;
begin
  undefine op;
  op.kind := LOOKUP;
  op.src := src;
  ingress[ingress_count] := op;
  ingress_count := ingress_count + 1;
end;

-- Stages

function is_lookup(stage : Stage) : boolean;
begin
  if !stage.busy then
    return false;
  end;
  return stage.op.kind = LOOKUP;
end;

function won(stage : Stage; b : Block; e : Entry) : boolean;
begin
  if !is_lookup(stage) then
    return false;
  end;
  if !stage.op.hit then
    return false;
  end;
  return stage.op.winner.block = b & stage.op.winner.entry = e;
end;

procedure idle(var stage : Stage);
begin
  undefine stage;
  stage.busy := false;
end;

-- Advance every register by one clock edge. Every read uses the values
-- from before the edge, so the next registers are built first and the
-- flops of the blocks are written afterwards.
procedure clock();
var next : array [Depth] of Stage;
var chosen : Stage;
var found : boolean;
var winner : Place;
var expect_hit : boolean;
var expect : Place;
begin
  -- s+5 to s+6: descriptor read
  next[6] := pipe[5];
  if is_lookup(pipe[5]) then
    if pipe[5].op.hit then
      next[6].desc := store[pipe[5].op.winner.block][pipe[5].op.winner.entry];
    end;
  elsif pipe[5].busy then
    idle(next[6]);
  end;

  -- s+4 to s+5: correct against the two previous winners, oldest block wins
  next[5] := pipe[4];
  undefine next[5].found;
  if is_lookup(pipe[4]) then
    found := false;
    for age : Block do
      for b : Block do
        if !found & state[b] != EMPTY then
          if rank[b] = age then
            for e : Entry do
              if !found & pipe[4].found[b][e] & !won(pipe[5], b, e) & !won(pipe[6], b, e) then
                found := true;
                winner.block := b;
                winner.entry := e;
              end;
            end;
          end;
        end;
      end;
    end;
    for b : Block do
      if state[b] = EMPTY then
        for e : Entry do
          assert !pipe[4].found[b][e] "candidate in an empty block";
        end;
      end;
    end;
    next[5].op.hit := found;
    if found then
      next[5].op.winner := winner;
    end;
    expect_result(pipe[4].op.src, expect_hit, expect);
    assert found = expect_hit "hit differs from the reference";
    if found then
      assert winner = expect "index differs from the reference";
    end;
    undefine next[5].op.src;
  end;

  -- s+3 to s+4: find-first of cand & valid & ~claim
  next[4] := pipe[3];
  undefine next[4].cand;
  if is_lookup(pipe[3]) then
    for b : Block do
      for e : Entry do
        next[4].found[b][e] := pipe[3].cand[b][e] & valid[b][e] & !won(pipe[6], b, e);
      end;
    end;
  elsif pipe[3].busy then
    note_post(pipe[3].op);
    undefine next[4].op.src;
  end;

  -- s+2 to s+3: candidate register
  next[3] := pipe[2];
  undefine next[3].plane_bits;
  undefine next[3].word;
  if is_lookup(pipe[2]) then
    for b : Block do
      for e : Entry do
        next[3].cand[b][e] := valid[b][e] & pipe[2].plane_bits[b][e];
      end;
    end;
  elsif pipe[2].busy then
    if pipe[2].op.kind = CONSUME then
      idle(next[3]);
    end;
  end;

  -- s+1 to s+2: plane read
  next[2] := pipe[1];
  if is_lookup(pipe[1]) then
    for b : Block do
      for e : Entry do
        next[2].plane_bits[b][e] := plane[b][e];
        if plane[b][e] then
          next[2].plane_bits[b][e] := plane_src[b][e] = pipe[1].op.src;
        end;
      end;
    end;
  elsif pipe[1].busy then
    next[2].word := plane[pipe[1].op.target.block];
  end;

  -- s to s+1
  next[1] := issue;

  -- Issue: the second slot of a post or consume stays empty, and a
  -- consume goes ahead of the ingress
  idle(chosen);
  if issue.busy & issue.op.kind != LOOKUP then
    idle(chosen);
  elsif consume_count > 0 then
    chosen.busy := true;
    chosen.op.kind := CONSUME;
    chosen.op.target := consumes[0];
    for i : 0..CONSUMES-2 do
      consumes[i] := consumes[i + 1];
    end;
    consume_count := consume_count - 1;
    undefine consumes[consume_count];
  elsif ingress_count > 0 then
    chosen.busy := true;
    chosen.op := ingress[0];
    for i : 0..DEPTH-1 do
      if i + 1 < DEPTH then
        ingress[i] := ingress[i + 1];
      end;
    end;
    ingress_count := ingress_count - 1;
    undefine ingress[ingress_count];
  end;

  -- The winner registered at s+4 owns its entry
  if is_lookup(pipe[4]) then
    if next[5].op.hit then
      alias w : next[5].op.winner do
        assert !owned[w.block][w.entry] "entry won twice";
        owned[w.block][w.entry] := true;
      end;
    end;
  end;

  -- The winner, registered again on its way back, queues its consume at
  -- the end of s+6
  if is_lookup(pipe[6]) then
    if pipe[6].op.hit then
      assert consume_count < CONSUMES "consume queue overflow";
      consumes[consume_count] := pipe[6].op.winner;
      consume_count := consume_count + 1;
    end;
  end;

  -- The edge that ends a consume's second slot frees its entry, one edge
  -- before the consume writes the planes
  if pipe[1].busy & pipe[1].op.kind = CONSUME then
    release(pipe[1].op.target.block);
  end;

  -- s+2: plane write back of a post or consume
  if pipe[2].busy & pipe[2].op.kind != LOOKUP then
    alias t : pipe[2].op.target do
      for e : Entry do
        plane[t.block][e] := pipe[2].word[e];
      end;
      if pipe[2].op.kind = POST then
        assert !pipe[2].word[t.entry] "post over a plane bit already set";
        assert !valid[t.block][t.entry] "post over a valid entry";
        plane[t.block][t.entry] := true;
        valid[t.block][t.entry] := true;
        plane_src[t.block][t.entry] := pipe[2].op.src;
      else
        assert pipe[2].word[t.entry] "consume of an entry with no plane bit";
        assert !valid[t.block][t.entry] "consume of an entry still valid";
        assert owned[t.block][t.entry] "consume of an entry not won";
        plane[t.block][t.entry] := false;
        undefine plane_src[t.block][t.entry];
        undefine store[t.block][t.entry];
        owned[t.block][t.entry] := false;
      end;
    end;
  end;

  -- s+5: descriptor write of a post
  if pipe[5].busy & pipe[5].op.kind = POST then
    store[pipe[5].op.target.block][pipe[5].op.target.entry] := pipe[5].op.target;
  end;

  -- s+6: the claim clears valid, and the result is registered and checked
  if is_lookup(pipe[6]) then
    alias op : pipe[6].op do
      if op.hit then
        assert pipe[6].desc = op.winner "descriptor differs from the one posted";
        assert valid[op.winner.block][op.winner.entry] "claim of an entry not valid";
        valid[op.winner.block][op.winner.entry] := false;
      end;
    end;
  end;

  for d : Depth do
    pipe[d] := next[d];
  end;
  issue := chosen;
end;

-- Environment: one header or one post accepted at an edge

function drained() : boolean;
begin
  if ingress_count > 0 | consume_count > 0 | issue.busy then
    return false;
  end;
  return forall d : Depth do !pipe[d].busy end;
end;

-- The ingress counts as free when its head issues at the same edge
function ingress_room() : boolean;
begin
  if ingress_count < DEPTH then
    return true;
  end;
  if issue.busy & issue.op.kind != LOOKUP then
    return false;
  end;
  return consume_count = 0;
end;

rule "idle edge"
  true
==>
begin
  clock();
end;

-- Every header carries KEY_A, so that the lookups in flight compete for the
-- same receives; posts with KEY_B are the receives that a header skips
rule "header"
  ingress_room()
==>
begin
  clock();
  accept_header(KEY_A);
end;

ruleset src : Value do
  rule "post"
    ingress_room() & post_room()
  ==>
  begin
    clock();
    accept_post(src);
  end;
end;

-- Check that idle edges empty the pipeline within DRAIN cycles of every
-- state in which an operation waits. This stands in for a liveness
-- property, which would take far longer to prove on this state space. A
-- state with nothing waiting reaches such a state or drains within STAGES
-- cycles.
rule "drain"
  ingress_count > 0 | consume_count > 0
==>
var cycles : 0..DRAIN;
begin
  cycles := 0;
  while !drained() & cycles < DRAIN do
    clock();
    cycles := cycles + 1;
  end;
  assert drained() "pipeline does not drain";
end;

startstate "plane clear done"
begin
  undefine ingress;
  ingress_count := 0;
  idle(issue);
  for d : Depth do
    idle(pipe[d]);
  end;
  undefine consumes;
  consume_count := 0;
  undefine store;
  for b : Block do
    state[b] := EMPTY;
    fill[b] := 0;
    live[b] := 0;
    undefine rank[b];
    for e : Entry do
      plane[b][e] := false;
      valid[b][e] := false;
      owned[b][e] := false;
    end;
  end;
  undefine plane_src;
  state[0] := FILLING;
  rank[0] := 0;
  filling := 0;
  undefine receives;
  receive_count := 0;
end;

-- Properties

-- The consume that emptied a block writes its plane bit one edge after
-- the block is empty
function writing_consume(b : Block; e : Entry) : boolean;
begin
  if !pipe[2].busy then
    return false;
  end;
  if pipe[2].op.kind != CONSUME then
    return false;
  end;
  return pipe[2].op.target.block = b & pipe[2].op.target.entry = e;
end;

invariant "empty blocks hold nothing"
  forall b : Block do
    state[b] = EMPTY -> (live[b] = 0 & forall e : Entry do (!plane[b][e] | writing_consume(b, e)) & !valid[b][e] end)
  end;

invariant "valid entries are in the planes"
  forall b : Block do
    forall e : Entry do
      valid[b][e] -> plane[b][e]
    end
  end;


cover "three lookups in flight win one block"
  is_lookup(pipe[4]) & is_lookup(pipe[5]) & is_lookup(pipe[6])
  & (exists b : Block do
       pipe[4].found[b][0] & pipe[4].found[b][1] & pipe[4].found[b][2]
       & won(pipe[6], b, 0) & won(pipe[5], b, 1)
     end);

-- Six receives allow six hits in flight, which fill three places of the
-- queue of four
cover "consume queue holds three"
  consume_count = CONSUMES - 1;

cover "post refused while entries are free"
  !post_room() & (exists b : Block do live[b] < ENTRIES end);
