// Partition bench at its own ports

// The top's scheduler sets cmd_sel only with a post or a consume, so this bench
// drives the partition alone and also issues lookups and clears with cmd_sel high.
// Nothing follows a plane write in the next cycle but a clear after a clear, as
// in the top's plane clear.

`timescale 1ns/1ps

module prm_part_tb;
  import prm_pkg::*;

  localparam int WATCHDOG_CYCLES = 100000;
  localparam int RANDOM_CYCLES = 30000;
  localparam int MAX_REPORTS = 12;

  typedef struct packed {
    logic                  valid;
    logic [1:0]            op;
    logic                  sel;
    logic [KEY_BITS-1:0]   key;
    logic [1:0]            wild;
    logic [ENTRY_BITS-1:0] entry;
  } command_t;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            hit;
    logic [ENTRY_BITS-1:0] first;
    logic [ENTRY_BITS-1:0] second;
    logic [ENTRY_BITS-1:0] third;
  } result_t;

  // ports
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

  prm_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_sel    (cmd_sel),
    .cmd_key    (cmd_key),
    .cmd_wild   (cmd_wild),
    .cmd_entry  (cmd_entry),
    .claim_valid(claim_valid),
    .claim_entry(claim_entry),
    .cand_valid (cand_valid),
    .cand_hit   (cand_hit),
    .cand_first (cand_first),
    .cand_second(cand_second),
    .cand_third (cand_third),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  real   period_ns;
  string test_name;
  int    seed;

  // reference state
  logic [PLANE_WIDTH-1:0] model_plane [CHUNKS][PLANE_WORDS];
  logic [PLANE_WIDTH-1:0] model_valid;
  logic [PLANE_WIDTH-1:0] model_source_wild;
  logic [PLANE_WIDTH-1:0] model_tag_wild;
  logic [PLANE_WIDTH-1:0] real_entries;

  // reference pipeline: commands presented one and two cycles ago, the claim presented one cycle ago
  command_t               past1;
  command_t               past2;
  logic                   claim1_valid;
  logic [ENTRY_BITS-1:0]  claim1_entry;
  logic [PLANE_WIDTH-1:0] update_read [CHUNKS];   // words read for the command of past2
  logic                   read_valid;             // a lookup's plane words are read
  logic [PLANE_WIDTH-1:0] read_context;
  logic [PLANE_WIDTH-1:0] read_source;
  logic [PLANE_WIDTH-1:0] read_tag;
  logic                   candidate_valid;        // a lookup's candidate vector is registered
  logic [PLANE_WIDTH-1:0] candidate;
  result_t                expected;               // the outputs of the coming cycle

  // bench state
  longint    cycle;
  bit        checking;
  int        reset_edges;
  int        errors;
  int        checks;
  int        hand_checks;
  int        lookups_seen;
  int        lookups_hit;
  int        lookups_three;
  int        lookups_selected;
  int        clears_selected;
  result_t   hand [longint];
  string     hand_name [longint];

  // ---------------------------------------------------------------------------------------------
  // helpers

  function automatic logic [CHUNK_BITS-1:0] chunk_of(input logic [KEY_BITS-1:0] key, input int plane);
    return key[CHUNK_BITS * plane +: CHUNK_BITS];
  endfunction

  function automatic logic [KEY_BITS-1:0] with_chunk(input logic [KEY_BITS-1:0] key, input int plane,
                                                     input logic [CHUNK_BITS-1:0] value);
    logic [KEY_BITS-1:0] changed;
    changed = key;
    changed[CHUNK_BITS * plane +: CHUNK_BITS] = value;
    return changed;
  endfunction

  // a key from ten chunk values, chunk 0 first
  function automatic logic [KEY_BITS-1:0] key_of(input int c0, input int c1, input int c2, input int c3, input int c4,
                                                 input int c5, input int c6, input int c7, input int c8, input int c9);
    int chunks [CHUNKS];
    logic [KEY_BITS-1:0] key;
    chunks = '{c0, c1, c2, c3, c4, c5, c6, c7, c8, c9};
    key = '0;
    for (int plane = 0; plane < CHUNKS; plane++) begin
      key = with_chunk(key, plane, CHUNK_BITS'(chunks[plane]));
    end
    return key;
  endfunction

  function automatic bit plane_wild(input logic [1:0] wild, input int plane);
    if (plane >= TAG_PLANE) begin
      return wild[1];
    end
    if (plane >= SOURCE_PLANE) begin
      return wild[0];
    end
    return 1'b0;
  endfunction

  function automatic result_t find_three(input logic [PLANE_WIDTH-1:0] vector);
    result_t result;
    int found;
    result = '0;
    result.valid = 1'b1;
    found = 0;
    for (int entry = 0; entry < ENTRIES && found < 3; entry++) begin
      if (vector[entry]) begin
        result.hit[found] = 1'b1;
        if (found == 0) begin
          result.first = ENTRY_BITS'(entry);
        end else if (found == 1) begin
          result.second = ENTRY_BITS'(entry);
        end else begin
          result.third = ENTRY_BITS'(entry);
        end
        found++;
      end
    end
    return result;
  endfunction

  // a result with count candidates a, b, c
  function automatic result_t result_of(input int count, input int a = 0, input int b = 0, input int c = 0);
    result_t result;
    result = '0;
    result.valid = 1'b1;
    if (count > 0) begin
      result.hit[0] = 1'b1;
      result.first = ENTRY_BITS'(a);
    end
    if (count > 1) begin
      result.hit[1] = 1'b1;
      result.second = ENTRY_BITS'(b);
    end
    if (count > 2) begin
      result.hit[2] = 1'b1;
      result.third = ENTRY_BITS'(c);
    end
    return result;
  endfunction

  function automatic string show(input result_t result);
    return $sformatf("valid %b hit %b first %0d second %0d third %0d",
                     result.valid, result.hit, result.first, result.second, result.third);
  endfunction

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_LOOKUP: return "lookup";
      OP_POST: return "post";
      OP_CONSUME: return "consume";
      default: return "clear";
    endcase
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return {$urandom, $urandom};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // clock and watchdog

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.2;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int edges = 0;
  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges > WATCHDOG_CYCLES) begin
      $display("MISMATCH watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // reference: one clock edge, from the inputs presented in the cycle that it ends (they change only at
  // the falling edge)

  always @(posedge clk) begin
    model_edge();
  end

  task automatic model_edge();
    command_t               now;
    logic [PLANE_WIDTH-1:0] context_match;
    logic [PLANE_WIDTH-1:0] source_match;
    logic [PLANE_WIDTH-1:0] tag_match;
    logic [PLANE_WIDTH-1:0] claim_mask;
    logic [PLANE_WIDTH-1:0] next_candidate;
    logic                   next_candidate_valid;
    logic [PLANE_WIDTH-1:0] next_update_read [CHUNKS];
    logic [PLANE_WIDTH-1:0] word;
    logic [PLANE_WIDTH-1:0] next_valid;
    result_t                next_expected;

    now.valid = cmd_valid;
    now.op = cmd_op;
    now.sel = cmd_sel;
    now.key = cmd_key;
    now.wild = cmd_wild;
    now.entry = cmd_entry;

    // the bench keeps to the interface's spacing of plane writes
    if (rst_n && now.valid && past1.valid && past1.sel && (past1.op == OP_POST || past1.op == OP_CONSUME)) begin
      $display("MISMATCH bench: an operation follows a post or consume in the next cycle");
      errors++;
    end
    if (rst_n && now.valid && now.op != OP_CLEAR && past1.valid && past1.op == OP_CLEAR) begin
      $display("MISMATCH bench: an operation other than a clear follows a clear in the next cycle");
      errors++;
    end

    // find-first of a lookup presented three cycles ago: still valid, not claimed by the registered claim
    claim_mask = '0;
    if (claim1_valid) begin
      claim_mask[claim1_entry] = 1'b1;
    end
    next_expected = find_three((candidate_valid ? candidate : '0) & model_valid & ~claim_mask & real_entries);
    next_expected.valid = candidate_valid && rst_n;

    // candidate vector of a lookup presented two cycles ago
    next_candidate_valid = read_valid;
    next_candidate = read_context & (read_source | model_source_wild) & (read_tag | model_tag_wild) & model_valid;

    // plane reads of the command presented one cycle ago, before this edge's writes
    context_match = '1;
    source_match = '1;
    tag_match = '1;
    for (int plane = 0; plane < CHUNKS; plane++) begin
      word = model_plane[plane][chunk_of(past1.key, plane)];
      next_update_read[plane] = word;
      if (plane >= TAG_PLANE) begin
        tag_match &= word;
      end else if (plane >= SOURCE_PLANE) begin
        source_match &= word;
      end else begin
        context_match &= word;
      end
    end

    // write-back of a post or consume presented two cycles ago, into the words it read
    if (past2.valid && past2.sel && (past2.op == OP_POST || past2.op == OP_CONSUME)) begin
      for (int plane = 0; plane < CHUNKS; plane++) begin
        if (!(past2.op == OP_POST && plane_wild(past2.wild, plane))) begin
          word = update_read[plane];
          word[past2.entry] = past2.op == OP_POST;
          model_plane[plane][chunk_of(past2.key, plane)] = word;
        end
      end
    end

    // a clear presented one cycle ago zeroes its word of every plane, whatever cmd_sel and cmd_key
    if (past1.valid && past1.op == OP_CLEAR) begin
      for (int plane = 0; plane < CHUNKS; plane++) begin
        model_plane[plane][past1.entry[CHUNK_BITS-1:0]] = '0;
      end
    end

    // flags: a claim registered last cycle clears its entry, a post sets its entry, a clear or reset clears all
    next_valid = model_valid;
    if (claim1_valid) begin
      next_valid[claim1_entry] = 1'b0;
    end
    if (past2.valid && past2.sel && past2.op == OP_POST) begin
      next_valid[past2.entry] = 1'b1;
      model_source_wild[past2.entry] = past2.wild[0];
      model_tag_wild[past2.entry] = past2.wild[1];
    end
    if (!rst_n || (past1.valid && past1.op == OP_CLEAR)) begin
      next_valid = '0;
    end
    model_valid = next_valid & real_entries;

    // advance the pipeline
    expected = next_expected;
    candidate_valid = next_candidate_valid && rst_n;
    candidate = next_candidate;
    read_valid = past1.valid && past1.op == OP_LOOKUP && rst_n;
    read_context = context_match;
    read_source = source_match;
    read_tag = tag_match;
    update_read = next_update_read;
    past2 = rst_n ? past1 : '0;
    past1 = rst_n ? now : '0;
    claim1_valid = claim_valid && rst_n;
    claim1_entry = claim_entry;
    if (cmd_valid && cmd_sel && cmd_op == OP_LOOKUP) begin
      lookups_selected++;
    end
    if (cmd_valid && cmd_sel && cmd_op == OP_CLEAR) begin
      clears_selected++;
    end
    // outputs are compared once the first reset has held for four edges
    if (!rst_n) begin
      reset_edges++;
    end
    checking = reset_edges >= 4;
    cycle++;
  endtask

  // compare the outputs of this cycle, valid or not, with the reference and with a hand-stated result
  always @(negedge clk) begin
    check_outputs();
  end

  task automatic check_outputs();
    result_t got;
    got.valid = cand_valid;
    got.hit = cand_hit;
    got.first = cand_first;
    got.second = cand_second;
    got.third = cand_third;
    if (checking) begin
      checks++;
      if (got.valid) begin
        lookups_seen++;
        lookups_hit += int'(got.hit[0]);
        lookups_three += int'(got.hit[2]);
      end
      if (got !== expected) begin
        fail($sformatf("outputs %s, reference %s", show(got), show(expected)));
      end
      if (scan_out !== 2'b00) begin
        fail($sformatf("scan_out %b in RTL", scan_out));
      end
    end
    if (hand.exists(cycle)) begin
      hand_checks++;
      if (got !== hand[cycle]) begin
        fail($sformatf("%s: outputs %s, expected %s", hand_name[cycle], show(got), show(hand[cycle])));
      end
      if (expected !== hand[cycle]) begin
        fail($sformatf("%s: reference %s, expected %s (bench)", hand_name[cycle], show(expected), show(hand[cycle])));
      end
      hand.delete(cycle);
      hand_name.delete(cycle);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // one cycle: present the inputs at the falling edge (the reference steps and the outputs are compared
  // in the processes above)

  task automatic step(input command_t command, input logic claim_on = 1'b0, input logic [ENTRY_BITS-1:0] claim_at = '0,
                      input logic reset = 1'b0);
    @(negedge clk);
    rst_n = !reset;
    cmd_valid = command.valid;
    cmd_op = command.op;
    cmd_sel = command.sel;
    cmd_key = command.key;
    cmd_wild = command.wild;
    cmd_entry = command.entry;
    claim_valid = claim_on;
    claim_entry = claim_on ? claim_at : ENTRY_BITS'($urandom);
  endtask

  // an idle cycle: cmd_valid low, every other command input random
  function automatic command_t idle_command();
    command_t command;
    command.valid = 1'b0;
    command.op = 2'($urandom);
    command.sel = 1'($urandom);
    command.key = random_key();
    command.wild = 2'($urandom);
    command.entry = ENTRY_BITS'($urandom);
    return command;
  endfunction

  function automatic command_t command_of(input logic [1:0] op, input logic sel, input logic [KEY_BITS-1:0] key,
                                          input logic [1:0] wild, input logic [ENTRY_BITS-1:0] entry);
    command_t command;
    command.valid = 1'b1;
    command.op = op;
    command.sel = sel;
    command.key = key;
    command.wild = wild;
    command.entry = entry;
    return command;
  endfunction

  task automatic idle(input int count = 1);
    for (int n = 0; n < count; n++) begin
      step(idle_command());
    end
  endtask

  // hold the reset for some cycles, with the pipeline quiet
  task automatic reset_block(input int count = 5);
    for (int n = 0; n < count; n++) begin
      step(idle_command(), 1'b0, '0, 1'b1);
    end
  endtask

  // a post or consume to this block, and the free cycle that its write-back needs
  task automatic post(input int entry, input logic [KEY_BITS-1:0] key, input logic [1:0] wild = 2'b00);
    step(command_of(OP_POST, 1'b1, key, wild, ENTRY_BITS'(entry)));
    idle();
  endtask

  task automatic consume(input int entry, input logic [KEY_BITS-1:0] key);
    step(command_of(OP_CONSUME, 1'b1, key, 2'($urandom), ENTRY_BITS'(entry)));
    idle();
  endtask

  // a post or consume for another block: cmd_sel low
  task automatic other_block(input logic [1:0] op, input int entry, input logic [KEY_BITS-1:0] key);
    step(command_of(op, 1'b0, key, 2'($urandom), ENTRY_BITS'(entry)));
  endtask

  // a lookup, with its result stated by hand for the cycle it arrives in
  task automatic lookup(input string name, input logic [KEY_BITS-1:0] key, input logic sel, input int entry,
                        input result_t want);
    step(command_of(OP_LOOKUP, sel, key, 2'($urandom), ENTRY_BITS'(entry)));
    // step returns in the cycle that presents the lookup, and cand_* show its result four cycles later
    hand[cycle + 4] = want;
    hand_name[cycle + 4] = name;
  endtask

  // a clear of one plane word; bits 7:6 of cmd_entry and cmd_key carry no meaning for a clear
  task automatic clear(input int word, input logic sel, input logic [KEY_BITS-1:0] key, input int high = 0);
    step(command_of(OP_CLEAR, sel, key, 2'($urandom), ENTRY_BITS'(64 * high + word)));
  endtask

  // the top's plane clear: every word, back to back
  task automatic clear_all(input logic sel);
    for (int word = 0; word < PLANE_WORDS; word++) begin
      clear(word, sel, random_key(), $urandom_range(3));
    end
    idle();
  endtask

  task automatic start();
    model_valid = '0;
    model_source_wild = '0;
    model_tag_wild = '0;
    for (int plane = 0; plane < CHUNKS; plane++) begin
      for (int word = 0; word < PLANE_WORDS; word++) begin
        model_plane[plane][word] = '0;
      end
    end
    past1 = '0;
    past2 = '0;
    claim1_valid = 1'b0;
    claim1_entry = '0;
    read_valid = 1'b0;
    candidate_valid = 1'b0;
    candidate = '0;
    expected = '0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    claim_valid = 1'b0;
    reset_block(6);
    // the planes power up unknown, so they are cleared first, as the top does after a reset
    clear_all(1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // +test=select: lookups and clears with cmd_sel high and low

  task automatic test_select();
    logic [KEY_BITS-1:0] k1;
    logic [KEY_BITS-1:0] k2;
    logic [KEY_BITS-1:0] k3;
    logic [KEY_BITS-1:0] k4;
    logic [KEY_BITS-1:0] k5;
    logic [KEY_BITS-1:0] kd;
    int a;
    int b;
    int c;
    int d;
    int f;

    // k2 differs from k1 in context, k3 in chunk 7 (plane 7) only; d posts k1's context and source with a tag wildcard
    k1 = key_of(1, 2, 3, 4, 5, 6, 7, 8, 9, 10);
    k2 = with_chunk(k1, 0, 6'd11);
    k3 = with_chunk(k1, 7, 6'd20);
    k4 = with_chunk(k1, 7, 6'd30);
    k5 = with_chunk(k1, 7, 6'd9);
    kd = key_of(1, 2, 3, 4, 5, 6, 63, 63, 63, 63);
    a = 3;
    b = 17;
    c = 40;
    d = ENTRIES - 56;
    f = 5;

    post(a, k1);
    post(b, k2);
    post(c, k3);
    post(d, kd, 2'b10);
    lookup("k1 before", k1, 1'b0, 0, result_of(2, a, d));
    lookup("k2 before", k2, 1'b0, 0, result_of(1, b));
    lookup("k3 before", k3, 1'b0, 0, result_of(2, c, d));
    idle(4);

    // a lookup with cmd_sel high is a lookup: same result, and no entry changes
    lookup("k1 sel high, entry a", k1, 1'b1, a, result_of(2, a, d));
    idle(4);
    lookup("k1 after sel-high lookup", k1, 1'b0, 0, result_of(2, a, d));
    idle(4);
    // back to back, the second and third reading other words of plane 7
    lookup("k2 sel high, entry b", k2, 1'b1, b, result_of(1, b));
    lookup("k3 after sel-high lookup", k3, 1'b0, c, result_of(2, c, d));
    lookup("k1 sel high, entry d", k1, 1'b1, d, result_of(2, a, d));
    lookup("k3 sel high, entry c", k3, 1'b1, c, result_of(2, c, d));
    lookup("k1 sel high, entry c", k1, 1'b1, c, result_of(2, a, d));
    idle(4);
    lookup("k1 again", k1, 1'b0, 0, result_of(2, a, d));
    lookup("k2 again", k2, 1'b0, 0, result_of(1, b));
    lookup("k3 again", k3, 1'b1, a, result_of(2, c, d));
    idle(4);

    // every posted entry named by a lookup with cmd_sel high, with every key
    for (int round = 0; round < 2; round++) begin
      lookup("sweep k1", k1, 1'b1, a, result_of(2, a, d));
      lookup("sweep k2", k2, 1'b1, b, result_of(1, b));
      lookup("sweep k3", k3, 1'b1, c, result_of(2, c, d));
      lookup("sweep kd", kd, 1'b1, d, result_of(1, d));
      lookup("sweep k1 b", k1, 1'b1, b, result_of(2, a, d));
      lookup("sweep k3 a", k3, 1'b1, a, result_of(2, c, d));
    end
    idle(4);
    lookup("k1 after sweep", k1, 1'b0, 0, result_of(2, a, d));
    lookup("k2 after sweep", k2, 1'b0, 0, result_of(1, b));
    lookup("k3 after sweep", k3, 1'b0, 0, result_of(2, c, d));
    idle(4);

    // posts and consumes for other blocks (cmd_sel low) change nothing here
    other_block(OP_POST, 60, k1);
    other_block(OP_CONSUME, a, k1);
    other_block(OP_CONSUME, c, k3);
    idle(2);
    lookup("k1 after other blocks", k1, 1'b0, 0, result_of(2, a, d));
    lookup("k3 after other blocks", k3, 1'b1, 60, result_of(2, c, d));
    idle(4);

    // around a post into the same entry: a sel-high lookup naming f just before its post, and just after
    lookup("k1 sel high, entry f, before its post", k1, 1'b1, f, result_of(2, a, d));
    step(command_of(OP_POST, 1'b1, k1, 2'b00, ENTRY_BITS'(f)));
    idle();
    lookup("k1 sel high, entry f, after its post", k1, 1'b1, f, result_of(3, a, f, d));
    lookup("k1 after the post", k1, 1'b0, 0, result_of(3, a, f, d));
    idle(4);
    lookup("k1 sel high, entry f, again", k1, 1'b0, f, result_of(3, a, f, d));
    idle(4);

    // around a consume of the same entry
    step(command_of(OP_CONSUME, 1'b1, k1, 2'b00, ENTRY_BITS'(f)));
    idle();
    lookup("k1 sel high, entry a, after consume of f", k1, 1'b1, a, result_of(2, a, d));
    lookup("k1 after consume of f", k1, 1'b0, a, result_of(2, a, d));
    idle(4);
    lookup("k1 after consume, later", k1, 1'b0, 0, result_of(2, a, d));
    idle(4);

    // a clear with cmd_sel high is a clear: its word of every plane is zeroed and every valid flag cleared,
    // whatever cmd_sel, cmd_key and cmd_entry[7:6] hold. Word 20 holds c's bit in plane 7; cmd_key names word 8.
    clear(20, 1'b1, k1, 1);
    idle();
    lookup("k1 after sel-high clear", k1, 1'b0, 0, result_of(0));
    lookup("k3 after sel-high clear", k3, 1'b1, a, result_of(0));
    idle(4);
    post(a, k1);
    post(b, k2);
    post(c, k4);
    lookup("k1 reposted", k1, 1'b0, 0, result_of(1, a));
    lookup("k2 reposted", k2, 1'b0, 0, result_of(1, b));
    lookup("k3 word zeroed", k3, 1'b0, 0, result_of(0));
    lookup("k4 reposted", k4, 1'b1, c, result_of(1, c));
    idle(4);

    // the same with cmd_sel low: word 8 of plane 7 is zeroed, the other words keep their bits
    clear(8, 1'b0, k3, 2);
    idle();
    lookup("k1 after sel-low clear", k1, 1'b0, 0, result_of(0));
    idle(4);
    post(c, k1);
    post(a, k5);
    lookup("k1 after word 8 zeroed", k1, 1'b0, 0, result_of(1, c));
    lookup("k4 kept", k4, 1'b0, 0, result_of(1, c));
    lookup("k5", k5, 1'b0, 0, result_of(1, a));
    idle(4);

    // the top's plane clear with cmd_sel high on every clear: all words zeroed
    clear_all(1'b1);
    lookup("k1 after full clear", k1, 1'b0, 0, result_of(0));
    idle(4);
    post(a, k3);
    post(c, k5);
    post(b, k4);
    lookup("k1 after full clear, reposted", k1, 1'b0, 0, result_of(0));
    lookup("k4 after full clear, reposted", k4, 1'b0, 0, result_of(1, b));
    lookup("k3 after full clear, reposted", k3, 1'b1, a, result_of(1, a));
    lookup("k5 after full clear, reposted", k5, 1'b1, c, result_of(1, c));
    idle(4);

    // back-to-back clears of single words with cmd_sel high, then a clear with cmd_sel low
    post(d, kd, 2'b10);
    clear(9, 1'b1, k4, 3);
    clear(30, 1'b1, k5, 0);
    clear(33, 1'b0, k1, 1);
    idle();
    post(a, k1);
    post(c, k3);
    lookup("k1 after clears", k1, 1'b0, 0, result_of(1, a));
    lookup("k5 after clears", k5, 1'b0, 0, result_of(0));
    lookup("k4 after clears", k4, 1'b0, 0, result_of(0));
    // a keeps its bit in word 20 of plane 7 from its post with k3, which no clear has zeroed since
    lookup("k3 after clears", k3, 1'b0, 0, result_of(2, a, c));
    lookup("kd after clears", kd, 1'b0, 0, result_of(0));
    idle(6);
  endtask

  // ---------------------------------------------------------------------------------------------
  // +test=basic: posts, wildcards, consumes, claims, find-first order, reset

  task automatic test_basic();
    logic [KEY_BITS-1:0] k;
    logic [KEY_BITS-1:0] k_source;
    logic [KEY_BITS-1:0] k_tag;
    logic [KEY_BITS-1:0] k_other;
    int last;
    int high;

    k = key_of(33, 34, 35, 36, 37, 38, 39, 40, 41, 42);
    k_source = with_chunk(with_chunk(k, 4, 6'd0), 5, 6'd1);
    k_tag = with_chunk(k, 9, 6'd2);
    k_other = with_chunk(k, 1, 6'd0);
    last = ENTRIES - 1;
    high = ENTRIES - 40;

    // entries at the ends of the block, more than three candidates, lowest three in entry order
    post(last, k);
    lookup("one at the top", k, 1'b0, 0, result_of(1, last));
    idle(3);
    post(0, k);
    post(130, k);
    post(64, k);
    lookup("four", k, 1'b0, 0, result_of(3, 0, 64, 130));
    post(1, k_other);
    lookup("other context", k_other, 1'b0, 0, result_of(1, 1));
    lookup("four again", k, 1'b0, 0, result_of(3, 0, 64, 130));
    idle(4);

    // wildcards: a source wildcard matches any source chunks, a tag wildcard any tag chunks
    post(high, k_tag, 2'b01);
    post(15, k_source, 2'b01);
    post(16, k_source, 2'b10);
    lookup("source wildcard", k_source, 1'b0, 0, result_of(2, 15, 16));
    lookup("source wild, other source", k, 1'b0, 0, result_of(3, 0, 15, 64));
    lookup("tag changed", k_tag, 1'b0, 0, result_of(1, high));
    idle(4);

    // claims: one presented two cycles after a lookup masks its entry from that lookup and clears the flag
    step(command_of(OP_LOOKUP, 1'b0, k, 2'b00, 8'd0));
    hand[cycle + 4] = result_of(3, 15, 64, 130);
    hand_name[cycle + 4] = "claim masks";
    idle();
    step(idle_command(), 1'b1, 8'd0);
    idle(4);
    lookup("claimed entry gone", k, 1'b0, 0, result_of(3, 15, 64, 130));
    idle(4);
    // a claim one cycle after the lookup clears the flag before the find-first
    step(command_of(OP_LOOKUP, 1'b0, k, 2'b00, 8'd0));
    hand[cycle + 4] = result_of(3, 64, 130, last);
    hand_name[cycle + 4] = "claim before find-first";
    step(idle_command(), 1'b1, 8'd15);
    idle(6);
    // a claim three cycles after the lookup comes too late for it
    step(command_of(OP_LOOKUP, 1'b0, k, 2'b00, 8'd0));
    hand[cycle + 4] = result_of(3, 64, 130, last);
    hand_name[cycle + 4] = "claim too late";
    idle(2);
    step(idle_command(), 1'b1, 8'd64);
    idle(4);
    lookup("after late claim", k, 1'b0, 0, result_of(2, 130, last));
    idle(4);

    // a consume clears the entry's bits, so a reposted entry with another key no longer matches the old one
    consume(130, k);
    post(130, k_other);
    lookup("consumed and reposted", k, 1'b0, 0, result_of(1, last));
    lookup("reposted key", k_other, 1'b0, 0, result_of(2, 1, 130));
    idle(4);
    // a consume of a wildcard entry clears the bits it has (15 was claimed above)
    lookup("before the wildcard consume", k_source, 1'b0, 0, result_of(1, 16));
    consume(16, k_source);
    lookup("wildcard consumed", k_source, 1'b0, 0, result_of(0));
    idle(4);

    // a reset clears every valid flag
    reset_block(4);
    idle();
    lookup("after reset", k, 1'b0, 0, result_of(0));
    idle(4);
    clear_all(1'b0);
    post(7, k);
    lookup("after reset and clear", k, 1'b0, 0, result_of(1, 7));
    idle(6);
  endtask

  // ---------------------------------------------------------------------------------------------
  // +test=clear_edge: a clear in the cycle after a lookup, and two cycles after it
  // A clear presented in the cycle after a lookup clears every valid flag at the edge where that
  // lookup's candidates load, so the lookup finds nothing. One presented two cycles after it clears
  // them an edge later, and the lookup finds its first three. Every real entry is posted first, so a
  // flag that one entry's logic fails to clear shows as a hit on that entry alone (the candidate
  // register takes the flags' next value for each entry of its own).

  task automatic test_clear_edge();
    logic [KEY_BITS-1:0] k;
    logic [KEY_BITS-1:0] other;
    int word;

    k = key_of(5, 9, 13, 17, 21, 25, 29, 33, 37, 41);
    other = with_chunk(k, 3, 6'd50);
    for (int round = 0; round < 4; round++) begin
      // the cleared word is one that k uses in rounds 0 and 2, and one that no key here uses in 1 and 3
      word = round % 2 == 0 ? int'(chunk_of(k, round)) : 60 + round;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        post(entry, k);
      end
      lookup("all posted", k, 1'($urandom), 0, result_of(3, 0, 1, 2));
      lookup("other key", other, 1'b0, 0, result_of(0));
      idle(4);
      if (round < 2) begin
        // the clear in the next cycle takes every entry out of the lookup
        lookup("clear in the next cycle", k, 1'(round), 0, result_of(0));
        clear(word, 1'(round), random_key(), round);
      end else begin
        // the clear two cycles later comes after the candidates have loaded
        lookup("clear two cycles later", k, 1'(round - 2), 0, result_of(3, 0, 1, 2));
        idle();
        clear(word, 1'(round - 2), random_key(), round);
      end
      idle(6);
      lookup("after the clear", k, 1'b0, 0, result_of(0));
      idle(4);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // +test=random: mixed traffic against the reference

  task automatic test_random();
    logic [KEY_BITS-1:0] bases [6];
    logic [KEY_BITS-1:0] posted_key [PLANE_WIDTH];
    int                  pool [$];
    command_t            command;
    command_t            last;
    int                  clear_run;
    int                  clear_word_next;
    logic                clear_sel;
    int                  pick;
    int                  entry;
    logic                claim_on;
    logic [ENTRY_BITS-1:0] claim_at;
    logic [KEY_BITS-1:0] key;

    // keys share chunks from a few values, so that lookups match in part or in full
    for (int n = 0; n < 6; n++) begin
      bases[n] = '0;
      for (int plane = 0; plane < CHUNKS; plane++) begin
        bases[n] = with_chunk(bases[n], plane, CHUNK_BITS'($urandom_range(3) == 0 ? $urandom : $urandom_range(2)));
      end
    end
    foreach (posted_key[n]) begin
      posted_key[n] = bases[0];
    end
    // entries at both ends, in one group of sixteen and across groups
    for (int n = 0; n < 8; n++) begin
      pool.push_back(n);
    end
    pool.push_back(16);
    pool.push_back(31);
    pool.push_back(77);
    pool.push_back(127);
    pool.push_back(128);
    pool.push_back(129);
    pool.push_back(190);
    for (int n = ENTRIES - 4; n < ENTRIES; n++) begin
      pool.push_back(n);
    end

    last = '0;
    clear_run = 0;
    clear_word_next = 0;
    clear_sel = 1'b0;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      // now and then a reset, with the pipeline quiet, and the plane clear that follows it
      if (n % 10000 == 9999) begin
        idle(6);
        reset_block(3);
        clear_all(1'(n / 10000));
        last = '0;
        continue;
      end

      command = idle_command();
      key = bases[$urandom_range(5)];
      if ($urandom_range(3) == 0) begin
        key = with_chunk(key, $urandom_range(CHUNKS - 1), CHUNK_BITS'($urandom_range(2)));
      end
      entry = pool[$urandom_range(pool.size() - 1)];
      if (last.valid && last.sel && (last.op == OP_POST || last.op == OP_CONSUME)) begin
        // the write-back cycle: nothing is presented
      end else if (clear_run > 0) begin
        // the run of clears goes on, back to back
        command = command_of(OP_CLEAR, clear_sel, random_key(), 2'($urandom),
                             ENTRY_BITS'(64 * $urandom_range(3) + clear_word_next));
        clear_word_next = (clear_word_next + 1 + int'($urandom_range(3) == 0)) % PLANE_WORDS;
        clear_run--;
      end else if (last.valid && last.op == OP_CLEAR) begin
        // a free cycle after a run of clears
      end else begin
        pick = $urandom_range(99);
        if (pick < 46) begin
          command = command_of(OP_LOOKUP, 1'($urandom), key, 2'($urandom),
                               $urandom_range(1) ? ENTRY_BITS'(entry) : ENTRY_BITS'($urandom));
        end else if (pick < 62) begin
          command = command_of(OP_POST, 1'b1, key, $urandom_range(2) == 0 ? 2'($urandom) : 2'b00, ENTRY_BITS'(entry));
          posted_key[entry] = key;
        end else if (pick < 72) begin
          command = command_of(OP_CONSUME, 1'b1, $urandom_range(4) == 0 ? key : posted_key[entry], 2'($urandom),
                               ENTRY_BITS'(entry));
        end else if (pick < 79) begin
          command = command_of($urandom_range(1) ? OP_POST : OP_CONSUME, 1'b0, key, 2'($urandom), ENTRY_BITS'(entry));
        end else if (pick < 82) begin
          // a short run of clears, now of a word that a key uses, now of any
          clear_run = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
          clear_sel = 1'($urandom);
          clear_word_next = $urandom_range(1) ? int'(chunk_of(key, $urandom_range(CHUNKS - 1))) : $urandom_range(PLANE_WORDS - 1);
          command = command_of(OP_CLEAR, clear_sel, random_key(), 2'($urandom),
                               ENTRY_BITS'(64 * $urandom_range(3) + clear_word_next));
          clear_word_next = (clear_word_next + 1) % PLANE_WORDS;
        end
      end

      // a claim of a pool entry, but not of the entry whose post sets its flag at the same edge
      claim_on = $urandom_range(9) == 0;
      claim_at = ENTRY_BITS'(pool[$urandom_range(pool.size() - 1)]);
      if (last.valid && last.sel && last.op == OP_POST && claim_at == last.entry) begin
        claim_on = 1'b0;
      end
      step(command, claim_on, claim_at);
      last = command;
    end
    idle(8);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "select";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    checking = 1'b0;
    reset_edges = 0;
    errors = 0;
    checks = 0;
    hand_checks = 0;
    lookups_seen = 0;
    lookups_hit = 0;
    lookups_three = 0;
    lookups_selected = 0;
    clears_selected = 0;
    real_entries = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      real_entries[entry] = 1'b1;
    end
    $display("prm_part_tb: test %s, seed %0d, clk %0.3f ns, ENTRIES %0d", test_name, seed, period_ns, ENTRIES);

    start();
    case (test_name)
      "select": test_select();
      "basic": test_basic();
      "random": test_random();
      "clear_edge": test_clear_edge();
      default: begin
        $display("MISMATCH bench: unknown test %s", test_name);
        errors++;
      end
    endcase
    idle(6);
    if (hand.num() != 0) begin
      fail($sformatf("%0d hand-stated results were never compared", hand.num()));
    end

    $display("prm_part_tb: %0d cycles checked, %0d lookup results (%0d with a candidate, %0d with three), %0d stated by hand",
             checks, lookups_seen, lookups_hit, lookups_three, hand_checks);
    $display("prm_part_tb: %0d lookups and %0d clears with cmd_sel high", lookups_selected, clears_selected);
    if (errors != 0) begin
      $display("prm_part_tb: %0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
