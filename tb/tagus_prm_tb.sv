// Tagus-PRM top-level testbench

`timescale 1ns/1ps

// Shared state of the checks bound into the design. Each design instance
// (the bench's dut, or a second copy beside it) keeps its own row.
package prm_bench_checks;

  localparam int TOPS = 4;
  localparam int BLOCKS = 4;
  localparam int SLOTS = 256;

  string reports[$];
  string tops[$];

  // live: post accepted, consume not yet written in the planes
  bit live_entry[TOPS][BLOCKS][SLOTS];
  bit write_pending[TOPS][BLOCKS];
  bit planes_watched[TOPS][BLOCKS];

  int queues_checked = 0;
  int posts_judged = 0;
  int blocks_emptied = 0;
  int winners_judged = 0;
  int returns_judged = 0;

  function automatic void report(input string message);
    reports.push_back(message);
  endfunction

  // Name the design instance above a path, up to the given child
  function automatic int top_index(input string path, input string child);
    string top;
    top = "";
    for (int i = 0; i + child.len() <= path.len(); i++) begin
      if (path.substr(i, i + child.len() - 1) == child) begin
        top = path.substr(0, i - 1);
        break;
      end
    end
    if (top == "") begin
      return -1;
    end
    foreach (tops[t]) begin
      if (tops[t] == top) begin
        return t;
      end
    end
    if (tops.size() >= TOPS) begin
      return -1;
    end
    tops.push_back(top);
    return tops.size() - 1;
  endfunction

endpackage

module tagus_prm_tb;

`ifdef PRM_ENTRIES
  localparam int BUILD_ENTRIES = `PRM_ENTRIES;
`else
  localparam int BUILD_ENTRIES = 256;
`endif

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BLOCK0 = 12'h020;
  localparam logic [11:0] ADDR_POST_REFUSED = 12'h040;
  localparam logic [11:0] ADDR_POSTS = 12'h044;
  localparam logic [11:0] ADDR_HEADERS = 12'h048;
  localparam logic [11:0] ADDR_HITS = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h5052_4D01;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int BLOCKS = 4;
  localparam int CREDITS = 16;
  localparam int HEADER_LATENCY = 9;
  localparam int CLEAR_CYCLES = 64;
  localparam int STATE_EMPTY = 0;
  localparam int STATE_FILLING = 1;
  localparam int STATE_FULL = 2;
  localparam int MAX_ERRORS = 20;

  // pause phases
  localparam int PAUSE_REGISTERS = 1;
  localparam int PAUSE_WORKLOAD = 2;
  localparam int PAUSE_REFUSED = 4;
  localparam int PAUSE_FLUSH = 8;
  localparam int PAUSE_CORE_RESET = 16;
  localparam int PAUSE_CTL_RESET = 32;

  typedef struct {
    logic [59:0]  key;
    logic         src_wild;
    logic         tag_wild;
    logic [127:0] desc;
  } post_item_t;

  typedef struct {
    logic [59:0] key;
    logic [15:0] msg_id;
    int          after_posts;
  } header_item_t;

  typedef struct {
    logic [59:0]  key;
    logic         src_wild;
    logic         tag_wild;
    logic [127:0] desc;
    int           block;
    int           entry;
    logic [59:0]  prior_key;
    bit           prior_known;
  } receive_t;

  typedef struct {
    logic         hit;
    logic [9:0]   index;
    logic [15:0]  msg_id;
    logic [127:0] desc;
    int           accept_edge;
  } result_t;

  // run options
  real period_ns = 1.2;
  string test_name = "none";
  int seed = 1;

  // clocks
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  // Toggle ctl_clk at every clk rise so its rising edges fall on every second one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.2;
    end
    forever begin
      #(period_ns / 2.0);
      ctl_clk = ~ctl_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design ports
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [59:0]  hdr_key = '0;
  logic [15:0]  hdr_msg_id = '0;
  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [59:0]  post_key = '0;
  logic         post_src_wild = 1'b0;
  logic         post_tag_wild = 1'b0;
  logic [127:0] post_desc = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         res_hit;
  logic [9:0]   res_index;
  logic [15:0]  res_msg_id;
  logic [127:0] res_desc;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  tagus_prm dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_key(hdr_key),
    .hdr_msg_id(hdr_msg_id),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_key(post_key),
    .post_src_wild(post_src_wild),
    .post_tag_wild(post_tag_wild),
    .post_desc(post_desc),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_hit(res_hit),
    .res_index(res_index),
    .res_msg_id(res_msg_id),
    .res_desc(res_desc),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting
  int errors = 0;
  int edge_count = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", edge_count, message);
    end
  endfunction

  // Count what the checks bound into the design report
  function automatic void take_check_reports();
    while (prm_bench_checks::reports.size() > 0) begin
      fail(prm_bench_checks::reports.pop_front());
    end
  endfunction

  task automatic finish_run();
    take_check_reports();
    check_result_totals();
`ifdef PRM_BENCH_CHECKS
    $display("CHECKS %0d queues, %0d posts against live entries, %0d emptied blocks, %0d lookup winners, %0d returning hits",
             prm_bench_checks::queues_checked, prm_bench_checks::posts_judged, prm_bench_checks::blocks_emptied,
             prm_bench_checks::winners_judged, prm_bench_checks::returns_judged);
    check_bound_checks_ran();
`endif
    report_pause_totals();
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic phase(input string name);
    $display("PHASE %s (cycle %0d, %0d errors)", name, edge_count, errors);
  endtask

  // Stop a run that hangs, so a stuck design still ends with a verdict
  int watchdog_cycles = 120000;
  initial begin
    #1;
    while (edge_count < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
    finish_run();
  end

  // random numbers (xorshift, identical in every simulator)
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [59:0] random_key60();
    return {random_word(), random_word()};
  endfunction

  // matcher model, in acceptance order

  int entries = BUILD_ENTRIES;
  receive_t live_q[$];
  result_t expected_q[$];
  int block_state[BLOCKS];
  int block_fill[BLOCKS];
  int block_live[BLOCKS];
  int filling_block = 0;
  bit post_full = 1'b0;
  int full_edge = 0;
  int unstuck_edge = -1000;
  int outstanding = 0;
  logic [31:0] posts_counted = '0;
  logic [31:0] headers_counted = '0;
  logic [31:0] hits_counted = '0;
  logic [31:0] refused_counted = '0;
  bit refused_uncertain = 1'b0;
  int total_posts = 0;
  int total_headers = 0;
  int total_results = 0;
  int total_hits = 0;
  int blocks_emptied = 0;
  int full_events = 0;

`ifdef PRM_BENCH_CHECKS
  // Fail a run in which a bound check judged nothing that the model saw happen
  function automatic void check_bound_checks_ran();
    if (blocks_emptied > 0 && prm_bench_checks::blocks_emptied == 0) begin
      fail($sformatf("the model emptied %0d blocks, but the reopening check saw none", blocks_emptied));
    end
    if (total_hits > 0 && prm_bench_checks::returns_judged == 0) begin
      fail($sformatf("the model counted %0d hits, but the returning-hit check saw none", total_hits));
    end
  endfunction
