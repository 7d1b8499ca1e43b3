--- a/tests/unit/prm_regfile_tb.sv
+++ b/tests/unit/prm_regfile_tb.sv
@@ -66,6 +66,7 @@
   // Core side
   logic        flush_req;
   logic        flush_ack;
+  logic        post_pause;
   logic        flush_ack_q;
   logic        core_running;
   logic        core_clearing;
@@ -119,6 +120,7 @@
     .axi_rresp(axi_rresp),
     .flush_req(flush_req),
     .flush_ack(flush_ack),
+    .post_pause(post_pause),
     .core_running(core_running),
     .core_clearing(core_clearing),
     .core_flushing(core_flushing),
@@ -207,9 +209,22 @@
   end
 
   int flush_requests = 0;
+  time flush_rise_time;
 
   always @(posedge flush_req) begin
     flush_requests++;
+    flush_rise_time = $time;
+  end
+
+  time pause_rise_time;
+  time pause_fall_time;
+
+  always @(posedge post_pause) begin
+    pause_rise_time = $time;
+  end
+
+  always @(negedge post_pause) begin
+    pause_fall_time = $time;
   end
 
   // Check the synchronized reset moves only at a clock edge
@@ -261,6 +276,57 @@
     last_rresp = axi_rresp;
   end
 
