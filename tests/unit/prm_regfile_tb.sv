// Register file unit bench

module prm_regfile_tb;

  import prm_pkg::ENTRIES;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Clocks
  logic       clk;
  logic       ctl_clk;
  logic [1:0] phase;

  // Raise ctl_clk with every second rising edge of clk, in one process so
  // that both edges fall into the same time step.
  initial begin
    phase = 2'd0;
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #600;
      phase = phase + 2'd1;
      clk = phase[0];
      ctl_clk = phase[0] ^ phase[1];
    end
  end

  // Resets
  logic rst_n;
  logic ctl_rst_n;
  logic core_rst_n_sync;
  logic ctl_rst_n_sync;

  prm_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n_sync)
  );

  prm_reset_sync u_ctl_reset_sync (
    .clk(ctl_clk),
    .rst_n_in(ctl_rst_n),
    .rst_n_out(ctl_rst_n_sync)
  );

  // AXI signals
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Core side
  logic        flush_req;
  logic        flush_ack;
  logic        post_pause;
  logic        flush_ack_q;
  logic        core_running;
  logic        core_clearing;
  logic        core_flushing;
  logic        post_full;
  logic [1:0]  filling_block;
  logic [35:0] block_live;
  logic [35:0] block_fill;
  logic [7:0]  block_state;
  logic        post_refused;
  logic        post_accepted;
  logic        header_accepted;
  logic        hit_taken;
  logic [31:0] post_refused_count;
  logic [31:0] posts_count;
  logic [31:0] headers_count;
  logic [31:0] hits_count;

  prm_counters u_counters (
    .clk(clk),
    .rst_n_sync(core_rst_n_sync),
    .post_refused(post_refused),
    .post_accepted(post_accepted),
    .header_accepted(header_accepted),
    .hit_taken(hit_taken),
    .post_refused_count(post_refused_count),
    .posts_count(posts_count),
    .headers_count(headers_count),
    .hits_count(hits_count)
  );

  prm_regfile dut (
    .ctl_clk(ctl_clk),
    .ctl_rst_n_sync(ctl_rst_n_sync),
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
    .flush_req(flush_req),
    .flush_ack(flush_ack),
    .post_pause(post_pause),
    .core_running(core_running),
    .core_clearing(core_clearing),
    .core_flushing(core_flushing),
    .post_full(post_full),
    .filling_block(filling_block),
    .block_live(block_live),
    .block_fill(block_fill),
    .block_state(block_state),
    .post_refused_count(post_refused_count),
    .posts_count(posts_count),
    .headers_count(headers_count),
    .hits_count(hits_count)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endtask

  // Acknowledge a flush after ack_delay core cycles, as the core does once
  // it has lowered hdr_ready and post_ready
  int  ack_delay = 4;
  int  ack_count;
  time ack_set_time;

  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      flush_ack_q <= 1'b0;
      ack_count <= 0;
    end else if (!flush_req) begin
      flush_ack_q <= 1'b0;
      ack_count <= 0;
    end else if (ack_count >= ack_delay) begin
      flush_ack_q <= 1'b1;
    end else begin
      ack_count <= ack_count + 1;
    end
  end

  assign flush_ack = ~core_rst_n_sync | flush_ack_q;

  always @(posedge flush_ack) begin
    ack_set_time = $time;
  end

  // Generate counter events and count them
  logic        events_on = 1'b0;
  logic [31:0] model_refused;
  logic [31:0] model_posts;
  logic [31:0] model_headers;
  logic [31:0] model_hits;

  always @(posedge clk) begin
    if (!core_rst_n_sync) begin
      model_refused <= '0;
      model_posts <= '0;
      model_headers <= '0;
      model_hits <= '0;
    end else begin
      model_refused <= model_refused + 32'(post_refused);
      model_posts <= model_posts + 32'(post_accepted);
      model_headers <= model_headers + 32'(header_accepted);
      model_hits <= model_hits + 32'(hit_taken);
    end
    post_refused <= events_on & ($urandom_range(0, 3) == 0);
    post_accepted <= events_on & ($urandom_range(0, 1) == 0);
    header_accepted <= events_on & ($urandom_range(0, 2) != 0);
    hit_taken <= events_on & ($urandom_range(0, 4) == 0);
  end

  // Record edge times
  localparam time CTL_PERIOD = 2400;

  time reset_release_time;
  time bvalid_rise_time;
  time flush_fall_time;

  always @(posedge axi_bvalid) begin
    bvalid_rise_time = $time;
  end

  always @(negedge flush_req) begin
    flush_fall_time = $time;
  end

  int flush_requests = 0;
  time flush_rise_time;

  always @(posedge flush_req) begin
    flush_requests++;
    flush_rise_time = $time;
  end

  time pause_rise_time;
  time pause_fall_time;

  always @(posedge post_pause) begin
    pause_rise_time = $time;
  end

  always @(negedge post_pause) begin
    pause_fall_time = $time;
  end

  // Check the synchronized reset moves only at a clock edge
  always @(ctl_rst_n_sync) begin
    if ($time > 0 && $time % CTL_PERIOD != CTL_PERIOD / 4) begin
      fail("ctl_rst_n_sync changed away from a ctl_clk edge");
    end
    if (ctl_rst_n_sync === 1'b1) begin
      reset_release_time = $time;
    end
  end

  // Check outputs in the middle of each control cycle
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;

  // Sample after the drivers of the same falling edge
  always @(negedge ctl_clk) begin
    #1;
    if (ctl_rst_n_sync !== 1'b1) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || flush_req) begin
        fail("AXI ready or valid, or flush_req, high during control reset");
      end
    end
    if (last_bvalid && !last_bready && ctl_rst_n_sync) begin
      if (!axi_bvalid || axi_bresp != last_bresp) begin
        fail("B response changed before bready");
      end
    end
    if (last_rvalid && !last_rready && ctl_rst_n_sync) begin
      if (!axi_rvalid || axi_rdata != last_rdata || axi_rresp != last_rresp) begin
        fail("R response changed before rready");
      end
    end
    if (axi_bvalid && flush_req) begin
      fail("B offered while flush_req is still high");
    end
    last_bvalid = axi_bvalid;
    last_bready = axi_bready;
    last_bresp = axi_bresp;
    last_rvalid = axi_rvalid;
    last_rready = axi_rready;
    last_rdata = axi_rdata;
    last_rresp = axi_rresp;
  end

  // Model POST_PAUSE: a rising edge of ctl_clk takes a write to CONTROL with
  // wstrb[0] set when it accepts the last half of it, and clears the bit when
  // it samples the synchronized control reset low. Predict each edge half a
  // cycle ahead, after the drivers, and compare half a cycle after it.
  logic        pause_model = 1'b0;
  bit          pause_known = 1'b0;
  bit          pause_aw_held = 1'b0;
  bit          pause_w_held = 1'b0;
  logic [11:0] pause_addr;
  logic [31:0] pause_data;
  logic [3:0]  pause_strb;
  int          pause_checks = 0;
  int          pause_changes = 0;
  int          pause_errors = 0;

  always @(negedge ctl_clk) begin
    #1;
    if (pause_known) begin
      pause_checks++;
      if (post_pause !== pause_model && pause_errors < 10) begin
        pause_errors++;
        fail($sformatf("post_pause %b, expected %b", post_pause, pause_model));
      end
    end
    if (ctl_rst_n_sync === 1'b0) begin
      pause_changes += int'(pause_known && pause_model);
      pause_model = 1'b0;
      pause_known = 1'b1;
      pause_aw_held = 1'b0;
      pause_w_held = 1'b0;
    end else if (ctl_rst_n_sync === 1'b1 && pause_known) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        pause_aw_held = 1'b1;
        pause_addr = axi_awaddr;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        pause_w_held = 1'b1;
        pause_data = axi_wdata;
        pause_strb = axi_wstrb;
      end
      if (pause_aw_held && pause_w_held) begin
        if (pause_addr == 12'h008 && pause_strb[0] && pause_data[1] !== pause_model) begin
          pause_model = pause_data[1];
          pause_changes++;
        end
        pause_aw_held = 1'b0;
        pause_w_held = 1'b0;
      end
    end
  end

  // Drive and sample at the falling edge. Verilator commits the
  // non-blocking writes of a timed process before the clocked logic of the
  // same edge, so inputs driven at the rising edge would race the DUT.
  time aw_time;
  time w_time;
  time ar_time;

  task automatic send_aw(input logic [11:0] addr);
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    while (axi_awready !== 1'b1) begin
      @(negedge ctl_clk);
    end
    aw_time = $time + CTL_PERIOD / 2;
    @(negedge ctl_clk);
    axi_awvalid = 1'b0;
    axi_awaddr = 12'($urandom);
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb);
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    while (axi_wready !== 1'b1) begin
      @(negedge ctl_clk);
    end
    w_time = $time + CTL_PERIOD / 2;
    @(negedge ctl_clk);
    axi_wvalid = 1'b0;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
  endtask

  task automatic send_ar(input logic [11:0] addr);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    while (axi_arready !== 1'b1) begin
      @(negedge ctl_clk);
    end
    ar_time = $time + CTL_PERIOD / 2;
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
  endtask

  // Take a response, holding ready low for stall cycles after valid rises
  // (a negative stall raises ready before valid)
  task automatic take_b(input int stall, output logic [1:0] resp, output time first_time);
    axi_bready = stall < 0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge ctl_clk);
    end
    first_time = $time + CTL_PERIOD / 2;
    repeat (stall) @(negedge ctl_clk);
    axi_bready = 1'b1;
    resp = axi_bresp;
    @(negedge ctl_clk);
    axi_bready = 1'b0;
  endtask

  task automatic take_r(input int stall, output logic [31:0] data, output logic [1:0] resp, output time first_time);
    axi_rready = stall < 0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge ctl_clk);
    end
    first_time = $time + CTL_PERIOD / 2;
    repeat (stall) @(negedge ctl_clk);
    axi_rready = 1'b1;
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge ctl_clk);
    axi_rready = 1'b0;
  endtask

  // Write with the address and data delayed by their own cycle counts
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, input int b_stall, output logic [1:0] resp);
    time b_time;
    fork
      begin
        repeat (aw_delay) @(negedge ctl_clk);
        send_aw(addr);
      end
      begin
        repeat (w_delay) @(negedge ctl_clk);
        send_w(data, strb);
      end
    join
    take_b(b_stall, resp, b_time);
    if (b_time < aw_time + CTL_PERIOD || b_time < w_time + CTL_PERIOD) begin
      fail($sformatf("B at %0t too early for AW at %0t and W at %0t", b_time, aw_time, w_time));
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, input int r_stall, output logic [31:0] data, output logic [1:0] resp);
    time r_time;
    send_ar(addr);
    take_r(r_stall, data, resp, r_time);
    if (r_time < ar_time + CTL_PERIOD) begin
      fail($sformatf("R at %0t too early for AR at %0t", r_time, ar_time));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, strb, 0, 0, 0, resp);
    if (resp != want) begin
      fail($sformatf("write 0x%03h: bresp %0d, expected %0d", addr, resp, want));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, 0, data, resp);
    if (data != want || resp != want_resp) begin
      fail($sformatf("read 0x%03h: 0x%08h/%0d, expected 0x%08h/%0d", addr, data, resp, want, want_resp));
    end
  endtask

  // Pack the status inputs as the register map lays them out
  function automatic logic [31:0] block_word(input int n);
    logic [31:0] word;
    word = '0;
    word[8:0] = block_live[9*n +: 9];
    word[24:16] = block_fill[9*n +: 9];
    word[29:28] = block_state[2*n +: 2];
    return word;
  endfunction

  task automatic randomize_status();
    core_running = 1'($urandom);
    core_clearing = 1'($urandom);
    core_flushing = 1'($urandom);
    post_full = 1'($urandom);
    filling_block = 2'($urandom);
    block_live = {4'($urandom), $urandom};
    block_fill = {4'($urandom), $urandom};
    block_state = 8'($urandom);
  endtask

  // Pulse the raw control reset between edges and check that the
  // synchronized reset follows at the second edge each way
  task automatic pulse_ctl_reset(input int low_cycles);
    #300;
    ctl_rst_n = 1'b0;
    @(posedge ctl_clk);
    #1;
    if (ctl_rst_n_sync !== 1'b1) begin
      fail("control reset asserted after one edge");
    end
    @(posedge ctl_clk);
    #1;
    if (ctl_rst_n_sync !== 1'b0) begin
      fail("control reset not asserted after two edges");
    end
    repeat (low_cycles) @(posedge ctl_clk);
    #300;
    ctl_rst_n = 1'b1;
    @(posedge ctl_clk);
    #1;
    if (ctl_rst_n_sync !== 1'b0) begin
      fail("control reset released after one edge");
    end
    @(posedge ctl_clk);
    #1;
    if (ctl_rst_n_sync !== 1'b1) begin
      fail("control reset not released after two edges");
    end
    @(negedge ctl_clk);
  endtask

  // Tests
  logic [31:0] data;
  logic [1:0]  resp;
  logic [31:0] scratch_model;
  time         r_time;
  time         b_time;
  time         ar_time_seen;
  time         start_time;
  int          start_requests;
  int          start_changes;

  // Show a write on the pins of the idle write channels, after the drivers
  // and the model of the same falling edge, for whole ctl_clk cycles
  task automatic ghost_pins(input int cycles, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    repeat (cycles) begin
      #2;
      if (axi_awvalid !== 1'b1) begin
        axi_awaddr = addr;
      end
      if (axi_wvalid !== 1'b1) begin
        axi_wdata = data;
        axi_wstrb = strb;
      end
      @(negedge ctl_clk);
    end
  endtask

  // POST_PAUSE changes only at a write handshake, whatever the idle pins show
  task automatic check_pause_pins();
    logic [31:0] ghost;
    logic [11:0] unaligned[3] = '{12'h009, 12'h00A, 12'h00B};
    time write_edge;
    for (int round = 0; round < 2; round++) begin
      $display("[%0t] post pause %0d against write pins with the valids low", $time, round);
      expect_write(12'h008, {30'b0, round[0], 1'b0}, 4'h1, OKAY);
      ghost = {30'h3FFF_FFFF, ~round[0], 1'b0};
      start_changes = pause_changes;
      ghost_pins(6, 12'h008, ghost, 4'h1);
      ghost_pins(2, 12'h008, ghost, 4'hF);
      expect_read(12'h008, {30'b0, round[0], 1'b0}, OKAY);

      // Address first, the data pins showing the write with wvalid low
      expect_write(12'h00C, ghost, 4'hF, OKAY);
      fork
        send_aw(12'h008);
        ghost_pins(6, 12'h008, ghost, 4'h1);
      join
      fork
        send_w(ghost, 4'h1);
        ghost_pins(2, 12'h008, ghost, 4'h1);
      join
      take_b(0, resp, b_time);
      if (resp != OKAY || pause_changes != start_changes + 1 || (post_pause ? pause_rise_time : pause_fall_time) != w_time) begin
        fail($sformatf("address-first write: bresp %0d, %0d changes, post_pause changed at %0t, W taken at %0t",
                       resp, pause_changes - start_changes, post_pause ? pause_rise_time : pause_fall_time, w_time));
      end
      expect_write(12'h008, {30'b0, round[0], 1'b0}, 4'h1, OKAY);

      // Data first, the address pins showing CONTROL with awvalid low
      start_changes = pause_changes;
      fork
        send_w(ghost, 4'h1);
        ghost_pins(6, 12'h008, ghost, 4'h1);
      join
      fork
        send_aw(12'h008);
        ghost_pins(2, 12'h008, ghost, 4'h1);
      join
      take_b(0, resp, b_time);
      if (resp != OKAY || pause_changes != start_changes + 1 || (post_pause ? pause_rise_time : pause_fall_time) != aw_time) begin
        fail($sformatf("data-first write: bresp %0d, %0d changes, post_pause changed at %0t, AW taken at %0t",
                       resp, pause_changes - start_changes, post_pause ? pause_rise_time : pause_fall_time, aw_time));
      end
      expect_write(12'h008, {30'b0, round[0], 1'b0}, 4'h1, OKAY);

      // Data first into SCRATCH, the address pins showing CONTROL before it
      start_changes = pause_changes;
      fork
        send_w(ghost, 4'h1);
        ghost_pins(6, 12'h008, ghost, 4'h1);
      join
      send_aw(12'h00C);
      take_b(0, resp, b_time);
      if (resp != OKAY || pause_changes != start_changes) begin
        fail($sformatf("SCRATCH write with CONTROL on the address pins: bresp %0d, %0d POST_PAUSE changes",
                       resp, pause_changes - start_changes));
      end

      // Unaligned CONTROL offsets are refused and change nothing
      start_requests = flush_requests;
      foreach (unaligned[u]) begin
        expect_write(unaligned[u], ghost, 4'h1, SLVERR);
        expect_write(unaligned[u], ghost | 32'h1, 4'hF, SLVERR);
      end
      if (pause_changes != start_changes || flush_requests != start_requests) begin
        fail("an unaligned CONTROL write changed POST_PAUSE or requested a flush");
      end
      expect_read(12'h008, {30'b0, round[0], 1'b0}, OKAY);
    end

    // A write accepted at the second edge after ctl_rst_n falls, undone at the third
    $display("[%0t] post pause written at the second edge of a control reset", $time);
    expect_write(12'h008, 32'h0, 4'h1, OKAY);
    @(negedge ctl_clk);
    #300;
    ctl_rst_n = 1'b0;
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h008;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_0002;
    axi_wstrb = 4'h1;
    @(posedge ctl_clk);
    write_edge = $time;
    @(negedge ctl_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (3) @(negedge ctl_clk);
    if (pause_rise_time != write_edge || pause_fall_time != write_edge + CTL_PERIOD || post_pause !== 1'b0) begin
      fail($sformatf("post_pause rose at %0t and fell at %0t, write at the second edge %0t", pause_rise_time,
                     pause_fall_time, write_edge));
    end
    #300;
    ctl_rst_n = 1'b1;
    repeat (3) @(negedge ctl_clk);
    expect_read(12'h008, 32'h0, OKAY);
  endtask

  // POST_PAUSE at the register file's port
  task automatic check_post_pause();
    // POST_PAUSE read-back, strobes and refused writes
    $display("[%0t] post pause read-back", $time);
    start_requests = flush_requests;
    start_changes = pause_changes;
    expect_write(12'h008, 32'h0000_0002, 4'h1, OKAY);
    expect_read(12'h008, 32'h2, OKAY);
    expect_write(12'h008, 32'h0000_0000, 4'hE, OKAY);
    expect_read(12'h008, 32'h2, OKAY);
    expect_write(12'h008, 32'hFFFF_FFFC, 4'hF, OKAY);
    expect_read(12'h008, 32'h0, OKAY);
    expect_write(12'h008, 32'hFFFF_FFFE, 4'hE, OKAY);
    expect_read(12'h008, 32'h0, OKAY);
    expect_write(12'h008, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(12'h008, 32'h2, OKAY);
    expect_write(12'h009, 32'h0, 4'hF, SLVERR);
    expect_write(12'h00A, 32'h0, 4'hF, SLVERR);
    expect_write(12'h80A, 32'h0, 4'hF, SLVERR);
    expect_write(12'h408, 32'h0, 4'hF, SLVERR);
    expect_read(12'h008, 32'h2, OKAY);
    expect_read(12'h808, 32'h0, SLVERR);
    if (flush_requests != start_requests) begin
      fail("flush_req raised by a POST_PAUSE write");
    end
    if (pause_changes != start_changes + 3) begin
      fail($sformatf("POST_PAUSE changed %0d times in the read-back writes, expected 3", pause_changes - start_changes));
    end

    // Take effect at the edge of the last write half, in every order
    $display("[%0t] post pause edge against the write halves", $time);
    for (int round = 0; round < 12; round++) begin
      start_changes = pause_changes;
      axi_write(12'h008, {30'b0, ~pause_model, 1'b0}, round % 2 == 0 ? 4'h1 : 4'hF, round % 4, (round / 4) * 2,
                round % 3 - 1, resp);
      if (resp != OKAY || pause_changes != start_changes + 1) begin
        fail($sformatf("POST_PAUSE write %0d: bresp %0d, %0d changes", round, resp, pause_changes - start_changes));
      end
      if ((post_pause ? pause_rise_time : pause_fall_time) != (aw_time > w_time ? aw_time : w_time)) begin
        fail($sformatf("post_pause changed at %0t, AW taken at %0t and W at %0t",
                       post_pause ? pause_rise_time : pause_fall_time, aw_time, w_time));
      end
    end

    // A read at the write's edge returns the old value
    $display("[%0t] post pause read beside its write", $time);
    expect_write(12'h008, 32'h0, 4'hF, OKAY);
    fork
      axi_write(12'h008, 32'h0000_0002, 4'hF, 0, 0, 1, resp);
      begin
        send_ar(12'h008);
        ar_time_seen = ar_time;
        take_r(2, data, resp, r_time);
      end
    join
    if (ar_time_seen != aw_time || data != 32'h0) begin
      fail($sformatf("same-edge read of CONTROL gave 0x%08h, expected the old 0x00000000", data));
    end
    expect_read(12'h008, 32'h2, OKAY);
    expect_write(12'h008, 32'h0, 4'hF, OKAY);

    // FLUSH and POST_PAUSE in one write
    $display("[%0t] flush and post pause in one write", $time);
    start_requests = flush_requests;
    ack_delay = 6;
    axi_write(12'h008, 32'h0000_0003, 4'h1, 1, 0, 0, resp);
    if (resp != OKAY || flush_requests != start_requests + 1) begin
      fail("FLUSH and POST_PAUSE write did not request one flush");
    end
    if (post_pause !== 1'b1 || pause_rise_time != flush_rise_time) begin
      fail($sformatf("post_pause rose at %0t, flush_req at %0t", pause_rise_time, flush_rise_time));
    end
    expect_read(12'h008, 32'h2, OKAY);

    // Core reset alone keeps POST_PAUSE
    $display("[%0t] post pause across a core reset", $time);
    #300;
    rst_n = 1'b0;
    repeat (4) @(negedge ctl_clk);
    expect_read(12'h008, 32'h2, OKAY);
    rst_n = 1'b1;
    repeat (3) @(negedge ctl_clk);
    expect_read(12'h008, 32'h2, OKAY);

    // Control reset clears it at the edge that samples the synchronized reset
    $display("[%0t] post pause cleared by the control reset", $time);
    start_changes = pause_changes;
    pulse_ctl_reset(3);
    if (post_pause !== 1'b0 || pause_changes != start_changes + 1) begin
      fail("control reset did not clear post_pause");
    end
    expect_read(12'h008, 32'h0, OKAY);

    // A write in the first cycle after the control reset ends
    $display("[%0t] post pause written in the first cycle after reset", $time);
    #300;
    ctl_rst_n = 1'b0;
    repeat (2) @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h008;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_0002;
    axi_wstrb = 4'h1;
    repeat (4) @(negedge ctl_clk);
    #300;
    ctl_rst_n = 1'b1;
    fork
      send_aw(12'h008);
      send_w(32'h0000_0002, 4'h1);
    join
    if (aw_time != reset_release_time + CTL_PERIOD || w_time != aw_time) begin
      fail($sformatf("first CONTROL write taken at %0t %0t, release at %0t", aw_time, w_time, reset_release_time));
    end
    take_b(0, resp, b_time);
    if (post_pause !== 1'b1 || pause_rise_time != aw_time) begin
      fail($sformatf("post_pause rose at %0t after the first write at %0t", pause_rise_time, aw_time));
    end
    expect_read(12'h008, 32'h2, OKAY);
    expect_write(12'h008, 32'h0, 4'h1, OKAY);
    expect_read(12'h008, 32'h0, OKAY);
    check_pause_pins();
    $display("[%0t] post_pause compared in %0d cycles, %0d changes", $time, pause_checks, pause_changes);
    if (pause_checks < 100) begin
      fail("post_pause compared in too few cycles");
    end
  endtask

  // Run the POST_PAUSE checks in a process of their own when the main
  // sequence hands over. Verilator splits one long initial block into
  // functions and then loses the sync variable of a fork.
  bit post_pause_go = 1'b0;
  bit post_pause_done = 1'b0;

  initial begin
    wait (post_pause_go);
    check_post_pause();
    post_pause_done = 1'b1;
  end

  initial begin
    fork
      begin
        #2ms;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Reset
    $display("[%0t] reset", $time);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    core_running = 1'b0;
    core_clearing = 1'b0;
    core_flushing = 1'b0;
    post_full = 1'b0;
    filling_block = '0;
    block_live = '0;
    block_fill = '0;
    block_state = '0;
    repeat (4) @(negedge ctl_clk);
    #300;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (3) @(negedge ctl_clk);
    if (ctl_rst_n_sync !== 1'b1 || core_rst_n_sync !== 1'b1) begin
      fail("synchronized resets not released after three edges");
    end

    // Constant registers
    $display("[%0t] constant registers, ENTRIES %0d", $time, ENTRIES);
    expect_read(12'h000, 32'h5052_4D01, OKAY);
    expect_read(12'h004, {3'b0, 5'd16, 4'b0, 4'd4, 7'b0, 9'(ENTRIES)}, OKAY);
    expect_read(12'h008, 32'h0, OKAY);

    // Scratch and strobes
    $display("[%0t] scratch and strobes", $time);
    expect_read(12'h00C, 32'h0, OKAY);
    expect_write(12'h00C, 32'hDEAD_BEEF, 4'hF, OKAY);
    expect_read(12'h00C, 32'hDEAD_BEEF, OKAY);
    scratch_model = 32'hDEAD_BEEF;
    for (int strb = 0; strb < 16; strb++) begin
      data = $urandom;
      expect_write(12'h00C, data, 4'(strb), OKAY);
      for (int lane = 0; lane < 4; lane++) begin
        if (strb[lane]) begin
          scratch_model[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      expect_read(12'h00C, scratch_model, OKAY);
    end

    // Status and block registers
    $display("[%0t] status and block registers", $time);
    for (int round = 0; round < 8; round++) begin
      randomize_status();
      expect_read(12'h010, {26'b0, filling_block, post_full, core_flushing, core_clearing, core_running}, OKAY);
      for (int n = 0; n < 4; n++) begin
        expect_read(12'h020 + 12'(4 * n), block_word(n), OKAY);
      end
    end

    // Counters
    $display("[%0t] counters", $time);
    events_on = 1'b1;
    repeat (300) @(negedge ctl_clk);
    events_on = 1'b0;
    repeat (3) @(negedge ctl_clk);
    expect_read(12'h040, model_refused, OKAY);
    expect_read(12'h044, model_posts, OKAY);
    expect_read(12'h048, model_headers, OKAY);
    expect_read(12'h04C, model_hits, OKAY);
    if (model_posts < 100 || model_hits < 30) begin
      fail("too few counter events");
    end
    $display("[%0t] counted %0d refused, %0d posts, %0d headers, %0d hits", $time,
             model_refused, model_posts, model_headers, model_hits);

    // Core reset clears counters, not settings
    $display("[%0t] core reset alone", $time);
    #300;
    rst_n = 1'b0;
    repeat (4) @(negedge ctl_clk);
    for (int n = 0; n < 4; n++) begin
      expect_read(12'h040 + 12'(4 * n), 32'h0, OKAY);
    end
    expect_read(12'h00C, scratch_model, OKAY);
    if (flush_ack !== 1'b1) begin
      fail("flush_ack low while the core is in reset");
    end
    rst_n = 1'b1;
    repeat (3) @(negedge ctl_clk);

    // Error responses
    $display("[%0t] error responses", $time);
    start_requests = flush_requests;
    expect_read(12'h001, 32'h0, SLVERR);
    expect_read(12'h006, 32'h0, SLVERR);
    expect_read(12'h00E, 32'h0, SLVERR);
    expect_read(12'h014, 32'h0, SLVERR);
    expect_read(12'h018, 32'h0, SLVERR);
    expect_read(12'h01C, 32'h0, SLVERR);
    expect_read(12'h030, 32'h0, SLVERR);
    expect_read(12'h03C, 32'h0, SLVERR);
    expect_read(12'h050, 32'h0, SLVERR);
    expect_read(12'h100, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_read(12'h80C, 32'h0, SLVERR);
    expect_write(12'h000, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h004, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h010, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h020, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h02C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h040, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h04C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h00D, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h00A, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h80C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h014, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(12'h000, 32'h5052_4D01, OKAY);
    expect_read(12'h00C, scratch_model, OKAY);
    if (flush_requests != start_requests) begin
      fail("flush_req raised by an error write");
    end

    // Channel order and back-pressure
    $display("[%0t] channel order and back-pressure", $time);
    for (int round = 0; round < 24; round++) begin
      int aw_delay;
      int w_delay;
      int stall;
      aw_delay = $urandom_range(0, 3);
      w_delay = $urandom_range(0, 3);
      stall = $urandom_range(0, 4) - 1;
      data = $urandom;
      axi_write(12'h00C, data, 4'hF, aw_delay, w_delay, stall, resp);
      if (resp != OKAY) begin
        fail("ordered write refused");
      end
      if (aw_delay < w_delay && aw_time >= w_time) begin
        fail("AW was not taken ahead of W");
      end
      if (w_delay < aw_delay && w_time >= aw_time) begin
        fail("W was not taken ahead of AW");
      end
      scratch_model = data;
      send_ar(12'h00C);
      take_r(stall, data, resp, r_time);
      if (data != scratch_model || resp != OKAY) begin
        fail($sformatf("read after ordered write: 0x%08h, expected 0x%08h", data, scratch_model));
      end
    end

    // Hold W alone: no response until the address comes
    $display("[%0t] W alone waits for AW", $time);
    fork
      send_w(32'h1234_5678, 4'hF);
      begin
        repeat (6) @(negedge ctl_clk);
        if (axi_bvalid || axi_wready) begin
          fail("write answered or W taken again without an address");
        end
        send_aw(12'h00C);
      end
    join
    take_b(0, resp, b_time);
    scratch_model = 32'h1234_5678;
    expect_read(12'h00C, scratch_model, OKAY);

    // Read and write at the same edge
    $display("[%0t] read beside a write of the same register", $time);
    fork
      axi_write(12'h00C, 32'hA5A5_5A5A, 4'hF, 0, 0, 1, resp);
      begin
        send_ar(12'h00C);
        ar_time_seen = ar_time;
        take_r(2, data, resp, r_time);
      end
    join
    if (ar_time_seen != aw_time || data != scratch_model) begin
      fail($sformatf("same-edge read gave 0x%08h, expected old 0x%08h", data, scratch_model));
    end
    scratch_model = 32'hA5A5_5A5A;
    expect_read(12'h00C, scratch_model, OKAY);

    // Writes to CONTROL that request nothing
    $display("[%0t] control writes without a flush", $time);
    start_requests = flush_requests;
    expect_write(12'h008, 32'h0, 4'hF, OKAY);
    expect_write(12'h008, 32'hFFFF_FFFF, 4'hE, OKAY);
    expect_write(12'h008, 32'hFFFF_FFFE, 4'hF, OKAY);
    if (flush_requests != start_requests) begin
      fail("flush_req raised without FLUSH and wstrb[0]");
    end
    expect_read(12'h008, 32'h2, OKAY);

    // Flush handshake
    $display("[%0t] flush handshake", $time);
    for (int round = 0; round < 4; round++) begin
      ack_delay = 2 + 5 * round;
      start_time = $time;
      fork
        axi_write(12'h008, 32'h1, 4'h1, round % 2, 0, round - 1, resp);
        begin
          wait (flush_req === 1'b1);
          @(negedge ctl_clk);
          if (axi_awready || axi_wready) begin
            fail("new write accepted during a flush request");
          end
          expect_read(12'h010, {26'b0, filling_block, post_full, core_flushing, core_clearing, core_running}, OKAY);
        end
      join
      if (resp != OKAY) begin
        fail("flush write refused");
      end
      if (bvalid_rise_time <= ack_set_time) begin
        fail("flush answered before flush_ack");
      end
      if (flush_fall_time != bvalid_rise_time) begin
        fail("flush_req did not fall as the response was offered");
      end
      $display("[%0t] flush with ack after %0d core cycles answered in %0d control cycles",
               $time, ack_delay, ($time - start_time) / CTL_PERIOD);
      expect_read(12'h008, 32'h0, OKAY);
    end

    // Flush while the core is in reset
    $display("[%0t] flush during core reset", $time);
    ack_delay = 1000;
    #300;
    rst_n = 1'b0;
    repeat (3) @(negedge ctl_clk);
    expect_write(12'h008, 32'h1, 4'hF, OKAY);
    rst_n = 1'b1;
    repeat (3) @(negedge ctl_clk);

    // Control reset drops an unacknowledged flush
    $display("[%0t] control reset during a flush request", $time);
    ack_delay = 1000;
    fork
      begin
        send_aw(12'h008);
      end
      begin
        send_w(32'h1, 4'h1);
      end
    join
    axi_bready = 1'b1;
    repeat (3) @(negedge ctl_clk);
    if (flush_req !== 1'b1 || axi_bvalid) begin
      fail("flush request not pending");
    end
    pulse_ctl_reset(3);
    repeat (3) @(negedge ctl_clk);
    if (flush_req !== 1'b0 || axi_bvalid) begin
      fail("flush request survived control reset");
    end
    axi_bready = 1'b0;
    ack_delay = 3;
    scratch_model = '0;
    expect_read(12'h00C, scratch_model, OKAY);

    // Control reset in the middle of transactions
    $display("[%0t] control reset during transactions", $time);
    fork
      send_aw(12'h00C);
      send_w(32'h0BAD_F00D, 4'hF);
      send_ar(12'h000);
    join
    repeat (2) @(negedge ctl_clk);
    if (!axi_bvalid || !axi_rvalid) begin
      fail("responses missing before reset");
    end
    pulse_ctl_reset(4);
    repeat (2) @(negedge ctl_clk);
    if (axi_rvalid || axi_bvalid) begin
      fail("response survived control reset");
    end
    expect_read(12'h00C, 32'h0, OKAY);
    send_aw(12'h00C);
    pulse_ctl_reset(4);
    repeat (2) @(negedge ctl_clk);
    fork
      send_w(32'h7777_7777, 4'hF);
      begin
        repeat (5) @(negedge ctl_clk);
        if (axi_bvalid) begin
          fail("held address survived control reset");
        end
        send_aw(12'h00C);
      end
    join
    take_b(0, resp, b_time);
    expect_read(12'h00C, 32'h7777_7777, OKAY);

    // Access in the first cycle after reset
    $display("[%0t] access in the first cycle after reset", $time);
    #300;
    ctl_rst_n = 1'b0;
    repeat (2) @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h00C;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0FEE_D1E5;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    repeat (4) @(negedge ctl_clk);
    #300;
    ctl_rst_n = 1'b1;
    fork
      send_aw(12'h00C);
      send_w(32'h0FEE_D1E5, 4'hF);
      send_ar(12'h000);
    join
    if (aw_time != reset_release_time + CTL_PERIOD || w_time != aw_time || ar_time != aw_time) begin
      fail($sformatf("first access taken at %0t %0t %0t, release at %0t",
                     aw_time, w_time, ar_time, reset_release_time));
    end
    fork
      take_b(0, resp, b_time);
      take_r(0, data, resp, r_time);
    join
    if (data != 32'h5052_4D01) begin
      fail("first read after reset returned a wrong ID");
    end
    expect_read(12'h00C, 32'h0FEE_D1E5, OKAY);

    post_pause_go = 1'b1;
    wait (post_pause_done);

    repeat (4) @(negedge ctl_clk);
    $display("[%0t] %0d errors", $time, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
