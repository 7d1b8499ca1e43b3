// Plane SRAM clock bench

module prm_plane_clock_tb;
  import prm_pkg::*;

  localparam int PHASE_CYCLES = 6000;
  localparam int SCAN_CYCLES = 400;
  localparam int RESET_PULSES = 60;
  localparam int REPORT_CYCLES = 4000;
  localparam int SHOWN_ERRORS = 10;

  // planes under test: 0 with a wildcard, 1 without
  localparam int PLANES = 2;
  localparam bit PLANE_WILDCARD [PLANES] = '{1'b1, 1'b0};

  typedef struct packed {
    logic       reset;
    logic       scan;
    logic       valid;
    logic [1:0] op;
    logic       sel;
    logic       wild;
  } slot_t;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   cmd_valid;
  logic [1:0]             cmd_op;
  logic                   cmd_sel;
  logic [CHUNK_BITS-1:0]  cmd_chunk;
  logic                   cmd_wild;
  logic [ENTRY_BITS-1:0]  cmd_entry;
  logic [PLANE_WIDTH-1:0] read_word [PLANES];

  prm_plane #(
    .WILDCARD(1'b1)
  ) dut_wild (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .cmd_valid(cmd_valid),
    .cmd_op   (cmd_op),
    .cmd_sel  (cmd_sel),
    .cmd_chunk(cmd_chunk),
    .cmd_wild (cmd_wild),
    .cmd_entry(cmd_entry),
    .read_word(read_word[0])
  );

  prm_plane #(
    .WILDCARD(1'b0)
  ) dut_plain (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .cmd_valid(cmd_valid),
    .cmd_op   (cmd_op),
    .cmd_sel  (cmd_sel),
    .cmd_chunk(cmd_chunk),
    .cmd_wild (cmd_wild),
    .cmd_entry(cmd_entry),
    .read_word(read_word[1])
  );

  // count the macro clock rises
  int rises [PLANES];
  int rises_seen [PLANES];

  initial begin
    for (int plane = 0; plane < PLANES; plane++) begin
      rises[plane] = 0;
      rises_seen[plane] = 0;
    end
  end

  always @(posedge dut_wild.u_ram.u_macro.clk) begin
    rises[0] = rises[0] + 1;
  end

  always @(posedge dut_plain.u_ram.u_macro.clk) begin
    rises[1] = rises[1] + 1;
  end

  // bench state
  slot_t history [3];
  int    cycle;
  logic  checking;
  int    errors;
  int    edges_checked [PLANES];
  int    edges_allowed [PLANES];
  int    extra [PLANES];
  int    missing [PLANES];
  int    scan_edges;
  int    scan_rises [PLANES];

  // stimulus state
  logic  holding;
  int    sweep_left;
  int    idle_weight;
  logic  scanning;
  logic  resetting;
  int    lookups;
  int    posts;
  int    consumes;
  int    clears;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // reference: the plane's own command and update rules
  function automatic logic updates(input slot_t slot, input bit has_wild);
    return slot.valid && slot.sel && (slot.op == OP_CONSUME || (slot.op == OP_POST && !(has_wild && slot.wild)));
  endfunction

  function automatic logic accesses(input slot_t slot, input bit has_wild);
    return (slot.valid && (slot.op == OP_LOOKUP || slot.op == OP_CLEAR)) || updates(slot, has_wild);
  endfunction

  // History 0 is the slot driven in the cycle that ends at the edge under check, 1 the one before.
  // A command driven in cycle n is registered at its end, accessed at the end of n + 1 and
  // written back at the end of n + 2.
  function automatic logic allowed(input bit has_wild);
    logic access;
    logic write_back;
    access = !history[1].reset && accesses(history[1], has_wild);
    write_back = !history[2].reset && !history[1].reset && updates(history[2], has_wild);
    return history[0].scan || access || write_back;
  endfunction

  // check the edge that just passed
  task automatic check_edge();
    int   got;
    logic want;
    for (int plane = 0; plane < PLANES; plane++) begin
      got = rises[plane] - rises_seen[plane];
      rises_seen[plane] = rises[plane];
      want = allowed(PLANE_WILDCARD[plane]);
      if (!checking) begin
        continue;
      end
      edges_checked[plane]++;
      if (want) begin
        edges_allowed[plane]++;
      end
      if (history[0].scan) begin
        scan_rises[plane] += got;
      end
      if (got > int'(want)) begin
        extra[plane]++;
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $error("WILDCARD=%0d, cycle %0d: extra edge, clock rose %0d times, %0d allowed",
                 PLANE_WILDCARD[plane], cycle, got, want);
        end
      end else if (got < int'(want)) begin
        missing[plane]++;
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $error("WILDCARD=%0d, cycle %0d: missing edge, command valid %b op %0d sel %b wild %b, one before valid %b op %0d sel %b wild %b",
                 PLANE_WILDCARD[plane], cycle, history[1].valid, history[1].op, history[1].sel, history[1].wild,
                 history[2].valid, history[2].op, history[2].sel, history[2].wild);
        end
      end
    end
    if (checking && history[0].scan) begin
      scan_edges++;
    end
  endtask

  // choose the next slot
  function automatic slot_t next_slot();
    slot_t slot;
    int    pick;
    slot.reset = resetting;
    slot.scan = scanning;
    slot.valid = 1'b0;
    slot.op = 2'($urandom());
    slot.sel = 1'($urandom());
    slot.wild = 1'($urandom());
    if (resetting) begin
      slot.valid = 1'($urandom());
      return slot;
    end
    // A post or consume takes two slots, so the one after it issues nothing.
    if (holding) begin
      return slot;
    end
    if (sweep_left > 0) begin
      slot.valid = 1'b1;
      slot.op = OP_CLEAR;
      return slot;
    end
    pick = $urandom_range(99 + idle_weight);
    if (pick == 0 && $urandom_range(3) == 0) begin
      slot.valid = 1'b1;
      slot.op = OP_CLEAR;
    end else if (pick < 45) begin
      slot.valid = 1'b1;
      slot.op = OP_LOOKUP;
    end else if (pick < 75) begin
      slot.valid = 1'b1;
      slot.op = OP_POST;
    end else if (pick < 100) begin
      slot.valid = 1'b1;
      slot.op = OP_CONSUME;
    end
    return slot;
  endfunction

  // check one edge and drive the next cycle
  task automatic step();
    slot_t slot;
    @(posedge clk);
    #1;
    cycle++;
    check_edge();

    slot = next_slot();
    history[2] = history[1];
    history[1] = history[0];
    history[0] = slot;

    // track the slot plan
    holding = slot.valid && !slot.reset && (slot.op == OP_POST || slot.op == OP_CONSUME);
    if (slot.valid && !slot.reset) begin
      case (slot.op)
        OP_LOOKUP: lookups++;
        OP_POST: posts++;
        OP_CONSUME: consumes++;
        default: begin
          clears++;
          sweep_left = (sweep_left > 0) ? sweep_left - 1 : PLANE_WORDS - 1;
        end
      endcase
    end

    rst_n = !slot.reset;
    scan_en = slot.scan;
    cmd_valid = slot.valid;
    cmd_op = slot.op;
    cmd_sel = slot.sel;
    cmd_wild = slot.wild;
    cmd_chunk = CHUNK_BITS'($urandom());
    cmd_entry = ENTRY_BITS'($urandom());

    if (cycle % REPORT_CYCLES == 0) begin
      report("progress");
    end
  endtask

  task automatic report(input string label);
    for (int plane = 0; plane < PLANES; plane++) begin
      $display("%s, cycle %0d, WILDCARD=%0d: edges checked %0d, allowed %0d, extra %0d, missing %0d",
               label, cycle, PLANE_WILDCARD[plane], edges_checked[plane], edges_allowed[plane],
               extra[plane], missing[plane]);
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic reset_planes(input int cycles);
    resetting = 1'b1;
    run(cycles);
    resetting = 1'b0;
    holding = 1'b0;
    sweep_left = 0;
  endtask

  // hold scan_en high and count the rises
  task automatic scan_stretch();
    int edges_before;
    int rises_before [PLANES];
    edges_before = scan_edges;
    for (int plane = 0; plane < PLANES; plane++) begin
      rises_before[plane] = scan_rises[plane];
    end
    scanning = 1'b1;
    run(SCAN_CYCLES);
    scanning = 1'b0;
    run(1);
    for (int plane = 0; plane < PLANES; plane++) begin
      $display("scan stretch, WILDCARD=%0d: %0d edges, clock rose at %0d", PLANE_WILDCARD[plane],
               scan_edges - edges_before, scan_rises[plane] - rises_before[plane]);
      if (scan_rises[plane] - rises_before[plane] != scan_edges - edges_before) begin
        errors++;
        $error("WILDCARD=%0d: the clock did not run at every edge of the scan stretch", PLANE_WILDCARD[plane]);
      end
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    holding = 1'b0;
    sweep_left = 0;
    idle_weight = 30;
    scanning = 1'b0;
    resetting = 1'b1;
    scan_edges = 0;
    lookups = 0;
    posts = 0;
    consumes = 0;
    clears = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      edges_checked[plane] = 0;
      edges_allowed[plane] = 0;
      extra[plane] = 0;
      missing[plane] = 0;
      scan_rises[plane] = 0;
    end
    for (int slot = 0; slot < 3; slot++) begin
      history[slot] = '0;
      history[slot].reset = 1'b1;
    end
    rst_n = 1'b0;
    scan_en = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = OP_LOOKUP;
    cmd_sel = 1'b0;
    cmd_chunk = '0;
    cmd_wild = 1'b0;
    cmd_entry = '0;
    $display("plane SRAM clock bench, WILDCARD 1 and 0");

    // Check from the third edge of reset on, when the command and update flops are known.
    repeat (2) begin
      step();
    end
    checking = 1'b1;
    reset_planes(4);
    $display("reset done at cycle %0d", cycle);

    // run busy, sparse and scan traffic
    idle_weight = 5;
    run(PHASE_CYCLES);
    report("busy traffic");
    idle_weight = 400;
    run(PHASE_CYCLES);
    report("sparse traffic");
    idle_weight = 30;
    scan_stretch();
    run(PHASE_CYCLES / 2);

    // cut the traffic with short resets
    for (int pulse = 0; pulse < RESET_PULSES; pulse++) begin
      reset_planes($urandom_range(1, 3));
      run($urandom_range(20, 60));
    end
    $display("%0d resets in the middle of traffic, done at cycle %0d", RESET_PULSES, cycle);
    run(PHASE_CYCLES / 2);
    idle_weight = 400;
    scan_stretch();
    run(8);

    report("end");
    $display("slots issued: lookups %0d, posts %0d, consumes %0d, clears %0d", lookups, posts, consumes, clears);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (edges_checked[plane] == 0 || edges_allowed[plane] == 0 || edges_allowed[plane] == edges_checked[plane]) begin
        errors++;
        $error("WILDCARD=%0d: the traffic did not exercise the gate", PLANE_WILDCARD[plane]);
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "plane SRAM clock rule broken");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