`endif
  int worst_latency = 0;
  bit latency_exact = 1'b0;
  logic [59:0] occupant_key[BLOCKS][256];
  bit occupant_known[BLOCKS][256];

  function automatic void model_clear_matcher();
    live_q.delete();
    for (int b = 0; b < BLOCKS; b++) begin
      block_state[b] = STATE_EMPTY;
      block_fill[b] = 0;
      block_live[b] = 0;
    end
    block_state[0] = STATE_FILLING;
    filling_block = 0;
    post_full = 1'b0;
  endfunction

  function automatic void model_core_reset();
    model_clear_matcher();
    expected_q.delete();
    outstanding = 0;
    posts_counted = '0;
    headers_counted = '0;
    hits_counted = '0;
    refused_counted = '0;
    refused_uncertain = 1'b0;
  endfunction

  function automatic bit is_candidate(input receive_t r, input logic [59:0] key);
    return (r.key[17:0] == key[17:0])
        && (r.src_wild || r.key[35:18] == key[35:18])
        && (r.tag_wild || r.key[59:36] == key[59:36]);
  endfunction

  function automatic void model_post(input logic [59:0] key, input logic src_wild, input logic tag_wild,
                                     input logic [127:0] desc);
    receive_t r;
    int next_block;
    posts_counted++;
    total_posts++;
    if (post_full || block_fill[filling_block] >= entries) begin
      fail("post accepted while the filling block is full and no block is empty");
      return;
    end
    r.key = key;
    r.src_wild = src_wild;
    r.tag_wild = tag_wild;
    r.desc = desc;
    r.block = filling_block;
    r.entry = block_fill[filling_block];
    r.prior_key = occupant_key[r.block][r.entry];
    r.prior_known = occupant_known[r.block][r.entry];
    occupant_key[r.block][r.entry] = key;
    occupant_known[r.block][r.entry] = 1'b1;
    live_q.push_back(r);
    block_fill[filling_block]++;
    block_live[filling_block]++;
    if (block_fill[filling_block] == entries) begin
      block_state[filling_block] = STATE_FULL;
      next_block = -1;
      for (int b = BLOCKS - 1; b >= 0; b--) begin
        if (block_state[b] == STATE_EMPTY) begin
          next_block = b;
        end
      end
      if (next_block >= 0) begin
        filling_block = next_block;
        block_state[next_block] = STATE_FILLING;
        block_fill[next_block] = 0;
      end else begin
        post_full = 1'b1;
        full_edge = edge_count;
        full_events++;
      end
    end
  endfunction

  function automatic void model_header(input logic [59:0] key, input logic [15:0] msg_id);
    result_t res;
    int b;
    headers_counted++;
    total_headers++;
    res.hit = 1'b0;
    res.index = '0;
    res.msg_id = msg_id;
    res.desc = '0;
    res.accept_edge = edge_count;
    for (int i = 0; i < live_q.size(); i++) begin
      if (is_candidate(live_q[i], key)) begin
        b = live_q[i].block;
        res.hit = 1'b1;
        res.index = {2'(b), 8'(live_q[i].entry)};
        res.desc = live_q[i].desc;
        live_q.delete(i);
        block_live[b]--;
        if (block_live[b] == 0 && block_state[b] == STATE_FULL) begin
          block_state[b] = STATE_EMPTY;
          block_fill[b] = 0;
          blocks_emptied++;
          if (post_full) begin
            post_full = 1'b0;
            filling_block = b;
            block_state[b] = STATE_FILLING;
            unstuck_edge = edge_count;
          end
        end
        break;
      end
    end
    expected_q.push_back(res);
    outstanding++;
    if (outstanding > CREDITS) begin
      fail($sformatf("%0d headers outstanding, more than the %0d credits", outstanding, CREDITS));
    end
  endfunction

  function automatic void model_flush();
    model_clear_matcher();
  endfunction

  function automatic logic [31:0] expected_status();
    return {26'd0, 2'(filling_block), post_full, 1'b0, 1'b0, 1'b1};
  endfunction

  function automatic logic [31:0] expected_block(input int b);
    return {2'd0, 2'(block_state[b]), 3'd0, 9'(block_fill[b]), 7'd0, 9'(block_live[b])};
  endfunction

  // stimulus queues and driver settings

  post_item_t post_stim[$];
  header_item_t hdr_stim[$];
  post_item_t post_current;
  header_item_t hdr_current;
  bit post_offer = 1'b0;
  bit hdr_offer = 1'b0;
  bit post_enable = 1'b0;
  bit hdr_enable = 1'b0;
  bit post_withdraw = 1'b0;
  bit hdr_withdraw = 1'b0;
  bit post_replace = 1'b0;
  bit hdr_replace = 1'b0;
  int post_gap = 0;
  int hdr_gap = 0;
  int post_wait = 0;
  int hdr_wait = 0;
  int post_idle_percent = 0;
  int hdr_idle_percent = 0;
  int post_lead_limit = 0;
  int post_lead_offset = 0;
  bit careful_fill = 1'b0;
  bit post_filling_offer = 1'b0;
  bit hdr_pause = 1'b0;
  int res_mode = 0;
  int res_stall_percent = 30;
  int res_stretch_left = 0;
  bit res_stretch_high = 1'b1;
  logic [31:0] desc_serial = 32'd1;
  logic [15:0] msg_serial = 16'd1;

  function automatic post_item_t make_post(input logic [59:0] key, input bit src_wild, input bit tag_wild);
    post_item_t p;
    p.key = key;
    p.src_wild = src_wild;
    p.tag_wild = tag_wild;
    p.desc = {desc_serial, random_word(), random_word(), random_word()};
    desc_serial++;
    return p;
  endfunction

  function automatic header_item_t make_header(input logic [59:0] key, input int after_posts);
    header_item_t h;
    h.key = key;
    h.msg_id = msg_serial ^ 16'h5A00;
    h.after_posts = after_posts;
    msg_serial++;
    return h;
  endfunction

  function automatic logic [59:0] make_key(input logic [17:0] context_id, input logic [17:0] source,
                                           input logic [23:0] tag);
    return {tag, source, context_id};
  endfunction

  // per-edge monitor state

  realtime last_clk_rise = 0.0;
  realtime last_ctl_rise = 0.0;
  bit core_sync1 = 1'b0;
  bit core_sync2 = 1'b0;
  bit ctl_sync1 = 1'b0;
  bit ctl_sync2 = 1'b0;
  bit core_checks_on = 1'b0;
  bit ctl_checks_on = 1'b0;
  int ctl_edges = 0;
  bit core_up = 1'b0;
  int clear_from = -1000;
  int clear_cycles_seen = 0;
  int core_resets_seen = 0;
  int last_post_accept_edge = -1000;
  int last_hdr_accept_edge = -1000;
  int last_result_edge = -1000;
  int last_activity_edge = 0;
  bit res_fresh = 1'b1;
  int res_first_edge = 0;
  bit res_hold = 1'b0;
  logic [9:0] held_index = '0;
  logic held_hit = 1'b0;
  logic [15:0] held_msg_id = '0;
  logic [127:0] held_desc = '0;
  // Result data outputs: they read 0 from the first edge that samples the
  // synchronized core reset low until the first result is loaded into the port
  // register, and a control reset alone leaves them as they are
  bit res_zero_due = 1'b0;
  bit res_zero_failed = 1'b0;
  bit res_prev_in_reset = 1'b0;
  int res_zero_cycles = 0;
  int res_zero_releases = 0;
  bit res_data_seen = 1'b0;
  bit res_data_core_was_up = 1'b0;
  logic [154:0] res_data_last = '0;
  int ctl_reset_edge = -1000;
  int res_data_ctl_checks = 0;
  bit res_keep_on = 1'b0;
  bit res_keep_failed = 1'b0;
  logic res_keep_valid = 1'b0;
  logic [154:0] res_keep_value = '0;
  int res_keep_cycles = 0;
  int res_keep_ctl_cycles = 0;
  bit reset_met_held = 1'b0;
  logic [154:0] reset_met_data = '0;
  int reset_met_results = 0;
  int takes_last1 = 0;
  int takes_last2 = 0;
  bit check_hdr_ready_high = 1'b0;
  bit check_post_ready_high = 1'b0;
  bit record_taken = 1'b0;
  result_t taken_q[$];
  bit record_result_times = 1'b0;
  realtime result_times[$];
  int post_accept_edges[$];
  int hdr_accept_edges[$];
  bit record_accepts = 1'b0;

  // flush tracking: 0 idle, 1 requested, 2 write response seen
  int flush_state = 0;
  int flush_effect_edge = 0;
  int flushes_done = 0;
  int flush_length = 0;
  int core_up_edge = -1000;

  // CONTROL.POST_PAUSE as the register holds it after the latest edge, and
  // as post_ready sees it: a change at edge 0 holds post_ready from edge 2
  bit pause_reg = 1'b0;
  bit pause_last = 1'b0;
  bit pause_gate = 1'b0;
  int pause_set_edge = -1000;
  int pause_clear_edge = -1000;
  int pauses_set = 0;
  int paused_cycles = 0;
  int paused_post_cycles = 0;
  int paused_headers = 0;
  int paused_results = 0;
  int paused_hits = 0;
  bit paused_post_held = 1'b0;
  logic [189:0] paused_post_fields = '0;
  int ctl_release_edge = -1000;
  bit ctl_was_reset = 1'b0;

  // {hdr_ready, post_ready} as sampled at each clk edge while a phase traces them
  bit ready_trace_on = 1'b0;
  logic [1:0] ready_at[int];

  // AXI monitor state
  bit aw_have = 1'b0;
  bit w_have = 1'b0;
  logic [11:0] aw_addr_held = '0;
  logic [31:0] w_data_held = '0;
  logic [3:0] w_strb_held = '0;
  bit b_pending = 1'b0;
  bit b_seen = 1'b0;
  bit b_flush = 1'b0;
  logic [1:0] b_expected = '0;
  bit r_pending = 1'b0;
  bit r_exact = 1'b0;
  logic [1:0] r_expected_resp = '0;
  logic [31:0] r_expected_data = '0;
  bit b_hold = 1'b0;
  logic [1:0] b_held = '0;
  bit r_hold = 1'b0;
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  logic [31:0] scratch_model = '0;
  int write_effect_edge = -1;
  int read_accept_edge = -2;
  int same_edge_reads = 0;
  int axi_writes_done = 0;
  int axi_reads_done = 0;

  function automatic bit is_read_only(input logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_CONFIG, ADDR_STATUS,
      ADDR_BLOCK0, ADDR_BLOCK0 + 12'd4, ADDR_BLOCK0 + 12'd8, ADDR_BLOCK0 + 12'd12,
      ADDR_POST_REFUSED, ADDR_POSTS, ADDR_HEADERS, ADDR_HITS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    return is_read_only(address) || address == ADDR_CONTROL || address == ADDR_SCRATCH;
  endfunction

  function automatic logic [31:0] config_value();
    return {3'd0, 5'd16, 4'd0, 4'd4, 7'd0, 9'(entries)};
  endfunction

  // Predict a read from the registers that do not follow the core
  function automatic void predict_read(input logic [11:0] address, output bit exact,
                                       output logic [1:0] resp, output logic [31:0] data);
    exact = 1'b1;
    resp = RESP_OKAY;
    data = '0;
    if (!is_mapped(address)) begin
      resp = RESP_SLVERR;
    end else begin
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_CONFIG: data = config_value();
        ADDR_CONTROL: data = {30'd0, pause_reg, 1'b0};
        ADDR_SCRATCH: data = scratch_model;
        default: exact = 1'b0;
      endcase
    end
  endfunction

  function automatic void model_pause(input bit value);
    if (value && !pause_reg) begin
      pause_set_edge = edge_count;
      pauses_set++;
    end else if (!value && pause_reg) begin
      pause_clear_edge = edge_count;
    end
    pause_reg = value;
  endfunction

  function automatic void apply_write();
    b_flush = 1'b0;
    if (!is_mapped(aw_addr_held) || is_read_only(aw_addr_held)) begin
      b_expected = RESP_SLVERR;
    end else begin
      b_expected = RESP_OKAY;
      if (aw_addr_held == ADDR_SCRATCH) begin
        for (int i = 0; i < 4; i++) begin
          if (w_strb_held[i]) begin
            scratch_model[8*i +: 8] = w_data_held[8*i +: 8];
          end
        end
      end else if (aw_addr_held == ADDR_CONTROL && w_strb_held[0]) begin
        model_pause(w_data_held[1]);
      end
      if (aw_addr_held == ADDR_CONTROL && w_strb_held[0] && w_data_held[0]) begin
        b_flush = 1'b1;
        if (flush_state == 0) begin
          flush_state = 1;
          flush_effect_edge = edge_count;
          if (post_full) begin
            refused_uncertain = 1'b1;
          end
        end
        core_up = 1'b0;
      end
    end
    write_effect_edge = edge_count;
    b_pending = 1'b1;
    b_seen = 1'b0;
  endfunction

  // per-edge work: checks, model, then drivers

  task automatic check_core_outputs();
    bit in_reset;
    int credit_bound;
    in_reset = !core_sync2;
    if (ready_trace_on) begin
      ready_at[edge_count] = {hdr_ready, post_ready};
    end
    if (!core_checks_on) begin
      return;
    end
    // Reject unknown outputs
    if ($isunknown({hdr_ready, post_ready, res_valid})) begin
      fail("X or Z on hdr_ready, post_ready or res_valid");
    end
    if (res_valid === 1'b1 && $isunknown({res_hit, res_index, res_msg_id, res_desc})) begin
      fail("X or Z on a result output while res_valid is high");
    end
    // Expect readies and res_valid low in reset
    if (in_reset) begin
      if (hdr_ready !== 1'b0 || post_ready !== 1'b0) begin
        fail("a ready output is high while the core reset is asserted");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid is high while the core reset is asserted");
      end
      return;
    end
    // Keep readies low through the plane clear
    if ((hdr_ready === 1'b1 || post_ready === 1'b1) && edge_count - 1 - clear_from < CLEAR_CYCLES) begin
      fail($sformatf("ready high %0d cycles after the core reset release, before the plane clear ends",
                     edge_count - 1 - clear_from));
    end
    // Refuse posts while full
    if (post_ready === 1'b1 && post_full) begin
      fail("post_ready high while the filling block is full and no block is empty");
    end
    // Hold post_ready low from the second edge after POST_PAUSE is set until the second after it is cleared
    if (post_ready === 1'b1 && pause_gate) begin
      fail($sformatf("post_ready high %0d edges after CONTROL.POST_PAUSE was set",
                     edge_count - pause_set_edge));
    end
    // Lower both readies right after the second edge from a flush request
    if (flush_state == 1 && edge_count - flush_effect_edge >= 3 && (hdr_ready !== 1'b0 || post_ready !== 1'b0)) begin
      fail($sformatf("a ready high after edge %0d from the CONTROL.FLUSH write, before its response",
                     edge_count - 1 - flush_effect_edge));
    end
    // End a flush when a ready rises
    if (flush_state == 2 && (hdr_ready === 1'b1 || post_ready === 1'b1)) begin
      flush_length = edge_count - 1 - flush_effect_edge;
      if (flush_length < CLEAR_CYCLES) begin
        fail($sformatf("ready high %0d cycles after the flush request, before a plane clear could end",
                       flush_length));
      end
      flush_state = 0;
      flushes_done++;
      core_up = 1'b1;
      core_up_edge = edge_count;
    end
    // Mark the core running once both readies rise, or hdr_ready alone in a pause
    if (!core_up && flush_state == 0 && edge_count - 1 - clear_from >= CLEAR_CYCLES
        && hdr_ready === 1'b1 && (post_ready === 1'b1 || pause_gate)) begin
      if (clear_cycles_seen == 0) begin
        clear_cycles_seen = edge_count - 1 - clear_from;
      end
      core_up = 1'b1;
      core_up_edge = edge_count;
    end
    // Allow two cycles for a credit returned by a taken result to reach hdr_ready
    credit_bound = outstanding + takes_last1 + takes_last2;
    if (check_hdr_ready_high && core_up && flush_state == 0 && credit_bound < CREDITS && hdr_ready !== 1'b1) begin
      fail($sformatf("hdr_ready low with only %0d result credits in use", outstanding));
    end
    // Allow one idle cycle after each accepted post
    if (check_post_ready_high && core_up && flush_state == 0 && !post_full && !pause_gate
        && edge_count - unstuck_edge > 40 && last_post_accept_edge < edge_count - 1 && post_ready !== 1'b1) begin
      if (edge_count - pause_clear_edge <= 3 || edge_count - pause_set_edge <= 3) begin
        fail($sformatf("post_ready low %0d edges after CONTROL.POST_PAUSE was %s", pause_reg ? edge_count - pause_set_edge
                       : edge_count - pause_clear_edge, pause_reg ? "set" : "cleared"));
      end else begin
        fail("post_ready low although the filling block has room");
      end
    end
  endtask

  task automatic take_result();
    result_t expected;
    result_t actual;
    int latency;
    if (!core_checks_on || !core_sync2) begin
      return;
    end
    // Hold a stalled result unchanged
    if (res_hold) begin
      if (res_valid !== 1'b1 || res_hit !== held_hit || res_index !== held_index
          || res_msg_id !== held_msg_id || res_desc !== held_desc) begin
        fail("a result changed or was withdrawn before it was taken");
      end
    end
    // Note the first cycle a result is offered
    if (res_valid === 1'b1 && res_fresh) begin
      res_fresh = 1'b0;
      res_first_edge = edge_count;
    end
    takes_last2 = takes_last1;
    takes_last1 = 0;
    // Take a result and compare it with the model
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      takes_last1 = 1;
      res_fresh = 1'b1;
      last_result_edge = edge_count;
      last_activity_edge = edge_count;
      total_results++;
      actual.hit = res_hit;
      actual.index = res_index;
      actual.msg_id = res_msg_id;
      actual.desc = res_desc;
      actual.accept_edge = res_first_edge;
      if (record_taken) begin
        taken_q.push_back(actual);
      end
      if (record_result_times) begin
        result_times.push_back($realtime);
      end
      if (pause_gate) begin
        paused_results++;
        paused_hits += int'(res_hit === 1'b1);
      end
      if (expected_q.size() == 0) begin
        fail($sformatf("result without an accepted header: hit %0b index %0d msg %h",
                       res_hit, res_index, res_msg_id));
      end else begin
        expected = expected_q.pop_front();
        outstanding--;
        if (expected.hit) begin
          hits_counted++;
          total_hits++;
        end
        if (res_hit !== expected.hit || res_index !== expected.index || res_msg_id !== expected.msg_id
            || res_desc !== expected.desc) begin
          fail($sformatf("result mismatch: got hit %0b index %03h msg %h desc %h, expected hit %0b index %03h msg %h desc %h",
                         res_hit, res_index, res_msg_id, res_desc,
                         expected.hit, expected.index, expected.msg_id, expected.desc));
        end
        latency = res_first_edge - expected.accept_edge;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency < HEADER_LATENCY) begin
          fail($sformatf("result offered %0d cycles after its header, sooner than %0d", latency, HEADER_LATENCY));
        end
        if (latency_exact && latency != HEADER_LATENCY) begin
          fail($sformatf("uncontended header answered after %0d cycles, not %0d", latency, HEADER_LATENCY));
        end
      end
    end
    res_hold = res_valid === 1'b1 && res_ready !== 1'b1;
    held_hit = res_hit;
    held_index = res_index;
    held_msg_id = res_msg_id;
    held_desc = res_desc;
  endtask

  function automatic string result_text(input logic [154:0] data);
    return $sformatf("hit %b index %h msg %h desc %h", data[154], data[153:144], data[143:128], data[127:0]);
  endfunction

  task automatic check_result_data();
    logic [154:0] data;
    bit first_after;
    string when;
    data = {res_hit, res_index, res_msg_id, res_desc};
    // Read 0 from the edge after the first that samples the reset low until the first result
    if (core_checks_on && res_zero_due) begin
      if (core_sync2 && res_valid === 1'b1) begin
        res_zero_due = 1'b0;
      end else begin
        res_zero_cycles++;
        first_after = core_sync2 && res_prev_in_reset;
        if (first_after) begin
          res_zero_releases++;
        end
        if (data !== '0 && !res_zero_failed) begin
          res_zero_failed = 1'b1;
          if (!core_sync2) begin
            when = "in the core reset";
          end else if (first_after) begin
            when = "in the first cycle after the core reset";
          end else begin
            when = "after the core reset, before the first result";
          end
          fail($sformatf("result outputs read %s %s, expected 0 (reported once a reset)", result_text(data), when));
        end
      end
    end
    if (!core_sync2) begin
      if (!res_prev_in_reset) begin
        res_zero_failed = 1'b0;
      end
      res_zero_due = 1'b1;
    end
    res_prev_in_reset = !core_sync2;
    // Around a control reset, change only with a new result
    if (ctl_rst_n !== 1'b1 || !ctl_sync2) begin
      ctl_reset_edge = edge_count;
    end
    if (core_checks_on && res_data_seen && core_sync2 && res_data_core_was_up && edge_count - ctl_reset_edge <= 8) begin
      res_data_ctl_checks++;
      if (data !== res_data_last && res_valid !== 1'b1) begin
        fail($sformatf("result outputs changed from %s to %s around a control reset, with no new result",
                       result_text(res_data_last), result_text(data)));
      end
    end
    res_data_seen = 1'b1;
    res_data_last = data;
    res_data_core_was_up = core_sync2;
    // Hold a value that a test has noted across its control reset
    if (res_keep_on) begin
      res_keep_cycles++;
      if (!ctl_sync2) begin
        res_keep_ctl_cycles++;
      end
      if ((res_valid !== res_keep_valid || data !== res_keep_value) && !res_keep_failed) begin
        res_keep_failed = 1'b1;
        fail($sformatf("result outputs read res_valid %b %s across a control reset, noted res_valid %b %s",
                       res_valid, result_text(data), res_keep_valid, result_text(res_keep_value)));
      end
    end
  endtask

  // Every core reset, the power-up one included, had its first cycle after release checked
  function automatic void check_result_totals();
    $display("RESULT CHECKS outputs 0 in %0d cycles over %0d core resets, %0d cycles around control resets",
             res_zero_cycles, res_zero_releases, res_data_ctl_checks);
    if (core_checks_on && res_zero_releases != core_resets_seen + 1) begin
      fail($sformatf("result outputs checked in the first cycle after %0d core resets, expected %0d",
                     res_zero_releases, core_resets_seen + 1));
    end
  endfunction

  task automatic check_ctl();
    bit in_reset;
    bit exact;
    logic [1:0] resp;
    logic [31:0] data;
    in_reset = !ctl_sync2;
    // Clear POST_PAUSE at every edge that samples the synchronized control reset
    if (in_reset) begin
      model_pause(1'b0);
    end else if (ctl_was_reset) begin
      ctl_release_edge = edge_count;
    end
    ctl_was_reset = in_reset;
    if (ctl_checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail("X or Z on an AXI ready or valid output");
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
        fail("X or Z on axi_bresp");
      end
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) begin
        fail("X or Z on axi_rdata or axi_rresp");
      end
      if (in_reset && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
                       || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
        fail("an AXI ready or valid output is high while the control reset is asserted");
      end
      if (!in_reset && b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_held)) begin
        fail("write response changed or withdrawn before axi_bready");
      end
      if (!in_reset && r_hold && (axi_rvalid !== 1'b1 || axi_rresp !== r_held_resp || axi_rdata !== r_held_data)) begin
        fail("read data changed or withdrawn before axi_rready");
      end
    end
    if (ctl_checks_on && !in_reset) begin
      // write response
      if (axi_bvalid === 1'b1) begin
        if (!b_pending) begin
          fail("write response without a write");
        end else if (!b_seen) begin
          b_seen = 1'b1;
          if (b_flush) begin
            if (core_sync2 && (hdr_ready !== 1'b0 || post_ready !== 1'b0)) begin
              fail("CONTROL.FLUSH write answered before hdr_ready and post_ready fell");
            end
            model_flush();
            if (core_sync2) begin
              flush_state = 2;
            end
          end
        end
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && b_pending) begin
        if (axi_bresp !== b_expected) begin
          fail($sformatf("write to %03h answered %0d, expected %0d", aw_addr_held, axi_bresp, b_expected));
        end
        b_pending = 1'b0;
        axi_writes_done++;
      end

      // read data
      if (axi_rvalid === 1'b1 && !r_pending) begin
        fail("read data without a read address");
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && r_pending) begin
        if (axi_rresp !== r_expected_resp) begin
          fail($sformatf("read answered %0d, expected %0d", axi_rresp, r_expected_resp));
        end
        if (r_exact && axi_rdata !== r_expected_data) begin
          fail($sformatf("read returned %h, expected %h", axi_rdata, r_expected_data));
        end
        r_pending = 1'b0;
        axi_reads_done++;
      end

      // Take the read address before this edge's write, which it must not see
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (r_pending) begin
          fail("second read address accepted before the first read returned");
        end
        predict_read(axi_araddr, exact, resp, data);
        r_exact = exact;
        r_expected_resp = resp;
        r_expected_data = data;
        r_pending = 1'b1;
        read_accept_edge = edge_count;
      end

      // write address and data
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        if (aw_have || b_pending) begin
          fail("second write address accepted before the first write was answered");
        end
        aw_have = 1'b1;
        aw_addr_held = axi_awaddr;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        if (w_have || b_pending) begin
          fail("second write data accepted before the first write was answered");
        end
        w_have = 1'b1;
        w_data_held = axi_wdata;
        w_strb_held = axi_wstrb;
      end
      if (aw_have && w_have) begin
        aw_have = 1'b0;
        w_have = 1'b0;
        apply_write();
        if (read_accept_edge == edge_count && aw_addr_held == axi_araddr) begin
          same_edge_reads++;
        end
      end
    end
    b_hold = axi_bvalid === 1'b1 && axi_bready !== 1'b1 && !in_reset;
    b_held = axi_bresp;
    r_hold = axi_rvalid === 1'b1 && axi_rready !== 1'b1 && !in_reset;
    r_held_resp = axi_rresp;
    r_held_data = axi_rdata;

    // control reset synchronizer
    if (ctl_sync2 && !ctl_sync1) begin
      aw_have = 1'b0;
      w_have = 1'b0;
      b_pending = 1'b0;
      r_pending = 1'b0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      scratch_model = '0;
    end
    ctl_sync2 = ctl_sync1;
    ctl_sync1 = ctl_rst_n;
    ctl_edges++;
    if (ctl_edges >= 4 && !ctl_sync2) begin
      ctl_checks_on = 1'b1;
    end
  endtask

  task automatic accept_inputs();
    if (!core_checks_on) begin
      return;
    end
    // Apply the post before a header of the same edge
    if (post_valid === 1'b1 && post_ready === 1'b1) begin
      model_post(post_key, post_src_wild, post_tag_wild, post_desc);
      last_post_accept_edge = edge_count;
      last_activity_edge = edge_count;
      if (record_accepts) begin
        post_accept_edges.push_back(edge_count);
      end
    end
    if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
      model_header(hdr_key, hdr_msg_id);
      last_hdr_accept_edge = edge_count;
      last_activity_edge = edge_count;
      if (record_accepts) begin
        hdr_accept_edges.push_back(edge_count);
      end
    end
    // Count what goes on in a pause, and hold a waiting post's fields
    if (pause_gate && core_sync2) begin
      paused_cycles++;
      paused_headers += int'(hdr_valid === 1'b1 && hdr_ready === 1'b1);
      if (post_valid === 1'b1) begin
        paused_post_cycles++;
        if (paused_post_held && {post_key, post_src_wild, post_tag_wild, post_desc} !== paused_post_fields) begin
          fail("a waiting post changed its fields during a pause");
        end
      end
      paused_post_held = post_valid === 1'b1 && post_ready !== 1'b1;
      paused_post_fields = {post_key, post_src_wild, post_tag_wild, post_desc};
    end else begin
      paused_post_held = 1'b0;
    end
    // Count refused cycles only while the full state has settled
    if (post_valid === 1'b1 && post_ready !== 1'b1 && core_sync2) begin
      if (post_full && edge_count - full_edge > 20) begin
        refused_counted++;
      end else if (post_full || edge_count - unstuck_edge < 40) begin
        refused_uncertain = 1'b1;
      end
    end
  endtask

  task automatic track_core_reset();
    // Discard everything accepted up to the edge the reset takes effect
    if (core_sync2 && !core_sync1) begin
      reset_met_held = res_valid === 1'b1 && res_ready !== 1'b1;
      reset_met_data = {res_hit, res_index, res_msg_id, res_desc};
      reset_met_results = expected_q.size();
      model_core_reset();
      core_up = 1'b0;
      flush_state = 0;
      res_fresh = 1'b1;
      res_hold = 1'b0;
      core_resets_seen++;
    end
    if (!core_sync2 && core_sync1) begin
      clear_from = edge_count;
      clear_cycles_seen = 0;
    end
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    if (edge_count >= 4 && !core_sync2) begin
      core_checks_on = 1'b1;
    end
  endtask

  function automatic bit settled();
    return expected_q.size() == 0 && !hdr_offer && edge_count - last_result_edge >= 16
        && edge_count - last_hdr_accept_edge >= 24;
  endfunction

  function automatic bit post_may_offer();
    if (!post_enable || post_stim.size() == 0) begin
      return 1'b0;
    end
    if (post_lead_limit > 0 && total_posts - total_headers - post_lead_offset >= post_lead_limit) begin
      return 1'b0;
    end
    if (careful_fill) begin
      if (post_full) begin
        return 1'b0;
      end
      if (edge_count - unstuck_edge < 200 && post_ready !== 1'b1) begin
        return 1'b0;
      end
    end
    if (post_idle_percent > 0 && chance(post_idle_percent)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_post(input post_item_t item);
    post_current = item;
    post_offer = 1'b1;
    post_valid <= 1'b1;
    post_key <= item.key;
    post_src_wild <= item.src_wild;
    post_tag_wild <= item.tag_wild;
    post_desc <= item.desc;
  endtask

  task automatic drive_header(input header_item_t item);
    hdr_current = item;
    hdr_offer = 1'b1;
    hdr_valid <= 1'b1;
    hdr_key <= item.key;
    hdr_msg_id <= item.msg_id;
  endtask

  // The post that takes the last entry of the filling block waits until no
  // consume is in flight, because the next filling block is chosen among the
  // empty blocks at that moment.
  task automatic run_post_driver();
    bit filling_post;
    if (post_offer && post_valid === 1'b1 && post_ready === 1'b1) begin
      post_offer = 1'b0;
      post_filling_offer = 1'b0;
      post_wait = post_gap;
    end
    if (post_offer && post_withdraw) begin
      post_stim.push_front(post_current);
      post_offer = 1'b0;
      post_filling_offer = 1'b0;
    end
    if (post_offer && post_replace && post_stim.size() > 0) begin
      drive_post(post_stim.pop_front());
      post_replace = 1'b0;
    end
    if (post_offer) begin
      hdr_pause = post_filling_offer;
      return;
    end
    hdr_pause = 1'b0;
    post_valid <= 1'b0;
    if (post_wait > 0) begin
      post_wait--;
      return;
    end
    if (post_withdraw || !post_may_offer()) begin
      return;
    end
    filling_post = careful_fill && block_fill[filling_block] == entries - 1;
    if (filling_post) begin
      hdr_pause = 1'b1;
      if (!settled()) begin
        return;
      end
    end
    drive_post(post_stim.pop_front());
    post_filling_offer = filling_post;
  endtask

  task automatic run_header_driver();
    if (hdr_offer && hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
      hdr_offer = 1'b0;
      hdr_wait = hdr_gap;
    end
    if (hdr_offer && hdr_withdraw) begin
      hdr_stim.push_front(hdr_current);
      hdr_offer = 1'b0;
    end
    if (hdr_offer && hdr_replace && hdr_stim.size() > 0) begin
      drive_header(hdr_stim.pop_front());
      hdr_replace = 1'b0;
    end
    if (hdr_offer) begin
      return;
    end
    hdr_valid <= 1'b0;
    if (hdr_wait > 0) begin
      hdr_wait--;
      return;
    end
    if (!hdr_enable || hdr_withdraw || hdr_pause || hdr_stim.size() == 0) begin
      return;
    end
    if (total_posts < hdr_stim[0].after_posts) begin
      return;
    end
    if (hdr_idle_percent > 0 && chance(hdr_idle_percent)) begin
      return;
    end
    drive_header(hdr_stim.pop_front());
  endtask

  task automatic run_result_driver();
    case (res_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= !chance(res_stall_percent);
      2: res_ready <= 1'b0;
      default: begin
        if (res_stretch_left <= 0) begin
          res_stretch_high = !res_stretch_high;
          res_stretch_left = res_stretch_high ? 10 + random_below(50) : 40 + random_below(200);
        end
        res_stretch_left--;
        res_ready <= res_stretch_high;
      end
    endcase
  endtask

  // Run checks, model and drivers once an edge, in this order
  always @(posedge clk) begin
    edge_count++;
    last_clk_rise = $realtime;
    pause_gate = pause_last;
    pause_last = pause_reg;
    take_check_reports();
    check_core_outputs();
    take_result();
    check_result_data();
    if (ctl_clk === 1'b1) begin
      last_ctl_rise = $realtime;
      check_ctl();
    end
    accept_inputs();
    track_core_reset();
    run_post_driver();
    run_header_driver();
    run_result_driver();
    if (errors > MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // Ready and result outputs may change only right after a clk edge
  always @(hdr_ready, post_ready, res_valid, res_hit, res_index, res_msg_id, res_desc) begin
    if (core_checks_on && $realtime != last_clk_rise) begin
      fail($sformatf("core output changed at %0.3f ns, between clk edges", $realtime));
    end
  end

  always @(axi_awready, axi_wready, axi_arready) begin
    if (ctl_checks_on && $realtime != last_ctl_rise) begin
      fail($sformatf("AXI ready changed at %0.3f ns, between ctl_clk edges", $realtime));
    end
  end

  // Pulse idle inputs between edges to show that no ready depends on them
  bit wiggle_on = 1'b0;
  bit wiggle_res = 1'b0;
  always @(negedge clk) begin
    if (wiggle_on) begin
      wiggle_res = 1'b0;
      if (!hdr_offer && chance(25)) begin
        hdr_valid = 1'b1;
        hdr_key = random_key60();
      end
      if (!post_offer && chance(25)) begin
        post_valid = 1'b1;
        post_key = random_key60();
      end
      if (res_ready === 1'b0 && chance(25)) begin
        res_ready = 1'b1;
        wiggle_res = 1'b1;
      end
      #(period_ns / 8.0);
      if (!hdr_offer) begin
        hdr_valid = 1'b0;
      end
      if (!post_offer) begin
        post_valid = 1'b0;
      end
      if (wiggle_res) begin
        res_ready = 1'b0;
      end
    end
  end

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(input int quiet, input int limit, input string what);
    int waited;
    waited = 0;
    while (!(post_stim.size() == 0 && hdr_stim.size() == 0 && !post_offer && !hdr_offer
             && expected_q.size() == 0 && edge_count - last_activity_edge >= quiet)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiet state after %0d cycles (%s): %0d posts, %0d headers queued, %0d results due",
                       limit, what, post_stim.size() + int'(post_offer), hdr_stim.size() + int'(hdr_offer),
                       expected_q.size()));
        $display("state: full %0b filling %0d fill %0d/%0d/%0d/%0d states %0d%0d%0d%0d post_ready %b hdr_ready %b offer %b pause %b enable %b wait %0d",
                 post_full, filling_block, block_fill[0], block_fill[1], block_fill[2], block_fill[3],
                 block_state[0], block_state[1], block_state[2], block_state[3], post_ready, hdr_ready, post_offer,
                 hdr_pause, post_enable, post_wait);
        finish_run();
      end
    end
  endtask

  task automatic wait_running(input int limit, input string what);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!core_up) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("readies did not rise within %0d cycles (%s)", limit, what));
        finish_run();
      end
    end
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (total_results < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d results after %0d cycles (%s)", total_results, count, limit, what));
        finish_run();
      end
    end
  endtask

  task automatic drain(input string what);
    res_mode = 0;
    wait_quiet(30, 40000, what);
  endtask

  // AXI master

  bit aw_now = 1'b0;
  bit w_now = 1'b0;
  bit ar_now = 1'b0;

  // Drive the AXI inputs at the falling edge of ctl_clk and sample at the rising
  // one. Verilator runs a nonblocking assignment made from an initial block as a
  // blocking one, which would race the rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int b_delay, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int guard;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    response = 2'bxx;
    @(negedge ctl_clk);
    if (order != 2) begin
      axi_awvalid = 1'b1;
      axi_awaddr = address;
    end
    if (order != 1) begin
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = strobe;
    end
    while (!(aw_done && w_done)) begin
      @(posedge ctl_clk);
      aw_now = axi_awvalid === 1'b1 && axi_awready === 1'b1;
      w_now = axi_wvalid === 1'b1 && axi_wready === 1'b1;
      @(negedge ctl_clk);

      // Change a taken half, so that the slave must use the copy it holds
      if (aw_now) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = ~address;
      end
      if (w_now) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata = ~data;
        axi_wstrb = ~strobe;
      end
      if (order == 1 && aw_done && !w_done && axi_wvalid !== 1'b1) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      if (order == 2 && w_done && !aw_done && axi_awvalid !== 1'b1) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      guard++;
      if (guard > 200) begin
        fail($sformatf("write to %03h not accepted", address));
        finish_run();
      end
    end
    repeat (b_delay) @(negedge ctl_clk);
    axi_bready = 1'b1;
    guard = 0;
    do begin
      @(posedge ctl_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("no write response for %03h", address));
        finish_run();
      end
    end while (!(axi_bvalid === 1'b1 && axi_bready === 1'b1));
    response = axi_bresp;
    @(negedge ctl_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int r_delay, output logic [31:0] data,
                          output logic [1:0] response);
    int guard;
    guard = 0;
    @(negedge ctl_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge ctl_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("read of %03h not accepted", address));
        finish_run();
      end
    end while (!(axi_arvalid === 1'b1 && axi_arready === 1'b1));
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    repeat (r_delay) @(negedge ctl_clk);
    axi_rready = 1'b1;
    guard = 0;
    do begin
      @(posedge ctl_clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("no read data for %03h", address));
        finish_run();
      end
    end while (!(axi_rvalid === 1'b1 && axi_rready === 1'b1));
    data = axi_rdata;
    response = axi_rresp;
    @(negedge ctl_clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, response);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, 0, data, response);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // Compare every core register with the model once the core has settled
  task automatic check_core_registers(input string what);
    wait_quiet(40, 40000, what);
    expect_reg(ADDR_STATUS, expected_status(), 32'hFFFF_FFFF, {what, ": STATUS"});
    for (int b = 0; b < BLOCKS; b++) begin
      expect_reg(ADDR_BLOCK0 + 12'(4 * b), expected_block(b), 32'hFFFF_FFFF, $sformatf("%s: BLOCK%0d", what, b));
    end
    expect_reg(ADDR_POSTS, posts_counted, 32'hFFFF_FFFF, {what, ": POSTS"});
    expect_reg(ADDR_HEADERS, headers_counted, 32'hFFFF_FFFF, {what, ": HEADERS"});
    expect_reg(ADDR_HITS, hits_counted, 32'hFFFF_FFFF, {what, ": HITS"});
    if (!refused_uncertain) begin
      expect_reg(ADDR_POST_REFUSED, refused_counted, 32'hFFFF_FFFF, {what, ": POST_REFUSED"});
    end
  endtask

  task automatic request_flush();
    logic [1:0] response;
    axi_write(ADDR_CONTROL, 32'h1, 4'h1, 0, 0, response);
  endtask

  // stimulus helpers

  logic [17:0] context_pool[4];
  logic [17:0] source_pool[4];
  logic [23:0] tag_pool[4];

  function automatic void fill_pools();
    for (int i = 0; i < 4; i++) begin
      context_pool[i] = 18'(random_word());
      source_pool[i] = 18'(random_word());
      tag_pool[i] = 24'(random_word());
    end
  endfunction

  function automatic logic [59:0] pool_key(input int contexts);
    return make_key(context_pool[random_below(contexts)], source_pool[random_below(4)], tag_pool[random_below(4)]);
  endfunction

  function automatic post_item_t pool_post(input int src_wild_percent, input int tag_wild_percent);
    logic [59:0] key;
    bit src_wild;
    bit tag_wild;
    key = pool_key(3);
    src_wild = chance(src_wild_percent);
    tag_wild = chance(tag_wild_percent);
    if (src_wild && chance(50)) begin
      key[35:18] = 18'(random_word());
    end
    if (tag_wild && chance(50)) begin
      key[59:36] = 24'(random_word());
    end
    return make_post(key, src_wild, tag_wild);
  endfunction

  // Chunk i of key {10{v}} is v, so the receive at an entry sets word v of every plane
  function automatic logic [59:0] plane_key(input int entry);
    logic [59:0] key;
    for (int c = 0; c < 10; c++) begin
      key[6*c +: 6] = 6'(entry);
    end
    return key;
  endfunction

  // Differ from plane_key in one chunk, which rotates with the entry
  function automatic logic [59:0] plane_key_changed(input int entry);
    logic [59:0] key;
    key = plane_key(entry);
    key[6*(entry % 10) +: 6] = 6'(entry + 1);
    return key;
  endfunction

  task automatic expect_taken(input bit hit, input logic [127:0] desc, input string what);
    result_t r;
    if (taken_q.size() == 0) begin
      fail($sformatf("%s: no result taken", what));
      return;
    end
    r = taken_q.pop_front();
    if (r.hit !== hit || (hit && r.desc !== desc)) begin
      fail($sformatf("%s: got hit %0b desc %h, expected hit %0b desc %h", what, r.hit, r.desc, hit, desc));
    end
  endtask

  task automatic reset_drivers();
    post_enable = 1'b0;
    hdr_enable = 1'b0;
    post_gap = 0;
    hdr_gap = 0;
    post_idle_percent = 0;
    hdr_idle_percent = 0;
    post_lead_limit = 0;
    post_lead_offset = 0;
    careful_fill = 1'b0;
    check_hdr_ready_high = 1'b0;
    check_post_ready_high = 1'b0;
    latency_exact = 1'b0;
    res_mode = 0;
  endtask

  // tests

  // Hold the control reset through the core's first plane clear. POST_PAUSE
  // has its reset value from the third ctl_clk edge, so post_ready rises with
  // hdr_ready when the clear ends.
  task automatic power_up_ctl_reset_held();
    ready_trace_on = 1'b1;
    ready_at.delete();
    wait_running(400, "first reset with the control reset held");
    ready_trace_on = 1'b0;
    if (!ready_at.exists(core_up_edge) || ready_at[core_up_edge] !== 2'b11) begin
      fail("post_ready did not rise with hdr_ready after the first plane clear in the control reset");
    end
    wait_cycles(20);
    if (post_ready !== 1'b1 || hdr_ready !== 1'b1) begin
      fail("a ready low after the first plane clear in the control reset");
    end
    #(period_ns * 0.3);
  endtask

  task automatic start_run();
    logic [31:0] data;
    phase("reset");
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    if (test_name == "pause") begin
      power_up_ctl_reset_held();
    end
    ctl_rst_n = 1'b1;
    wait_running(400, "first reset");
    $display("FIGURE clear_cycles %0d", clear_cycles_seen);
    read_reg(ADDR_CONFIG, data);
    if (data[8:0] < 192 || data[8:0] > 256) begin
      fail($sformatf("CONFIG.ENTRIES %0d outside 192..256", data[8:0]));
    end else begin
      entries = int'(data[8:0]);
    end
    $display("ENTRIES %0d", entries);
  endtask

  task automatic test_workload();
    int count;
    int base;
    int first;
    int last;
    int window;
    real cycles;
    real rate;
    logic [59:0] key;
    logic [59:0] header_key;
    bit src_wild;
    bit tag_wild;
    count = 2400;
    first = 400;
    last = 1600;
    window = last - first;
    phase("workload: sustained posts and matching headers");
    base = total_posts;
    for (int i = 0; i < count; i++) begin
      key = random_key60();
      header_key = key;
      src_wild = chance(12);
      tag_wild = chance(6);
      if (src_wild) begin
        header_key[35:18] = 18'(random_word());
      end
      if (tag_wild) begin
        header_key[59:36] = 24'(random_word());
      end
      post_stim.push_back(make_post(key, src_wild, tag_wild));
      hdr_stim.push_back(make_header(header_key, base + i + 1));
    end
    result_times.delete();
    record_result_times = 1'b1;
    post_lead_limit = 16;
    check_hdr_ready_high = 1'b1;
    res_mode = 0;
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    wait_results(count, count * 20, "workload");
    record_result_times = 1'b0;
    drain("workload end");
    if (total_hits != count) begin
      fail($sformatf("%0d of %0d workload headers hit", total_hits, count));
    end
    cycles = (result_times[last] - result_times[first]) / period_ns;
    rate = real'(window) / (result_times[last] - result_times[first]) * 1000.0;
    $display("workload window: %0d messages in %0.0f cycles (%0.3f cycles each)", window, cycles,
             cycles / real'(window));
    $display("FIGURE window_start_ns %0.1f", result_times[first]);
    $display("FIGURE window_end_ns %0.1f", result_times[last]);
    $display("FIGURE match_rate_mps %0.1f", rate);
    if (cycles > 5.0 * real'(window) * 1.02) begin
      fail($sformatf("posted-and-matched rate %0.3f cycles a message, slower than one every five", cycles / real'(window)));
    end
    phase("workload: registers");
    check_core_registers("workload");
  endtask

  task automatic test_miss_rate();
    int count;
    int first;
    int last;
    real cycles;
    logic [17:0] context_id;
    logic [59:0] key;
    count = 2600;
    first = 300;
    last = 2300;
    phase("miss_rate: receives that headers nearly match");
    context_id = 18'(random_word());
    fill_pools();
    for (int i = 0; i < 32; i++) begin
      post_stim.push_back(make_post(make_key(context_id, source_pool[i % 4], 24'(random_word())), 1'b0, i % 8 == 3));
    end
    post_enable = 1'b1;
    wait_quiet(20, 5000, "miss_rate posts");
    phase("miss_rate: back-to-back missing headers");
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 0) begin
        key = random_key60();
      end else begin
        key = make_key(context_id ^ 18'h1, source_pool[i % 4], 24'(random_word()));
      end
      hdr_stim.push_back(make_header(key, 0));
    end
    result_times.delete();
    record_result_times = 1'b1;
    check_hdr_ready_high = 1'b1;
    hdr_enable = 1'b1;
    wait_results(total_results + count, count * 4, "miss_rate");
    record_result_times = 1'b0;
    check_hdr_ready_high = 1'b0;
    cycles = (result_times[last] - result_times[first]) / period_ns;
    $display("miss window: %0d headers in %0.0f cycles", last - first, cycles);
    $display("FIGURE miss_rate_mps %0.1f", real'(last - first) / (result_times[last] - result_times[first]) * 1000.0);
    if (cycles > real'(last - first) + 0.5) begin
      fail($sformatf("missing headers answered slower than one a cycle: %0.0f cycles for %0d", cycles, last - first));
    end
    drain("miss_rate end");
    if (total_hits != 0) begin
      fail("a miss_rate header hit");
    end
    check_core_registers("miss_rate");
  endtask

  task automatic test_latency();
    logic [59:0] key;
    logic [59:0] header_key;
    int kind;
    phase("latency: uncontended headers, hits and misses");
    fill_pools();
    latency_exact = 1'b1;
    check_hdr_ready_high = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    for (int i = 0; i < 48; i++) begin
      kind = i % 4;
      key = random_key60();
      header_key = key;
      if (kind == 1) begin
        post_stim.push_back(make_post(key, 1'b0, 1'b0));
      end else if (kind == 2) begin
        post_stim.push_back(make_post(key, 1'b1, i % 8 == 2));
        header_key[35:18] = 18'(random_word());
      end else if (kind == 3) begin
        post_stim.push_back(make_post(key, 1'b0, 1'b0));
        header_key[59:36] = ~key[59:36];
      end
      wait_quiet(12, 2000, "latency post");
      hdr_stim.push_back(make_header(header_key, 0));
      wait_quiet(12, 2000, "latency header");
    end
    latency_exact = 1'b0;
    $display("FIGURE hdr_latency_cycles %0d", worst_latency);
    check_core_registers("latency");
  endtask

  task automatic post_group(input logic [59:0] key, input bit src_wild, input bit tag_wild, input int count,
                            inout post_item_t items[$]);
    post_item_t p;
    for (int i = 0; i < count; i++) begin
      p = make_post(key, src_wild, tag_wild);
      if (src_wild) begin
        p.key[35:18] = 18'(random_word());
      end
      if (tag_wild) begin
        p.key[59:36] = 24'(random_word());
      end
      items.push_back(p);
      post_stim.push_back(p);
    end
  endtask

  // Post count filler receives that no header of these tests matches
  task automatic post_filler(input int count);
    for (int i = 0; i < count; i++) begin
      post_stim.push_back(make_post(make_key(18'h3FFFF, 18'(i), 24'hFFFFFF), 1'b0, 1'b0));
    end
  endtask

  task automatic back_to_back_headers(input logic [59:0] keys[$], input bit consecutive = 1'b1);
    for (int i = 0; i < keys.size(); i++) begin
      hdr_stim.push_back(make_header(keys[i], 0));
    end
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    wait_quiet(16, 4000, "back-to-back headers");
    record_accepts = 1'b0;
    for (int i = 1; i < hdr_accept_edges.size(); i++) begin
      if (consecutive && hdr_accept_edges[i] != hdr_accept_edges[i - 1] + 1) begin
        fail("back-to-back headers were not accepted in consecutive cycles");
      end
    end
  endtask

  task automatic test_wildcards();
    post_item_t group[$];
    post_item_t other[$];
    post_item_t single;
    logic [59:0] keys[$];
    logic [17:0] ctx;
    logic [17:0] src;
    logic [23:0] tag;
    logic [59:0] key;
    int fill;
    record_taken = 1'b1;
    taken_q.delete();
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    check_hdr_ready_high = 1'b1;
    ctx = 18'h0A5A5;
    src = 18'h01234;
    tag = 24'hC0FFEE;

    phase("wildcards: exact, source, tag and both");
    single = make_post(make_key(ctx, src, tag), 1'b0, 1'b0);
    post_stim.push_back(single);
    wait_quiet(8, 2000, "exact post");
    hdr_stim.push_back(make_header(make_key(ctx, src, tag), 0));
    hdr_stim.push_back(make_header(make_key(ctx, src, tag), 0));
    wait_quiet(8, 2000, "exact headers");
    expect_taken(1'b1, single.desc, "exact key");
    expect_taken(1'b0, '0, "exact key consumed");

    single = make_post(make_key(ctx, 18'h2AAAA, tag), 1'b1, 1'b0);
    post_stim.push_back(single);
    wait_quiet(8, 2000, "source wildcard post");
    hdr_stim.push_back(make_header(make_key(ctx, src, tag ^ 24'h1), 0));
    hdr_stim.push_back(make_header(make_key(ctx ^ 18'h20000, src, tag), 0));
    hdr_stim.push_back(make_header(make_key(ctx, 18'h15555, tag), 0));
    wait_quiet(8, 2000, "source wildcard headers");
    expect_taken(1'b0, '0, "source wildcard, other tag");
    expect_taken(1'b0, '0, "source wildcard, other context");
    expect_taken(1'b1, single.desc, "source wildcard");

    single = make_post(make_key(ctx, src, 24'h555555), 1'b0, 1'b1);
    post_stim.push_back(single);
    wait_quiet(8, 2000, "tag wildcard post");
    hdr_stim.push_back(make_header(make_key(ctx, src ^ 18'h00100, 24'h123456), 0));
    hdr_stim.push_back(make_header(make_key(ctx, src, 24'hABCDEF), 0));
    wait_quiet(8, 2000, "tag wildcard headers");
    expect_taken(1'b0, '0, "tag wildcard, other source");
    expect_taken(1'b1, single.desc, "tag wildcard");

    single = make_post(make_key(ctx, 18'h3FFFF, 24'hFFFFFF), 1'b1, 1'b1);
    post_stim.push_back(single);
    wait_quiet(8, 2000, "double wildcard post");
    hdr_stim.push_back(make_header(make_key(ctx ^ 18'h00001, src, tag), 0));
    hdr_stim.push_back(make_header(make_key(ctx, 18'h0, 24'h0), 0));
    wait_quiet(8, 2000, "double wildcard headers");
    expect_taken(1'b0, '0, "context never wildcarded");
    expect_taken(1'b1, single.desc, "both wildcards");

    phase("wildcards: duplicate keys and oldest first");
    group.delete();
    post_group(make_key(ctx, src, tag), 1'b0, 1'b0, 3, group);
    wait_quiet(8, 2000, "duplicates");
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(make_key(ctx, src, tag));
    end
    back_to_back_headers(keys);
    for (int i = 0; i < 3; i++) begin
      expect_taken(1'b1, group[i].desc, "duplicate key, oldest first");
    end
    expect_taken(1'b0, '0, "duplicates used up");

    other.delete();
    post_group(make_key(ctx, src, tag), 1'b0, 1'b0, 1, other);
    post_group(make_key(ctx, src, tag), 1'b1, 1'b0, 1, other);
    post_group(make_key(ctx, src, tag), 1'b1, 1'b1, 1, other);
    post_group(make_key(ctx, src, tag), 1'b0, 1'b0, 1, other);
    wait_quiet(8, 2000, "mixed posts");
    hdr_stim.push_back(make_header(make_key(ctx, src ^ 18'h1, tag), 0));
    hdr_stim.push_back(make_header(make_key(ctx, src, tag), 0));
    hdr_stim.push_back(make_header(make_key(ctx, src, tag), 0));
    hdr_stim.push_back(make_header(make_key(ctx, src, tag), 0));
    wait_quiet(8, 2000, "mixed headers");
    expect_taken(1'b1, other[1].desc, "oldest wildcard candidate for another source");
    expect_taken(1'b1, other[0].desc, "exact receive older than the rest");
    expect_taken(1'b1, other[2].desc, "double wildcard older than exact");
    expect_taken(1'b1, other[3].desc, "last exact receive");

    phase("wildcards: three back-to-back headers on one wildcard group");
    group.delete();
    post_filler(2);
    post_group(make_key(ctx, 18'h0, tag), 1'b1, 1'b0, 1, group);
    post_filler(1);
    post_group(make_key(ctx, 18'h0, tag), 1'b1, 1'b0, 2, group);
    post_filler(1);
    wait_quiet(8, 2000, "group posts");
    keys.delete();
    keys.push_back(make_key(ctx, 18'h00011, tag));
    keys.push_back(make_key(ctx, 18'h00022, tag));
    keys.push_back(make_key(ctx, 18'h00033, tag));
    back_to_back_headers(keys);
    for (int i = 0; i < 3; i++) begin
      expect_taken(1'b1, group[i].desc, $sformatf("back-to-back header %0d", i));
    end

    group.delete();
    post_group(make_key(ctx, src, 24'h0), 1'b0, 1'b1, 2, group);
    wait_quiet(8, 2000, "pair posts");
    keys.delete();
    for (int i = 0; i < 3; i++) begin
      keys.push_back(make_key(ctx, src, 24'(i * 7)));
    end
    back_to_back_headers(keys);
    expect_taken(1'b1, group[0].desc, "pair, first");
    expect_taken(1'b1, group[1].desc, "pair, second");
    expect_taken(1'b0, '0, "pair used up");

    group.delete();
    other.delete();
    post_group(make_key(ctx, 18'h0, tag), 1'b1, 1'b1, 5, group);
    post_group(make_key(ctx ^ 18'h8, src, tag), 1'b0, 1'b0, 3, other);
    wait_quiet(8, 2000, "two groups");
    keys.delete();
    for (int i = 0; i < 8; i++) begin
      keys.push_back(i % 2 == 0 ? make_key(ctx, 18'(i), 24'(i)) : make_key(ctx ^ 18'h8, src, tag));
    end
    back_to_back_headers(keys);
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        expect_taken(1'b1, group[i / 2].desc, "alternating groups, wildcard");
      end else if (i / 2 < 3) begin
        expect_taken(1'b1, other[i / 2].desc, "alternating groups, exact");
      end else begin
        expect_taken(1'b0, '0, "alternating groups, exact used up");
      end
    end
    hdr_stim.push_back(make_header(make_key(ctx, 18'h5, 24'h5), 0));
    wait_quiet(8, 2000, "group leftover");
    expect_taken(1'b1, group[4].desc, "last of the wildcard group");

    phase("wildcards: a group across two blocks");
    fill = block_fill[filling_block];
    post_filler(entries - 2 - fill);
    group.delete();
    post_group(make_key(ctx, 18'h0, tag), 1'b1, 1'b0, 5, group);
    wait_quiet(8, 20000, "cross-block posts");
    keys.delete();
    for (int i = 0; i < 6; i++) begin
      keys.push_back(make_key(ctx, 18'(100 + i), tag));
    end
    back_to_back_headers(keys);
    for (int i = 0; i < 5; i++) begin
      expect_taken(1'b1, group[i].desc, $sformatf("cross-block header %0d", i));
    end
    expect_taken(1'b0, '0, "cross-block group used up");

    phase("wildcards: post and header at the same edge");
    check_hdr_ready_high = 1'b0;
    key = make_key(ctx, 18'h777, 24'h777);
    single = make_post(key, 1'b0, 1'b0);
    post_stim.push_back(single);
    hdr_stim.push_back(make_header(key, 0));
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    wait_quiet(8, 2000, "same edge");
    record_accepts = 1'b0;
    if (post_accept_edges.size() != 1 || hdr_accept_edges.size() != 1 || post_accept_edges[0] != hdr_accept_edges[0]) begin
      fail("post and header were not accepted at the same edge");
    end
    expect_taken(1'b1, single.desc, "post ordered before a header of the same edge");

    key = make_key(ctx, 18'h778, 24'h778);
    single = make_post(key, 1'b0, 1'b0);
    hdr_stim.push_back(make_header(key, 0));
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    post_enable = 1'b0;
    wait_cycles(2);
    post_stim.push_back(single);
    post_enable = 1'b1;
    wait_quiet(8, 2000, "header first");
    record_accepts = 1'b0;
    hdr_stim.push_back(make_header(key, 0));
    wait_quiet(8, 2000, "header after");
    if (post_accept_edges.size() != 1 || hdr_accept_edges.size() != 1 || post_accept_edges[0] <= hdr_accept_edges[0]) begin
      fail("post was not accepted after the header");
    end
    expect_taken(1'b0, '0, "header does not see a later post");
    expect_taken(1'b1, single.desc, "later header sees the post");
    record_taken = 1'b0;
    check_core_registers("wildcards");
    fill_rounds(8);
  endtask

  // Block 2 takes plane keys, so its recycled entries can show stale plane bits
  function automatic logic [59:0] capacity_key(input int b, input int i);
    if (b == 2 && i < 65) begin
      return plane_key(i);
    end
    return make_key(18'h11000 + 18'(b), 18'(i), 24'h2);
  endfunction

  task automatic test_capacity();
    logic [59:0] pinned[BLOCKS];
    post_item_t pinned_items[BLOCKS];
    post_item_t duplicate3;
    post_item_t duplicate1;
    post_item_t first_after;
    post_item_t fill_items[$];
    logic [59:0] keys[$];
    int refused_before;
    int serial;
    int guard;
    record_taken = 1'b1;
    taken_q.delete();
    post_gap = 1;
    check_post_ready_high = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;

    phase("capacity: fill every block, one pinned receive in each");
    fill_items.delete();
    for (int b = 0; b < BLOCKS; b++) begin
      pinned[b] = make_key(18'h2D000 + 18'(b), 18'h1, 24'h1);
      pinned_items[b] = make_post(pinned[b], 1'b0, 1'b0);
      fill_items.push_back(pinned_items[b]);
      for (int i = 1; i < entries; i++) begin
        fill_items.push_back(make_post(capacity_key(b, i), 1'b0, 1'b0));
      end
    end
    for (int i = 0; i < 4 * entries; i++) begin
      post_stim.push_back(fill_items[i]);
      if (i == 9) begin
        wait_quiet(10, 2000, "capacity, ten posts");
        check_core_registers("capacity, block 0 filling");
      end
      if (i == entries + 4) begin
        wait_quiet(10, 20000, "capacity, two blocks");
        check_core_registers("capacity, block 1 filling");
      end
    end
    wait_quiet(30, 40000, "capacity fill");
    if (!post_full) begin
      fail("model does not see the matcher as full");
    end
    check_core_registers("capacity, full");

    phase("capacity: posts refused while full");
    refused_before = int'(refused_counted);
    post_stim.push_back(make_post(make_key(18'h3A000, 18'h3, 24'h3), 1'b0, 1'b0));
    wait_cycles(40);
    post_withdraw = 1'b1;
    wait_cycles(2);
    post_stim.delete();
    post_withdraw = 1'b0;
    if (int'(refused_counted) - refused_before < 30) begin
      fail("posts were not refused while full");
    end
    check_core_registers("capacity, refused");

    phase("capacity: headers still accepted while full");
    check_hdr_ready_high = 1'b1;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int i = 1; i < entries; i++) begin
        hdr_stim.push_back(make_header(capacity_key(b, i), 0));
      end
    end
    wait_quiet(30, 40000, "capacity headers");
    check_hdr_ready_high = 1'b0;
    taken_q.delete();
    if (!post_full) begin
      fail("model lost the full state although every block holds a pinned receive");
    end
    check_core_registers("capacity, pinned only");

    phase("capacity: a matched pinned receive frees its block");
    hdr_stim.push_back(make_header(pinned[2], 0));
    wait_quiet(60, 4000, "pinned 2");
    expect_taken(1'b1, pinned_items[2].desc, "pinned receive of block 2");
    check_core_registers("capacity, block 2 free");
    first_after = make_post(make_key(18'h3A000, 18'h3, 24'h3), 1'b0, 1'b0);
    post_stim.push_back(first_after);
    post_enable = 1'b1;
    wait_quiet(10, 2000, "post into block 2");

    phase("capacity: recycled entries and the oldest block first");
    hdr_stim.push_back(make_header(pinned[0], 0));
    wait_quiet(60, 4000, "pinned 0");
    expect_taken(1'b1, pinned_items[0].desc, "pinned receive of block 0");
    for (int i = 1; i < entries; i++) begin
      post_stim.push_back(make_post(i < 65 ? plane_key_changed(i) : make_key(18'h12000, 18'(i), 24'h4), 1'b0, 1'b0));
    end
    duplicate3 = make_post(pinned[3], 1'b0, 1'b0);
    duplicate1 = make_post(pinned[1], 1'b0, 1'b0);
    post_stim.push_back(duplicate3);
    post_stim.push_back(duplicate1);
    wait_quiet(30, 20000, "refill block 2");
    check_core_registers("capacity, block 2 refilled");
    keys.delete();
    for (int i = 1; i < 65 && i < entries; i++) begin
      keys.push_back(plane_key(i));
    end
    back_to_back_headers(keys);
    for (int i = 0; i < keys.size(); i++) begin
      expect_taken(1'b0, '0, "consumed key on a recycled entry");
    end
    hdr_stim.push_back(make_header(first_after.key, 0));
    hdr_stim.push_back(make_header(pinned[3], 0));
    hdr_stim.push_back(make_header(pinned[3], 0));
    hdr_stim.push_back(make_header(pinned[1], 0));
    hdr_stim.push_back(make_header(pinned[1], 0));
    wait_quiet(30, 4000, "oldest block");
    expect_taken(1'b1, first_after.desc, "first post after recovery");
    expect_taken(1'b1, pinned_items[3].desc, "older receive in block 3");
    expect_taken(1'b1, duplicate3.desc, "newer receive in block 0");
    expect_taken(1'b1, pinned_items[1].desc, "older receive in block 1");
    expect_taken(1'b1, duplicate1.desc, "newer receive in block 0");
    check_core_registers("capacity, after the oldest-block headers");

    phase("capacity: flush while full");
    serial = 0;
    guard = 0;
    while (!post_full) begin
      if (post_stim.size() < 2) begin
        post_stim.push_back(make_post(make_key(18'h13000, 18'(serial), 24'h5), 1'b0, 1'b0));
        serial++;
      end
      wait_cycles(1);
      guard++;
      if (guard > 20 * entries) begin
        fail("matcher did not fill again");
        finish_run();
      end
    end
    wait_cycles(30);
    request_flush();
    wait_running(2000, "flush while full");
    wait_quiet(30, 4000, "after flush");
    check_core_registers("capacity, after the flush");
    record_taken = 1'b0;
    fill_rounds(8);
    pause_phases(PAUSE_REFUSED);
  endtask

  task automatic test_backpressure();
    post_item_t single;
    post_item_t waiting_post;
    logic [59:0] key;
    int posts_before;
    fill_pools();
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    post_gap = 2;
    record_taken = 1'b1;
    taken_q.delete();

    phase("backpressure: credits run out, posts continue");
    check_hdr_ready_high = 1'b1;
    check_post_ready_high = 1'b1;
    res_mode = 2;
    for (int i = 0; i < CREDITS + 4; i++) begin
      hdr_stim.push_back(make_header(random_key60(), 0));
    end
    wait_cycles(60);
    posts_before = total_posts;
    for (int i = 0; i < 20; i++) begin
      post_stim.push_back(make_post(make_key(context_pool[0], source_pool[i % 4], tag_pool[i % 4]), 1'b0, 1'b0));
    end
    wait_cycles(150);
    if (outstanding != CREDITS) begin
      fail($sformatf("%0d headers accepted with res_ready low, expected %0d", outstanding, CREDITS));
    end
    if (total_posts - posts_before != 20) begin
      fail($sformatf("only %0d of 20 posts accepted while res_ready was low", total_posts - posts_before));
    end
    if (hdr_ready !== 1'b0) begin
      fail("hdr_ready high with every credit in use");
    end

    phase("backpressure: a header waiting for a credit sees a later post");
    key = make_key(context_pool[1], source_pool[1], tag_pool[2]);
    hdr_stim.push_back(make_header(key, 0));
    wait_cycles(8);
    waiting_post = make_post(key, 1'b0, 1'b0);
    post_stim.push_back(waiting_post);
    wait_cycles(40);
    res_mode = 0;
    wait_quiet(20, 4000, "credit drain");
    if (taken_q.size() != CREDITS + 5) begin
      fail($sformatf("%0d results after the stall, expected %0d", taken_q.size(), CREDITS + 5));
    end
    while (taken_q.size() > 1) begin
      void'(taken_q.pop_front());
    end
    expect_taken(1'b1, waiting_post.desc, "header accepted after the post");

    phase("backpressure: a post accepted after a header is not matched by it");
    res_mode = 2;
    post_gap = 0;
    for (int i = 0; i < 15; i++) begin
      hdr_stim.push_back(make_header(random_key60(), 0));
    end
    wait_cycles(40);
    key = make_key(context_pool[2], source_pool[3], tag_pool[0]);
    single = make_post(key, 1'b0, 1'b0);
    hdr_stim.push_back(make_header(key, 0));
    wait_cycles(3);
    post_stim.push_back(single);
    wait_cycles(100);
    res_mode = 0;
    wait_quiet(20, 4000, "header first under stall");
    while (taken_q.size() > 1) begin
      void'(taken_q.pop_front());
    end
    expect_taken(1'b0, '0, "header before the post");
    hdr_stim.push_back(make_header(key, 0));
    wait_quiet(10, 2000, "post consumed");
    expect_taken(1'b1, single.desc, "the post is found by the next header");
    record_taken = 1'b0;
    check_post_ready_high = 1'b0;

    phase("backpressure: long res_ready stalls, interleaved equal keys");
    res_mode = 3;
    careful_fill = 1'b1;
    post_gap = 0;
    post_idle_percent = 30;
    hdr_idle_percent = 20;
    for (int i = 0; i < 900; i++) begin
      key = make_key(context_pool[random_below(2)], source_pool[random_below(2)], tag_pool[random_below(2)]);
      case (random_below(4))
        0: begin
          hdr_stim.push_back(make_header(key, 0));
          post_stim.push_back(make_post(key, 1'b0, 1'b0));
        end
        1: begin
          post_stim.push_back(make_post(key, chance(20), chance(20)));
          hdr_stim.push_back(make_header(key, 0));
        end
        2: hdr_stim.push_back(make_header(key, 0));
        default: post_stim.push_back(make_post(key, 1'b0, 1'b0));
      endcase
    end
    wait_quiet(30, 60000, "interleaved stalls");
    drain("backpressure end");
    check_core_registers("backpressure");
    pause_phases(PAUSE_WORKLOAD);
  endtask

  task automatic post_plane_pattern();
    post_filler(1);
    for (int i = 1; i <= 64; i++) begin
      post_stim.push_back(make_post(plane_key(i), 1'b0, 1'b0));
    end
  endtask

  // Headers for the keys before a clear must miss although the entries hold
  // receives again, each differing from the old key in one chunk only
  task automatic check_plane_clear(input string what);
    logic [59:0] keys[$];
    bit was_recording;
    res_mode = 0;
    was_recording = record_taken;
    record_taken = 1'b1;
    taken_q.delete();
    for (int i = 1; i <= 64; i++) begin
      post_stim.push_back(make_post(plane_key_changed(i), 1'b0, 1'b0));
    end
    wait_quiet(10, 4000, what);
    keys.delete();
    for (int i = 1; i <= 64; i++) begin
      keys.push_back(plane_key(i));
    end
    back_to_back_headers(keys);
    for (int i = 1; i <= 64; i++) begin
      expect_taken(1'b0, '0, $sformatf("%s: old key of entry %0d", what, i));
    end
    keys.delete();
    for (int i = 1; i <= 64; i++) begin
      keys.push_back(plane_key_changed(i));
    end
    back_to_back_headers(keys, 1'b0);
    taken_q.delete();
    record_taken = was_recording;
  endtask

  bit generator_on = 1'b0;
  int generator_post_percent = 40;
  int generator_header_percent = 40;
  always @(posedge clk) begin
    if (generator_on) begin
      if (post_stim.size() < 3 && chance(generator_post_percent)) begin
        post_stim.push_back(pool_post(20, 15));
      end
      if (hdr_stim.size() < 3 && chance(generator_header_percent)) begin
        hdr_stim.push_back(make_header(pool_key(3), 0));
      end
    end
  end

  task automatic stop_traffic();
    generator_on = 1'b0;
    post_stim.delete();
    hdr_stim.delete();
  endtask

  // fill rounds

  function automatic logic [59:0] header_for(input receive_t r);
    logic [59:0] key;
    key = r.key;
    if (r.src_wild) begin
      key[35:18] = 18'(random_word());
    end
    if (r.tag_wild) begin
      key[59:36] = 24'(random_word());
    end
    return key;
  endfunction

  // Post into every free entry. Each block draws its keys from a few that share
  // contexts, sources and tags, so a header has many candidates there.
  task automatic fill_free_entries(input int wild_percent);
    int sizes[$];
    logic [17:0] contexts[2];
    logic [17:0] sources[2];
    logic [23:0] tags[2];
    logic [59:0] keys[6];
    int key_count;
    logic [59:0] key;
    bit src_wild;
    bit tag_wild;

    // size the segments as the blocks will take them
    if (!post_full) begin
      sizes.push_back(entries - block_fill[filling_block]);
    end
    for (int b = 0; b < BLOCKS; b++) begin
      if (b != filling_block && block_state[b] == STATE_EMPTY) begin
        sizes.push_back(entries);
      end
    end

    foreach (sizes[s]) begin
      for (int i = 0; i < 2; i++) begin
        contexts[i] = 18'(random_word());
        sources[i] = 18'(random_word());
        tags[i] = 24'(random_word());
      end
      key_count = 1 + random_below(random_below(2) == 0 ? 3 : 6);
      for (int k = 0; k < key_count; k++) begin
        keys[k] = make_key(contexts[random_below(2)], sources[random_below(2)], tags[random_below(2)]);
      end
      for (int i = 0; i < sizes[s]; i++) begin
        key = keys[random_below(key_count)];
        src_wild = chance(wild_percent);
        tag_wild = chance(wild_percent);
        if (src_wild) begin
          key[35:18] = 18'(random_word());
        end
        if (tag_wild) begin
          key[59:36] = 24'(random_word());
        end
        post_stim.push_back(make_post(key, src_wild, tag_wild));
      end
    end
    wait_quiet(30, 20 * BLOCKS * entries, "layout posts");
    if (!post_full) begin
      fail("matcher not full after posts into every free entry");
    end
  endtask

  // Probe each live receive with headers that differ from its key in one chunk
  // of a field it does not wildcard. The chunk takes the value that the entry's
  // previous receive had there, when it differs, so stale plane bits show.
  task automatic probe_near_misses();
    receive_t targets[$];
    logic [59:0] key;
    logic [5:0] chunk;
    bit wild;
    targets = live_q;
    foreach (targets[t]) begin
      for (int c = 0; c < 10; c++) begin
        wild = c >= 6 ? targets[t].tag_wild : (c >= 3 && targets[t].src_wild);
        if (!wild) begin
          key = header_for(targets[t]);
          chunk = key[6*c +: 6];
          if (targets[t].prior_known && targets[t].prior_key[6*c +: 6] != chunk) begin
            chunk = targets[t].prior_key[6*c +: 6];
          end else begin
            chunk = chunk ^ 6'(1 + random_below(63));
          end
          key[6*c +: 6] = chunk;
          hdr_stim.push_back(make_header(key, 0));
        end
      end
    end
    wait_quiet(30, 40 * targets.size() + 1000, "near misses");
  endtask

  bit stream_on = 1'b0;
  bit stream_repeat = 1'b0;
  int stream_miss_percent = 0;
  int stream_block = 0;
  logic [59:0] stream_key = '0;

  function automatic int live_in_block(input int block);
    int index;
    for (int t = 0; t < 16; t++) begin
      index = random_below(live_q.size());
      if (live_q[index].block == block) begin
        return index;
      end
    end
    foreach (live_q[i]) begin
      if (live_q[i].block == block) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Most headers repeat the last key or take another receive of the same block,
  // so lookups issued back to back win its second and third candidates. Near
  // misses in between vary how many of the two lookups before a hit won.
  function automatic logic [59:0] stream_header_key();
    int index;
    int chunk;
    logic [59:0] key;
    if (!stream_repeat || chance(15)) begin
      index = chance(5) ? -1 : live_in_block(stream_block);
      if (index < 0) begin
        index = random_below(live_q.size());
        stream_block = live_q[index].block;
      end
      stream_key = header_for(live_q[index]);
      stream_repeat = 1'b1;
    end
    key = stream_key;
    if (chance(stream_miss_percent)) begin
      chunk = random_below(3);
      key[6*chunk +: 6] = key[6*chunk +: 6] ^ 6'(1 + random_below(63));
    end
    return key;
  endfunction

  always @(posedge clk) begin
    if (stream_on && hdr_stim.size() < 4 && live_q.size() > 0) begin
      hdr_stim.push_back(make_header(stream_header_key(), 0));
    end
  end

  task automatic consume_all(input string what);
    int guard;
    guard = 0;
    stream_repeat = 1'b0;
    stream_miss_percent = random_below(40);
    stream_on = 1'b1;
    while (live_q.size() > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 20 * BLOCKS * entries) begin
        fail($sformatf("%0d receives still live after %0d cycles of headers (%s)", live_q.size(), guard, what));
        finish_run();
      end
    end
    stream_on = 1'b0;
    wait_quiet(30, 4000, what);
  endtask

  // Fill every block and consume all receives with streams of headers. Every
  // fourth round has wildcards with random bits in the wildcarded fields, and
  // the round after it probes each receive with near misses before the streams.
  task automatic fill_rounds(input int rounds);
    int wild_percent;
    watchdog_cycles = watchdog_cycles + rounds * 15 * BLOCKS * entries;

    // A block frees only when its last consume is written, and a stream of
    // hits queues consumes long enough to outlast the post_ready allowance.
    check_post_ready_high = 1'b0;
    res_mode = 0;
    hdr_gap = 0;
    hdr_idle_percent = 0;
    post_gap = 0;
    post_idle_percent = 0;
    careful_fill = 1'b1;
    phase("fill rounds: consume the receives left");
    consume_all("receives left");
    for (int round = 0; round < rounds; round++) begin
      wild_percent = round % 4 == 0 ? 15 + random_below(30) : 0;
      phase($sformatf("fill round %0d: every block, %0d%% wildcards", round, wild_percent));
      fill_free_entries(wild_percent);
      check_core_registers($sformatf("fill round %0d, full", round));
      if (round % 4 == 1) begin
        phase($sformatf("fill round %0d: near misses", round));
        probe_near_misses();
      end
      phase($sformatf("fill round %0d: header streams", round));

      // In the last round a post waits while full, so that it is taken at the
      // first edge at which the first emptied block reopens.
      if (round == rounds - 1) begin
        careful_fill = 1'b0;
        post_stim.push_back(make_post(make_key(18'(random_word()), 18'(random_word()), 24'(random_word())),
                                      1'b0, 1'b0));
      end
      consume_all($sformatf("fill round %0d", round));
      careful_fill = 1'b1;
    end
    check_core_registers("fill rounds end");
  endtask

  task automatic test_flush();
    logic [31:0] data;
    int flushes_before;
    fill_pools();
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;

    check_hdr_ready_high = 1'b1;

    phase("flush: pattern receives and traffic");
    post_plane_pattern();
    wait_quiet(10, 4000, "pattern");
    res_mode = 1;
    generator_on = 1'b1;
    wait_cycles(400);

    phase("flush: request in mid-traffic with res_ready held low");
    res_mode = 2;
    wait_cycles(30);
    flushes_before = flushes_done;
    request_flush();
    generator_on = 1'b0;
    post_withdraw = 1'b1;
    hdr_withdraw = 1'b1;
    read_reg(ADDR_STATUS, data);
    if (data[2] !== 1'b1 || data[0] !== 1'b0) begin
      fail($sformatf("STATUS %h during a flush: FLUSHING must be 1, RUNNING 0", data));
    end
    while (flushes_done == flushes_before) begin
      @(posedge clk);
      if (edge_count - flush_effect_edge > 3000) begin
        fail("flush did not end while res_ready was held low");
        finish_run();
      end
    end
    if (expected_q.size() == 0 || res_valid !== 1'b1) begin
      fail("no queued result left when the flush ended; res_ready back-pressure was not exercised");
    end
    $display("flush took %0d cycles, %0d results still queued", flush_length, expected_q.size());
    wait_cycles(60);
    res_mode = 0;
    post_withdraw = 1'b0;
    hdr_withdraw = 1'b0;
    stop_traffic();
    wait_quiet(20, 4000, "results after the flush");
    check_core_registers("flush, empty afterwards");

    phase("flush: planes cleared");
    post_filler(1);
    check_plane_clear("flush");

    phase("flush: a second request is absorbed");
    generator_on = 1'b1;
    res_mode = 1;
    wait_cycles(200);
    flushes_before = flushes_done;
    request_flush();
    request_flush();
    wait_cycles(400);
    if (flushes_done != flushes_before + 1) begin
      fail($sformatf("two flush requests gave %0d flushes, expected 1", flushes_done - flushes_before));
    end
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0006, "STATUS after the flush");

    phase("flush: idle core and back-to-back traffic after it");
    stop_traffic();
    drain("before idle flush");
    request_flush();
    wait_running(1000, "idle flush");
    check_core_registers("flush, idle");
    generator_on = 1'b1;
    res_mode = 3;
    wait_cycles(1500);
    stop_traffic();
    drain("flush end");
    check_core_registers("flush end");

    phase("flush: a second request during the plane clear");
    check_absorbed_flush();
    check_core_registers("flush, after the absorbed requests");
    pause_phases(PAUSE_FLUSH);
  endtask

  // An absorbed request joins the running flush, so on an idle core that
  // flush ends no later than a lone one. A request that started the sequence
  // over would run the plane clear again and hold the readies low for longer.
  task automatic check_absorbed_flush();
    int lone_length;
    int flushes_before;
    int delays[2] = '{8, 30};

    // time a lone flush
    drain("before the lone flush");
    request_flush();
    wait_running(1000, "lone flush");
    lone_length = flush_length;
    $display("lone flush on an idle core: %0d cycles", lone_length);

    // repeat it with a second request part way through
    foreach (delays[d]) begin
      drain("before the absorbed request");
      flushes_before = flushes_done;
      request_flush();
      wait_cycles(delays[d]);
      if (flushes_done != flushes_before) begin
        fail($sformatf("flush ended within %0d cycles of its write response, before the second request", delays[d]));
      end
      request_flush();
      wait_running(1000, "flush with a second request");
      $display("flush with a second request %0d cycles after the response: %0d cycles", delays[d], flush_length);
      if (flushes_done != flushes_before + 1) begin
        fail($sformatf("a request during a flush gave %0d flushes, expected 1", flushes_done - flushes_before));
      end
      // Allow one ctl_clk cycle, because the requests cross from the control clock.
      if (flush_length > lone_length + 2) begin
        fail($sformatf("flush with a second request took %0d cycles, a lone flush %0d", flush_length, lone_length));
      end
    end
  endtask

  // Assert or release a reset part way through a clk cycle
  task automatic set_core_reset(input logic value, input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = value;
  endtask

  task automatic test_core_reset();
    post_item_t first_post;
    logic [59:0] key;
    int release_edge;
    int guard;
    fill_pools();
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;

    phase("core_reset: settings, pattern receives and traffic");
    write_reg(ADDR_SCRATCH, 32'h1234_5678);
    post_plane_pattern();
    wait_quiet(10, 4000, "pattern");
    res_mode = 1;
    generator_on = 1'b1;
    wait_cycles(300);

    phase("core_reset: a hit held at the port, res_ready low until every result credit is used");
    generator_on = 1'b0;
    drain("before the held hit");
    res_mode = 2;
    key = make_key(18'h0BEEF, 18'h7, 24'h9);
    post_stim.push_back(make_post(key, 1'b0, 1'b0));
    hdr_stim.push_back(make_header(key, total_posts + 1));
    generator_on = 1'b1;
    guard = 0;
    while (!(outstanding == CREDITS && edge_count - last_hdr_accept_edge > 2 * HEADER_LATENCY
             && res_valid === 1'b1 && post_offer && hdr_offer)) begin
      @(posedge clk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("no held result with the credits used up (%0d outstanding)", outstanding));
        finish_run();
      end
    end

    phase("core_reset: rst_n low in mid-cycle with both valids high and a result held");
    generator_on = 1'b0;
    careful_fill = 1'b0;
    #(period_ns * 0.35);
    rst_n = 1'b0;
    post_stim.delete();
    hdr_stim.delete();
    wait_cycles(4);
    res_mode = 0;
    if (!reset_met_held || reset_met_results < 2 || reset_met_data[154] !== 1'b1 || $isunknown(reset_met_data)
        || reset_met_data[153:144] === '0 || reset_met_data[127:0] === '0) begin
      fail($sformatf("core reset met %s (%s) with %0d results due, expected a held hit with more queued behind it",
                     reset_met_held ? "a held result" : "no held result", result_text(reset_met_data),
                     reset_met_results));
    end
    $display("core reset met a held result (%s) with %0d results queued behind it", result_text(reset_met_data),
             reset_met_results - 1);
    key = make_key(18'h1F00F, 18'h2, 24'h3);
    first_post = make_post(key, 1'b0, 1'b0);
    post_stim.push_back(first_post);
    hdr_stim.push_back(make_header(key, 0));
    post_replace = 1'b1;
    hdr_replace = 1'b1;
    wait_cycles(20);
    expect_reg(ADDR_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH in core reset");
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in core reset");
    for (int b = 0; b < BLOCKS; b++) begin
      expect_reg(ADDR_BLOCK0 + 12'(4 * b), 32'h0, b == 0 ? 32'hCFFF_FFFF : 32'hFFFF_FFFF,
                 $sformatf("BLOCK%0d in core reset", b));
    end
    expect_reg(ADDR_POSTS, 32'h0, 32'hFFFF_FFFF, "POSTS in core reset");
    expect_reg(ADDR_HEADERS, 32'h0, 32'hFFFF_FFFF, "HEADERS in core reset");
    expect_reg(ADDR_HITS, 32'h0, 32'hFFFF_FFFF, "HITS in core reset");
    expect_reg(ADDR_POST_REFUSED, 32'h0, 32'hFFFF_FFFF, "POST_REFUSED in core reset");
    write_reg(ADDR_SCRATCH, 32'h8765_4321);
    set_core_reset(1'b1, 0.6);
    wait_cycles(24);
    expect_reg(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS in the plane clear");

    phase("core_reset: header and post offered as the readies rise");
    record_taken = 1'b1;
    taken_q.delete();
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    wait_running(400, "after core reset");
    wait_quiet(10, 2000, "first header");
    record_accepts = 1'b0;
    post_replace = 1'b0;
    hdr_replace = 1'b0;
    careful_fill = 1'b1;
    if (post_accept_edges.size() != 1 || hdr_accept_edges.size() != 1) begin
      fail("held post and header not accepted once after the reset");
    end else begin
      if (post_accept_edges[0] != hdr_accept_edges[0]) begin
        fail("hdr_ready and post_ready did not rise at the same edge after the reset");
      end
    end
    expect_taken(1'b1, first_post.desc, "header and post in the first cycle");
    record_taken = 1'b0;
    expect_reg(ADDR_SCRATCH, 32'h8765_4321, 32'hFFFF_FFFF, "SCRATCH after core reset");
    check_core_registers("core reset, counters from zero");

    phase("core_reset: planes cleared");
    check_plane_clear("core reset");

    phase("core_reset: short pulse under traffic");
    generator_on = 1'b1;
    res_mode = 3;
    wait_cycles(500);
    res_mode = 0;
    set_core_reset(1'b0, 0.8);
    #(period_ns * 1.4);
    rst_n = 1'b1;
    release_edge = edge_count;
    wait_cycles(10);
    stop_traffic();
    wait_running(400, "after short pulse");
    if (clear_from - release_edge != 2) begin
      fail($sformatf("short reset released at edge +%0d, expected the second edge after rst_n rose",
                     clear_from - release_edge));
    end
    generator_on = 1'b1;
    wait_cycles(600);
    stop_traffic();
    drain("core_reset end");
    check_core_registers("core_reset end");
    pause_phases(PAUSE_CORE_RESET);
  endtask

  task automatic master_idle();
    @(negedge ctl_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic set_ctl_reset(input logic value, input real fraction);
    @(posedge ctl_clk);
    #(period_ns * fraction);
    ctl_rst_n = value;
  endtask

  // Complete the write and read that the caller has started on the channels
  task automatic axi_parallel(input bit write, input bit read, output logic [1:0] response,
                              output logic [31:0] data);
    bit b_done;
    bit r_done;
    int guard;
    b_done = !write;
    r_done = !read;
    guard = 0;
    while (!(b_done && r_done)) begin
      @(posedge ctl_clk);
      aw_now = axi_awvalid === 1'b1 && axi_awready === 1'b1;
      w_now = axi_wvalid === 1'b1 && axi_wready === 1'b1;
      ar_now = axi_arvalid === 1'b1 && axi_arready === 1'b1;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        response = axi_bresp;
        b_done = 1'b1;
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        data = axi_rdata;
        r_done = 1'b1;
      end
      @(negedge ctl_clk);
      if (aw_now) begin
        axi_awvalid = 1'b0;
      end
      if (w_now) begin
        axi_wvalid = 1'b0;
      end
      if (ar_now) begin
        axi_arvalid = 1'b0;
      end
      if (b_done) begin
        axi_bready = 1'b0;
      end
      if (r_done) begin
        axi_rready = 1'b0;
      end
      guard++;
      if (guard > 100) begin
        fail("AXI access did not complete");
        finish_run();
      end
    end
  endtask

  // Note the result outputs, pulse the control reset alone, and expect them unchanged
  task automatic keep_result_across_ctl_reset(input string what);
    @(negedge clk);
    res_keep_value = {res_hit, res_index, res_msg_id, res_desc};
    res_keep_valid = res_valid;
    res_keep_cycles = 0;
    res_keep_ctl_cycles = 0;
    res_keep_failed = 1'b0;
    res_keep_on = 1'b1;
    if (res_keep_value === '0) begin
      fail($sformatf("result outputs read 0 before the control reset %s, so a clear would not show", what));
    end
    wait_cycles(4);
    set_ctl_reset(1'b0, 0.4);
    master_idle();
    wait_cycles(12);
    set_ctl_reset(1'b1, 0.4);
    wait_cycles(12);
    @(negedge clk);
    res_keep_on = 1'b0;
    if (res_keep_ctl_cycles == 0) begin
      fail($sformatf("result outputs not checked in the control reset %s", what));
    end
    $display("ctl_reset: result outputs %s kept for %0d cycles, %0d in the control reset", what,
             res_keep_cycles, res_keep_ctl_cycles);
  endtask

  task automatic test_ctl_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [59:0] key;
    int guard;
    fill_pools();
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;

    phase("ctl_reset: settings and traffic");
    write_reg(ADDR_SCRATCH, 32'hCAFE_F00D);
    expect_reg(ADDR_SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF, "SCRATCH written");
    res_mode = 1;
    generator_on = 1'b1;
    wait_cycles(200);

    phase("ctl_reset: in the middle of a write and a read");
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_SCRATCH;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_ID;
    guard = 0;
    while (axi_awvalid === 1'b1 || axi_arvalid === 1'b1) begin
      @(posedge ctl_clk);
      aw_now = axi_awvalid === 1'b1 && axi_awready === 1'b1;
      ar_now = axi_arvalid === 1'b1 && axi_arready === 1'b1;
      @(negedge ctl_clk);
      if (aw_now) begin
        axi_awvalid = 1'b0;
      end
      if (ar_now) begin
        axi_arvalid = 1'b0;
      end
      guard++;
      if (guard > 100) begin
        fail("addresses not accepted before the control reset");
        finish_run();
      end
    end
    wait_cycles(10);
    #(period_ns * 0.45);
    ctl_rst_n = 1'b0;
    master_idle();
    wait_cycles(30);

    phase("ctl_reset: first access as the readies rise");
    @(posedge clk);
    #(period_ns * 0.2);
    ctl_rst_n = 1'b1;
    @(negedge ctl_clk);
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_SCRATCH;
    axi_rready = 1'b1;
    axi_parallel(1'b0, 1'b1, response, data);
    if (data !== 32'h0) begin
      fail($sformatf("SCRATCH reads %h after the control reset, expected 0", data));
    end
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after control reset");
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after control reset");

    phase("ctl_reset: write and read at the edge the readies rise");
    wait_cycles(20);
    set_ctl_reset(1'b0, 0.3);
    master_idle();
    wait_cycles(12);
    @(posedge clk);
    #(period_ns * 0.6);
    ctl_rst_n = 1'b1;
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_SCRATCH;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h600D_CAFE;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_SCRATCH;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_parallel(1'b1, 1'b1, response, data);
    if (response !== RESP_OKAY) begin
      fail("write after the control reset not OKAY");
    end
    expect_reg(ADDR_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF, "SCRATCH written after control reset");

    phase("ctl_reset: a started flush completes");
    request_flush();
    set_ctl_reset(1'b0, 0.5);
    master_idle();
    wait_cycles(16);
    set_ctl_reset(1'b1, 0.5);
    wait_running(2000, "flush across the control reset");
    stop_traffic();
    drain("after flush");
    check_core_registers("ctl_reset, counters kept");
    expect_reg(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after the second control reset");

    phase("ctl_reset: result outputs kept with a result held");
    key = make_key(18'h2C0DE, 18'h15, 24'h5EED);
    res_mode = 2;
    post_stim.push_back(make_post(key, 1'b0, 1'b0));
    hdr_stim.push_back(make_header(key, total_posts + 1));
    guard = 0;
    while (res_valid !== 1'b1) begin
      @(posedge clk);
      guard++;
      if (guard > 400) begin
        fail("no result offered to hold across the control reset");
        finish_run();
      end
    end
    keep_result_across_ctl_reset("with a result held");
    res_mode = 0;
    wait_quiet(10, 2000, "held result after the control reset");

    phase("ctl_reset: result outputs kept with none held");
    keep_result_across_ctl_reset("with no result held");
    check_core_registers("ctl_reset, result outputs kept");

    phase("ctl_reset: both resets together");
    write_reg(ADDR_SCRATCH, 32'h0BAD_BEEF);
    generator_on = 1'b1;
    res_mode = 1;
    wait_cycles(300);
    @(posedge clk);
    #(period_ns * 0.7);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    generator_on = 1'b0;
    master_idle();
    post_withdraw = 1'b1;
    hdr_withdraw = 1'b1;
    wait_cycles(12);
    post_stim.delete();
    hdr_stim.delete();
    post_withdraw = 1'b0;
    hdr_withdraw = 1'b0;
    #(period_ns * 0.5);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_running(400, "after both resets");
    expect_reg(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after both resets");
    check_core_registers("both resets");
    generator_on = 1'b1;
    wait_cycles(400);
    stop_traffic();
    drain("ctl_reset end");
    check_core_registers("ctl_reset end");
    pause_phases(PAUSE_CTL_RESET);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] mapped[$];
    int tries;
    int responses;

    phase("registers: identity and configuration");
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(ADDR_CONFIG, config_value(), 32'hFFFF_FFFF, "CONFIG");
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    expect_reg(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset value");
    check_core_registers("registers, idle");

    phase("registers: SCRATCH byte strobes and channel order");
    for (int s = 0; s < 16; s++) begin
      value = random_word();
      axi_write(ADDR_SCRATCH, value, 4'(s), s % 3, s % 4, response);
      if (response !== RESP_OKAY) begin
        fail("SCRATCH write not OKAY");
      end
      axi_read(ADDR_SCRATCH, s % 5, data, response);
    end
    axi_write(ADDR_SCRATCH, 32'hFFFF_FFFF, 4'hF, 1, 0, response);
    axi_write(ADDR_SCRATCH, 32'h0000_0000, 4'h5, 2, 3, response);
    expect_reg(ADDR_SCRATCH, 32'hFF00_FF00, 32'hFFFF_FFFF, "SCRATCH after byte writes");

    phase("registers: SLVERR for unmapped, unaligned and read-only");
    for (int a = 0; a < 'h80; a += 4) begin
      axi_read(12'(a), a % 3, data, response);
      if (response !== (is_mapped(12'(a)) ? RESP_OKAY : RESP_SLVERR)) begin
        fail($sformatf("read of %03h answered %0d", a, response));
      end
    end
    for (int a = 0; a < 'h80; a += 4) begin
      if (is_mapped(12'(a))) begin
        mapped.push_back(12'(a));
      end
    end
    foreach (mapped[m]) begin
      for (int b = 7; b < 12; b++) begin
        address = mapped[m] | (12'h1 << b);
        axi_read(address, 0, data, response);
        axi_write(address, 32'h1, 4'hF, 0, 0, response);
      end
      for (int u = 1; u < 4; u++) begin
        axi_read(mapped[m] | 12'(u), 0, data, response);
      end
    end
    axi_write(12'h009, 32'h0000_0100, 4'hF, 0, 0, response);
    axi_write(12'h00D, 32'hDEAD_BEEF, 4'hF, 0, 0, response);
    axi_write(12'h00E, 32'hDEAD_BEEF, 4'hF, 1, 0, response);
    axi_write(12'h00F, 32'hDEAD_BEEF, 4'hF, 2, 0, response);
    foreach (mapped[m]) begin
      if (is_read_only(mapped[m])) begin
        axi_write(mapped[m], 32'hFFFF_FFFF, 4'hF, m % 3, 0, response);
      end
    end
    axi_write(12'h014, 32'h1, 4'hF, 0, 0, response);
    axi_write(12'hFFC, 32'h1, 4'hF, 0, 0, response);
    expect_reg(ADDR_SCRATCH, 32'hFF00_FF00, 32'hFFFF_FFFF, "SCRATCH after refused writes");
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused write");
    expect_reg(ADDR_CONFIG, config_value(), 32'hFFFF_FFFF, "CONFIG after refused write");
    check_core_registers("registers, after refused writes");

    phase("registers: CONTROL writes that do not flush");
    axi_write(ADDR_CONTROL, 32'h0, 4'hF, 0, 0, response);
    axi_write(ADDR_CONTROL, 32'h1, 4'hE, 0, 0, response);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF, 0, 0, response);
    wait_cycles(100);
    if (flushes_done != 0 || !core_up) begin
      fail("a CONTROL write without FLUSH set started a flush");
    end
    expect_reg(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after CONTROL writes");
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a write of FFFFFFFE");
    axi_write(ADDR_CONTROL, 32'h0, 4'hF, 0, 0, response);
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write of 0");

    phase("registers: write and read of one register at the same edge");
    tries = 0;
    while (same_edge_reads == 0 && tries < 8) begin
      fork
        begin
          axi_write(ADDR_SCRATCH, 32'h1000_0000 + tries, 4'hF, 0, 0, response);
        end
        begin
          repeat (tries % 4) @(posedge ctl_clk);
          axi_read(ADDR_SCRATCH, 0, data, response);
        end
      join
      tries++;
    end
    if (same_edge_reads == 0) begin
      fail("no read accepted at the same edge as a write to its register");
    end
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          axi_write(ADDR_SCRATCH, random_word(), 4'(random_below(16)), i % 3, i % 3, response);
        end
      end
      begin
        for (int i = 0; i < 14; i++) begin
          axi_read(i % 2 == 0 ? ADDR_SCRATCH : ADDR_ID, i % 4, data, response);
        end
      end
    join

    phase("registers: write response held while the next write waits");
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_SCRATCH;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h5555_AAAA;
    axi_wstrb = 4'hF;
    tries = 0;
    responses = 0;
    while (tries < 60 && responses < 2) begin
      @(posedge ctl_clk);
      aw_now = axi_awvalid === 1'b1 && axi_awready === 1'b1;
      w_now = axi_wvalid === 1'b1 && axi_wready === 1'b1;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        responses++;
      end
      @(negedge ctl_clk);
      if (aw_now) begin
        axi_awvalid = 1'b0;
      end
      if (w_now) begin
        axi_wvalid = 1'b0;
      end
      if (tries == 8) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_wdata = 32'h1111_2222;
      end
      if (tries == 20) begin
        axi_bready = 1'b1;
      end
      tries++;
    end
    axi_bready = 1'b0;
    if (responses != 2) begin
      fail("two queued writes did not both complete");
    end
    expect_reg(ADDR_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH after the held response");

    phase("registers: core registers follow posts and headers");
    fill_pools();
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    for (int i = 0; i < 10; i++) begin
      post_stim.push_back(pool_post(20, 20));
    end
    wait_quiet(10, 2000, "posts");
    check_core_registers("registers, ten posts");
    for (int i = 0; i < 14; i++) begin
      hdr_stim.push_back(make_header(pool_key(3), 0));
    end
    check_core_registers("registers, fourteen headers");
    phase("registers: flush through CONTROL");
    request_flush();
    wait_running(1000, "registers flush");
    check_core_registers("registers, after flush");
    expect_reg(ADDR_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH kept by a flush");
    pause_phases(PAUSE_REGISTERS);
  endtask

  // Segments alternate between balanced, post-heavy and header-heavy traffic,
  // so the matcher fills, recycles blocks and drains again
  task automatic test_random();
    logic [31:0] data;
    logic [1:0] response;
    int kind;
    fill_pools();
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    check_hdr_ready_high = 1'b1;
    wiggle_on = 1'b1;
    for (int s = 0; s < 14; s++) begin
      kind = s % 7 < 2 ? 0 : (s % 7 < 5 ? 1 : 2);
      res_mode = random_below(4) == 2 ? 3 : random_below(2);
      res_stall_percent = 10 + random_below(60);
      hdr_gap = random_below(2);
      case (kind)
        0: begin
          post_gap = random_below(3);
          post_idle_percent = random_below(40);
          hdr_idle_percent = random_below(40);
          generator_post_percent = 30 + random_below(70);
          generator_header_percent = 30 + random_below(70);
        end
        1: begin
          post_gap = 0;
          post_idle_percent = random_below(10);
          hdr_idle_percent = 50 + random_below(40);
          generator_post_percent = 90;
          generator_header_percent = 5 + random_below(20);
        end
        default: begin
          post_gap = random_below(4);
          post_idle_percent = 60;
          hdr_idle_percent = random_below(20);
          generator_post_percent = 10 + random_below(20);
          generator_header_percent = 90;
        end
      endcase
      phase($sformatf("random segment %0d: kind %0d, res_mode %0d, %0d live, %0d times full", s, kind, res_mode,
                      live_q.size(), full_events));
      generator_on = 1'b1;
      for (int step = 0; step < 8; step++) begin
        wait_cycles(250 + random_below(250));
        case (random_below(10))
          0: if (s % 4 == 3) begin
            request_flush();
          end
          1: expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in traffic");
          2: axi_write(ADDR_SCRATCH, random_word(), 4'(random_below(16)), random_below(3), random_below(3), response);
          3: axi_read(ADDR_SCRATCH, random_below(3), data, response);
          4: axi_read(ADDR_STATUS, 0, data, response);
          5: axi_read(ADDR_BLOCK0 + 12'(4 * random_below(4)), random_below(2), data, response);
          6: axi_read(ADDR_HITS, 0, data, response);
          default: ;
        endcase
      end
      if (s % 5 == 4) begin
        stop_traffic();
        drain("random segment end");
        check_core_registers($sformatf("random segment %0d", s));
      end
    end
    stop_traffic();
    wiggle_on = 1'b0;
    drain("random end");
    check_core_registers("random end");
    fill_rounds(10);
    $display("random: %0d posts, %0d headers, %0d hits, %0d blocks emptied, %0d times full, %0d flushes",
             total_posts, total_headers, total_hits, blocks_emptied, full_events, flushes_done);
  endtask

  // post pause

  // Keep posts that no header matches and headers that miss coming
  bit filler_feed_on = 1'b0;
  always @(posedge clk) begin
    if (filler_feed_on) begin
      if (post_stim.size() < 2) begin
        post_stim.push_back(make_post(make_key(18'h3FFFE, 18'(random_word()), 24'(random_word())), 1'b0, 1'b0));
      end
      if (hdr_stim.size() < 2 && chance(15)) begin
        hdr_stim.push_back(make_header(make_key(18'h3FFFD, 18'(random_word()), 24'(random_word())), 0));
      end
    end
  end

  task automatic write_control(input logic [31:0] data, input logic [3:0] strobe, input int order,
                               input string what);
    logic [1:0] response;
    axi_write(ADDR_CONTROL, data, strobe, order, 0, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("%s: CONTROL write of %h with strobes %b answered %0d", what, data, strobe, response));
    end
  endtask

  // Write POST_PAUSE alone, the order choosing the strobes and which write half comes first
  task automatic write_pause(input bit value, input int order, input string what);
    logic [3:0] strobes[3] = '{4'hF, 4'h1, 4'h3};
    write_control({30'd0, value, 1'b0}, strobes[order % 3], order % 3, what);
  endtask

  int pause_base[4];

  function automatic void report_pause_totals();
    $display("PAUSE CHECKS %0d pauses set, post_ready held low in %0d cycles, a post waiting in %0d",
             pauses_set, paused_cycles, paused_post_cycles);
  endfunction

  function automatic void note_pause_counts();
    pause_base = '{paused_post_cycles, paused_headers, paused_results, paused_hits};
  endfunction

  task automatic expect_pause_activity(input string what, input bit hits);
    $display("%s: post waiting in %0d paused cycles, %0d headers, %0d results, %0d hits", what,
             paused_post_cycles - pause_base[0], paused_headers - pause_base[1], paused_results - pause_base[2],
             paused_hits - pause_base[3]);
    if (paused_post_cycles - pause_base[0] < 10) begin
      fail($sformatf("%s: post_valid high in only %0d paused cycles", what, paused_post_cycles - pause_base[0]));
    end
    if (paused_headers == pause_base[1] || paused_results == pause_base[2]) begin
      fail($sformatf("%s: headers or results stopped during the pause", what));
    end
    if (hits && paused_hits == pause_base[3]) begin
      fail($sformatf("%s: no hit was taken during the pause", what));
    end
  endtask

  // Clear POST_PAUSE with a post waiting, which must be taken at the second edge
  task automatic end_pause_with_post(input int order, input string what);
    if (!post_offer || post_valid !== 1'b1) begin
      fail($sformatf("%s: no post waits when the pause ends", what));
    end
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    write_pause(1'b0, order, what);
    wait_cycles(8);
    record_accepts = 1'b0;
    if (post_accept_edges.size() == 0) begin
      fail($sformatf("%s: waiting post not accepted within %0d edges of the end of the pause", what,
                     edge_count - pause_clear_edge));
    end else if (post_accept_edges[0] != pause_clear_edge + 2) begin
      fail($sformatf("%s: waiting post accepted %0d edges after POST_PAUSE was cleared, expected 2", what,
                     post_accept_edges[0] - pause_clear_edge));
    end
  endtask

  // Take back the offered post and header and drop the queued ones
  task automatic withdraw_all();
    generator_on = 1'b0;
    filler_feed_on = 1'b0;
    post_withdraw = 1'b1;
    hdr_withdraw = 1'b1;
    wait_cycles(2);
    post_stim.delete();
    hdr_stim.delete();
    post_withdraw = 1'b0;
    hdr_withdraw = 1'b0;
  endtask

  task automatic pause_register_access();
    logic [1:0] response;
    logic [11:0] refused[4] = '{12'h009, 12'h00A, 12'h00B, 12'h808};
    reset_drivers();
    drain("before the CONTROL accesses");

    phase("pause: CONTROL read-back and strobes");
    write_control(32'h0000_0002, 4'h1, 0, "POST_PAUSE set with wstrb[0] alone");
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL with POST_PAUSE 1");
    write_control(32'h0000_0000, 4'hE, 1, "CONTROL with wstrb[0] low");
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a write with wstrb[0] low");
    write_control(32'hFFFF_FFFC, 4'hF, 2, "CONTROL reserved bits");
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL with POST_PAUSE 0 and reserved bits written");
    write_control(32'hFFFF_FFFE, 4'hE, 0, "CONTROL with wstrb[0] low");
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write with wstrb[0] low");
    write_control(32'hFFFF_FFFE, 4'hF, 1, "CONTROL reserved bits");
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL with POST_PAUSE 1 and reserved bits written");
    foreach (refused[r]) begin
      axi_write(refused[r], 32'h0, 4'hF, r % 3, 0, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("CONTROL write at %03h answered %0d, expected SLVERR", refused[r], response));
      end
    end
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after refused writes");
    write_control(32'h0000_0003, 4'hF, 0, "FLUSH and POST_PAUSE");
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after FLUSH and POST_PAUSE");
    wait_running(2000, "flush with POST_PAUSE");
    write_control(32'h0000_0001, 4'hF, 0, "FLUSH alone");
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after FLUSH alone");
    wait_running(2000, "flush without POST_PAUSE");

    phase("pause: wstrb[0] low leaves the pause as it is at post_ready");
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    post_gap = 2;
    check_post_ready_high = 1'b1;
    filler_feed_on = 1'b1;
    wait_cycles(20);
    write_control(32'h0000_0002, 4'hE, 0, "POST_PAUSE with wstrb[0] low");
    wait_cycles(30);
    write_pause(1'b1, 0, "pause for the strobe test");
    wait_cycles(20);
    write_control(32'h0000_0000, 4'hE, 2, "POST_PAUSE clear with wstrb[0] low");
    wait_cycles(30);
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a clear with wstrb[0] low");
    end_pause_with_post(1, "pause after a write with wstrb[0] low");
    withdraw_all();
    reset_drivers();
    drain("after the CONTROL accesses");
    check_core_registers("pause, CONTROL accesses");
  endtask

  // Posts every third or fourth cycle against headers that miss, so that
  // nothing but the pause holds post_ready low
  task automatic pause_edges();
    int first_edge_posts;
    reset_drivers();
    drain("before the pause edges");
    phase("pause: post_ready at the edges of a pause");
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    check_post_ready_high = 1'b1;
    check_hdr_ready_high = 1'b1;
    res_mode = 1;
    res_stall_percent = 30;
    filler_feed_on = 1'b1;
    first_edge_posts = 0;
    for (int i = 0; i < 6; i++) begin
      post_gap = 2 + i % 2;
      wait_cycles(24 + 3 * i);
      note_pause_counts();
      post_accept_edges.delete();
      hdr_accept_edges.delete();
      record_accepts = 1'b1;
      write_pause(1'b1, i, "pause edges");
      wait_cycles(40);
      record_accepts = 1'b0;
      foreach (post_accept_edges[k]) begin
        if (post_accept_edges[k] > pause_set_edge + 1) begin
          fail($sformatf("post accepted %0d edges after POST_PAUSE was set", post_accept_edges[k] - pause_set_edge));
        end
        first_edge_posts += int'(post_accept_edges[k] == pause_set_edge + 1);
      end
      expect_pause_activity($sformatf("pause edges %0d", i), 1'b0);
      end_pause_with_post(i + 1, "pause edges");
    end
    $display("pause edges: %0d of 6 pauses took a post at the edge after the write", first_edge_posts);
    if (first_edge_posts == 0) begin
      fail("no post accepted at the first edge after a POST_PAUSE write");
    end
    withdraw_all();
    reset_drivers();
    drain("after the pause edges");
    request_flush();
    wait_running(2000, "flush after the pause edges");
    check_core_registers("pause edges");
  endtask

  task automatic pause_workload();
    int count;
    int base;
    int results_base;
    int hits_base;
    logic [59:0] key;
    logic [59:0] header_key;
    bit src_wild;
    bit tag_wild;
    reset_drivers();
    drain("before the workload pauses");
    phase("pause: pauses in posted-and-matched traffic");
    count = 600;
    base = total_posts;
    results_base = total_results;
    hits_base = total_hits;
    for (int i = 0; i < count; i++) begin
      key = random_key60();
      header_key = key;
      src_wild = chance(12);
      tag_wild = chance(6);
      if (src_wild) begin
        header_key[35:18] = 18'(random_word());
      end
      if (tag_wild) begin
        header_key[59:36] = 24'(random_word());
      end
      post_stim.push_back(make_post(key, src_wild, tag_wild));
      hdr_stim.push_back(make_header(header_key, base + i + 1));
    end
    post_lead_limit = 16;
    post_lead_offset = total_posts - total_headers;
    check_hdr_ready_high = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    for (int p = 0; p < 3; p++) begin
      wait_results(results_base + 120 * (p + 1), 4000, "workload before a pause");

      // Let the posts run ahead, so that their headers hit during the pause
      hdr_enable = 1'b0;
      wait_cycles(40);
      note_pause_counts();
      write_pause(1'b1, p, "workload pause");
      hdr_enable = 1'b1;
      wait_cycles(80);
      expect_pause_activity($sformatf("workload pause %0d", p), 1'b1);
      end_pause_with_post(p + 1, "workload pause");
    end
    wait_results(results_base + count, count * 20, "workload pauses");
    reset_drivers();
    drain("after the workload pauses");
    if (total_hits - hits_base != count) begin
      fail($sformatf("%0d of %0d headers hit across the workload pauses", total_hits - hits_base, count));
    end
    check_core_registers("workload pauses");
  endtask

  // Block 0 keeps one pinned receive, so the matcher stays full until it is matched
  task automatic pause_refused();
    logic [59:0] pinned;
    post_item_t waiting;
    int refused_before;
    reset_drivers();
    drain("before the full pause");
    phase("pause: POST_REFUSED while paused and full");
    set_core_reset(1'b0, 0.5);
    wait_cycles(6);
    set_core_reset(1'b1, 0.5);
    wait_running(400, "core reset before the full pause");
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;
    pinned = make_key(18'h2E000, 18'h1, 24'h1);
    post_stim.push_back(make_post(pinned, 1'b0, 1'b0));
    for (int i = 1; i < BLOCKS * entries; i++) begin
      post_stim.push_back(make_post(make_key(18'h2E001, 18'(i), 24'h2), 1'b0, 1'b0));
    end
    wait_quiet(30, 40 * entries, "full pause, posts");
    for (int i = 1; i < entries; i++) begin
      hdr_stim.push_back(make_header(make_key(18'h2E001, 18'(i), 24'h2), 0));
    end
    wait_quiet(30, 40 * entries, "full pause, block 0 headers");
    if (!post_full) begin
      fail("matcher not full with block 0 holding its pinned receive");
    end
    write_pause(1'b1, 0, "pause while full");
    careful_fill = 1'b0;
    refused_before = int'(refused_counted);
    waiting = make_post(make_key(18'h2E002, 18'h3, 24'h3), 1'b0, 1'b0);
    post_stim.push_back(waiting);
    wait_cycles(100);
    withdraw_all();
    $display("pause while full: %0d refused cycles", int'(refused_counted) - refused_before);
    if (int'(refused_counted) - refused_before < 90) begin
      fail($sformatf("only %0d refused cycles counted in a pause while full", int'(refused_counted) - refused_before));
    end
    if (refused_uncertain) begin
      fail("POST_REFUSED not predictable in the pause while full");
    end
    check_core_registers("pause while full");

    phase("pause: POST_REFUSED while paused with room");
    hdr_stim.push_back(make_header(pinned, 0));
    wait_quiet(60, 4000, "full pause, pinned header");
    if (post_full) begin
      fail("matcher still full after its pinned receive was matched");
    end
    check_core_registers("pause, block 0 reopened");
    refused_before = int'(refused_counted);
    note_pause_counts();
    post_stim.push_back(waiting);
    wait_cycles(100);
    if (paused_post_cycles - pause_base[0] < 90) begin
      fail("post not waiting in the pause with room");
    end
    expect_reg(ADDR_POST_REFUSED, 32'(refused_before), 32'hFFFF_FFFF, "POST_REFUSED after a pause with room");
    if (int'(refused_counted) != refused_before || refused_uncertain) begin
      fail("model counted refused cycles in a pause with room");
    end
    end_pause_with_post(1, "pause with room");
    reset_drivers();
    drain("after the full pause");
    check_core_registers("pause, after the full pause");
    request_flush();
    wait_running(2000, "flush after the full pause");
  endtask

  task automatic pause_flush();
    logic [59:0] key;
    post_item_t waiting;
    int flushes_before;
    reset_drivers();
    drain("before the flush pauses");
    fill_pools();
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;

    phase("pause: set during a flush");
    check_hdr_ready_high = 1'b1;
    res_mode = 1;
    generator_on = 1'b1;
    wait_cycles(200);
    flushes_before = flushes_done;
    request_flush();
    withdraw_all();
    key = make_key(18'h2F000, 18'h1, 24'h1);
    waiting = make_post(key, 1'b0, 1'b0);
    post_stim.push_back(waiting);
    wait_cycles(4);
    write_pause(1'b1, 1, "pause set during a flush");
    if (flushes_done != flushes_before) begin
      fail("flush ended before POST_PAUSE was written");
    end
    res_mode = 0;
    wait_running(2000, "flush with a pause set in it");
    if (core_up_edge < pause_set_edge + 2) begin
      fail("flush ended before the pause set during it took effect");
    end
    wait_results(total_results + expected_q.size(), 400, "results queued before the flush");
    record_taken = 1'b1;
    taken_q.delete();
    hdr_stim.push_back(make_header(key, 0));
    wait_cycles(40);
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a flush with the pause set in it");
    expect_reg(ADDR_STATUS, 32'h1, 32'h7, "STATUS after a flush with the pause set in it");
    end_pause_with_post(0, "pause set during a flush");
    hdr_stim.push_back(make_header(key, 0));
    wait_quiet(20, 4000, "after the pause set during a flush");
    record_taken = 1'b0;
    expect_taken(1'b0, '0, "header before the paused post");
    expect_taken(1'b1, waiting.desc, "header after the paused post");

    phase("pause: set before a flush and cleared during it");
    key = make_key(18'h2F000, 18'h2, 24'h2);
    waiting = make_post(key, 1'b0, 1'b0);
    write_pause(1'b1, 2, "pause before a flush");
    post_stim.push_back(waiting);
    wait_cycles(10);
    flushes_before = flushes_done;
    write_control(32'h0000_0003, 4'h1, 0, "flush that keeps the pause");
    hdr_stim.push_back(make_header(key, 0));
    wait_cycles(4);
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    write_pause(1'b0, 0, "pause cleared during a flush");
    if (flushes_done != flushes_before) begin
      fail("flush ended before POST_PAUSE was cleared");
    end
    wait_running(2000, "flush with a pause cleared in it");
    wait_cycles(8);
    record_accepts = 1'b0;
    if (core_up_edge < pause_clear_edge + 2) begin
      fail("flush ended before the pause cleared during it took effect");
    end
    if (post_accept_edges.size() != 1 || hdr_accept_edges.size() != 1 || post_accept_edges[0] != core_up_edge
        || hdr_accept_edges[0] != core_up_edge) begin
      fail($sformatf("pause cleared during a flush: %0d posts and %0d headers accepted, first at edges %0d and %0d, expected one each at the end of the flush (%0d)",
                     post_accept_edges.size(), hdr_accept_edges.size(),
                     post_accept_edges.size() > 0 ? post_accept_edges[0] : -1,
                     hdr_accept_edges.size() > 0 ? hdr_accept_edges[0] : -1, core_up_edge));
    end
    wait_quiet(20, 4000, "after the pause cleared during a flush");

    phase("pause: FLUSH and POST_PAUSE in one write");
    key = make_key(18'h2F000, 18'h3, 24'h3);
    waiting = make_post(key, 1'b0, 1'b0);
    flushes_before = flushes_done;
    write_control(32'h0000_0003, 4'hF, 2, "FLUSH and POST_PAUSE together");
    if (pause_set_edge != write_effect_edge || flush_effect_edge != write_effect_edge) begin
      fail("FLUSH and POST_PAUSE not taken at one edge by the model");
    end
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL in a flush with the pause");
    expect_reg(ADDR_STATUS, 32'h4, 32'h5, "STATUS in a flush with the pause");
    if (flushes_done != flushes_before) begin
      fail("flush ended before CONTROL was read");
    end
    post_stim.push_back(waiting);
    hdr_stim.push_back(make_header(key, 0));
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    wait_running(2000, "flush with the pause in its write");
    wait_cycles(40);
    record_accepts = 1'b0;
    if (post_accept_edges.size() != 0 || hdr_accept_edges.size() != 1 || hdr_accept_edges[0] != core_up_edge) begin
      fail($sformatf("after a flush with the pause: %0d posts and %0d headers accepted, expected only the header at the end of the flush",
                     post_accept_edges.size(), hdr_accept_edges.size()));
    end
    end_pause_with_post(2, "FLUSH and POST_PAUSE together");
    reset_drivers();
    drain("after the flush pauses");
    check_core_registers("pause, flushes");
  endtask

  // Present a post and a header through a core reset pulse, and change the
  // pause during the plane clear after it when set_during is 0 or 1
  task automatic core_reset_with_waiting(input logic [59:0] key, input int set_during, input string what);
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    wait_cycles(4);
    post_stim.push_back(make_post(key, 1'b0, 1'b0));
    hdr_stim.push_back(make_header(key, 0));
    wait_cycles(6);
    expect_reg(ADDR_CONTROL, {30'd0, pause_reg, 1'b0}, 32'hFFFF_FFFF, {what, ": CONTROL in the core reset"});
    set_core_reset(1'b1, 0.6);
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    if (set_during >= 0) begin
      wait_cycles(6);
      write_pause(set_during[0], set_during + 1, what);
      if (core_up) begin
        fail($sformatf("%s: plane clear ended before POST_PAUSE was written", what));
      end
    end
    wait_running(400, what);
    wait_cycles(40);
    record_accepts = 1'b0;
    if (set_during >= 0 && core_up_edge < (set_during ? pause_set_edge : pause_clear_edge) + 2) begin
      fail($sformatf("%s: plane clear ended before the pause write took effect", what));
    end
    if (pause_reg) begin
      if (hdr_accept_edges.size() != 1 || hdr_accept_edges[0] != core_up_edge) begin
        fail($sformatf("%s: header not accepted as hdr_ready rose after the core reset", what));
      end
      if (post_accept_edges.size() != 0) begin
        fail($sformatf("%s: post accepted after the core reset while POST_PAUSE is 1", what));
      end
    end else if (post_accept_edges.size() != 1 || hdr_accept_edges.size() != 1
                 || post_accept_edges[0] != hdr_accept_edges[0]) begin
      fail($sformatf("%s: %0d posts and %0d headers accepted after the plane clear, first at edges %0d and %0d, expected one each at the edge the readies rose",
                     what, post_accept_edges.size(), hdr_accept_edges.size(),
                     post_accept_edges.size() > 0 ? post_accept_edges[0] : -1,
                     hdr_accept_edges.size() > 0 ? hdr_accept_edges[0] : -1));
    end
  endtask

  task automatic pause_core_reset();
    reset_drivers();
    drain("before the core reset pauses");
    fill_pools();
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;

    phase("pause: core reset alone while paused");
    res_mode = 1;
    generator_on = 1'b1;
    wait_cycles(150);
    note_pause_counts();
    write_pause(1'b1, 0, "pause before a core reset");
    wait_cycles(60);
    expect_pause_activity("pause before a core reset", 1'b0);
    withdraw_all();
    res_mode = 0;
    core_reset_with_waiting(make_key(18'h30000, 18'h1, 24'h1), -1, "core reset while paused");
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a core reset while paused");
    end_pause_with_post(1, "pause across a core reset");

    phase("pause: set during the plane clear");
    wait_quiet(20, 4000, "before the pause in the plane clear");
    core_reset_with_waiting(make_key(18'h30000, 18'h2, 24'h2), 1, "pause set during the plane clear");
    end_pause_with_post(2, "pause set during the plane clear");

    phase("pause: cleared during the plane clear");
    wait_quiet(20, 4000, "before the pause cleared in the plane clear");
    write_pause(1'b1, 1, "pause before a core reset");
    core_reset_with_waiting(make_key(18'h30000, 18'h3, 24'h3), 0, "pause cleared during the plane clear");
    reset_drivers();
    drain("after the core reset pauses");
    check_core_registers("pause, core resets");
  endtask

  task automatic pause_ctl_reset();
    logic [1:0] response;
    logic [31:0] data;
    int third_edge;
    reset_drivers();
    drain("before the control reset pauses");
    fill_pools();
    careful_fill = 1'b1;
    post_enable = 1'b1;
    hdr_enable = 1'b1;

    phase("pause: control reset alone while paused");
    generator_on = 1'b1;
    wait_cycles(100);
    note_pause_counts();
    write_pause(1'b1, 1, "pause before a control reset");
    wait_cycles(40);
    if (!post_offer) begin
      post_stim.push_front(make_post(make_key(18'h31000, 18'h1, 24'h1), 1'b0, 1'b0));
      wait_cycles(4);
    end
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    @(posedge clk);
    #(period_ns * 0.45);
    ctl_rst_n = 1'b0;
    fork
      master_idle();
      begin
        repeat (3) @(posedge ctl_clk);
        #(period_ns * 0.1);
        third_edge = edge_count;
      end
    join
    wait_cycles(10);
    record_accepts = 1'b0;
    expect_pause_activity("pause before a control reset", 1'b0);
    if (pause_reg || pause_clear_edge != third_edge) begin
      fail("model did not clear POST_PAUSE at the third ctl_clk edge of the control reset");
    end
    if (post_accept_edges.size() == 0 || post_accept_edges[0] != third_edge + 2) begin
      fail($sformatf("waiting post accepted %0d edges after the control reset cleared POST_PAUSE, expected 2",
                     post_accept_edges.size() == 0 ? -1 : post_accept_edges[0] - third_edge));
    end
    set_ctl_reset(1'b1, 0.4);
    wait_cycles(8);
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a control reset while paused");

    phase("pause: POST_PAUSE written in the first cycle after the control reset");
    withdraw_all();
    drain("before the first-cycle write");
    res_mode = 0;
    careful_fill = 1'b0;
    post_gap = 2;
    check_post_ready_high = 1'b1;
    filler_feed_on = 1'b1;
    wait_cycles(20);
    set_ctl_reset(1'b0, 0.3);
    master_idle();
    wait_cycles(12);
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_CONTROL;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_0002;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    @(posedge clk);
    #(period_ns * 0.6);
    ctl_rst_n = 1'b1;
    axi_parallel(1'b1, 1'b0, response, data);
    if (response !== RESP_OKAY) begin
      fail("POST_PAUSE write in the first cycle after the control reset not OKAY");
    end
    if (write_effect_edge != ctl_release_edge) begin
      fail($sformatf("POST_PAUSE write taken %0d edges after the control reset ended, not at the end of its first cycle",
                     write_effect_edge - ctl_release_edge));
    end
    if (!pause_reg || pause_set_edge != write_effect_edge) begin
      fail("model did not set POST_PAUSE with the first write after the control reset");
    end
    wait_cycles(30);
    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after the first write after a control reset");
    end_pause_with_post(0, "pause written in the first cycle after a control reset");
    withdraw_all();
    reset_drivers();
    drain("after the control reset pauses");
    check_core_registers("pause, control resets");
  endtask

  // Write with each half offered from its own ctl_clk cycle. The pins of a
  // half whose valid is low show the ghost values, also while the response waits.
  task automatic ghost_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_cycle, input int w_cycle, input int b_delay,
                             input logic [11:0] ghost_address, input logic [31:0] ghost_data,
                             input logic [3:0] ghost_strobe, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int cycle;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycle = 0;
    response = 2'bxx;
    @(negedge ctl_clk);
    while (!(aw_done && w_done)) begin
      axi_awvalid = !aw_done && cycle >= aw_cycle;
      axi_awaddr = axi_awvalid ? address : ghost_address;
      axi_wvalid = !w_done && cycle >= w_cycle;
      axi_wdata = axi_wvalid ? data : ghost_data;
      axi_wstrb = axi_wvalid ? strobe : ghost_strobe;
      @(posedge ctl_clk);
      aw_done |= axi_awvalid === 1'b1 && axi_awready === 1'b1;
      w_done |= axi_wvalid === 1'b1 && axi_wready === 1'b1;
      @(negedge ctl_clk);
      cycle++;
      if (cycle > 200) begin
        fail($sformatf("write to %03h not accepted", address));
        finish_run();
      end
    end
    axi_awvalid = 1'b0;
    axi_awaddr = ghost_address;
    axi_wvalid = 1'b0;
    axi_wdata = ghost_data;
    axi_wstrb = ghost_strobe;
    repeat (b_delay) @(negedge ctl_clk);
    axi_bready = 1'b1;
    cycle = 0;
    do begin
      @(posedge ctl_clk);
      cycle++;
      if (cycle > 200) begin
        fail($sformatf("no write response for %03h", address));
        finish_run();
      end
    end while (!(axi_bvalid === 1'b1 && axi_bready === 1'b1));
    response = axi_bresp;
    @(negedge ctl_clk);
    axi_bready = 1'b0;
  endtask

  // Show a write on the pins of both idle channels, valids low
  task automatic ghost_idle(input int cycles, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    repeat (cycles) begin
      @(negedge ctl_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = strobe;
    end
  endtask

  // Expect the model to have taken the latest write at the given edge, and
  // POST_PAUSE to read back as the model holds it
  task automatic expect_write_edge(input int effect_edge, input string what);
    if (write_effect_edge != effect_edge) begin
      fail($sformatf("%s: write taken at edge %0d, expected %0d", what, write_effect_edge, effect_edge));
    end
    expect_reg(ADDR_CONTROL, {30'd0, pause_reg, 1'b0}, 32'hFFFF_FFFF, what);
  endtask

  // POST_PAUSE must change only at a write handshake. Nothing is posted, so
  // post_ready stays high unless the pause holds it, and the every-edge checks
  // see a change made by the pins alone.
  task automatic pause_ghost_writes();
    logic [1:0] response;
    logic [11:0] unaligned[3] = '{12'h009, 12'h00A, 12'h00B};
    logic [31:0] ghost;
    bit value;
    int edge_before;
    reset_drivers();
    drain("before the ghost writes");
    check_post_ready_high = 1'b1;
    check_hdr_ready_high = 1'b1;
    hdr_enable = 1'b1;
    filler_feed_on = 1'b1;

    for (int round = 0; round < 2; round++) begin
      value = round[0];
      write_pause(value, round, "ghost writes, set up");
      wait_cycles(6);
      ghost = {30'h3FFF_FFFF, !value, 1'b0};

      phase($sformatf("pause: CONTROL write on idle pins, POST_PAUSE %0d", value));
      edge_before = write_effect_edge;
      fork
        begin
          ghost_idle(4, ADDR_CONTROL, ghost, 4'hF);
          ghost_idle(4, ADDR_CONTROL, ghost, 4'h1);
          ghost_idle(4, ADDR_CONTROL, ghost | 32'h1, 4'h1);
        end
        begin
          wait_cycles(5);
          expect_reg(ADDR_CONTROL, {30'd0, value, 1'b0}, 32'hFFFF_FFFF, "CONTROL read beside idle write pins");
        end
      join
      wait_cycles(4);
      expect_write_edge(edge_before, "CONTROL after writes on idle pins");

      phase($sformatf("pause: address held while the data pins show a write, POST_PAUSE %0d", value));
      ghost_write(ADDR_SCRATCH, ghost, 4'hF, 0, 0, 0, ADDR_CONTROL, ghost, 4'h1, response);
      fork
        ghost_write(ADDR_CONTROL, ghost, 4'h1, 0, 6, 4, ADDR_CONTROL, ghost, 4'h1, response);
        begin
          wait_cycles(6);
          expect_reg(ADDR_CONTROL, {30'd0, value, 1'b0}, 32'hFFFF_FFFF, "CONTROL read with only the address taken");
        end
      join
      if (response !== RESP_OKAY || pause_reg == value) begin
        fail("address-first CONTROL write not taken as written");
      end
      expect_write_edge(value ? pause_clear_edge : pause_set_edge, "CONTROL after an address-first write");
      write_pause(value, round + 1, "ghost writes, back");
      wait_cycles(6);

      phase($sformatf("pause: data held while the address pins show CONTROL, POST_PAUSE %0d", value));
      fork
        ghost_write(ADDR_CONTROL, ghost, 4'h1, 6, 0, 4, ADDR_CONTROL, ghost, 4'h1, response);
        begin
          wait_cycles(6);
          expect_reg(ADDR_CONTROL, {30'd0, value, 1'b0}, 32'hFFFF_FFFF, "CONTROL read with only the data taken");
        end
      join
      if (response !== RESP_OKAY || pause_reg == value) begin
        fail("data-first CONTROL write not taken as written");
      end
      expect_write_edge(value ? pause_clear_edge : pause_set_edge, "CONTROL after a data-first write");
      write_pause(value, round + 2, "ghost writes, back");
      wait_cycles(6);
      edge_before = write_effect_edge;
      ghost_write(ADDR_SCRATCH, ghost, 4'h1, 6, 0, 4, ADDR_CONTROL, ghost, 4'h1, response);
      if (response !== RESP_OKAY || pause_reg != value || write_effect_edge == edge_before) begin
        fail("SCRATCH write with CONTROL on the address pins not taken as SCRATCH");
      end
      expect_write_edge(write_effect_edge, "CONTROL after a SCRATCH write with CONTROL pins");
      expect_reg(ADDR_SCRATCH, scratch_model, 32'hFFFF_FFFF, "SCRATCH after a write with CONTROL pins");

      phase($sformatf("pause: unaligned CONTROL writes, POST_PAUSE %0d", value));
      foreach (unaligned[u]) begin
        axi_write(unaligned[u], ghost, 4'h1, u, 0, response);
        if (response !== RESP_SLVERR) begin
          fail($sformatf("write at %03h answered %0d, expected SLVERR", unaligned[u], response));
        end
        axi_write(unaligned[u], 32'hFFFF_FFFF ^ {30'd0, value, 1'b0}, 4'hF, (u + 1) % 3, 0, response);
        if (response !== RESP_SLVERR) begin
          fail($sformatf("write at %03h answered %0d, expected SLVERR", unaligned[u], response));
        end
      end
      wait_cycles(4);
      expect_reg(ADDR_CONTROL, {30'd0, value, 1'b0}, 32'hFFFF_FFFF, "CONTROL after unaligned writes");
    end
    write_pause(1'b0, 0, "ghost writes, end");
    withdraw_all();
    reset_drivers();
    drain("after the ghost writes");
    check_core_registers("pause, ghost writes");
  endtask

  // Complete a CONTROL write at the second ctl_clk edge after ctl_rst_n falls,
  // which the third edge undoes, and offer a post from the edge after the write
  task automatic ctl_reset_second_edge_write(input bit value, input int order, input string what);
    logic [59:0] key;
    int write_edge;
    int accept_edge;
    wait_quiet(20, 4000, what);
    key = make_key(18'h32000, 18'(order), 24'(value));
    ready_trace_on = 1'b1;
    ready_at.delete();
    post_accept_edges.delete();
    record_accepts = 1'b1;
    @(posedge ctl_clk);
    #(period_ns * 0.5);
    ctl_rst_n = 1'b0;
    @(posedge ctl_clk);
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_CONTROL;
    axi_wvalid = 1'b1;
    axi_wdata = {30'd0, value, 1'b0};
    axi_wstrb = order == 0 ? 4'hF : 4'h1;
    @(posedge ctl_clk);
    #(period_ns * 0.1);
    write_edge = edge_count;
    @(negedge clk);
    post_stim.push_back(make_post(key, 1'b0, 1'b0));
    post_enable = 1'b1;
    master_idle();
    axi_awaddr = ADDR_CONTROL;
    axi_wdata = {30'd0, value, 1'b0};
    wait_cycles(12);
    record_accepts = 1'b0;
    ready_trace_on = 1'b0;
    if (write_effect_edge != write_edge) begin
      fail($sformatf("%s: write not taken at the second ctl_clk edge of the control reset", what));
    end
    if (pause_reg || pause_clear_edge != write_edge + 2 && value) begin
      fail($sformatf("%s: model did not undo the write at the third ctl_clk edge", what));
    end
    // A write of 1 holds post_ready low after edges 1 and 2, and one of 0 lets it rise after edge 1
    for (int n = 0; n <= 4; n++) begin
      bit expected;
      bit judged;
      expected = value ? n == 0 || n == 3 : n != 0;
      judged = value ? n <= 3 : n != 2;
      if (!ready_at.exists(write_edge + n + 1)) begin
        fail($sformatf("%s: post_ready not traced after edge %0d", what, n));
      end else if (judged && ready_at[write_edge + n + 1][0] !== expected) begin
        fail($sformatf("%s: post_ready %b after edge %0d of a write of %0d at the second ctl_clk edge, expected %b",
                       what, ready_at[write_edge + n + 1][0], n, value, expected));
      end
    end
    accept_edge = value ? write_edge + 4 : write_edge + 2;
    if (post_accept_edges.size() != 1 || post_accept_edges[0] != accept_edge) begin
      fail($sformatf("%s: post offered from edge %0d accepted at edge %0d, expected %0d", what, write_edge + 1,
                     post_accept_edges.size() == 0 ? -1 : post_accept_edges[0], accept_edge));
    end
    set_ctl_reset(1'b1, 0.4);
    wait_cycles(10);
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ": CONTROL after the control reset"});
    post_enable = 1'b0;
  endtask

  // A flush written as 0x1 while paused ends the pause. In the one cycle after
  // edge 1 post_ready is high, so the waiting post is taken at edge 2, and the
  // flush then lowers both readies and completes the post with the rest.
  task automatic flush_ends_pause(input int order, input string what);
    logic [59:0] key;
    post_item_t waiting;
    int flushes_before;
    int posts_before;
    int effect_edge;
    logic [1:0] expected[4];
    wait_quiet(20, 4000, what);
    key = make_key(18'h33000, 18'(order), 24'h5);
    waiting = make_post(key, 1'b0, 1'b0);
    write_pause(1'b1, order + 1, what);
    post_enable = 1'b1;
    post_stim.push_back(waiting);
    wait_cycles(12);
    if (post_valid !== 1'b1) begin
      fail($sformatf("%s: no post waits in the pause", what));
    end
    flushes_before = flushes_done;
    posts_before = posts_counted;
    ready_trace_on = 1'b1;
    ready_at.delete();
    post_accept_edges.delete();
    hdr_accept_edges.delete();
    record_accepts = 1'b1;
    write_control(32'h0000_0001, order == 1 ? 4'hF : 4'h1, order, {what, ": FLUSH written as 0x1"});
    effect_edge = write_effect_edge;
    if (pause_reg || pause_clear_edge != effect_edge || flush_effect_edge != effect_edge) begin
      fail($sformatf("%s: model did not clear POST_PAUSE and start the flush at one edge", what));
    end
    wait_running(2000, what);
    wait_cycles(4);
    record_accepts = 1'b0;
    ready_trace_on = 1'b0;
    // {hdr_ready, post_ready} after edges 0 to 3
    expected = '{2'b10, 2'b11, 2'b00, 2'b00};
    for (int n = 0; n < 4; n++) begin
      if (!ready_at.exists(effect_edge + n + 1) || ready_at[effect_edge + n + 1] !== expected[n]) begin
        fail($sformatf("%s: hdr_ready and post_ready %b after edge %0d of the flush write, expected %b", what,
                       ready_at.exists(effect_edge + n + 1) ? ready_at[effect_edge + n + 1] : 2'bxx, n, expected[n]));
      end
    end
    if (post_accept_edges.size() != 1 || post_accept_edges[0] != effect_edge + 2) begin
      fail($sformatf("%s: %0d posts accepted, the first at edge %0d of the flush write, expected one at edge 2", what,
                     post_accept_edges.size(), post_accept_edges.size() == 0 ? -1000 : post_accept_edges[0] - effect_edge));
    end
    if (flushes_done != flushes_before + 1) begin
      fail($sformatf("%s: %0d flushes ran, expected 1", what, flushes_done - flushes_before));
    end
    if (ready_at.exists(core_up_edge) && ready_at[core_up_edge] !== 2'b11) begin
      fail($sformatf("%s: readies %b as the flush ended, expected both high", what, ready_at[core_up_edge]));
    end
    // The post taken at edge 2 was written and then emptied by the flush
    record_taken = 1'b1;
    taken_q.delete();
    hdr_stim.push_back(make_header(key, 0));
    hdr_enable = 1'b1;
    wait_quiet(20, 4000, {what, ": header after the flush"});
    record_taken = 1'b0;
    expect_taken(1'b0, '0, {what, ": header for the post taken at edge 2"});
    if (posts_counted != posts_before + 1) begin
      fail($sformatf("%s: model counted %0d posts, expected 1", what, posts_counted - posts_before));
    end
    check_core_registers(what);
    post_enable = 1'b0;
    hdr_enable = 1'b0;
  endtask

  // Write POST_PAUSE at an edge near the end of the plane clear after a core
  // reset, with a post presented through the reset. The post is accepted at
  // the later of the edge hdr_ready rises at and edge 2 after a clear, and at
  // the rise with a set only when the set is at most one edge before it.
  int clear_rise_cycles = -1;
  bit [15:0] clear_end_offsets[2];

  task automatic pause_at_clear_end(input bit value, input int target, input string what);
    logic [59:0] key;
    int rise_edge;
    int write_edge;
    int offset;
    int expected;
    wait_quiet(20, 4000, what);
    if (pause_reg == value) begin
      write_pause(!value, 0, what);
    end
    key = make_key(18'h34000, 18'(target + 8), 24'(value));
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    wait_cycles(4);
    post_stim.push_back(make_post(key, 1'b0, 1'b0));
    post_enable = 1'b1;
    wait_cycles(4);
    if (target % 2 != 0) begin
      @(posedge ctl_clk);
    end else begin
      @(negedge ctl_clk);
    end
    #(period_ns * 0.5);
    rst_n = 1'b1;
    ready_trace_on = 1'b1;
    ready_at.delete();
    post_accept_edges.delete();
    record_accepts = 1'b1;
    wait_cycles(4);
    while (edge_count < clear_from + clear_rise_cycles + target - 2) begin
      @(posedge clk);
    end
    write_pause(value, 0, what);
    write_edge = write_effect_edge;
    wait_running(400, what);
    wait_cycles(8);
    record_accepts = 1'b0;
    ready_trace_on = 1'b0;
    rise_edge = -1;
    for (int e = clear_from + 1; e <= edge_count; e++) begin
      if (rise_edge < 0 && ready_at.exists(e) && ready_at[e][1] === 1'b1) begin
        rise_edge = e;
      end
    end
    offset = write_edge - rise_edge;
    if (offset >= -8 && offset < 8) begin
      clear_end_offsets[value][offset + 8] = 1'b1;
    end
    expected = value ? (offset >= -1 ? rise_edge : -1) : (rise_edge > write_edge + 2 ? rise_edge : write_edge + 2);
    $display("%s: POST_PAUSE %0d written %0d edges from the rise of hdr_ready, post accepted at %0d", what, value,
             offset, post_accept_edges.size() == 0 ? -1000 : post_accept_edges[0] - rise_edge);
    if (expected < 0 ? post_accept_edges.size() != 0
        : post_accept_edges.size() != 1 || post_accept_edges[0] != expected) begin
      fail($sformatf("%s: post accepted at %0d edges from the rise of hdr_ready, expected %0d (POST_PAUSE %0d written at %0d)",
                     what, post_accept_edges.size() == 0 ? -1000 : post_accept_edges[0] - rise_edge,
                     expected < 0 ? -1000 : expected - rise_edge, value, offset));
    end
    if (expected < 0) begin
      end_pause_with_post(target + 8, what);
    end else if (value) begin
      write_pause(1'b0, 0, what);
    end
    post_enable = 1'b0;
  endtask

  task automatic pause_clear_end();
    reset_drivers();
    drain("before the pause at the end of the plane clear");
    phase("pause: POST_PAUSE written as the plane clear ends");
    if (pause_reg) begin
      write_pause(1'b0, 0, "before the plane clear timing");
    end
    set_core_reset(1'b0, 0.35);
    wait_cycles(8);
    set_core_reset(1'b1, 0.5);
    wait_running(400, "plane clear timing");
    clear_rise_cycles = core_up_edge - clear_from;
    clear_end_offsets = '{default: '0};
    for (int target = -7; target <= 0; target++) begin
      pause_at_clear_end(1'b0, target, "pause cleared as the plane clear ends");
      pause_at_clear_end(1'b1, target, "pause set as the plane clear ends");
    end
    $display("pause at the end of the plane clear: offsets cleared %b, set %b (bit 8 is the rise of hdr_ready)",
             clear_end_offsets[0], clear_end_offsets[1]);
    if (clear_end_offsets[0][9:5] != 5'h1F || clear_end_offsets[1][9:5] != 5'h1F) begin
      fail("POST_PAUSE writes missed an edge from 3 before to 1 after the rise of hdr_ready");
    end
    reset_drivers();
    drain("after the pause at the end of the plane clear");
    check_core_registers("pause at the end of the plane clear");
  endtask

  task automatic pause_flush_ends();
    reset_drivers();
    drain("before the flush that ends a pause");
    for (int order = 0; order < 3; order++) begin
      phase($sformatf("pause: FLUSH written as 0x1 while paused, order %0d", order));
      flush_ends_pause(order, $sformatf("flush ending a pause, order %0d", order));
    end
    reset_drivers();
    drain("after the flushes that end a pause");
  endtask

  task automatic pause_ctl_reset_writes();
    reset_drivers();
    drain("before the writes at the second edge of a control reset");
    for (int order = 0; order < 2; order++) begin
      phase($sformatf("pause: POST_PAUSE 1 written at the second edge of a control reset, strobes %0d", order));
      ctl_reset_second_edge_write(1'b1, order, "POST_PAUSE 1 at the second edge of a control reset");
      phase($sformatf("pause: POST_PAUSE 0 written at the second edge of a control reset, strobes %0d", order));
      write_pause(1'b1, order, "pause before a control reset");
      ctl_reset_second_edge_write(1'b0, order, "POST_PAUSE 0 at the second edge of a control reset");
    end
    reset_drivers();
    drain("after the writes at the second edge of a control reset");
    check_core_registers("pause, writes at the second edge of a control reset");
  endtask

  // Run the pause phases in a process of their own, each phase once. A task
  // is inlined at every call in Verilator, and the C++ of one test process
  // that held every phase twice took far longer to compile.
  int pause_request = 0;

  task automatic pause_phases(input int phases);
    pause_request = phases;
    wait (pause_request == 0);
  endtask

  initial begin
    forever begin
      wait (pause_request != 0);
      if (pause_request & PAUSE_REGISTERS) begin
        pause_register_access();
        pause_edges();
        pause_ghost_writes();
      end
      if (pause_request & PAUSE_WORKLOAD) begin
        pause_workload();
      end
      if (pause_request & PAUSE_REFUSED) begin
        pause_refused();
      end
      if (pause_request & PAUSE_FLUSH) begin
        pause_flush();
        pause_flush_ends();
      end
      if (pause_request & PAUSE_CORE_RESET) begin
        pause_core_reset();
        pause_clear_end();
      end
      if (pause_request & PAUSE_CTL_RESET) begin
        pause_ctl_reset();
        pause_ctl_reset_writes();
      end
      pause_request = 0;
    end
  end

  task automatic test_pause();
    pause_phases(PAUSE_REGISTERS | PAUSE_WORKLOAD | PAUSE_REFUSED | PAUSE_FLUSH | PAUSE_CORE_RESET | PAUSE_CTL_RESET);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.2;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ {32'(seed) * 32'h9E37_79B9, 32'(seed)};
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end
    for (int b = 0; b < BLOCKS; b++) begin
      block_state[b] = STATE_EMPTY;
      block_fill[b] = 0;
      block_live[b] = 0;
    end
    model_core_reset();
    $display("tagus_prm_tb: test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    start_run();
    case (test_name)
      "workload": test_workload();
      "miss_rate": test_miss_rate();
      "latency": test_latency();
      "wildcards": test_wildcards();
      "capacity": test_capacity();
      "backpressure": test_backpressure();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "ctl_reset": test_ctl_reset();
      "registers": test_registers();
      "random": test_random();
      "pause": test_pause();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    reset_drivers();
    wait_cycles(20);
    phase("done");
    finish_run();
  end

endmodule

// Checks bound into the design. Sign-off's bench may not reach inside dut,
// so they are built only with PRM_BENCH_CHECKS, which tb/run.sh and the
// mutant comparison define. They sit in modules that only the RTL has, so a
// netlist in place of the top or of a partition goes without them.
`ifdef PRM_BENCH_CHECKS

