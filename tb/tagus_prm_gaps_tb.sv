// Tagus-PRM reset and pause gap testbench

`timescale 1ns/1ps

module tagus_prm_gaps_tb;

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
  localparam logic [31:0] CONFIG_VALUE = 32'h1004_0100;
  localparam logic [31:0] BLOCK_FILLING_AT_0 = 32'h1000_0000;
  localparam logic [1:0] RESP_OKAY = 2'd0;

  localparam int CLEAR_CYCLES = 64;
  localparam int MAX_ERRORS = 30;

  // run options
  string test_name = "none";
  bit bad = 1'b0;
  bit pause_option = 1'b0;

  // clocks, 1.0 ns core and 2.0 ns control, rising together at every second core edge
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      ctl_clk = ~ctl_clk;
      clk = 1'b1;
      #0.5;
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
  logic         res_ready = 1'b1;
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

  // Edge n is the nth rising edge of clk. The "after" samples hold what the
  // outputs show in the cycle after edge n, the "before" samples what edge n sees.
  int edge_count = 0;
  realtime edge_time = 0;
  logic post_at[int];
  logic hdr_at[int];
  logic res_valid_at[int];
  logic [5:0] axi_out_at[int];
  bit ctl_at[int];
  bit aw_fire[int];
  bit w_fire[int];
  bit b_fire[int];
  bit ar_fire[int];
  bit r_fire[int];
  bit post_fire[int];
  bit hdr_fire[int];
  bit res_fire[int];
  logic [1:0] bresp_before[int];
  logic [31:0] rdata_before[int];
  logic [1:0] rresp_before[int];
  logic [154:0] res_before[int];
  event after_edge;

  initial begin
    forever begin
      @(posedge clk);
      edge_count++;
      edge_time = $realtime;
      #0.25;
      post_at[edge_count] = post_ready;
      hdr_at[edge_count] = hdr_ready;
      res_valid_at[edge_count] = res_valid;
      axi_out_at[edge_count] = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, 1'b0};
      ctl_at[edge_count] = ctl_clk === 1'b1;
      -> after_edge;
      #0.5;
      // Only a ctl_clk edge completes an AXI transfer
      aw_fire[edge_count + 1] = !ctl_at[edge_count] && axi_awvalid === 1'b1 && axi_awready === 1'b1;
      w_fire[edge_count + 1] = !ctl_at[edge_count] && axi_wvalid === 1'b1 && axi_wready === 1'b1;
      b_fire[edge_count + 1] = !ctl_at[edge_count] && axi_bvalid === 1'b1 && axi_bready === 1'b1;
      ar_fire[edge_count + 1] = !ctl_at[edge_count] && axi_arvalid === 1'b1 && axi_arready === 1'b1;
      r_fire[edge_count + 1] = !ctl_at[edge_count] && axi_rvalid === 1'b1 && axi_rready === 1'b1;
      post_fire[edge_count + 1] = post_valid === 1'b1 && post_ready === 1'b1;
      hdr_fire[edge_count + 1] = hdr_valid === 1'b1 && hdr_ready === 1'b1;
      res_fire[edge_count + 1] = res_valid === 1'b1 && res_ready === 1'b1;
      bresp_before[edge_count + 1] = axi_bresp;
      rdata_before[edge_count + 1] = axi_rdata;
      rresp_before[edge_count + 1] = axi_rresp;
      res_before[edge_count + 1] = {res_hit, res_index, res_msg_id, res_desc};
    end
  end

  // error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  task automatic finish_test();
    string note;
    note = pick(bad, " (bad expectation)", "");
    if (errors == 0) begin
      $display("PASS %s%s", test_name, note);
    end else begin
      $display("FAIL %s%s: %0d errors", test_name, note, errors);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // Stop a hung run with a verdict
  initial begin
    #40000;
    fail("watchdog: run exceeded 40000 ns");
    finish_test();
  end

  function automatic string bit_text(input logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : value === 1'bz ? "z" : "x";
  endfunction

  // Choose between strings, which Verilator pads when a ?: picks literals
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // timing helpers

  // Return 0.25 ns after edge n
  task automatic wait_edge(input int n);
    while (edge_count < n) begin
      @(after_edge);
    end
  endtask

  // Return in the middle of the cycle after the next edge
  task automatic next_cycle();
    wait_edge(edge_count + 1);
    #0.25;
  endtask

  // Return in the middle of the cycle after edge n, or of the next cycle
  // when that middle has passed
  task automatic mid_cycle_after(input int n);
    wait_edge(n);
    if ($realtime > edge_time + 0.5) begin
      wait_edge(edge_count + 1);
    end
    #(edge_time + 0.5 - $realtime);
  endtask

  // Return in the middle of a cycle that ends at a ctl_clk edge, at once if
  // already there
  task automatic before_ctl_edge();
    if ($realtime > edge_time + 0.5) begin
      wait_edge(edge_count + 1);
    end
    if ($realtime < edge_time + 0.5) begin
      #(edge_time + 0.5 - $realtime);
    end
    if (ctl_at[edge_count]) begin
      next_cycle();
    end
  endtask

  function automatic int next_ctl_edge(input int n);
    return ctl_at[edge_count] ? (((n - edge_count) % 2 == 0) ? n : n + 1)
                              : (((n - edge_count) % 2 == 0) ? n + 1 : n);
  endfunction

  // AXI master

  // Edges from the one that ends the cycle a write is presented in to the
  // one that takes it, as last seen
  int write_latency = 0;

  // Present both write halves in one cycle and return the edge that took the last
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int effect_edge, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int guard;
    int present_edge;
    aw_done = 1'b0;
    w_done = 1'b0;
    effect_edge = -1;
    response = 2'bxx;
    before_ctl_edge();
    present_edge = edge_count + 1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    guard = 0;
    while (!(aw_done && w_done)) begin
      wait_edge(edge_count + 1);
      if (aw_fire[edge_count]) begin
        aw_done = 1'b1;
        effect_edge = edge_count;
      end
      if (w_fire[edge_count]) begin
        w_done = 1'b1;
        effect_edge = edge_count;
      end
      #0.25;
      if (aw_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr = ~address;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
        axi_wdata = ~data;
        axi_wstrb = '0;
      end
      guard++;
      if (guard > 100) begin
        fail($sformatf("write to %03h not accepted", address));
        finish_test();
      end
    end
    write_latency = effect_edge - present_edge;
    axi_bready = 1'b1;
    guard = 0;
    do begin
      wait_edge(edge_count + 1);
      guard++;
      if (guard > 100) begin
        fail($sformatf("no write response for %03h", address));
        finish_test();
      end
    end while (!b_fire[edge_count]);
    response = bresp_before[edge_count];
    #0.25;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int accept_edge);
    int guard;
    before_ctl_edge();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    guard = 0;
    do begin
      wait_edge(edge_count + 1);
      guard++;
      if (guard > 100) begin
        fail($sformatf("read of %03h not accepted", address));
        finish_test();
      end
    end while (!ar_fire[edge_count]);
    accept_edge = edge_count;
    #0.25;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    guard = 0;
    do begin
      wait_edge(edge_count + 1);
      guard++;
      if (guard > 100) begin
        fail($sformatf("no read data for %03h", address));
        finish_test();
      end
    end while (!r_fire[edge_count]);
    data = rdata_before[edge_count];
    response = rresp_before[edge_count];
    #0.25;
    axi_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int effect_edge, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, effect_edge, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("%s: write of %h to %03h answered %b", what, data, address, response));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    logic [1:0] response;
    int accept_edge;
    axi_read(address, data, response, accept_edge);
    if (response !== RESP_OKAY || (data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %h (response %b), expected %h under mask %h", what, address, data,
                     response, expected, mask));
    end
  endtask

  // Print the outputs after every edge of a window
  task automatic print_trace(input int first, input int last, input int mark, input string mark_name);
    string line;
    $display("  edge  ctl  hdr_ready  post_ready  res_valid");
    for (int n = first; n <= last; n++) begin
      line = $sformatf("  %4d  %s    %s          %s           %s", n - mark, ctl_at[n] ? "^" : " ",
                       bit_text(hdr_at[n]), bit_text(post_at[n]), bit_text(res_valid_at[n]));
      $display("%s", line);
    end
    $display("  (edge numbers are counted from %s at absolute edge %0d)", mark_name, mark);
  endtask

  // Wait for hdr_ready to rise after edge from, or return -1
  task automatic wait_hdr_rise(input int from, input int limit, output int rise_edge);
    rise_edge = -1;
    while (edge_count < from + limit) begin
      wait_edge(edge_count + 1);
      if (edge_count > from && hdr_at[edge_count] === 1'b1) begin
        rise_edge = edge_count;
        break;
      end
    end
  endtask

  // Present one post and one header for it, and check the hit
  task automatic post_and_match(input logic [59:0] key, input logic [127:0] desc, input logic [9:0] index,
                                input string what);
    int guard;
    int accept_edge;
    logic [154:0] result;
    mid_cycle_after(edge_count);
    post_valid = 1'b1;
    post_key = key;
    post_desc = desc;
    guard = 0;
    do begin
      wait_edge(edge_count + 1);
      guard++;
    end while (!post_fire[edge_count] && guard < 50);
    #0.25;
    post_valid = 1'b0;
    if (guard >= 50) begin
      fail($sformatf("%s: post not accepted", what));
      return;
    end
    hdr_valid = 1'b1;
    hdr_key = key;
    hdr_msg_id = 16'h0A5C;
    guard = 0;
    do begin
      wait_edge(edge_count + 1);
      guard++;
    end while (!hdr_fire[edge_count] && guard < 50);
    accept_edge = edge_count;
    #0.25;
    hdr_valid = 1'b0;
    guard = 0;
    do begin
      wait_edge(edge_count + 1);
      guard++;
    end while (!res_fire[edge_count] && guard < 50);
    result = res_before[edge_count];
    if (guard >= 50) begin
      fail($sformatf("%s: no result for the header accepted at edge %0d", what, accept_edge));
    end else if (result !== {1'b1, index, 16'h0A5C, desc}) begin
      fail($sformatf("%s: result %h, expected a hit at index %0d with descriptor %h", what, result, index, desc));
    end
  endtask

  // post_ready after power-up with no control reset applied yet.
  // The control reset stays high from time 0, so POST_PAUSE holds no value.
  task automatic test_power_up_ready();
    int release_edge;
    int rise_edge;
    int fall_edge;
    int reset_edge;
    int ctl_release_edge;
    int expected_first;

    ctl_rst_n = 1'b1;
    rst_n = 1'b0;

    // Hold the core reset, then release it between edges
    mid_cycle_after(10);
    rst_n = 1'b1;
    release_edge = edge_count + 2;
    wait_hdr_rise(release_edge, 400, rise_edge);
    if (rise_edge < 0) begin
      fail("hdr_ready did not rise after the first plane clear");
      print_trace(1, edge_count, release_edge, "the synchronized core release");
      finish_test();
    end
    $display("core reset released at edge %0d, hdr_ready rose after edge %0d (%0d cycles)", release_edge,
             rise_edge, rise_edge - release_edge);
    if (rise_edge - release_edge < CLEAR_CYCLES) begin
      fail($sformatf("hdr_ready rose %0d cycles after the release, the plane clear takes %0d or more",
                     rise_edge - release_edge, CLEAR_CYCLES));
    end

    // Check the readies in the core reset and the plane clear. The bad
    // expectation holds them low one edge too long, and the rise after the
    // control reset one edge too late, because the first alone is seen in two states.
    for (int n = 2; n < rise_edge + (bad ? 1 : 0); n++) begin
      if (post_at[n] !== 1'b0 || hdr_at[n] !== 1'b0) begin
        fail($sformatf("after edge %0d (%s): hdr_ready %s post_ready %s, expected both 0", n,
                       pick(n <= release_edge, "core reset", "plane clear"), bit_text(hdr_at[n]), bit_text(post_at[n])));
      end
    end
    $display("post_ready %s after edge 1, before the reset synchronizer acts, and %s after edge 2",
             bit_text(post_at[1]), bit_text(post_at[2]));
    $display("post_ready %s after the plane clear with no control reset yet", bit_text(post_at[rise_edge]));

    // Hold the core running with no control reset, then apply it
    wait_edge(rise_edge + 30);
    wait_edge(next_ctl_edge(edge_count + 1));
    #0.25;
    ctl_rst_n = 1'b0;
    fall_edge = edge_count;
    reset_edge = fall_edge + 6;
    wait_edge(reset_edge + 20);
    wait_edge(next_ctl_edge(edge_count + 1));
    #0.25;
    ctl_rst_n = 1'b1;
    ctl_release_edge = edge_count + 4;
    wait_edge(ctl_release_edge + 10);
    $display("control reset fell after ctl_clk edge %0d, POST_PAUSE takes its reset value at edge %0d",
             fall_edge, reset_edge);

    // Compare post_ready with the interface from the clear to the end
    expected_first = bad ? reset_edge + 2 : reset_edge + 1;
    for (int n = rise_edge; n <= edge_count; n++) begin
      if (hdr_at[n] !== 1'b1) begin
        fail($sformatf("after edge %0d: hdr_ready %s, expected 1 (the core is running)", n, bit_text(hdr_at[n])));
      end
      if (n >= expected_first) begin
        if (post_at[n] !== 1'b1) begin
          fail($sformatf("after edge %0d (%0d from the control reset's third edge): post_ready %s, expected 1", n,
                         n - reset_edge, bit_text(post_at[n])));
        end
`ifndef VERILATOR
      end else if (!unknown(post_at[n])) begin
        fail($sformatf("after edge %0d (%0d from the control reset's third edge): post_ready %s while POST_PAUSE has no value, expected unknown",
                       n, n - reset_edge, bit_text(post_at[n])));
