// Partition bench

module prm_part_tb;
  import prm_pkg::*;

  localparam int RANDOM_CYCLES = 40000;
  localparam int POOL = 3;

  typedef struct packed {
    logic                  reset;
    logic                  valid;
    logic [1:0]            op;
    logic                  sel;
    logic [KEY_BITS-1:0]   key;
    logic [1:0]            wild;
    logic [ENTRY_BITS-1:0] entry;
    logic                  claim_valid;
    logic [ENTRY_BITS-1:0] claim_entry;
  } slot_t;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            hit;
    logic [ENTRY_BITS-1:0] first;
    logic [ENTRY_BITS-1:0] second;
    logic [ENTRY_BITS-1:0] third;
  } result_t;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [KEY_BITS-1:0]   key;
  } consume_t;

  logic                  clk;
  logic                  rst_n;
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic                  cmd_sel;
  logic [KEY_BITS-1:0]   cmd_key;
  logic [1:0]            cmd_wild;
  logic [ENTRY_BITS-1:0] cmd_entry;
  logic                  claim_valid;
  logic [ENTRY_BITS-1:0] claim_entry;
  logic                  cand_valid;
  logic [2:0]            cand_hit;
  logic [ENTRY_BITS-1:0] cand_first;
  logic [ENTRY_BITS-1:0] cand_second;
  logic [ENTRY_BITS-1:0] cand_third;
  logic                  scan_en;
  logic [1:0]            scan_in;
  logic [1:0]            scan_out;

  prm_part dut (.*);

  // reference state
  logic [PLANE_WIDTH-1:0] model_plane [CHUNKS][PLANE_WORDS];
  logic [PLANE_WIDTH-1:0] model_valid;
  logic [PLANE_WIDTH-1:0] model_source_wild;
  logic [PLANE_WIDTH-1:0] model_tag_wild;
  logic [PLANE_WIDTH-1:0] model_context_read [16];
  logic [PLANE_WIDTH-1:0] model_source_read [16];
  logic [PLANE_WIDTH-1:0] model_tag_read [16];
  logic [PLANE_WIDTH-1:0] model_candidate [16];
  slot_t                  history [16];
  result_t                expected [16];
  result_t                observed;
  int                     cycle;
  logic                   checking;

  // statistics
  int errors;
  int directed_checks;
  int lookups_checked;
  int lookups_hit;
  int lookups_three;
  int claims_masked;
  int wild_hits;
  int posts;
  int consumes;
  int clears;
  int claims;

  // key pools
  logic [17:0] context_pool [POOL];
  logic [17:0] source_pool [POOL];
  logic [23:0] tag_pool [POOL];

  consume_t pending_consumes [$];
  logic [ENTRY_BITS-1:0] recent_claims [$];

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  function automatic logic [PLANE_WIDTH-1:0] one_hot(input logic enable, input logic [ENTRY_BITS-1:0] entry);
    logic [PLANE_WIDTH-1:0] hot;
    hot = '0;
    hot[entry] = enable;
    return hot;
  endfunction

  function automatic logic [CHUNK_BITS-1:0] chunk_of(input logic [KEY_BITS-1:0] key, input int plane);
    return key[CHUNK_BITS * plane +: CHUNK_BITS];
  endfunction

  function automatic result_t find_three(input logic [PLANE_WIDTH-1:0] vector);
    result_t result;
    int found;
    result = '0;
    result.valid = 1'b1;
    found = 0;
    for (int entry = 0; entry < PLANE_WIDTH; entry++) begin
      if (vector[entry] && found < 3) begin
        result.hit[found] = 1'b1;
        case (found)
          0: result.first = ENTRY_BITS'(entry);
          1: result.second = ENTRY_BITS'(entry);
          default: result.third = ENTRY_BITS'(entry);
        endcase
        found++;
      end
    end
    return result;
  endfunction

  function automatic int index(input int offset);
    return (cycle + offset + 16) % 16;
  endfunction

  function automatic logic [KEY_BITS-1:0] pool_key(input int context_pick, input int source_pick, input int tag_pick);
    return {tag_pool[tag_pick], source_pool[source_pick], context_pool[context_pick]};
  endfunction

  function automatic logic [KEY_BITS-1:0] random_pool_key();
    return pool_key($urandom_range(POOL - 1), $urandom_range(POOL - 1), $urandom_range(POOL - 1));
  endfunction

  // compare one cycle of outputs
  task automatic compare(input result_t want, input result_t got);
    logic mismatch;
    mismatch = (want.valid !== got.valid);
    if (want.valid && got.valid) begin
      mismatch = mismatch || (want.hit !== got.hit);
      mismatch = mismatch || (want.hit[0] && want.first !== got.first);
      mismatch = mismatch || (want.hit[1] && want.second !== got.second);
      mismatch = mismatch || (want.hit[2] && want.third !== got.third);
      lookups_checked++;
      if (want.hit[0]) begin
        lookups_hit++;
      end
      if (want.hit[2]) begin
        lookups_three++;
      end
    end
    if (mismatch) begin
      errors++;
      if (errors <= 10) begin
        $display("  cycle %0d: got valid %b hit %b %0d %0d %0d, expected valid %b hit %b %0d %0d %0d",
                 cycle, got.valid, got.hit, got.first, got.second, got.third,
                 want.valid, want.hit, want.first, want.second, want.third);
      end
    end
  endtask

  // step the reference at every edge
  always @(posedge clk) begin
    slot_t   now;
    slot_t   lookup;
    slot_t   update;
    slot_t   claim;
    slot_t   clear;
    result_t unmasked;
    logic [PLANE_WIDTH-1:0] match;

    cycle = cycle + 1;

    // record the inputs of the cycle that ends here
    now.reset = !rst_n;
    now.valid = cmd_valid;
    now.op = cmd_op;
    now.sel = cmd_sel;
    now.key = cmd_key;
    now.wild = cmd_wild;
    now.entry = cmd_entry;
    now.claim_valid = claim_valid;
    now.claim_entry = claim_entry;
    history[index(0)] = now;

    // check the outputs of this cycle
    observed.valid = cand_valid;
    observed.hit = cand_hit;
    observed.first = cand_first;
    observed.second = cand_second;
    observed.third = cand_third;
    if (checking) begin
      compare(expected[index(0)], observed);
    end
    expected[index(0)] = '0;

    // find the result of the lookup issued three cycles ago
    lookup = history[index(-3)];
    claim = history[index(-1)];
    if (lookup.valid && lookup.op == OP_LOOKUP) begin
      match = model_candidate[index(-3)] & model_valid;
      expected[index(1)] = find_three(match & ~one_hot(claim.claim_valid, claim.claim_entry));
      unmasked = find_three(match);
      if (unmasked != expected[index(1)]) begin
        claims_masked++;
      end
    end else begin
      expected[index(1)] = '0;
    end

    // load the candidates of the lookup issued two cycles ago
    lookup = history[index(-2)];
    if (lookup.valid && lookup.op == OP_LOOKUP) begin
      model_candidate[index(-2)] = model_valid & model_context_read[index(-2)] &
                                   (model_source_read[index(-2)] | model_source_wild) &
                                   (model_tag_read[index(-2)] | model_tag_wild);
      if ((model_candidate[index(-2)] & ~(model_context_read[index(-2)] & model_source_read[index(-2)] &
                                          model_tag_read[index(-2)])) != '0) begin
        wild_hits++;
      end
    end else begin
      model_candidate[index(-2)] = '0;
    end

    // read the planes for the lookup issued one cycle ago
    lookup = history[index(-1)];
    model_context_read[index(-1)] = '1;
    model_source_read[index(-1)] = '1;
    model_tag_read[index(-1)] = '1;
    for (int plane = 0; plane < CHUNKS; plane++) begin
      if (plane >= TAG_PLANE) begin
        model_tag_read[index(-1)] &= model_plane[plane][chunk_of(lookup.key, plane)];
      end else if (plane >= SOURCE_PLANE) begin
        model_source_read[index(-1)] &= model_plane[plane][chunk_of(lookup.key, plane)];
      end else begin
        model_context_read[index(-1)] &= model_plane[plane][chunk_of(lookup.key, plane)];
      end
    end

    // clear the claimed flag
    if (claim.claim_valid) begin
      model_valid[claim.claim_entry] = 1'b0;
    end

    // write back a post or consume issued two cycles ago
    update = history[index(-2)];
    if (update.valid && update.sel && (update.op == OP_POST || update.op == OP_CONSUME)) begin
      for (int plane = 0; plane < CHUNKS; plane++) begin
        if (update.op == OP_CONSUME) begin
          model_plane[plane][chunk_of(update.key, plane)][update.entry] = 1'b0;
        end else if (plane >= TAG_PLANE ? !update.wild[1] : plane >= SOURCE_PLANE ? !update.wild[0] : 1'b1) begin
          model_plane[plane][chunk_of(update.key, plane)][update.entry] = 1'b1;
        end
      end
      if (update.op == OP_POST && int'(update.entry) < ENTRIES) begin
        model_valid[update.entry] = 1'b1;
        model_source_wild[update.entry] = update.wild[0];
        model_tag_wild[update.entry] = update.wild[1];
      end
    end

    // apply a clear issued one cycle ago
    clear = history[index(-1)];
    if (clear.valid && clear.op == OP_CLEAR) begin
      for (int plane = 0; plane < CHUNKS; plane++) begin
        model_plane[plane][clear.entry[CHUNK_BITS-1:0]] = '0;
      end
      model_valid = '0;
    end

    // apply the reset
    if (now.reset) begin
      model_valid = '0;
    end
  end

  // drive one cycle
  task automatic next_cycle();
    @(posedge clk);
    #1;
    cmd_valid = 1'b0;
    claim_valid = 1'b0;
    cmd_op = 2'($urandom());
    cmd_sel = 1'($urandom());
    cmd_key = {$urandom(), $urandom()};
    cmd_wild = 2'($urandom());
    cmd_entry = 8'($urandom());
    claim_entry = 8'($urandom());
  endtask

  task automatic issue(input logic [1:0] op, input logic sel, input logic [KEY_BITS-1:0] key,
                       input logic [1:0] wild, input logic [ENTRY_BITS-1:0] entry);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_sel = sel;
    cmd_key = key;
    cmd_wild = wild;
    cmd_entry = entry;
  endtask

  task automatic claim(input logic [ENTRY_BITS-1:0] entry);
    claim_valid = 1'b1;
    claim_entry = entry;
    claims++;
  endtask

  // run an operation and wait for its slots
  task automatic operate(input logic [1:0] op, input logic [KEY_BITS-1:0] key,
                         input logic [1:0] wild, input logic [ENTRY_BITS-1:0] entry);
    issue(op, 1'b1, key, wild, entry);
    next_cycle();
    if (op == OP_POST || op == OP_CONSUME) begin
      next_cycle();
    end
  endtask

  task automatic sweep();
    for (int word = 0; word < PLANE_WORDS; word++) begin
      operate(OP_CLEAR, '0, '0, ENTRY_BITS'(word));
    end
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    sweep();
  endtask

  // check the cand outputs of the current cycle by hand
  task automatic expect_now(input string label, input logic [2:0] hit, input int first, input int second, input int third);
    logic good;
    good = cand_valid === 1'b1 && cand_hit === hit;
    good = good && (!hit[0] || cand_first === ENTRY_BITS'(first));
    good = good && (!hit[1] || cand_second === ENTRY_BITS'(second));
    good = good && (!hit[2] || cand_third === ENTRY_BITS'(third));
    directed_checks++;
    if (good) begin
      $display("  %s: hit %b %0d %0d %0d", label, cand_hit, cand_first, cand_second, cand_third);
    end else begin
      errors++;
      $display("  %s: got valid %b hit %b %0d %0d %0d, expected hit %b %0d %0d %0d", label,
               cand_valid, cand_hit, cand_first, cand_second, cand_third, hit, first, second, third);
    end
  endtask

  task automatic lookup_expect(input string label, input logic [KEY_BITS-1:0] key, input logic [2:0] hit,
                               input int first, input int second, input int third);
    issue(OP_LOOKUP, 1'b1, key, '0, '0);
    repeat (4) begin
      next_cycle();
    end
    expect_now(label, hit, first, second, third);
  endtask

  task automatic directed();
    logic [KEY_BITS-1:0] key_a;
    logic [KEY_BITS-1:0] key_b;
    logic [KEY_BITS-1:0] key_c;
    logic [KEY_BITS-1:0] other_source;
    logic [KEY_BITS-1:0] other_tag;
    logic [KEY_BITS-1:0] other_both;

    key_a = pool_key(0, 0, 0);
    key_b = pool_key(1, 1, 1);
    key_c = pool_key(2, 2, 2);
    other_source = key_b ^ {24'h0, 18'h1, 18'h0};
    other_tag = key_b ^ {24'h80_0000, 18'h0, 18'h0};
    other_both = key_b ^ {24'h10_0000, 18'h2_0000, 18'h0};

    // post then look up in the next allowed slot
    issue(OP_POST, 1'b1, key_a, 2'b00, 8'd5);
    next_cycle();
    next_cycle();
    lookup_expect("post then lookup at t+2", key_a, 3'b001, 5, 0, 0);

    // add duplicates out of order
    operate(OP_POST, key_a, 2'b00, 8'd9);
    operate(OP_POST, key_a, 2'b00, 8'd7);
    operate(OP_POST, key_a, 2'b00, 8'd150);
    lookup_expect("duplicates in entry order", key_a, 3'b111, 5, 7, 9);

    // match through wildcards
    operate(OP_POST, key_b, 2'b01, 8'd12);
    operate(OP_POST, key_b, 2'b10, 8'd13);
    operate(OP_POST, key_b, 2'b11, 8'd14);
    lookup_expect("exact key against wildcards", key_b, 3'b111, 12, 13, 14);
    lookup_expect("source wildcard", other_source, 3'b011, 12, 14, 0);
    lookup_expect("tag wildcard", other_tag, 3'b011, 13, 14, 0);
    lookup_expect("both wildcards", other_both, 3'b001, 14, 0, 0);

    // mask a claim in the cycle after it is presented
    issue(OP_LOOKUP, 1'b1, key_a, '0, '0);
    next_cycle();
    next_cycle();
    claim(8'd5);
    next_cycle();
    next_cycle();
    expect_now("claim masks the find-first", 3'b111, 7, 9, 150);
    lookup_expect("claimed entry stays invalid", key_a, 3'b111, 7, 9, 150);

    // clear the flag at the end of the cycle after the claim
    issue(OP_LOOKUP, 1'b1, key_a, '0, '0);
    claim(8'd7);
    next_cycle();
    next_cycle();
    next_cycle();
    next_cycle();
    expect_now("claim in the cycle of the lookup", 3'b011, 9, 150, 0);

    // consume and reuse an entry
    operate(OP_CONSUME, key_a, '0, 8'd7);
    operate(OP_POST, key_c, 2'b00, 8'd7);
    lookup_expect("consumed entry reposted", key_a, 3'b011, 9, 150, 0);
    lookup_expect("reposted entry", key_c, 3'b001, 7, 0, 0);

    // post at the edge of the block
    operate(OP_POST, key_c, 2'b00, 8'(ENTRIES - 1));
    if (ENTRIES < PLANE_WIDTH) begin
      operate(OP_POST, key_c, 2'b00, 8'(ENTRIES));
      operate(OP_POST, key_c, 2'b11, 8'(PLANE_WIDTH - 1));
    end
    lookup_expect("last entry of the block", key_c, 3'b011, 7, ENTRIES - 1, 0);

    // miss on an unknown key
    lookup_expect("unknown key", {$urandom(), $urandom()} | 60'h1, 3'b000, 0, 0, 0);

    // empty the block with a sweep
    sweep();
    lookup_expect("after a sweep", key_a, 3'b000, 0, 0, 0);
  endtask

  // pick a post entry, mostly a free one
  function automatic logic [ENTRY_BITS-1:0] post_entry();
    int entry;
    for (int attempt = 0; attempt < 8; attempt++) begin
      entry = $urandom_range(ENTRIES - 1);
      if (!model_valid[entry]) begin
        return ENTRY_BITS'(entry);
      end
    end
    if (ENTRIES < PLANE_WIDTH && $urandom_range(3) == 0) begin
      return ENTRY_BITS'($urandom_range(PLANE_WIDTH - 1, ENTRIES));
    end
    return ENTRY_BITS'(entry);
  endfunction

  task automatic random_run();
    int busy;
    int pick;
    consume_t consume;
    result_t seen;

    busy = 0;
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      // claim the winner of the result seen last cycle, as the top does
      seen = observed;
      if (seen.valid && seen.hit != 3'b000) begin
        logic [ENTRY_BITS-1:0] winner;
        logic taken;
        winner = seen.first;
        taken = 1'b0;
        for (int rank = 0; rank < 3 && !taken; rank++) begin
          logic [ENTRY_BITS-1:0] option;
          logic recent;
          option = rank == 0 ? seen.first : rank == 1 ? seen.second : seen.third;
          recent = 1'b0;
          foreach (recent_claims[position]) begin
            recent = recent || recent_claims[position] == option;
          end
          if (seen.hit[rank] && !recent) begin
            winner = option;
            taken = 1'b1;
          end
        end
        if (taken) begin
          claim(winner);
          pending_consumes.push_back('{winner, history[index(-4)].key});
        end
      end else if ($urandom_range(19) == 0) begin
        claim(8'($urandom_range(ENTRIES - 1)));
      end
      if (claim_valid) begin
        recent_claims.push_back(claim_entry);
      end else begin
        recent_claims.push_back(8'hff);
      end
      if (recent_claims.size() > 3) begin
        void'(recent_claims.pop_front());
      end

      // issue an operation when the planes are free
      if (busy > 0) begin
        busy--;
      end else begin
        pick = $urandom_range(99);
        if (pending_consumes.size() > 0 && pick < 60) begin
          consume = pending_consumes.pop_front();
          issue(OP_CONSUME, 1'b1, consume.key, '0, consume.entry);
          consumes++;
          busy = 1;
        end else if (pick < 45) begin
          issue(OP_LOOKUP, 1'b1, $urandom_range(15) == 0 ? {$urandom(), $urandom()} : random_pool_key(), '0, '0);
        end else if (pick < 80) begin
          issue(OP_POST, $urandom_range(9) != 0, random_pool_key(), 2'($urandom()) & 2'($urandom()), post_entry());
          posts++;
          busy = 1;
        end else if (pick < 84) begin
          issue(OP_CONSUME, $urandom_range(3) != 0, random_pool_key(), '0, 8'($urandom_range(ENTRIES - 1)));
          consumes++;
          busy = 1;
        end else if (pick < 85 && $urandom_range(3) == 0) begin
          issue(OP_CLEAR, 1'($urandom()), '0, '0, 8'($urandom()));
          clears++;
        end
      end
      next_cycle();

      if ((step + 1) % 10000 == 0) begin
        $display("  random: %0d cycles, %0d lookups checked, %0d errors", step + 1, lookups_checked, errors);
      end
    end
  endtask

  initial begin
    cycle = 0;
    checking = 1'b0;
    errors = 0;
    directed_checks = 0;
    lookups_checked = 0;
    lookups_hit = 0;
    lookups_three = 0;
    claims_masked = 0;
    wild_hits = 0;
    posts = 0;
    consumes = 0;
    clears = 0;
    claims = 0;
    model_valid = '0;
    model_source_wild = '0;
    model_tag_wild = '0;
    for (int plane = 0; plane < CHUNKS; plane++) begin
      for (int word = 0; word < PLANE_WORDS; word++) begin
        model_plane[plane][word] = '0;
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      history[slot] = '0;
      expected[slot] = '0;
      model_candidate[slot] = '0;
    end
    for (int pick = 0; pick < POOL; pick++) begin
      context_pool[pick] = 18'($urandom());
      source_pool[pick] = 18'($urandom());
      tag_pool[pick] = 24'($urandom());
    end
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    cmd_valid = 1'b0;
    claim_valid = 1'b0;
    cmd_op = '0;
    cmd_sel = '0;
    cmd_key = '0;
    cmd_wild = '0;
    cmd_entry = '0;
    claim_entry = '0;
    $display("partition bench, ENTRIES = %0d", ENTRIES);

    // reset and clear the planes
    reset_block();
    checking = 1'b1;
    $display("reset and plane clear done at cycle %0d", cycle);

    // run the directed cases
    directed();
    $display("directed cases: %0d checks, %0d errors", directed_checks, errors);

    // run random traffic, with one reset in the middle
    random_run();
    repeat (8) begin
      next_cycle();
    end
    reset_block();
    $display("reset in the middle of traffic at cycle %0d", cycle);
    random_run();
    repeat (8) begin
      next_cycle();
    end

    if (scan_out !== 2'b00) begin
      errors++;
      $display("  scan_out is %b", scan_out);
    end

    $display("lookups checked %0d, with a hit %0d, with three %0d, changed by a claim %0d, through a wildcard %0d",
             lookups_checked, lookups_hit, lookups_three, claims_masked, wild_hits);
    $display("posts %0d, consumes %0d, clears %0d, claims %0d", posts, consumes, clears, claims);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
