// Top-level smoke bench

`timescale 1ps / 1ps

module tagus_prm_smoke_tb;

  localparam int CLK_HALF = 600;
  localparam int ENTRIES = prm_pkg::ENTRIES;

  typedef struct {
    logic [59:0]  key;
    logic         src_wild;
    logic         tag_wild;
    logic [127:0] desc;
  } post_t;

  typedef struct {
    logic [59:0] key;
    logic [15:0] msg_id;
    int          need_posts;
  } header_t;

  typedef struct {
    logic [59:0]  key;
    logic         src_wild;
    logic         tag_wild;
    logic [127:0] desc;
    logic [9:0]   index;
  } receive_t;

  typedef struct {
    logic         hit;
    logic [9:0]   index;
    logic [15:0]  msg_id;
    logic [127:0] desc;
    bit           index_known;
  } result_t;

  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;

  logic          hdr_valid;
  logic          hdr_ready;
  logic [59:0]   hdr_key;
  logic [15:0]   hdr_msg_id;
  logic          post_valid;
  logic          post_ready;
  logic [59:0]   post_key;
  logic          post_src_wild;
  logic          post_tag_wild;
  logic [127:0]  post_desc;
  logic          res_valid;
  logic          res_ready;
  logic          res_hit;
  logic [9:0]    res_index;
  logic [15:0]   res_msg_id;
  logic [127:0]  res_desc;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  logic          scan_en;
  logic [11:0]   scan_in;
  logic [11:0]   scan_out;

  tagus_prm u_dut (.*);

  // bench state
  post_t    post_feed[$];
  header_t  header_feed[$];
  receive_t live[$];
  result_t  expected[$];
  longint   accept_edge[int];
  longint   edge_count;
  int       errors;
  int       posts_accepted;
  int       headers_accepted;
  int       results_taken;
  int       hits_taken;
  int       fill_count;
  int       ready_percent;
  int       credits_used;
  bit       check_index;
  int       latency_last;
  longint   first_accept_edge;
  longint   last_accept_edge;
  longint   first_result_edge;
  longint   last_result_edge;
  bit       hold_seen;
  result_t  hold_value;

  // run the clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    ctl_clk = 1'b0;
    forever #(2 * CLK_HALF) ctl_clk = ~ctl_clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic bit key_matches(receive_t posted, logic [59:0] key);
    bit context_equal;
    bit source_equal;
    bit tag_equal;
    context_equal = posted.key[17:0] == key[17:0];
    source_equal = posted.src_wild || posted.key[35:18] == key[35:18];
    tag_equal = posted.tag_wild || posted.key[59:36] == key[59:36];
    return context_equal && source_equal && tag_equal;
  endfunction

  // model the accepted operations, post first
  always @(posedge clk) begin
    if (post_valid && post_ready) begin
      receive_t posted;
      posted.key = post_key;
      posted.src_wild = post_src_wild;
      posted.tag_wild = post_tag_wild;
      posted.desc = post_desc;
      posted.index = 10'(fill_count);
      fill_count++;
      live.push_back(posted);
      posts_accepted++;
      void'(post_feed.pop_front());
    end
    if (hdr_valid && hdr_ready) begin
      result_t result;
      result.hit = 1'b0;
      result.index = '0;
      result.desc = '0;
      result.msg_id = hdr_msg_id;
      result.index_known = check_index;
      foreach (live[position]) begin
        if (key_matches(live[position], hdr_key)) begin
          result.hit = 1'b1;
          result.index = live[position].index;
          result.desc = live[position].desc;
          live.delete(position);
          break;
        end
      end
      expected.push_back(result);
      accept_edge[int'(hdr_msg_id)] = edge_count;
      if (headers_accepted == 0) begin
        first_accept_edge = edge_count;
      end
      last_accept_edge = edge_count;
      headers_accepted++;
      void'(header_feed.pop_front());
    end

    // drive the next post and header
    if (post_feed.size() > 0) begin
      post_valid <= 1'b1;
      post_key <= post_feed[0].key;
      post_src_wild <= post_feed[0].src_wild;
      post_tag_wild <= post_feed[0].tag_wild;
      post_desc <= post_feed[0].desc;
    end else begin
      post_valid <= 1'b0;
    end
    if (header_feed.size() > 0 && posts_accepted >= header_feed[0].need_posts) begin
      hdr_valid <= 1'b1;
      hdr_key <= header_feed[0].key;
      hdr_msg_id <= header_feed[0].msg_id;
    end else begin
      hdr_valid <= 1'b0;
    end
    res_ready <= $urandom_range(99) < ready_percent;
  end

  // check the results
  always @(posedge clk) begin
    if (res_valid && hold_seen) begin
      if (res_hit !== hold_value.hit || res_index !== hold_value.index || res_msg_id !== hold_value.msg_id || res_desc !== hold_value.desc) begin
        $display("FAIL: result changed before it was taken (msg %0d)", hold_value.msg_id);
        errors++;
      end
    end
    hold_seen = res_valid && !res_ready;
    hold_value.hit = res_hit;
    hold_value.index = res_index;
    hold_value.msg_id = res_msg_id;
    hold_value.desc = res_desc;
    if (res_valid && accept_edge.exists(int'(res_msg_id))) begin
      latency_last = int'(edge_count - accept_edge[int'(res_msg_id)]);
      accept_edge.delete(int'(res_msg_id));
    end
    if (res_valid && res_ready) begin
      if (expected.size() == 0) begin
        $display("FAIL: unexpected result msg %0d", res_msg_id);
        errors++;
      end else begin
        result_t want;
        want = expected.pop_front();
        if (res_hit !== want.hit || res_msg_id !== want.msg_id || res_desc !== want.desc || (want.index_known && res_index !== want.index)) begin
          $display("FAIL: msg %0d got hit %0b index %0d desc %h, want hit %0b index %0d desc %h",
                   res_msg_id, res_hit, res_index, res_desc, want.hit, want.index, want.desc);
          errors++;
        end
      end
      if (results_taken == 0) begin
        first_result_edge = edge_count;
      end
      last_result_edge = edge_count;
      results_taken++;
      hits_taken += int'(res_hit);
    end
  end

  // check that only spent credits stop the headers
  always @(posedge clk) begin
    if (!hdr_ready && u_dut.core_running && credits_used < prm_pkg::RESULT_CREDITS) begin
      $display("FAIL: hdr_ready low with %0d credits in use", credits_used);
      errors++;
    end
    if (!u_dut.core_rst_n) begin
      credits_used = 0;
    end else begin
      credits_used = credits_used + int'(hdr_valid && hdr_ready) - int'(res_valid && res_ready);
    end
  end

  // AXI master, sampling at the falling edge before each handshake edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while (!(axi_awready && axi_wready)) @(negedge ctl_clk);
    @(negedge ctl_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    while (!axi_bvalid) @(negedge ctl_clk);
    response = axi_bresp;
    @(negedge ctl_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge ctl_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready) @(negedge ctl_clk);
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) @(negedge ctl_clk);
    data = axi_rdata;
    @(negedge ctl_clk);
    axi_rready = 1'b0;
  endtask

  // helpers
  function automatic logic [59:0] make_key(int context_id, int source, int tag);
    return {24'(tag), 18'(source), 18'(context_id)};
  endfunction

  function automatic logic [127:0] make_desc(int serial);
    return {32'hD0D0_0000 + 32'(serial), 32'(serial * 7), 32'(serial * 13), 32'(serial)};
  endfunction

  task automatic add_post(logic [59:0] key, bit src_wild, bit tag_wild, int serial);
    post_t post;
    post.key = key;
    post.src_wild = src_wild;
    post.tag_wild = tag_wild;
    post.desc = make_desc(serial);
    post_feed.push_back(post);
  endtask

  task automatic add_header(logic [59:0] key, int msg_id, int need_posts);
    header_t header;
    header.key = key;
    header.msg_id = 16'(msg_id);
    header.need_posts = need_posts;
    header_feed.push_back(header);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (post_feed.size() == 0 && header_feed.size() == 0 && expected.size() == 0 && !res_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(hdr_ready && post_ready));
    $display("smoke: readies up %0d cycles after the wait began", cycles);
  endtask

  task automatic clear_counts();
    results_taken = 0;
    headers_accepted = 0;
    hits_taken = 0;
  endtask

  // run the tests
  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    int          serial;
    int          message;
    int          clear_cycles;
    real         rate;

    errors = 0;
    credits_used = 0;
    edge_count = 0;
    posts_accepted = 0;
    headers_accepted = 0;
    results_taken = 0;
    fill_count = 0;
    ready_percent = 100;
    check_index = 1'b1;
    hold_seen = 1'b0;
    hdr_valid = 1'b0;
    post_valid = 1'b0;
    res_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    serial = 0;
    message = 0;

    // leave reset and time the clear
    repeat (6) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    clear_cycles = 0;
    while (!u_dut.core_rst_n) @(negedge clk);
    while (!hdr_ready) begin
      @(negedge clk);
      clear_cycles++;
    end
    $display("smoke: readies rose %0d cycles after the core reset release", clear_cycles);
    if (clear_cycles < 64) begin
      $display("FAIL: clear shorter than 64 cycles");
      errors++;
    end
    axi_read(12'h000, data);
    $display("smoke: ID %h", data);
    if (data !== 32'h5052_4D01) begin
      errors++;
    end

    // measure the header latency
    add_post(make_key(5, 6, 7), 1'b0, 1'b0, serial++);
    wait_idle();
    add_header(make_key(5, 6, 7), message++, posts_accepted);
    wait_idle();
    $display("smoke: hit latency %0d cycles", latency_last);
    if (latency_last != 9) begin
      $display("FAIL: hit latency %0d, want 9", latency_last);
      errors++;
    end
    add_header(make_key(5, 6, 7), message++, posts_accepted);
    wait_idle();
    $display("smoke: miss latency %0d cycles", latency_last);
    if (latency_last != 9) begin
      errors++;
    end

    // three headers in a row on one wildcard group
    for (int count = 0; count < 3; count++) begin
      add_post(make_key(9, count, count), 1'b1, 1'b1, serial++);
    end
    wait_idle();
    for (int count = 0; count < 4; count++) begin
      add_header(make_key(9, 100, 100), message++, posts_accepted);
    end
    wait_idle();
    $display("smoke: wildcard group done, %0d errors", errors);

    // back-to-back misses
    clear_counts();
    for (int count = 0; count < 2000; count++) begin
      add_header(make_key(1000 + count, 1, 1), message++, 0);
    end
    wait_idle();
    rate = 1.0e6 / (2.0 * CLK_HALF) * real'(headers_accepted - 1) / real'(last_accept_edge - first_accept_edge);
    $display("smoke: miss rate %0.1f M/s accepted", rate);
    if (rate < 830.0) begin
      $display("FAIL: miss rate below 830 M/s");
      errors++;
    end
    rate = 1.0e6 / (2.0 * CLK_HALF) * real'(results_taken - 1) / real'(last_result_edge - first_result_edge);
    $display("smoke: miss rate %0.1f M/s answered", rate);
    if (rate < 830.0) begin
      errors++;
    end

    // posted-and-matched messages
    check_index = 1'b0;
    clear_counts();
    for (int count = 0; count < 3000; count++) begin
      add_post(make_key(20000 + count, count, count), 1'b0, 1'b0, serial++);
      add_header(make_key(20000 + count, count, count), message++, posts_accepted + count + 1);
    end
    wait_idle();
    rate = 1.0e6 / (2.0 * CLK_HALF) * real'(results_taken - 1) / real'(last_result_edge - first_result_edge);
    $display("smoke: match rate %0.2f M/s over %0d results, %0d hits", rate, results_taken, hits_taken);
    $display("smoke: match rate %0.2f M/s from the first header accepted to the last result",
             1.0e6 / (2.0 * CLK_HALF) * real'(results_taken) / real'(last_result_edge - first_accept_edge));
    if (rate < 166.0 || hits_taken != 3000) begin
      $display("FAIL: match rate below 166 M/s or missed hits");
      errors++;
    end

    // random traffic with back-pressure
    ready_percent = 40;
    for (int count = 0; count < 3000; count++) begin
      if ($urandom_range(9) < 4) begin
        add_post(make_key($urandom_range(1), $urandom_range(2), $urandom_range(2)), $urandom_range(4) == 0, $urandom_range(4) == 0, serial++);
      end else begin
        add_header(make_key($urandom_range(1), $urandom_range(2), $urandom_range(2)), message++, 0);
      end
    end
    repeat (300) @(posedge clk);
    axi_write(12'h00C, 32'hCAFE_F00D, response);
    #(CLK_HALF / 3);
    ctl_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    ctl_rst_n = 1'b1;
    axi_read(12'h00C, data);
    $display("smoke: SCRATCH after control reset %h", data);
    if (data !== 32'h0) begin
      errors++;
    end
    wait_idle();
    ready_percent = 100;
    $display("smoke: random traffic done, %0d receives left, %0d errors", live.size(), errors);

    // flush with traffic in flight
    for (int count = 0; count < 40; count++) begin
      add_post(make_key(3, count % 4, 0), 1'b0, 1'b0, serial++);
      add_header(make_key(3, count % 4, 0), message++, 0);
    end
    repeat (20) @(posedge clk);
    axi_write(12'h008, 32'h1, response);
    @(negedge clk);
    if (hdr_ready || post_ready || response != 2'b00) begin
      $display("FAIL: readies high at the flush response");
      errors++;
    end
    $display("smoke: flush answered with %0d posts and %0d headers not accepted", post_feed.size(), header_feed.size());
    post_feed.delete();
    header_feed.delete();
    live.delete();
    fill_count = 0;
    check_index = 1'b1;
    axi_read(12'h010, data);
    $display("smoke: STATUS during flush %h", data);
    wait_ready();
    wait_idle();
    add_header(make_key(3, 1, 0), message++, 0);
    add_post(make_key(3, 1, 0), 1'b0, 1'b0, serial++);
    add_header(make_key(3, 1, 0), message++, 1);
    wait_idle();
    axi_read(12'h010, data);
    $display("smoke: STATUS after flush %h", data);
    axi_read(12'h020, data);
    $display("smoke: BLOCK0 after flush %h", data);

    // fill every block and reopen one
    for (int count = 0; count < 4 * ENTRIES; count++) begin
      add_post(make_key(7, count, 0), 1'b0, 1'b0, serial++);
    end
    repeat (4 * ENTRIES * 2 + 50) @(posedge clk);
    if (post_ready || post_feed.size() != 1) begin
      $display("FAIL: post_ready high with every block full (%0d left)", post_feed.size());
      errors++;
    end
    axi_read(12'h010, data);
    $display("smoke: STATUS when full %h", data);
    for (int count = 0; count < ENTRIES; count++) begin
      add_header(make_key(7, count, 0), message++, 0);
    end
    check_index = 1'b0;
    wait_idle();
    axi_read(12'h020, data);
    $display("smoke: BLOCK0 after reopen %h", data);
    for (int count = ENTRIES; count < 4 * ENTRIES; count++) begin
      add_header(make_key(7, count, 0), message++, 0);
    end
    wait_idle();
    axi_read(12'h044, data);
    $display("smoke: POSTS %0d", data);

    // core reset alone
    axi_write(12'h00C, 32'h1234_5678, response);
    for (int count = 0; count < 30; count++) begin
      add_post(make_key(11, count, 0), 1'b0, 1'b0, serial++);
      add_header(make_key(11, count, 0), message++, 0);
    end
    repeat (15) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    post_feed.delete();
    header_feed.delete();
    live.delete();
    expected.delete();
    accept_edge.delete();
    fill_count = 0;
    posts_accepted = 0;
    check_index = 1'b1;
    rst_n = 1'b1;
    wait_ready();
    add_header(make_key(11, 0, 0), message++, 0);
    add_post(make_key(11, 0, 0), 1'b0, 1'b0, serial++);
    add_header(make_key(11, 0, 0), message++, 1);
    wait_idle();
    axi_read(12'h00C, data);
    $display("smoke: SCRATCH after core reset %h", data);
    if (data !== 32'h1234_5678) begin
      errors++;
    end
    axi_read(12'h04C, data);
    $display("smoke: HITS after core reset %0d", data);
    if (data !== 32'd1) begin
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("smoke: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(2.0e9);
    $display("FAIL: timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