+  // Model POST_PAUSE: a rising edge of ctl_clk takes a write to CONTROL with
+  // wstrb[0] set when it accepts the last half of it, and clears the bit when
+  // it samples the synchronized control reset low. Predict each edge half a
+  // cycle ahead, after the drivers, and compare half a cycle after it.
+  logic        pause_model = 1'b0;
+  bit          pause_known = 1'b0;
+  bit          pause_aw_held = 1'b0;
+  bit          pause_w_held = 1'b0;
+  logic [11:0] pause_addr;
+  logic [31:0] pause_data;
+  logic [3:0]  pause_strb;
+  int          pause_checks = 0;
+  int          pause_changes = 0;
+  int          pause_errors = 0;
+
+  always @(negedge ctl_clk) begin
+    #1;
+    if (pause_known) begin
+      pause_checks++;
+      if (post_pause !== pause_model && pause_errors < 10) begin
+        pause_errors++;
+        fail($sformatf("post_pause %b, expected %b", post_pause, pause_model));
+      end
+    end
+    if (ctl_rst_n_sync === 1'b0) begin
+      pause_changes += int'(pause_known && pause_model);
+      pause_model = 1'b0;
+      pause_known = 1'b1;
+      pause_aw_held = 1'b0;
+      pause_w_held = 1'b0;
+    end else if (ctl_rst_n_sync === 1'b1 && pause_known) begin
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
+        pause_aw_held = 1'b1;
+        pause_addr = axi_awaddr;
+      end
+      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
+        pause_w_held = 1'b1;
+        pause_data = axi_wdata;
+        pause_strb = axi_wstrb;
+      end
+      if (pause_aw_held && pause_w_held) begin
+        if (pause_addr == 12'h008 && pause_strb[0] && pause_data[1] !== pause_model) begin
+          pause_model = pause_data[1];
+          pause_changes++;
+        end
+        pause_aw_held = 1'b0;
+        pause_w_held = 1'b0;
+      end
+    end
+  end
+
   // Drive and sample at the falling edge. Verilator commits the
   // non-blocking writes of a timed process before the clocked logic of the
   // same edge, so inputs driven at the rising edge would race the DUT.
@@ -443,6 +509,263 @@
   time         ar_time_seen;
   time         start_time;
   int          start_requests;
+  int          start_changes;
+
+  // Show a write on the pins of the idle write channels, after the drivers
+  // and the model of the same falling edge, for whole ctl_clk cycles
+  task automatic ghost_pins(input int cycles, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
+    repeat (cycles) begin
+      #2;
+      if (axi_awvalid !== 1'b1) begin
+        axi_awaddr = addr;
+      end
+      if (axi_wvalid !== 1'b1) begin
+        axi_wdata = data;
+        axi_wstrb = strb;
+      end
+      @(negedge ctl_clk);
+    end
+  endtask
+
+  // POST_PAUSE changes only at a write handshake, whatever the idle pins show
+  task automatic check_pause_pins();
+    logic [31:0] ghost;
+    logic [11:0] unaligned[3] = '{12'h009, 12'h00A, 12'h00B};
+    time write_edge;
+    for (int round = 0; round < 2; round++) begin
+      $display("[%0t] post pause %0d against write pins with the valids low", $time, round);
+      expect_write(12'h008, {30'b0, round[0], 1'b0}, 4'h1, OKAY);
+      ghost = {30'h3FFF_FFFF, ~round[0], 1'b0};
+      start_changes = pause_changes;
+      ghost_pins(6, 12'h008, ghost, 4'h1);
+      ghost_pins(2, 12'h008, ghost, 4'hF);
+      expect_read(12'h008, {30'b0, round[0], 1'b0}, OKAY);
+
+      // Address first, the data pins showing the write with wvalid low
+      expect_write(12'h00C, ghost, 4'hF, OKAY);
+      fork
+        send_aw(12'h008);
+        ghost_pins(6, 12'h008, ghost, 4'h1);
+      join
+      fork
+        send_w(ghost, 4'h1);
+        ghost_pins(2, 12'h008, ghost, 4'h1);
+      join
+      take_b(0, resp, b_time);
+      if (resp != OKAY || pause_changes != start_changes + 1 || (post_pause ? pause_rise_time : pause_fall_time) != w_time) begin
+        fail($sformatf("address-first write: bresp %0d, %0d changes, post_pause changed at %0t, W taken at %0t",
+                       resp, pause_changes - start_changes, post_pause ? pause_rise_time : pause_fall_time, w_time));
+      end
+      expect_write(12'h008, {30'b0, round[0], 1'b0}, 4'h1, OKAY);
+
+      // Data first, the address pins showing CONTROL with awvalid low
+      start_changes = pause_changes;
+      fork
+        send_w(ghost, 4'h1);
+        ghost_pins(6, 12'h008, ghost, 4'h1);
+      join
+      fork
+        send_aw(12'h008);
+        ghost_pins(2, 12'h008, ghost, 4'h1);
+      join
+      take_b(0, resp, b_time);
+      if (resp != OKAY || pause_changes != start_changes + 1 || (post_pause ? pause_rise_time : pause_fall_time) != aw_time) begin
+        fail($sformatf("data-first write: bresp %0d, %0d changes, post_pause changed at %0t, AW taken at %0t",
+                       resp, pause_changes - start_changes, post_pause ? pause_rise_time : pause_fall_time, aw_time));
+      end
+      expect_write(12'h008, {30'b0, round[0], 1'b0}, 4'h1, OKAY);
+
+      // Data first into SCRATCH, the address pins showing CONTROL before it
+      start_changes = pause_changes;
+      fork
+        send_w(ghost, 4'h1);
+        ghost_pins(6, 12'h008, ghost, 4'h1);
+      join
+      send_aw(12'h00C);
+      take_b(0, resp, b_time);
+      if (resp != OKAY || pause_changes != start_changes) begin
+        fail($sformatf("SCRATCH write with CONTROL on the address pins: bresp %0d, %0d POST_PAUSE changes",
+                       resp, pause_changes - start_changes));
+      end
+
+      // Unaligned CONTROL offsets are refused and change nothing
+      start_requests = flush_requests;
+      foreach (unaligned[u]) begin
+        expect_write(unaligned[u], ghost, 4'h1, SLVERR);
+        expect_write(unaligned[u], ghost | 32'h1, 4'hF, SLVERR);
+      end
+      if (pause_changes != start_changes || flush_requests != start_requests) begin
+        fail("an unaligned CONTROL write changed POST_PAUSE or requested a flush");
+      end
+      expect_read(12'h008, {30'b0, round[0], 1'b0}, OKAY);
+    end
+
+    // A write accepted at the second edge after ctl_rst_n falls, undone at the third
+    $display("[%0t] post pause written at the second edge of a control reset", $time);
+    expect_write(12'h008, 32'h0, 4'h1, OKAY);
+    @(negedge ctl_clk);
+    #300;
+    ctl_rst_n = 1'b0;
+    @(negedge ctl_clk);
+    axi_awvalid = 1'b1;
+    axi_awaddr = 12'h008;
+    axi_wvalid = 1'b1;
+    axi_wdata = 32'h0000_0002;
+    axi_wstrb = 4'h1;
+    @(posedge ctl_clk);
+    write_edge = $time;
+    @(negedge ctl_clk);
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    repeat (3) @(negedge ctl_clk);
+    if (pause_rise_time != write_edge || pause_fall_time != write_edge + CTL_PERIOD || post_pause !== 1'b0) begin
+      fail($sformatf("post_pause rose at %0t and fell at %0t, write at the second edge %0t", pause_rise_time,
+                     pause_fall_time, write_edge));
+    end
+    #300;
+    ctl_rst_n = 1'b1;
+    repeat (3) @(negedge ctl_clk);
+    expect_read(12'h008, 32'h0, OKAY);
+  endtask
+
+  // POST_PAUSE at the register file's port
+  task automatic check_post_pause();
+    // POST_PAUSE read-back, strobes and refused writes
+    $display("[%0t] post pause read-back", $time);
+    start_requests = flush_requests;
+    start_changes = pause_changes;
+    expect_write(12'h008, 32'h0000_0002, 4'h1, OKAY);
+    expect_read(12'h008, 32'h2, OKAY);
+    expect_write(12'h008, 32'h0000_0000, 4'hE, OKAY);
+    expect_read(12'h008, 32'h2, OKAY);
+    expect_write(12'h008, 32'hFFFF_FFFC, 4'hF, OKAY);
+    expect_read(12'h008, 32'h0, OKAY);
+    expect_write(12'h008, 32'hFFFF_FFFE, 4'hE, OKAY);
+    expect_read(12'h008, 32'h0, OKAY);
+    expect_write(12'h008, 32'hFFFF_FFFE, 4'hF, OKAY);
+    expect_read(12'h008, 32'h2, OKAY);
+    expect_write(12'h009, 32'h0, 4'hF, SLVERR);
+    expect_write(12'h00A, 32'h0, 4'hF, SLVERR);
+    expect_write(12'h80A, 32'h0, 4'hF, SLVERR);
+    expect_write(12'h408, 32'h0, 4'hF, SLVERR);
+    expect_read(12'h008, 32'h2, OKAY);
+    expect_read(12'h808, 32'h0, SLVERR);
+    if (flush_requests != start_requests) begin
+      fail("flush_req raised by a POST_PAUSE write");
+    end
+    if (pause_changes != start_changes + 3) begin
+      fail($sformatf("POST_PAUSE changed %0d times in the read-back writes, expected 3", pause_changes - start_changes));
+    end
+
+    // Take effect at the edge of the last write half, in every order
+    $display("[%0t] post pause edge against the write halves", $time);
+    for (int round = 0; round < 12; round++) begin
+      start_changes = pause_changes;
+      axi_write(12'h008, {30'b0, ~pause_model, 1'b0}, round % 2 == 0 ? 4'h1 : 4'hF, round % 4, (round / 4) * 2,
+                round % 3 - 1, resp);
+      if (resp != OKAY || pause_changes != start_changes + 1) begin
+        fail($sformatf("POST_PAUSE write %0d: bresp %0d, %0d changes", round, resp, pause_changes - start_changes));
+      end
+      if ((post_pause ? pause_rise_time : pause_fall_time) != (aw_time > w_time ? aw_time : w_time)) begin
+        fail($sformatf("post_pause changed at %0t, AW taken at %0t and W at %0t",
+                       post_pause ? pause_rise_time : pause_fall_time, aw_time, w_time));
+      end
+    end
+
+    // A read at the write's edge returns the old value
+    $display("[%0t] post pause read beside its write", $time);
+    expect_write(12'h008, 32'h0, 4'hF, OKAY);
+    fork
+      axi_write(12'h008, 32'h0000_0002, 4'hF, 0, 0, 1, resp);
+      begin
+        send_ar(12'h008);
+        ar_time_seen = ar_time;
+        take_r(2, data, resp, r_time);
+      end
+    join
+    if (ar_time_seen != aw_time || data != 32'h0) begin
+      fail($sformatf("same-edge read of CONTROL gave 0x%08h, expected the old 0x00000000", data));
+    end
+    expect_read(12'h008, 32'h2, OKAY);
+    expect_write(12'h008, 32'h0, 4'hF, OKAY);
+
+    // FLUSH and POST_PAUSE in one write
+    $display("[%0t] flush and post pause in one write", $time);
+    start_requests = flush_requests;
+    ack_delay = 6;
+    axi_write(12'h008, 32'h0000_0003, 4'h1, 1, 0, 0, resp);
+    if (resp != OKAY || flush_requests != start_requests + 1) begin
+      fail("FLUSH and POST_PAUSE write did not request one flush");
+    end
+    if (post_pause !== 1'b1 || pause_rise_time != flush_rise_time) begin
+      fail($sformatf("post_pause rose at %0t, flush_req at %0t", pause_rise_time, flush_rise_time));
+    end
+    expect_read(12'h008, 32'h2, OKAY);
+
+    // Core reset alone keeps POST_PAUSE
+    $display("[%0t] post pause across a core reset", $time);
+    #300;
+    rst_n = 1'b0;
+    repeat (4) @(negedge ctl_clk);
+    expect_read(12'h008, 32'h2, OKAY);
+    rst_n = 1'b1;
+    repeat (3) @(negedge ctl_clk);
+    expect_read(12'h008, 32'h2, OKAY);
+
+    // Control reset clears it at the edge that samples the synchronized reset
+    $display("[%0t] post pause cleared by the control reset", $time);
+    start_changes = pause_changes;
+    pulse_ctl_reset(3);
+    if (post_pause !== 1'b0 || pause_changes != start_changes + 1) begin
+      fail("control reset did not clear post_pause");
+    end
+    expect_read(12'h008, 32'h0, OKAY);
+
+    // A write in the first cycle after the control reset ends
+    $display("[%0t] post pause written in the first cycle after reset", $time);
+    #300;
+    ctl_rst_n = 1'b0;
+    repeat (2) @(negedge ctl_clk);
+    axi_awvalid = 1'b1;
+    axi_awaddr = 12'h008;
+    axi_wvalid = 1'b1;
+    axi_wdata = 32'h0000_0002;
+    axi_wstrb = 4'h1;
+    repeat (4) @(negedge ctl_clk);
+    #300;
+    ctl_rst_n = 1'b1;
+    fork
+      send_aw(12'h008);
+      send_w(32'h0000_0002, 4'h1);
+    join
+    if (aw_time != reset_release_time + CTL_PERIOD || w_time != aw_time) begin
+      fail($sformatf("first CONTROL write taken at %0t %0t, release at %0t", aw_time, w_time, reset_release_time));
+    end
+    take_b(0, resp, b_time);
+    if (post_pause !== 1'b1 || pause_rise_time != aw_time) begin
+      fail($sformatf("post_pause rose at %0t after the first write at %0t", pause_rise_time, aw_time));
+    end
+    expect_read(12'h008, 32'h2, OKAY);
+    expect_write(12'h008, 32'h0, 4'h1, OKAY);
+    expect_read(12'h008, 32'h0, OKAY);
+    check_pause_pins();
+    $display("[%0t] post_pause compared in %0d cycles, %0d changes", $time, pause_checks, pause_changes);
+    if (pause_checks < 100) begin
+      fail("post_pause compared in too few cycles");
+    end
+  endtask
+
+  // Run the POST_PAUSE checks in a process of their own when the main
+  // sequence hands over. Verilator splits one long initial block into
+  // functions and then loses the sync variable of a fork.
+  bit post_pause_go = 1'b0;
+  bit post_pause_done = 1'b0;
+
+  initial begin
+    wait (post_pause_go);
+    check_post_pause();
+    post_pause_done = 1'b1;
+  end
 
   initial begin
     fork
@@ -649,6 +972,7 @@
     if (flush_requests != start_requests) begin
       fail("flush_req raised without FLUSH and wstrb[0]");
     end
+    expect_read(12'h008, 32'h2, OKAY);
 
     // Flush handshake
     $display("[%0t] flush handshake", $time);
@@ -782,6 +1106,9 @@
     end
     expect_read(12'h00C, 32'h0FEE_D1E5, OKAY);
 
+    post_pause_go = 1'b1;
+    wait (post_pause_done);
+
     repeat (4) @(negedge ctl_clk);
     $display("[%0t] %0d errors", $time, errors);
     if (errors == 0) begin
