--- a/tb/tagus_prm_tb.sv
+++ b/tb/tagus_prm_tb.sv
@@ -243,6 +243,7 @@
 
   task automatic finish_run();
     take_check_reports();
+    check_result_totals();
 `ifdef PRM_BENCH_CHECKS
     $display("CHECKS %0d queues, %0d posts against live entries, %0d emptied blocks",
              prm_bench_checks::queues_checked, prm_bench_checks::posts_judged, prm_bench_checks::blocks_emptied);
@@ -529,6 +530,28 @@
   logic held_hit = 1'b0;
   logic [15:0] held_msg_id = '0;
   logic [127:0] held_desc = '0;
+  // Result data outputs: they read 0 from the first edge that samples the
+  // synchronized core reset low until the first result is loaded into the port
+  // register, and a control reset alone leaves them as they are
+  bit res_zero_due = 1'b0;
+  bit res_zero_failed = 1'b0;
+  bit res_prev_in_reset = 1'b0;
+  int res_zero_cycles = 0;
+  int res_zero_releases = 0;
+  bit res_data_seen = 1'b0;
+  bit res_data_core_was_up = 1'b0;
+  logic [154:0] res_data_last = '0;
+  int ctl_reset_edge = -1000;
+  int res_data_ctl_checks = 0;
+  bit res_keep_on = 1'b0;
+  bit res_keep_failed = 1'b0;
+  logic res_keep_valid = 1'b0;
+  logic [154:0] res_keep_value = '0;
+  int res_keep_cycles = 0;
+  int res_keep_ctl_cycles = 0;
+  bit reset_met_held = 1'b0;
+  logic [154:0] reset_met_data = '0;
+  int reset_met_results = 0;
   int takes_last1 = 0;
   int takes_last2 = 0;
   bit check_hdr_ready_high = 1'b0;
@@ -778,6 +801,83 @@
     held_desc = res_desc;
   endtask
 
+  function automatic string result_text(input logic [154:0] data);
+    return $sformatf("hit %b index %h msg %h desc %h", data[154], data[153:144], data[143:128], data[127:0]);
+  endfunction
+
+  task automatic check_result_data();
+    logic [154:0] data;
+    bit first_after;
+    string when;
+    data = {res_hit, res_index, res_msg_id, res_desc};
+    // Read 0 from the edge after the first that samples the reset low until the first result
+    if (core_checks_on && res_zero_due) begin
+      if (core_sync2 && res_valid === 1'b1) begin
+        res_zero_due = 1'b0;
+      end else begin
+        res_zero_cycles++;
+        first_after = core_sync2 && res_prev_in_reset;
+        if (first_after) begin
+          res_zero_releases++;
+        end
+        if (data !== '0 && !res_zero_failed) begin
+          res_zero_failed = 1'b1;
+          if (!core_sync2) begin
+            when = "in the core reset";
+          end else if (first_after) begin
+            when = "in the first cycle after the core reset";
+          end else begin
+            when = "after the core reset, before the first result";
+          end
+          fail($sformatf("result outputs read %s %s, expected 0 (reported once a reset)", result_text(data), when));
+        end
+      end
+    end
+    if (!core_sync2) begin
+      if (!res_prev_in_reset) begin
+        res_zero_failed = 1'b0;
+      end
+      res_zero_due = 1'b1;
+    end
+    res_prev_in_reset = !core_sync2;
+    // Around a control reset, change only with a new result
+    if (ctl_rst_n !== 1'b1 || !ctl_sync2) begin
+      ctl_reset_edge = edge_count;
+    end
+    if (core_checks_on && res_data_seen && core_sync2 && res_data_core_was_up && edge_count - ctl_reset_edge <= 8) begin
+      res_data_ctl_checks++;
+      if (data !== res_data_last && res_valid !== 1'b1) begin
+        fail($sformatf("result outputs changed from %s to %s around a control reset, with no new result",
+                       result_text(res_data_last), result_text(data)));
+      end
+    end
+    res_data_seen = 1'b1;
+    res_data_last = data;
+    res_data_core_was_up = core_sync2;
+    // Hold a value that a test has noted across its control reset
+    if (res_keep_on) begin
+      res_keep_cycles++;
+      if (!ctl_sync2) begin
+        res_keep_ctl_cycles++;
+      end
+      if ((res_valid !== res_keep_valid || data !== res_keep_value) && !res_keep_failed) begin
+        res_keep_failed = 1'b1;
+        fail($sformatf("result outputs read res_valid %b %s across a control reset, noted res_valid %b %s",
+                       res_valid, result_text(data), res_keep_valid, result_text(res_keep_value)));
+      end
+    end
+  endtask
+
+  // Every core reset, the power-up one included, had its first cycle after release checked
+  function automatic void check_result_totals();
+    $display("RESULT CHECKS outputs 0 in %0d cycles over %0d core resets, %0d cycles around control resets",
+             res_zero_cycles, res_zero_releases, res_data_ctl_checks);
+    if (core_checks_on && res_zero_releases != core_resets_seen + 1) begin
+      fail($sformatf("result outputs checked in the first cycle after %0d core resets, expected %0d",
+                     res_zero_releases, core_resets_seen + 1));
+    end
+  endfunction
+
   task automatic check_ctl();
     bit in_reset;
     bit exact;
@@ -942,6 +1042,9 @@
   task automatic track_core_reset();
     // Discard everything accepted up to the edge the reset takes effect
     if (core_sync2 && !core_sync1) begin
+      reset_met_held = res_valid === 1'b1 && res_ready !== 1'b1;
+      reset_met_data = {res_hit, res_index, res_msg_id, res_desc};
+      reset_met_results = expected_q.size();
       model_core_reset();
       core_up = 1'b0;
       flush_state = 0;
@@ -1103,6 +1206,7 @@
     take_check_reports();
     check_core_outputs();
     take_result();
+    check_result_data();
     if (ctl_clk === 1'b1) begin
       last_ctl_rise = $realtime;
       check_ctl();
@@ -2483,6 +2587,7 @@
     post_item_t first_post;
     logic [59:0] key;
     int release_edge;
+    int guard;
     fill_pools();
     careful_fill = 1'b1;
     post_enable = 1'b1;
@@ -2495,19 +2600,43 @@
     res_mode = 1;
     generator_on = 1'b1;
     wait_cycles(300);
-    while (!(post_offer && hdr_offer)) begin
+
+    phase("core_reset: a hit held at the port, res_ready low until every result credit is used");
+    generator_on = 1'b0;
+    drain("before the held hit");
+    res_mode = 2;
+    key = make_key(18'h0BEEF, 18'h7, 24'h9);
+    post_stim.push_back(make_post(key, 1'b0, 1'b0));
+    hdr_stim.push_back(make_header(key, total_posts + 1));
+    generator_on = 1'b1;
+    guard = 0;
+    while (!(outstanding == CREDITS && edge_count - last_hdr_accept_edge > 2 * HEADER_LATENCY
+             && res_valid === 1'b1 && post_offer && hdr_offer)) begin
       @(posedge clk);
+      guard++;
+      if (guard > 4000) begin
+        fail($sformatf("no held result with the credits used up (%0d outstanding)", outstanding));
+        finish_run();
+      end
     end
 
-    phase("core_reset: rst_n low in mid-cycle with both valids high");
+    phase("core_reset: rst_n low in mid-cycle with both valids high and a result held");
     generator_on = 1'b0;
     careful_fill = 1'b0;
-    res_mode = 0;
     #(period_ns * 0.35);
     rst_n = 1'b0;
     post_stim.delete();
     hdr_stim.delete();
     wait_cycles(4);
+    res_mode = 0;
+    if (!reset_met_held || reset_met_results < 2 || reset_met_data[154] !== 1'b1 || $isunknown(reset_met_data)
+        || reset_met_data[153:144] === '0 || reset_met_data[127:0] === '0) begin
+      fail($sformatf("core reset met %s (%s) with %0d results due, expected a held hit with more queued behind it",
+                     reset_met_held ? "a held result" : "no held result", result_text(reset_met_data),
+                     reset_met_results));
+    end
+    $display("core reset met a held result (%s) with %0d results queued behind it", result_text(reset_met_data),
+             reset_met_results - 1);
     key = make_key(18'h1F00F, 18'h2, 24'h3);
     first_post = make_post(key, 1'b0, 1'b0);
     post_stim.push_back(first_post);
@@ -2641,9 +2770,37 @@
     end
   endtask
 
+  // Note the result outputs, pulse the control reset alone, and expect them unchanged
+  task automatic keep_result_across_ctl_reset(input string what);
+    @(negedge clk);
+    res_keep_value = {res_hit, res_index, res_msg_id, res_desc};
+    res_keep_valid = res_valid;
+    res_keep_cycles = 0;
+    res_keep_ctl_cycles = 0;
+    res_keep_failed = 1'b0;
+    res_keep_on = 1'b1;
+    if (res_keep_value === '0) begin
+      fail($sformatf("result outputs read 0 before the control reset %s, so a clear would not show", what));
+    end
+    wait_cycles(4);
+    set_ctl_reset(1'b0, 0.4);
+    master_idle();
+    wait_cycles(12);
+    set_ctl_reset(1'b1, 0.4);
+    wait_cycles(12);
+    @(negedge clk);
+    res_keep_on = 1'b0;
+    if (res_keep_ctl_cycles == 0) begin
+      fail($sformatf("result outputs not checked in the control reset %s", what));
+    end
+    $display("ctl_reset: result outputs %s kept for %0d cycles, %0d in the control reset", what,
+             res_keep_cycles, res_keep_ctl_cycles);
+  endtask
+
   task automatic test_ctl_reset();
     logic [31:0] data;
     logic [1:0] response;
+    logic [59:0] key;
     int guard;
     fill_pools();
     careful_fill = 1'b1;
@@ -2738,6 +2895,28 @@
     check_core_registers("ctl_reset, counters kept");
     expect_reg(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after the second control reset");
 
+    phase("ctl_reset: result outputs kept with a result held");
+    key = make_key(18'h2C0DE, 18'h15, 24'h5EED);
+    res_mode = 2;
+    post_stim.push_back(make_post(key, 1'b0, 1'b0));
+    hdr_stim.push_back(make_header(key, total_posts + 1));
+    guard = 0;
+    while (res_valid !== 1'b1) begin
+      @(posedge clk);
+      guard++;
+      if (guard > 400) begin
+        fail("no result offered to hold across the control reset");
+        finish_run();
+      end
+    end
+    keep_result_across_ctl_reset("with a result held");
+    res_mode = 0;
+    wait_quiet(10, 2000, "held result after the control reset");
+
+    phase("ctl_reset: result outputs kept with none held");
+    keep_result_across_ctl_reset("with no result held");
+    check_core_registers("ctl_reset, result outputs kept");
+
     phase("ctl_reset: both resets together");
     write_reg(ADDR_SCRATCH, 32'h0BAD_BEEF);
     generator_on = 1'b1;