// Queue pointers stay on real slots, a push finds room and a pop finds data
module prm_fifo_check #(
  parameter int DEPTH = 4,
  parameter int POINTER_BITS = 2,
  parameter int COUNT_BITS = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [POINTER_BITS-1:0] read_pointer,
  input logic [POINTER_BITS-1:0] write_pointer,
  input logic                    push,
  input logic                    pop,
  input logic [COUNT_BITS-1:0]   count
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  bit was_reset = 1'b0;
  string scope;

  initial begin
    scope = $sformatf("%m");
    prm_bench_checks::queues_checked++;
  end

  // check both pointers at every edge after the first reset
  always @(posedge clk) begin
    if (was_reset) begin
      if ($isunknown(read_pointer) || read_pointer > LAST) begin
        prm_bench_checks::report($sformatf("%s: read pointer %0d passes the last slot %0d", scope, read_pointer, LAST));
      end
      if ($isunknown(write_pointer) || write_pointer > LAST) begin
        prm_bench_checks::report($sformatf("%s: write pointer %0d passes the last slot %0d", scope, write_pointer, LAST));
      end
      if (rst_n === 1'b1 && push === 1'b1 && pop !== 1'b1 && count == COUNT_BITS'(DEPTH)) begin
        prm_bench_checks::report($sformatf("%s: push into a full queue of %0d", scope, DEPTH));
      end
      if (rst_n === 1'b1 && pop === 1'b1 && count == '0) begin
        prm_bench_checks::report($sformatf("%s: pop from an empty queue", scope));
      end
    end
    if (rst_n === 1'b0) begin
      was_reset = 1'b1;
    end
  end

endmodule

// Consume writes and plane clears of one block, seen in a context plane
module prm_plane_watch #(
  parameter bit CONTEXT = 1'b0
) (
  input logic       clk,
  input logic       clearing,
  input logic       update_valid,
  input logic       update_set,
  input logic [7:0] update_entry
);

  int top = -1;
  int block = -1;

  // find the block from the partition's instance name
  initial begin
    string path;
    byte digit;
    path = $sformatf("%m");
    top = prm_bench_checks::top_index(path, ".u_part");
    for (int i = 0; i + 6 < path.len(); i++) begin
      digit = path[i + 6];
      if (path.substr(i, i + 5) == "u_part" && digit >= "0" && digit <= "3") begin
        block = digit - "0";
      end
    end
    if (CONTEXT && top >= 0 && block >= 0) begin
      prm_bench_checks::planes_watched[top][block] = 1'b1;
    end
  end

  // A consume's write frees its entry, and a clear frees them all.
  always @(posedge clk) begin
    if (CONTEXT && top >= 0 && block >= 0) begin
      if (clearing === 1'b1) begin
        for (int entry = 0; entry < prm_bench_checks::SLOTS; entry++) begin
          prm_bench_checks::live_entry[top][block][entry] = 1'b0;
        end
        prm_bench_checks::write_pending[top][block] = 1'b0;
      end else if (update_valid === 1'b1 && update_set === 1'b0) begin
        prm_bench_checks::live_entry[top][block][update_entry] = 1'b0;
        prm_bench_checks::write_pending[top][block] = 1'b0;
      end
    end
  end

endmodule

// Posts go above every live entry, and into an emptied block only once the
// emptying consume has written
module prm_allocator_check (
  input logic       clk,
  input logic       rst_n,
  input logic       post_accepted,
  input logic [1:0] post_block,
  input logic [7:0] post_entry,
  input logic [3:0] emptied
);

  int top = -1;
  bit in_reset = 1'b1;
  bit post_taken = 1'b0;
  int taken_block = 0;
  int taken_entry = 0;
  logic [3:0] emptied_now = '0;
  string scope;

  initial begin
    scope = $sformatf("%m");
    top = prm_bench_checks::top_index(scope, ".u_allocator");
  end

  // sample the edge
  always @(posedge clk) begin
    in_reset = rst_n !== 1'b1;
    post_taken = post_accepted === 1'b1;
    taken_block = int'(post_block);
    taken_entry = int'(post_entry);
    emptied_now = emptied;
  end

  // Judge half a cycle later, once the planes' writes at that edge are recorded.
  always @(negedge clk) begin
    if (top >= 0 && in_reset) begin
      for (int block = 0; block < prm_bench_checks::BLOCKS; block++) begin
        prm_bench_checks::write_pending[top][block] = 1'b0;
        for (int entry = 0; entry < prm_bench_checks::SLOTS; entry++) begin
          prm_bench_checks::live_entry[top][block][entry] = 1'b0;
        end
      end
    end else if (top >= 0) begin
      for (int block = 0; block < prm_bench_checks::BLOCKS; block++) begin
        if (emptied_now[block] === 1'b1 && prm_bench_checks::planes_watched[top][block]) begin
          prm_bench_checks::write_pending[top][block] = 1'b1;
          prm_bench_checks::blocks_emptied++;
        end
      end
      if (post_taken && prm_bench_checks::planes_watched[top][taken_block]) begin
        prm_bench_checks::posts_judged++;
        if (prm_bench_checks::write_pending[top][taken_block]) begin
          prm_bench_checks::report($sformatf(
              "%s: post into block %0d entry %0d accepted before the consume that emptied the block has written",
              scope, taken_block, taken_entry));
        end
        for (int entry = prm_bench_checks::SLOTS - 1; entry >= taken_entry; entry--) begin
          if (prm_bench_checks::live_entry[top][taken_block][entry]) begin
            prm_bench_checks::report($sformatf("%s: post into block %0d goes to entry %0d, not above live entry %0d",
                                               scope, taken_block, taken_entry, entry));
            break;
          end
        end
        prm_bench_checks::live_entry[top][taken_block][taken_entry] = 1'b1;
      end
    end
  end

endmodule

// One block wins a lookup
module prm_block_select_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] chosen
);

  bit was_reset = 1'b0;
  string scope;

  initial begin
    scope = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (was_reset && rst_n === 1'b1) begin
      if (!$isunknown(chosen) && chosen != '0) begin
        prm_bench_checks::winners_judged++;
      end
      if (!$isunknown(chosen) && (chosen & (chosen - 4'd1)) != '0) begin
        prm_bench_checks::report($sformatf("%s: blocks %b all win one lookup", scope, chosen));
      end
    end
    if (rst_n === 1'b0) begin
      was_reset = 1'b1;
    end
  end

endmodule

// A returning hit belongs to a lookup of the matching slot
module prm_scheduler_check (
  input logic clk,
  input logic rst_n,
  input logic return_hit,
  input logic lookup_returning
);

  bit was_reset = 1'b0;
  string scope;

  initial begin
    scope = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (was_reset && rst_n === 1'b1 && return_hit === 1'b1) begin
      prm_bench_checks::returns_judged++;
      if (lookup_returning !== 1'b1) begin
        prm_bench_checks::report($sformatf("%s: a hit returns with no lookup in its slot", scope));
      end
    end
    if (rst_n === 1'b0) begin
      was_reset = 1'b1;
    end
  end

endmodule

bind prm_fifo prm_fifo_check #(
  .DEPTH(DEPTH),
  .POINTER_BITS(POINTER_BITS),
  .COUNT_BITS(COUNT_BITS)
) u_pointer_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .read_pointer (read_pointer),
  .write_pointer(write_pointer),
  .push         (push),
  .pop          (pop),
  .count        (count)
);

bind prm_block_select prm_block_select_check u_winner_check (
  .clk   (clk),
  .rst_n (rst_n),
  .chosen(chosen)
);

bind prm_scheduler prm_scheduler_check u_return_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .return_hit      (return_hit),
  .lookup_returning(lookup_line[RETURN_SLOTS])
);

bind prm_plane prm_plane_watch #(
  .CONTEXT(!WILDCARD)
) u_write_watch (
  .clk         (clk),
  .clearing    (clearing),
  .update_valid(update_valid),
  .update_set  (update_set),
  .update_entry(update_entry)
);

bind prm_allocator prm_allocator_check u_rule_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .post_accepted(post_accepted),
  .post_block   (reserve_block),
  .post_entry   (reserve_entry),
  .emptied      (g_case[0].emptied)
);

`endif
