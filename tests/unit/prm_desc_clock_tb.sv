// Descriptor SRAM clock bench

module prm_desc_clock_tb;
  import prm_pkg::*;

  localparam int PHASE_CYCLES = 6000;
  localparam int SCAN_CYCLES = 400;
  localparam int RESET_PULSES = 60;
  localparam int REPORT_CYCLES = 4000;
  localparam int SHOWN_ERRORS = 10;
  localparam int WRITE_SLOTS = 5;
  localparam int DEPTH = WRITE_SLOTS + 1;

  typedef struct packed {
    logic       reset;
    logic       scan;
    logic       post_issue;
    logic [1:0] post_block;
    logic       read_valid;
    logic [1:0] read_block;
  } drive_t;

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic                  post_issue;
  logic [1:0]            post_block;
  logic [ENTRY_BITS-1:0] post_entry;
  logic [127:0]          post_desc;
  logic                  read_valid;
  logic [1:0]            read_block;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [127:0]          read_desc;

  prm_desc_store dut (.*);

  // count the macro clock rises
  int rises [BLOCKS];
  int rises_seen [BLOCKS];

  initial begin
    for (int block = 0; block < BLOCKS; block++) begin
      rises[block] = 0;
      rises_seen[block] = 0;
    end
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : g_count
    always @(posedge dut.g_block[block].u_ram.u_macro.clk) begin
      rises[block] = rises[block] + 1;
    end
  end

  // bench state
  drive_t history [DEPTH];
  int     cycle;
  logic   checking;
  int     errors;
  int     edges_checked [BLOCKS];
  int     edges_allowed [BLOCKS];
  int     extra [BLOCKS];
  int     missing [BLOCKS];
  int     scan_edges;
  int     scan_rises [BLOCKS];

  // stimulus state
  logic       holding;
  logic       read_line [1:WRITE_SLOTS];
  logic [1:0] block_line [1:WRITE_SLOTS];
  logic [1:0] held_block;
  int         idle_weight;
  int         hit_percent;
  logic       scanning;
  logic       resetting;
  int         lookups;
  int         reads;
  int         posts;
  int         consumes;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // History 0 is the cycle that ends at the edge under check. A post driven in cycle n is
  // written at the end of n + 5, unless a reset ends one of the cycles n to n + 4.
  function automatic logic allowed(input int block);
    logic reading;
    logic writing;
    reading = history[0].read_valid && history[0].read_block == 2'(block);
    writing = history[WRITE_SLOTS].post_issue && history[WRITE_SLOTS].post_block == 2'(block);
    for (int slot = 1; slot <= WRITE_SLOTS; slot++) begin
      writing = writing && !history[slot].reset;
    end
    return history[0].scan || reading || writing;
  endfunction

  // check the edge that just passed
  task automatic check_edge();
    int   got;
    logic want;
    for (int block = 0; block < BLOCKS; block++) begin
      got = rises[block] - rises_seen[block];
      rises_seen[block] = rises[block];
      want = allowed(block);
      if (!checking) begin
        continue;
      end
      edges_checked[block]++;
      if (want) begin
        edges_allowed[block]++;
      end
      if (history[0].scan) begin
        scan_rises[block] += got;
      end
      if (got > int'(want)) begin
        extra[block]++;
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $error("block %0d, cycle %0d: extra edge, clock rose %0d times, %0d allowed",
                 block, cycle, got, want);
        end
      end else if (got < int'(want)) begin
        missing[block]++;
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $error("block %0d, cycle %0d: missing edge, read %b, post five cycles back %b",
                 block, cycle, history[0].read_valid, history[WRITE_SLOTS].post_issue);
        end
      end
    end
    if (checking && history[0].scan) begin
      scan_edges++;
    end
  endtask

  // A lookup's winner reads in s + 5 and a post writes in s + 5 of its own slot, so the two never meet.
  function automatic drive_t next_slot(output logic lookup, output logic consume);
    drive_t slot;
    int     pick;
    slot = '0;
    slot.reset = resetting;
    slot.scan = scanning;
    slot.post_block = held_block;
    slot.read_block = 2'($urandom());
    lookup = 1'b0;
    consume = 1'b0;
    if (resetting) begin
      return slot;
    end
    slot.read_valid = read_line[WRITE_SLOTS];
    if (read_line[WRITE_SLOTS]) begin
      slot.read_block = block_line[WRITE_SLOTS];
    end
    if (holding) begin
      return slot;
    end

    // choose the next slot
    pick = $urandom_range(99 + idle_weight);
    if (pick < 50) begin
      lookup = 1'b1;
    end else if (pick < 80) begin
      slot.post_issue = 1'b1;
      slot.post_block = 2'($urandom());
    end else if (pick < 100) begin
      consume = 1'b1;
    end
    return slot;
  endfunction

  // check one edge and drive the next cycle
  task automatic step();
    drive_t slot;
    logic   lookup;
    logic   consume;
    @(posedge clk);
    #1;
    cycle++;
    check_edge();

    slot = next_slot(lookup, consume);
    for (int depth = DEPTH - 1; depth > 0; depth--) begin
      history[depth] = history[depth - 1];
    end
    history[0] = slot;

    // A post or consume takes two slots, so the one after it issues nothing.
    holding = slot.post_issue || consume;
    for (int stage = WRITE_SLOTS; stage > 1; stage--) begin
      read_line[stage] = read_line[stage - 1];
      block_line[stage] = block_line[stage - 1];
    end
    read_line[1] = lookup && $urandom_range(99) < hit_percent;
    block_line[1] = 2'($urandom());
    if (lookup) begin
      lookups++;
    end
    if (consume) begin
      consumes++;
    end
    if (slot.read_valid) begin
      reads++;
    end
    if (slot.post_issue) begin
      posts++;
      held_block = slot.post_block;
      post_entry = ENTRY_BITS'($urandom());
      post_desc = {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    rst_n = !slot.reset;
    scan_en = slot.scan;
    post_issue = slot.post_issue;
    post_block = slot.post_block;
    read_valid = slot.read_valid;
    read_block = slot.read_block;
    read_entry = ENTRY_BITS'($urandom());

    if (cycle % REPORT_CYCLES == 0) begin
      report("progress");
    end
  endtask

  task automatic report(input string label);
    for (int block = 0; block < BLOCKS; block++) begin
      $display("%s, cycle %0d, block %0d: edges checked %0d, allowed %0d, extra %0d, missing %0d",
               label, cycle, block, edges_checked[block], edges_allowed[block], extra[block], missing[block]);
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic reset_store(input int cycles);
    resetting = 1'b1;
    run(cycles);
    resetting = 1'b0;
    holding = 1'b0;
    for (int stage = 1; stage <= WRITE_SLOTS; stage++) begin
      read_line[stage] = 1'b0;
    end
  endtask

  // hold scan_en high and count the rises
  task automatic scan_stretch();
    int edges_before;
    int rises_before [BLOCKS];
    edges_before = scan_edges;
    for (int block = 0; block < BLOCKS; block++) begin
      rises_before[block] = scan_rises[block];
    end
    scanning = 1'b1;
    run(SCAN_CYCLES);
    scanning = 1'b0;
    run(1);
    for (int block = 0; block < BLOCKS; block++) begin
      $display("scan stretch, block %0d: %0d edges, clock rose at %0d", block,
               scan_edges - edges_before, scan_rises[block] - rises_before[block]);
      if (scan_rises[block] - rises_before[block] != scan_edges - edges_before) begin
        errors++;
        $error("block %0d: the clock did not run at every edge of the scan stretch", block);
      end
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    holding = 1'b0;
    held_block = '0;
    idle_weight = 30;
    hit_percent = 60;
    scanning = 1'b0;
    resetting = 1'b1;
    scan_edges = 0;
    lookups = 0;
    reads = 0;
    posts = 0;
    consumes = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      edges_checked[block] = 0;
      edges_allowed[block] = 0;
      extra[block] = 0;
      missing[block] = 0;
      scan_rises[block] = 0;
    end
    for (int stage = 1; stage <= WRITE_SLOTS; stage++) begin
      read_line[stage] = 1'b0;
      block_line[stage] = '0;
    end
    for (int depth = 0; depth < DEPTH; depth++) begin
      history[depth] = '0;
      history[depth].reset = 1'b1;
    end
    rst_n = 1'b0;
    scan_en = 1'b0;
    post_issue = 1'b0;
    post_block = '0;
    post_entry = '0;
    post_desc = '0;
    read_valid = 1'b0;
    read_block = '0;
    read_entry = '0;
    $display("descriptor SRAM clock bench, %0d blocks", BLOCKS);

    // Check from the third edge of reset on, when the write line is known.
    repeat (2) begin
      step();
    end
    checking = 1'b1;
    reset_store(4);
    $display("reset done at cycle %0d", cycle);

    // run busy, sparse and scan traffic
    idle_weight = 5;
    hit_percent = 90;
    run(PHASE_CYCLES);
    report("busy traffic");
    idle_weight = 400;
    hit_percent = 60;
    run(PHASE_CYCLES);
    report("sparse traffic");
    idle_weight = 30;
    scan_stretch();
    run(PHASE_CYCLES / 2);

    // cut the traffic with short resets
    for (int pulse = 0; pulse < RESET_PULSES; pulse++) begin
      reset_store($urandom_range(1, 3));
      run($urandom_range(20, 60));
    end
    $display("%0d resets in the middle of traffic, done at cycle %0d", RESET_PULSES, cycle);
    run(PHASE_CYCLES / 2);
    idle_weight = 400;
    scan_stretch();
    run(8);

    report("end");
    $display("slots issued: lookups %0d, posts %0d, consumes %0d; descriptor reads %0d", lookups, posts, consumes, reads);
    for (int block = 0; block < BLOCKS; block++) begin
      if (edges_checked[block] == 0 || edges_allowed[block] == 0 || edges_allowed[block] == edges_checked[block]) begin
        errors++;
        $error("block %0d: the traffic did not exercise the gate", block);
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "descriptor SRAM clock rule broken");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