`endif
      end
    end

    // Check the AXI outputs in the synchronized control reset
    for (int n = fall_edge + 4; n < ctl_release_edge; n++) begin
      if (axi_out_at[n] !== 6'd0) begin
        fail($sformatf("after edge %0d: AXI readies and valids %b in the control reset, expected 0", n,
                       axi_out_at[n][5:1]));
      end
    end
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the control reset");
    if (errors > 0) begin
      print_trace(rise_edge - 4, ctl_release_edge + 4, reset_edge, "the control reset's third ctl_clk edge");
    end
  endtask

  // Control reset released first, core reset held, then released
  task automatic test_ctl_reset_first();
    int ctl_release_edge;
    int release_edge;
    int rise_edge;
    int effect_edge;
    int accept_edge;
    int expected_rise;
    logic [31:0] data;
    logic [1:0] response;
    string what;

    ctl_rst_n = 1'b0;
    rst_n = 1'b0;
    what = "ctl reset first";
    if (pause_option) begin
      what = "ctl reset first, paused";
    end

    // Release the control reset between ctl_clk edges
    wait_edge(8);
    wait_edge(next_ctl_edge(edge_count + 1));
    #0.25;
    ctl_rst_n = 1'b1;
    ctl_release_edge = edge_count + 4;
    wait_edge(ctl_release_edge);
    for (int n = 4; n < ctl_release_edge; n++) begin
      if (axi_out_at[n] !== 6'd0) begin
        fail($sformatf("after edge %0d: AXI readies and valids %b in the control reset, expected 0", n,
                       axi_out_at[n][5:1]));
      end
    end

    // Read back the register file while the core is still in reset
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the core reset");
    expect_reg(ADDR_CONFIG, CONFIG_VALUE, 32'h1F0F_01FF, "CONFIG in the core reset");
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the core reset");
    expect_reg(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH in the core reset");
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in the core reset");
    expect_reg(ADDR_BLOCK0, BLOCK_FILLING_AT_0, 32'hFFFF_FFFF, "BLOCK0 in the core reset");
    for (int b = 1; b < 4; b++) begin
      expect_reg(ADDR_BLOCK0 + 12'(4 * b), 32'h0, 32'hFFFF_FFFF, $sformatf("BLOCK%0d in the core reset", b));
    end
    expect_reg(ADDR_POST_REFUSED, 32'h0, 32'hFFFF_FFFF, "POST_REFUSED in the core reset");
    expect_reg(ADDR_POSTS, 32'h0, 32'hFFFF_FFFF, "POSTS in the core reset");
    expect_reg(ADDR_HEADERS, 32'h0, 32'hFFFF_FFFF, "HEADERS in the core reset");
    expect_reg(ADDR_HITS, 32'h0, 32'hFFFF_FFFF, "HITS in the core reset");
    write_reg(ADDR_SCRATCH, 32'h5A5A_A5A5, 4'hF, effect_edge, "SCRATCH in the core reset");
    expect_reg(ADDR_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "SCRATCH written in the core reset");
    if (pause_option) begin
      write_reg(ADDR_CONTROL, 32'h2, 4'h1, effect_edge, "POST_PAUSE in the core reset");
      expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL paused in the core reset");
    end

    // Release the core reset between edges and read STATUS in the plane clear
    next_cycle();
    rst_n = 1'b1;
    release_edge = edge_count + 2;
    wait_edge(release_edge + 12);
    axi_read(ADDR_STATUS, data, response, accept_edge);
    if (accept_edge - release_edge >= CLEAR_CYCLES - 8) begin
      fail($sformatf("STATUS read at edge %0d after the core release, too late for the plane clear",
                     accept_edge - release_edge));
    end else if (response !== RESP_OKAY || data[2:0] !== 3'b010) begin
      fail($sformatf("STATUS %h at edge %0d of the plane clear, expected CLEARING alone in bits 2:0", data,
                     accept_edge - release_edge));
    end
    wait_hdr_rise(release_edge, 400, rise_edge);
    if (rise_edge < 0) begin
      fail("hdr_ready did not rise after the plane clear");
      print_trace(1, edge_count, release_edge, "the synchronized core release");
      finish_test();
    end
    $display("control reset released at edge %0d, core reset at %0d, hdr_ready rose after edge %0d (%0d cycles)",
             ctl_release_edge, release_edge, rise_edge, rise_edge - release_edge);
    if (rise_edge - release_edge < CLEAR_CYCLES) begin
      fail($sformatf("hdr_ready rose %0d cycles after the release, the plane clear takes %0d or more",
                     rise_edge - release_edge, CLEAR_CYCLES));
    end
    wait_edge(rise_edge + 20);

    // Check the readies from the start to 20 edges after the clear
    for (int n = 2; n <= rise_edge + 20; n++) begin
      logic expected_post;
      expected_post = n >= rise_edge + (bad && !pause_option ? 1 : 0) && !pause_option;
      if (n < rise_edge && hdr_at[n] !== 1'b0 || n >= rise_edge && hdr_at[n] !== 1'b1) begin
        fail($sformatf("after edge %0d: hdr_ready %s, expected %0d", n, bit_text(hdr_at[n]), n >= rise_edge));
      end
      if (post_at[n] !== expected_post) begin
        fail($sformatf("after edge %0d: post_ready %s, expected %0d", n, bit_text(post_at[n]), expected_post));
      end
      if (res_valid_at[n] !== 1'b0) begin
        fail($sformatf("after edge %0d: res_valid %s, expected 0", n, bit_text(res_valid_at[n])));
      end
    end
    if (errors > 0) begin
      print_trace(release_edge - 4, rise_edge + 6, rise_edge, "the rise of hdr_ready");
    end

    // End the pause and check post_ready from the edge it takes effect
    if (pause_option) begin
      write_reg(ADDR_CONTROL, 32'h0, 4'h1, effect_edge, "POST_PAUSE cleared");
      wait_edge(effect_edge + 10);
      expected_rise = effect_edge + (bad ? 2 : 1);
      for (int n = rise_edge; n <= effect_edge + 10; n++) begin
        if (post_at[n] !== (n >= expected_rise)) begin
          fail($sformatf("after edge %0d (%0d from the write that ends the pause): post_ready %s, expected %0d",
                         n, n - effect_edge, bit_text(post_at[n]), n >= expected_rise));
        end
      end
      if (errors > 0) begin
        print_trace(effect_edge - 4, effect_edge + 6, effect_edge, "the write that ends the pause");
      end
    end

    // Read back the running state and match one receive
    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ": CONTROL"});
    expect_reg(ADDR_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, {what, ": SCRATCH"});
    expect_reg(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ": STATUS"});
    expect_reg(ADDR_BLOCK0, BLOCK_FILLING_AT_0, 32'hFFFF_FFFF, {what, ": BLOCK0"});
    post_and_match(60'h0123_4567_89AB_CDE, 128'hFEED_0001_0002_0003_0004_0005_0006_0007, 10'd0, what);
    wait_edge(edge_count + 20);
    expect_reg(ADDR_POSTS, 32'h1, 32'hFFFF_FFFF, {what, ": POSTS"});
    expect_reg(ADDR_HEADERS, 32'h1, 32'hFFFF_FFFF, {what, ": HEADERS"});
    expect_reg(ADDR_HITS, 32'h1, 32'hFFFF_FFFF, {what, ": HITS"});
  endtask

  // POST_PAUSE written at each edge near the end of a flush

  // hdr_ready after the edges of one flush, from its request edge
  logic flush_reference[2][$];
  int flush_length[2];
  bit offsets_seen[2][int];

  localparam int TRACE_AFTER = 12;
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET = 4;

  // Flush with the given traffic around its request: 0 none, or one header
  // accepted at edge 3 - traffic of the request
  task automatic flush_with_traffic(input int traffic, input logic [31:0] data, output int request_edge);
    logic [1:0] response;
    int predicted;
    predicted = -1;
    fork
      axi_write(ADDR_CONTROL, data, 4'h1, request_edge, response);
      begin
        if (traffic > 0) begin
          // Predict the request edge from the last write's latency
          wait (axi_awvalid === 1'b1);
          predicted = edge_count + 1 + write_latency;
          mid_cycle_after(predicted + 2 - traffic);
          hdr_valid = 1'b1;
          hdr_key = 60'hFFF_0000_0000_0000 | 60'(predicted);
          hdr_msg_id = 16'(predicted);
          mid_cycle_after(predicted + 3 - traffic);
          hdr_valid = 1'b0;
        end
      end
    join
    if (response !== RESP_OKAY) begin
      fail($sformatf("flush write answered %b", response));
    end
    if (traffic > 0 && predicted != request_edge) begin
      fail($sformatf("flush taken at edge %0d, the headers were placed for edge %0d", request_edge, predicted));
    end
  endtask

  task automatic wait_idle();
    int start;
    start = edge_count;
    do begin
      wait_edge(edge_count + 1);
    end while (!(hdr_at[edge_count] === 1'b1 && res_valid_at[edge_count] === 1'b0 && edge_count - start >= 16)
               && edge_count - start < 1000);
    if (edge_count - start >= 1000) begin
      fail("core did not go idle");
      finish_test();
    end
  endtask

  // Measure a flush with no pause write in it
  task automatic calibrate_flush(input int traffic);
    int request_edge;
    int rise_edge;
    wait_idle();
    flush_with_traffic(traffic, 32'h1, request_edge);
    wait_hdr_rise(request_edge + 2, 400, rise_edge);
    wait_edge(rise_edge + TRACE_AFTER);
    flush_length[traffic == 0 ? 0 : 1] = rise_edge - request_edge;
    flush_reference[traffic == 0 ? 0 : 1].delete();
    for (int n = request_edge - 2; n <= rise_edge + TRACE_AFTER; n++) begin
      flush_reference[traffic == 0 ? 0 : 1].push_back(hdr_at[n]);
    end
    $display("flush with traffic %0d requested at edge %0d, hdr_ready rose after edge %0d of it", traffic,
             request_edge, rise_edge - request_edge);
    if (hdr_at[request_edge + 1] !== 1'b1 || hdr_at[request_edge + 2] !== 1'b0) begin
      fail($sformatf("hdr_ready %s after edge 1 and %s after edge 2 of the flush request, expected 1 and 0",
                     bit_text(hdr_at[request_edge + 1]), bit_text(hdr_at[request_edge + 2])));
    end
    for (int n = request_edge + 1; n <= rise_edge + TRACE_AFTER; n++) begin
      if (post_at[n] !== hdr_at[n]) begin
        fail($sformatf("flush with no pause: post_ready %s and hdr_ready %s after edge %0d of the request",
                       bit_text(post_at[n]), bit_text(hdr_at[n]), n - request_edge));
      end
    end
  endtask

  // One flush with one POST_PAUSE write aimed at offset from the flush's end
  task automatic pause_at_flush_end(input bit value, input int config_index, input int traffic, input int offset);
    int request_edge;
    int effect_edge;
    int end_edge;
    int rise_edge;
    int model_edge;
    int start_errors;
    int high_first;
    int high_last;
    logic expected;
    logic paused;
    string what;

    start_errors = errors;
    what = pick(value, "pause set", "pause cleared");
    what = $sformatf("%s, flush traffic %0d, aimed at %0d", what, traffic, offset);
    wait_idle();

    // Start from the opposite pause, with a flush written as 0x3 when paused
    write_reg(ADDR_CONTROL, {30'd0, !value, 1'b0}, 4'h1, effect_edge, what);
    wait_edge(effect_edge + 8);
    flush_with_traffic(traffic, {30'd0, !value, 1'b1}, request_edge);
    end_edge = request_edge + flush_length[config_index];

    // Write POST_PAUSE so that the last write half is taken near the end
    wait_edge(end_edge + offset - 1 - write_latency);
    write_reg(ADDR_CONTROL, {30'd0, value, 1'b0}, 4'h1, effect_edge, what);
    offsets_seen[value][effect_edge - end_edge] = 1'b1;
    wait_edge(end_edge + TRACE_AFTER);
    rise_edge = -1;
    for (int n = end_edge + TRACE_AFTER; n > request_edge + 2; n--) begin
      if (hdr_at[n] === 1'b1 && hdr_at[n - 1] !== 1'b1) begin
        rise_edge = n;
      end
    end

    // Check the flush count against the one without a pause write
    if (rise_edge != end_edge) begin
      fail($sformatf("%s: hdr_ready rose after edge %0d of the flush, expected %0d as without the pause write",
                     what, rise_edge - request_edge, flush_length[config_index]));
    end
    for (int n = request_edge - 2; n <= end_edge + TRACE_AFTER; n++) begin
      if (hdr_at[n] !== flush_reference[config_index][n - request_edge + 2]) begin
        fail($sformatf("%s: hdr_ready %s after edge %0d of the flush, %s without the pause write", what,
                       bit_text(hdr_at[n]), n - request_edge,
                       bit_text(flush_reference[config_index][n - request_edge + 2])));
      end
    end

    // Check post_ready against hdr_ready and POST_PAUSE just before each edge
    model_edge = bad ? effect_edge + 1 : effect_edge;
    for (int n = request_edge + 1; n <= end_edge + TRACE_AFTER; n++) begin
      paused = n > model_edge ? value : !value;
      expected = hdr_at[n] & !paused;
      if (post_at[n] !== expected) begin
        fail($sformatf("%s: post_ready %s after edge %0d of the flush end (%0d of the pause write), expected %s",
                       what, bit_text(post_at[n]), n - end_edge, n - effect_edge, bit_text(expected)));
      end
    end
    expect_reg(ADDR_CONTROL, {30'd0, value, 1'b0}, 32'hFFFF_FFFF, {what, ": CONTROL"});
    high_first = -1000;
    high_last = -1000;
    for (int n = end_edge - 8; n <= end_edge + TRACE_AFTER; n++) begin
      if (post_at[n] === 1'b1) begin
        high_first = high_first == -1000 ? n - end_edge : high_first;
        high_last = n - end_edge;
      end
    end
    $display("%s: write took effect at edge %0d of the flush end, post_ready high after edges %s, %s", what,
             effect_edge - end_edge,
             pick(high_first == -1000, "none", pick(high_last == TRACE_AFTER, $sformatf("%0d on", high_first),
                                                    $sformatf("%0d to %0d", high_first, high_last))),
             pick(errors == start_errors, "as expected", "wrong"));
    if (errors != start_errors) begin
      print_trace(end_edge - 8, end_edge + 6, end_edge, "the flush end");
      $display("  the pause write took effect at edge %0d", effect_edge - end_edge);
    end
  endtask

  task automatic test_pause_flush_end();
    int release_edge;
    int rise_edge;
    int traffic_for[2];

    // Reset both domains
    wait_edge(8);
    next_cycle();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    release_edge = edge_count + 2;
    wait_hdr_rise(release_edge, 400, rise_edge);
    if (rise_edge < 0) begin
      fail("hdr_ready did not rise after the plane clear");
      finish_test();
    end

    // Find a flush of each parity of length, with traffic
    calibrate_flush(0);
    traffic_for[0] = 0;
    traffic_for[1] = -1;
    for (int traffic = 1; traffic <= 3 && traffic_for[1] < 0; traffic++) begin
      calibrate_flush(traffic);
      if ((flush_length[1] - flush_length[0]) % 2 != 0) begin
        traffic_for[1] = traffic;
      end
    end
    if (traffic_for[1] < 0) begin
      fail("no flush of the other length parity found, so half the edges near the end are unreachable");
      finish_test();
    end
    $display("flush lengths %0d (traffic 0) and %0d (traffic %0d)", flush_length[0], flush_length[1],
             traffic_for[1]);

    // Sweep both pause values over the edges near the end
    for (int value = 1; value >= 0; value--) begin
      for (int config_index = 0; config_index < 2; config_index++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          if ((offset - flush_length[config_index]) % 2 == 0) begin
            pause_at_flush_end(value, config_index, traffic_for[config_index], offset);
          end
        end
      end
    end

    // Check that every edge from FIRST_OFFSET to LAST_OFFSET was hit
    for (int value = 0; value < 2; value++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        if (!offsets_seen[value].exists(offset)) begin
          fail($sformatf("no pause write of %0d took effect at edge %0d of the flush end", value, offset));
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    bad = $test$plusargs("bad");
    pause_option = $test$plusargs("pause");
    $display("test %s", test_name);
    if (bad) begin
      $display("the expectation is one edge off, so the test must fail");
    end
    case (test_name)
      "power_up_ready": test_power_up_ready();
      "pause_flush_end": test_pause_flush_end();
      "ctl_reset_first": test_ctl_reset_first();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
