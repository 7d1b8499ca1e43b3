--- a/tb/tagus_prm_tb.sv
+++ b/tb/tagus_prm_tb.sv
@@ -85,6 +85,14 @@
   localparam int STATE_FULL = 2;
   localparam int MAX_ERRORS = 20;
 
+  // pause phases
+  localparam int PAUSE_REGISTERS = 1;
+  localparam int PAUSE_WORKLOAD = 2;
+  localparam int PAUSE_REFUSED = 4;
+  localparam int PAUSE_FLUSH = 8;
+  localparam int PAUSE_CORE_RESET = 16;
+  localparam int PAUSE_CTL_RESET = 32;
+
   typedef struct {
     logic [59:0]  key;
     logic         src_wild;
@@ -248,6 +256,7 @@
     $display("CHECKS %0d queues, %0d posts against live entries, %0d emptied blocks",
              prm_bench_checks::queues_checked, prm_bench_checks::posts_judged, prm_bench_checks::blocks_emptied);
 `endif
+    report_pause_totals();
     $display("FIGURE cycles %0d", edge_count);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -470,6 +479,7 @@
   int post_idle_percent = 0;
   int hdr_idle_percent = 0;
   int post_lead_limit = 0;
+  int post_lead_offset = 0;
   bit careful_fill = 1'b0;
   bit post_filling_offer = 1'b0;
   bit hdr_pause = 1'b0;
@@ -569,6 +579,25 @@
   int flush_effect_edge = 0;
   int flushes_done = 0;
   int flush_length = 0;
+  int core_up_edge = -1000;
+
+  // CONTROL.POST_PAUSE as the register holds it after the latest edge, and
+  // as post_ready sees it: a change at edge 0 holds post_ready from edge 2
+  bit pause_reg = 1'b0;
+  bit pause_last = 1'b0;
+  bit pause_gate = 1'b0;
+  int pause_set_edge = -1000;
+  int pause_clear_edge = -1000;
+  int pauses_set = 0;
+  int paused_cycles = 0;
+  int paused_post_cycles = 0;
+  int paused_headers = 0;
+  int paused_results = 0;
+  int paused_hits = 0;
+  bit paused_post_held = 1'b0;
+  logic [189:0] paused_post_fields = '0;
+  int ctl_release_edge = -1000;
+  bit ctl_was_reset = 1'b0;
 
   // AXI monitor state
   bit aw_have = 1'b0;
@@ -625,13 +654,23 @@
       case (address)
         ADDR_ID: data = ID_VALUE;
         ADDR_CONFIG: data = config_value();
-        ADDR_CONTROL: data = '0;
+        ADDR_CONTROL: data = {30'd0, pause_reg, 1'b0};
         ADDR_SCRATCH: data = scratch_model;
         default: exact = 1'b0;
       endcase
     end
   endfunction
 
+  function automatic void model_pause(input bit value);
+    if (value && !pause_reg) begin
+      pause_set_edge = edge_count;
+      pauses_set++;
+    end else if (!value && pause_reg) begin
+      pause_clear_edge = edge_count;
+    end
+    pause_reg = value;
+  endfunction
+
   function automatic void apply_write();
     b_flush = 1'b0;
     if (!is_mapped(aw_addr_held) || is_read_only(aw_addr_held)) begin
@@ -644,7 +683,10 @@
             scratch_model[8*i +: 8] = w_data_held[8*i +: 8];
           end
         end
-      end else if (aw_addr_held == ADDR_CONTROL && w_strb_held[0] && w_data_held[0]) begin
+      end else if (aw_addr_held == ADDR_CONTROL && w_strb_held[0]) begin
+        model_pause(w_data_held[1]);
+      end
+      if (aw_addr_held == ADDR_CONTROL && w_strb_held[0] && w_data_held[0]) begin
         b_flush = 1'b1;
         if (flush_state == 0) begin
           flush_state = 1;
@@ -696,6 +738,11 @@
     if (post_ready === 1'b1 && post_full) begin
       fail("post_ready high while the filling block is full and no block is empty");
     end
+    // Hold post_ready low from the second edge after POST_PAUSE is set until the second after it is cleared
+    if (post_ready === 1'b1 && pause_gate) begin
+      fail($sformatf("post_ready high %0d edges after CONTROL.POST_PAUSE was set",
+                     edge_count - pause_set_edge));
+    end
     // End a flush when a ready rises
     if (flush_state == 2 && (hdr_ready === 1'b1 || post_ready === 1'b1)) begin
       flush_length = edge_count - 1 - flush_effect_edge;
@@ -706,14 +753,16 @@
       flush_state = 0;
       flushes_done++;
       core_up = 1'b1;
+      core_up_edge = edge_count;
     end
-    // Mark the core running once both readies rise
+    // Mark the core running once both readies rise, or hdr_ready alone in a pause
     if (!core_up && flush_state == 0 && edge_count - 1 - clear_from >= CLEAR_CYCLES
-        && hdr_ready === 1'b1 && post_ready === 1'b1) begin
+        && hdr_ready === 1'b1 && (post_ready === 1'b1 || pause_gate)) begin
       if (clear_cycles_seen == 0) begin
         clear_cycles_seen = edge_count - 1 - clear_from;
       end
       core_up = 1'b1;
+      core_up_edge = edge_count;
     end
     // Allow two cycles for a credit returned by a taken result to reach hdr_ready
     credit_bound = outstanding + takes_last1 + takes_last2;
@@ -721,9 +770,14 @@
       fail($sformatf("hdr_ready low with only %0d result credits in use", outstanding));
     end
     // Allow one idle cycle after each accepted post
-    if (check_post_ready_high && core_up && flush_state == 0 && !post_full
+    if (check_post_ready_high && core_up && flush_state == 0 && !post_full && !pause_gate
         && edge_count - unstuck_edge > 40 && last_post_accept_edge < edge_count - 1 && post_ready !== 1'b1) begin
-      fail("post_ready low although the filling block has room");
+      if (edge_count - pause_clear_edge <= 3 || edge_count - pause_set_edge <= 3) begin
+        fail($sformatf("post_ready low %0d edges after CONTROL.POST_PAUSE was %s", pause_reg ? edge_count - pause_set_edge
+                       : edge_count - pause_clear_edge, pause_reg ? "set" : "cleared"));
+      end else begin
+        fail("post_ready low although the filling block has room");
+      end
     end
   endtask
 
@@ -766,6 +820,10 @@
       if (record_result_times) begin
         result_times.push_back($realtime);
       end
+      if (pause_gate) begin
+        paused_results++;
+        paused_hits += int'(res_hit === 1'b1);
+      end
       if (expected_q.size() == 0) begin
         fail($sformatf("result without an accepted header: hit %0b index %0d msg %h",
                        res_hit, res_index, res_msg_id));
@@ -884,6 +942,13 @@
     logic [1:0] resp;
     logic [31:0] data;
     in_reset = !ctl_sync2;
+    // Clear POST_PAUSE at every edge that samples the synchronized control reset
+    if (in_reset) begin
+      model_pause(1'b0);
+    end else if (ctl_was_reset) begin
+      ctl_release_edge = edge_count;
+    end
+    ctl_was_reset = in_reset;
     if (ctl_checks_on) begin
       if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
         fail("X or Z on an AXI ready or valid output");
@@ -1029,6 +1094,21 @@
         hdr_accept_edges.push_back(edge_count);
       end
     end
+    // Count what goes on in a pause, and hold a waiting post's fields
+    if (pause_gate && core_sync2) begin
+      paused_cycles++;
+      paused_headers += int'(hdr_valid === 1'b1 && hdr_ready === 1'b1);
+      if (post_valid === 1'b1) begin
+        paused_post_cycles++;
+        if (paused_post_held && {post_key, post_src_wild, post_tag_wild, post_desc} !== paused_post_fields) begin
+          fail("a waiting post changed its fields during a pause");
+        end
+      end
+      paused_post_held = post_valid === 1'b1 && post_ready !== 1'b1;
+      paused_post_fields = {post_key, post_src_wild, post_tag_wild, post_desc};
+    end else begin
+      paused_post_held = 1'b0;
+    end
     // Count refused cycles only while the full state has settled
     if (post_valid === 1'b1 && post_ready !== 1'b1 && core_sync2) begin
       if (post_full && edge_count - full_edge > 20) begin
@@ -1072,7 +1152,7 @@
     if (!post_enable || post_stim.size() == 0) begin
       return 1'b0;
     end
-    if (post_lead_limit > 0 && total_posts - total_headers >= post_lead_limit) begin
+    if (post_lead_limit > 0 && total_posts - total_headers - post_lead_offset >= post_lead_limit) begin
       return 1'b0;
     end
     if (careful_fill) begin
@@ -1203,6 +1283,8 @@
   always @(posedge clk) begin
     edge_count++;
     last_clk_rise = $realtime;
+    pause_gate = pause_last;
+    pause_last = pause_reg;
     take_check_reports();
     check_core_outputs();
     take_result();
@@ -1357,13 +1439,18 @@
       aw_now = axi_awvalid === 1'b1 && axi_awready === 1'b1;
       w_now = axi_wvalid === 1'b1 && axi_wready === 1'b1;
       @(negedge ctl_clk);
+
+      // Change a taken half, so that the slave must use the copy it holds
       if (aw_now) begin
         aw_done = 1'b1;
         axi_awvalid = 1'b0;
+        axi_awaddr = ~address;
       end
       if (w_now) begin
         w_done = 1'b1;
         axi_wvalid = 1'b0;
+        axi_wdata = ~data;
+        axi_wstrb = ~strobe;
       end
       if (order == 1 && aw_done && !w_done && axi_wvalid !== 1'b1) begin
         axi_wvalid = 1'b1;
@@ -1540,6 +1627,7 @@
     post_idle_percent = 0;
     hdr_idle_percent = 0;
     post_lead_limit = 0;
+    post_lead_offset = 0;
     careful_fill = 1'b0;
     check_hdr_ready_high = 1'b0;
     check_post_ready_high = 1'b0;
@@ -2088,6 +2176,7 @@
     check_core_registers("capacity, after the flush");
     record_taken = 1'b0;
     fill_rounds(8);
+    pause_phases(PAUSE_REFUSED);
   endtask
 
   task automatic test_backpressure();
@@ -2191,6 +2280,7 @@
     wait_quiet(30, 60000, "interleaved stalls");
     drain("backpressure end");
     check_core_registers("backpressure");
+    pause_phases(PAUSE_WORKLOAD);
   endtask
 
   task automatic post_plane_pattern();
@@ -2537,6 +2627,7 @@
     phase("flush: a second request during the plane clear");
     check_absorbed_flush();
     check_core_registers("flush, after the absorbed requests");
+    pause_phases(PAUSE_FLUSH);
   endtask
 
   // An absorbed request joins the running flush, so on an idle core that
@@ -2707,6 +2798,7 @@
     stop_traffic();
     drain("core_reset end");
     check_core_registers("core_reset end");
+    pause_phases(PAUSE_CORE_RESET);
   endtask
 
   task automatic master_idle();
@@ -2946,6 +3038,7 @@
     stop_traffic();
     drain("ctl_reset end");
     check_core_registers("ctl_reset end");
+    pause_phases(PAUSE_CTL_RESET);
   endtask
 
   task automatic test_registers();
@@ -3024,6 +3117,9 @@
       fail("a CONTROL write without FLUSH set started a flush");
     end
     expect_reg(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after CONTROL writes");
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a write of FFFFFFFE");
+    axi_write(ADDR_CONTROL, 32'h0, 4'hF, 0, 0, response);
+    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write of 0");
 
     phase("registers: write and read of one register at the same edge");
     tries = 0;
@@ -3112,6 +3208,7 @@
     wait_running(1000, "registers flush");
     check_core_registers("registers, after flush");
     expect_reg(ADDR_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH kept by a flush");
+    pause_phases(PAUSE_REGISTERS);
   endtask
 
   // Segments alternate between balanced, post-heavy and header-heavy traffic,
@@ -3187,6 +3284,640 @@
              total_posts, total_headers, total_hits, blocks_emptied, full_events, flushes_done);
   endtask
 
+  // post pause
+
+  // Keep posts that no header matches and headers that miss coming
+  bit filler_feed_on = 1'b0;
+  always @(posedge clk) begin
+    if (filler_feed_on) begin
+      if (post_stim.size() < 2) begin
+        post_stim.push_back(make_post(make_key(18'h3FFFE, 18'(random_word()), 24'(random_word())), 1'b0, 1'b0));
+      end
+      if (hdr_stim.size() < 2 && chance(15)) begin
+        hdr_stim.push_back(make_header(make_key(18'h3FFFD, 18'(random_word()), 24'(random_word())), 0));
+      end
+    end
+  end
+
+  task automatic write_control(input logic [31:0] data, input logic [3:0] strobe, input int order,
+                               input string what);
+    logic [1:0] response;
+    axi_write(ADDR_CONTROL, data, strobe, order, 0, response);
+    if (response !== RESP_OKAY) begin
+      fail($sformatf("%s: CONTROL write of %h with strobes %b answered %0d", what, data, strobe, response));
+    end
+  endtask
+
+  // Write POST_PAUSE alone, the order choosing the strobes and which write half comes first
+  task automatic write_pause(input bit value, input int order, input string what);
+    logic [3:0] strobes[3] = '{4'hF, 4'h1, 4'h3};
+    write_control({30'd0, value, 1'b0}, strobes[order % 3], order % 3, what);
+  endtask
+
+  int pause_base[4];
+
+  function automatic void report_pause_totals();
+    $display("PAUSE CHECKS %0d pauses set, post_ready held low in %0d cycles, a post waiting in %0d",
+             pauses_set, paused_cycles, paused_post_cycles);
+  endfunction
+
+  function automatic void note_pause_counts();
+    pause_base = '{paused_post_cycles, paused_headers, paused_results, paused_hits};
+  endfunction
+
+  task automatic expect_pause_activity(input string what, input bit hits);
+    $display("%s: post waiting in %0d paused cycles, %0d headers, %0d results, %0d hits", what,
+             paused_post_cycles - pause_base[0], paused_headers - pause_base[1], paused_results - pause_base[2],
+             paused_hits - pause_base[3]);
+    if (paused_post_cycles - pause_base[0] < 10) begin
+      fail($sformatf("%s: post_valid high in only %0d paused cycles", what, paused_post_cycles - pause_base[0]));
+    end
+    if (paused_headers == pause_base[1] || paused_results == pause_base[2]) begin
+      fail($sformatf("%s: headers or results stopped during the pause", what));
+    end
+    if (hits && paused_hits == pause_base[3]) begin
+      fail($sformatf("%s: no hit was taken during the pause", what));
+    end
+  endtask
+
+  // Clear POST_PAUSE with a post waiting, which must be taken at the second edge
+  task automatic end_pause_with_post(input int order, input string what);
+    if (!post_offer || post_valid !== 1'b1) begin
+      fail($sformatf("%s: no post waits when the pause ends", what));
+    end
+    post_accept_edges.delete();
+    hdr_accept_edges.delete();
+    record_accepts = 1'b1;
+    write_pause(1'b0, order, what);
+    wait_cycles(8);
+    record_accepts = 1'b0;
+    if (post_accept_edges.size() == 0) begin
+      fail($sformatf("%s: waiting post not accepted within %0d edges of the end of the pause", what,
+                     edge_count - pause_clear_edge));
+    end else if (post_accept_edges[0] != pause_clear_edge + 2) begin
+      fail($sformatf("%s: waiting post accepted %0d edges after POST_PAUSE was cleared, expected 2", what,
+                     post_accept_edges[0] - pause_clear_edge));
+    end
+  endtask
+
+  // Take back the offered post and header and drop the queued ones
+  task automatic withdraw_all();
+    generator_on = 1'b0;
+    filler_feed_on = 1'b0;
+    post_withdraw = 1'b1;
+    hdr_withdraw = 1'b1;
+    wait_cycles(2);
+    post_stim.delete();
+    hdr_stim.delete();
+    post_withdraw = 1'b0;
+    hdr_withdraw = 1'b0;
+  endtask
+
+  task automatic pause_register_access();
+    logic [1:0] response;
+    logic [11:0] refused[4] = '{12'h009, 12'h00A, 12'h00B, 12'h808};
+    reset_drivers();
+    drain("before the CONTROL accesses");
+
+    phase("pause: CONTROL read-back and strobes");
+    write_control(32'h0000_0002, 4'h1, 0, "POST_PAUSE set with wstrb[0] alone");
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL with POST_PAUSE 1");
+    write_control(32'h0000_0000, 4'hE, 1, "CONTROL with wstrb[0] low");
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a write with wstrb[0] low");
+    write_control(32'hFFFF_FFFC, 4'hF, 2, "CONTROL reserved bits");
+    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL with POST_PAUSE 0 and reserved bits written");
+    write_control(32'hFFFF_FFFE, 4'hE, 0, "CONTROL with wstrb[0] low");
+    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write with wstrb[0] low");
+    write_control(32'hFFFF_FFFE, 4'hF, 1, "CONTROL reserved bits");
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL with POST_PAUSE 1 and reserved bits written");
+    foreach (refused[r]) begin
+      axi_write(refused[r], 32'h0, 4'hF, r % 3, 0, response);
+      if (response !== RESP_SLVERR) begin
+        fail($sformatf("CONTROL write at %03h answered %0d, expected SLVERR", refused[r], response));
+      end
+    end
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after refused writes");
+    write_control(32'h0000_0003, 4'hF, 0, "FLUSH and POST_PAUSE");
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after FLUSH and POST_PAUSE");
+    wait_running(2000, "flush with POST_PAUSE");
+    write_control(32'h0000_0001, 4'hF, 0, "FLUSH alone");
+    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after FLUSH alone");
+    wait_running(2000, "flush without POST_PAUSE");
+
+    phase("pause: wstrb[0] low leaves the pause as it is at post_ready");
+    post_enable = 1'b1;
+    hdr_enable = 1'b1;
+    post_gap = 2;
+    check_post_ready_high = 1'b1;
+    filler_feed_on = 1'b1;
+    wait_cycles(20);
+    write_control(32'h0000_0002, 4'hE, 0, "POST_PAUSE with wstrb[0] low");
+    wait_cycles(30);
+    write_pause(1'b1, 0, "pause for the strobe test");
+    wait_cycles(20);
+    write_control(32'h0000_0000, 4'hE, 2, "POST_PAUSE clear with wstrb[0] low");
+    wait_cycles(30);
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a clear with wstrb[0] low");
+    end_pause_with_post(1, "pause after a write with wstrb[0] low");
+    withdraw_all();
+    reset_drivers();
+    drain("after the CONTROL accesses");
+    check_core_registers("pause, CONTROL accesses");
+  endtask
+
+  // Posts every third or fourth cycle against headers that miss, so that
+  // nothing but the pause holds post_ready low
+  task automatic pause_edges();
+    int first_edge_posts;
+    reset_drivers();
+    drain("before the pause edges");
+    phase("pause: post_ready at the edges of a pause");
+    post_enable = 1'b1;
+    hdr_enable = 1'b1;
+    check_post_ready_high = 1'b1;
+    check_hdr_ready_high = 1'b1;
+    res_mode = 1;
+    res_stall_percent = 30;
+    filler_feed_on = 1'b1;
+    first_edge_posts = 0;
+    for (int i = 0; i < 6; i++) begin
+      post_gap = 2 + i % 2;
+      wait_cycles(24 + 3 * i);
+      note_pause_counts();
+      post_accept_edges.delete();
+      hdr_accept_edges.delete();
+      record_accepts = 1'b1;
+      write_pause(1'b1, i, "pause edges");
+      wait_cycles(40);
+      record_accepts = 1'b0;
+      foreach (post_accept_edges[k]) begin
+        if (post_accept_edges[k] > pause_set_edge + 1) begin
+          fail($sformatf("post accepted %0d edges after POST_PAUSE was set", post_accept_edges[k] - pause_set_edge));
+        end
+        first_edge_posts += int'(post_accept_edges[k] == pause_set_edge + 1);
+      end
+      expect_pause_activity($sformatf("pause edges %0d", i), 1'b0);
+      end_pause_with_post(i + 1, "pause edges");
+    end
+    $display("pause edges: %0d of 6 pauses took a post at the edge after the write", first_edge_posts);
+    if (first_edge_posts == 0) begin
+      fail("no post accepted at the first edge after a POST_PAUSE write");
+    end
+    withdraw_all();
+    reset_drivers();
+    drain("after the pause edges");
+    request_flush();
+    wait_running(2000, "flush after the pause edges");
+    check_core_registers("pause edges");
+  endtask
+
+  task automatic pause_workload();
+    int count;
+    int base;
+    int results_base;
+    int hits_base;
+    logic [59:0] key;
+    logic [59:0] header_key;
+    bit src_wild;
+    bit tag_wild;
+    reset_drivers();
+    drain("before the workload pauses");
+    phase("pause: pauses in posted-and-matched traffic");
+    count = 600;
+    base = total_posts;
+    results_base = total_results;
+    hits_base = total_hits;
+    for (int i = 0; i < count; i++) begin
+      key = random_key60();
+      header_key = key;
+      src_wild = chance(12);
+      tag_wild = chance(6);
+      if (src_wild) begin
+        header_key[35:18] = 18'(random_word());
+      end
+      if (tag_wild) begin
+        header_key[59:36] = 24'(random_word());
+      end
+      post_stim.push_back(make_post(key, src_wild, tag_wild));
+      hdr_stim.push_back(make_header(header_key, base + i + 1));
+    end
+    post_lead_limit = 16;
+    post_lead_offset = total_posts - total_headers;
+    check_hdr_ready_high = 1'b1;
+    post_enable = 1'b1;
+    hdr_enable = 1'b1;
+    for (int p = 0; p < 3; p++) begin
+      wait_results(results_base + 120 * (p + 1), 4000, "workload before a pause");
+
+      // Let the posts run ahead, so that their headers hit during the pause
+      hdr_enable = 1'b0;
+      wait_cycles(40);
+      note_pause_counts();
+      write_pause(1'b1, p, "workload pause");
+      hdr_enable = 1'b1;
+      wait_cycles(80);
+      expect_pause_activity($sformatf("workload pause %0d", p), 1'b1);
+      end_pause_with_post(p + 1, "workload pause");
+    end
+    wait_results(results_base + count, count * 20, "workload pauses");
+    reset_drivers();
+    drain("after the workload pauses");
+    if (total_hits - hits_base != count) begin
+      fail($sformatf("%0d of %0d headers hit across the workload pauses", total_hits - hits_base, count));
+    end
+    check_core_registers("workload pauses");
+  endtask
+
+  // Block 0 keeps one pinned receive, so the matcher stays full until it is matched
+  task automatic pause_refused();
+    logic [59:0] pinned;
+    post_item_t waiting;
+    int refused_before;
+    reset_drivers();
+    drain("before the full pause");
+    phase("pause: POST_REFUSED while paused and full");
+    set_core_reset(1'b0, 0.5);
+    wait_cycles(6);
+    set_core_reset(1'b1, 0.5);
+    wait_running(400, "core reset before the full pause");
+    careful_fill = 1'b1;
+    post_enable = 1'b1;
+    hdr_enable = 1'b1;
+    pinned = make_key(18'h2E000, 18'h1, 24'h1);
+    post_stim.push_back(make_post(pinned, 1'b0, 1'b0));
+    for (int i = 1; i < BLOCKS * entries; i++) begin
+      post_stim.push_back(make_post(make_key(18'h2E001, 18'(i), 24'h2), 1'b0, 1'b0));
+    end
+    wait_quiet(30, 40 * entries, "full pause, posts");
+    for (int i = 1; i < entries; i++) begin
+      hdr_stim.push_back(make_header(make_key(18'h2E001, 18'(i), 24'h2), 0));
+    end
+    wait_quiet(30, 40 * entries, "full pause, block 0 headers");
+    if (!post_full) begin
+      fail("matcher not full with block 0 holding its pinned receive");
+    end
+    write_pause(1'b1, 0, "pause while full");
+    careful_fill = 1'b0;
+    refused_before = int'(refused_counted);
+    waiting = make_post(make_key(18'h2E002, 18'h3, 24'h3), 1'b0, 1'b0);
+    post_stim.push_back(waiting);
+    wait_cycles(100);
+    withdraw_all();
+    $display("pause while full: %0d refused cycles", int'(refused_counted) - refused_before);
+    if (int'(refused_counted) - refused_before < 90) begin
+      fail($sformatf("only %0d refused cycles counted in a pause while full", int'(refused_counted) - refused_before));
+    end
+    if (refused_uncertain) begin
+      fail("POST_REFUSED not predictable in the pause while full");
+    end
+    check_core_registers("pause while full");
+
+    phase("pause: POST_REFUSED while paused with room");
+    hdr_stim.push_back(make_header(pinned, 0));
+    wait_quiet(60, 4000, "full pause, pinned header");
+    if (post_full) begin
+      fail("matcher still full after its pinned receive was matched");
+    end
+    check_core_registers("pause, block 0 reopened");
+    refused_before = int'(refused_counted);
+    note_pause_counts();
+    post_stim.push_back(waiting);
+    wait_cycles(100);
+    if (paused_post_cycles - pause_base[0] < 90) begin
+      fail("post not waiting in the pause with room");
+    end
+    expect_reg(ADDR_POST_REFUSED, 32'(refused_before), 32'hFFFF_FFFF, "POST_REFUSED after a pause with room");
+    if (int'(refused_counted) != refused_before || refused_uncertain) begin
+      fail("model counted refused cycles in a pause with room");
+    end
+    end_pause_with_post(1, "pause with room");
+    reset_drivers();
+    drain("after the full pause");
+    check_core_registers("pause, after the full pause");
+    request_flush();
+    wait_running(2000, "flush after the full pause");
+  endtask
+
+  task automatic pause_flush();
+    logic [59:0] key;
+    post_item_t waiting;
+    int flushes_before;
+    reset_drivers();
+    drain("before the flush pauses");
+    fill_pools();
+    careful_fill = 1'b1;
+    post_enable = 1'b1;
+    hdr_enable = 1'b1;
+
+    phase("pause: set during a flush");
+    check_hdr_ready_high = 1'b1;
+    res_mode = 1;
+    generator_on = 1'b1;
+    wait_cycles(200);
+    flushes_before = flushes_done;
+    request_flush();
+    withdraw_all();
+    key = make_key(18'h2F000, 18'h1, 24'h1);
+    waiting = make_post(key, 1'b0, 1'b0);
+    post_stim.push_back(waiting);
+    wait_cycles(4);
+    write_pause(1'b1, 1, "pause set during a flush");
+    if (flushes_done != flushes_before) begin
+      fail("flush ended before POST_PAUSE was written");
+    end
+    res_mode = 0;
+    wait_running(2000, "flush with a pause set in it");
+    if (core_up_edge < pause_set_edge + 2) begin
+      fail("flush ended before the pause set during it took effect");
+    end
+    wait_results(total_results + expected_q.size(), 400, "results queued before the flush");
+    record_taken = 1'b1;
+    taken_q.delete();
+    hdr_stim.push_back(make_header(key, 0));
+    wait_cycles(40);
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a flush with the pause set in it");
+    expect_reg(ADDR_STATUS, 32'h1, 32'h7, "STATUS after a flush with the pause set in it");
+    end_pause_with_post(0, "pause set during a flush");
+    hdr_stim.push_back(make_header(key, 0));
+    wait_quiet(20, 4000, "after the pause set during a flush");
+    record_taken = 1'b0;
+    expect_taken(1'b0, '0, "header before the paused post");
+    expect_taken(1'b1, waiting.desc, "header after the paused post");
+
+    phase("pause: set before a flush and cleared during it");
+    key = make_key(18'h2F000, 18'h2, 24'h2);
+    waiting = make_post(key, 1'b0, 1'b0);
+    write_pause(1'b1, 2, "pause before a flush");
+    post_stim.push_back(waiting);
+    wait_cycles(10);
+    flushes_before = flushes_done;
+    write_control(32'h0000_0003, 4'h1, 0, "flush that keeps the pause");
+    hdr_stim.push_back(make_header(key, 0));
+    wait_cycles(4);
+    post_accept_edges.delete();
+    hdr_accept_edges.delete();
+    record_accepts = 1'b1;
+    write_pause(1'b0, 0, "pause cleared during a flush");
+    if (flushes_done != flushes_before) begin
+      fail("flush ended before POST_PAUSE was cleared");
+    end
+    wait_running(2000, "flush with a pause cleared in it");
+    wait_cycles(8);
+    record_accepts = 1'b0;
+    if (core_up_edge < pause_clear_edge + 2) begin
+      fail("flush ended before the pause cleared during it took effect");
+    end
+    if (post_accept_edges.size() != 1 || hdr_accept_edges.size() != 1 || post_accept_edges[0] != core_up_edge
+        || hdr_accept_edges[0] != core_up_edge) begin
+      fail($sformatf("pause cleared during a flush: %0d posts and %0d headers accepted, first at edges %0d and %0d, expected one each at the end of the flush (%0d)",
+                     post_accept_edges.size(), hdr_accept_edges.size(),
+                     post_accept_edges.size() > 0 ? post_accept_edges[0] : -1,
+                     hdr_accept_edges.size() > 0 ? hdr_accept_edges[0] : -1, core_up_edge));
+    end
+    wait_quiet(20, 4000, "after the pause cleared during a flush");
+
+    phase("pause: FLUSH and POST_PAUSE in one write");
+    key = make_key(18'h2F000, 18'h3, 24'h3);
+    waiting = make_post(key, 1'b0, 1'b0);
+    flushes_before = flushes_done;
+    write_control(32'h0000_0003, 4'hF, 2, "FLUSH and POST_PAUSE together");
+    if (pause_set_edge != write_effect_edge || flush_effect_edge != write_effect_edge) begin
+      fail("FLUSH and POST_PAUSE not taken at one edge by the model");
+    end
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL in a flush with the pause");
+    expect_reg(ADDR_STATUS, 32'h4, 32'h5, "STATUS in a flush with the pause");
+    if (flushes_done != flushes_before) begin
+      fail("flush ended before CONTROL was read");
+    end
+    post_stim.push_back(waiting);
+    hdr_stim.push_back(make_header(key, 0));
+    post_accept_edges.delete();
+    hdr_accept_edges.delete();
+    record_accepts = 1'b1;
+    wait_running(2000, "flush with the pause in its write");
+    wait_cycles(40);
+    record_accepts = 1'b0;
+    if (post_accept_edges.size() != 0 || hdr_accept_edges.size() != 1 || hdr_accept_edges[0] != core_up_edge) begin
+      fail($sformatf("after a flush with the pause: %0d posts and %0d headers accepted, expected only the header at the end of the flush",
+                     post_accept_edges.size(), hdr_accept_edges.size()));
+    end
+    end_pause_with_post(2, "FLUSH and POST_PAUSE together");
+    reset_drivers();
+    drain("after the flush pauses");
+    check_core_registers("pause, flushes");
+  endtask
+
+  // Present a post and a header through a core reset pulse, and change the
+  // pause during the plane clear after it when set_during is 0 or 1
+  task automatic core_reset_with_waiting(input logic [59:0] key, input int set_during, input string what);
+    @(posedge clk);
+    #(period_ns * 0.35);
+    rst_n = 1'b0;
+    wait_cycles(4);
+    post_stim.push_back(make_post(key, 1'b0, 1'b0));
+    hdr_stim.push_back(make_header(key, 0));
+    wait_cycles(6);
+    expect_reg(ADDR_CONTROL, {30'd0, pause_reg, 1'b0}, 32'hFFFF_FFFF, {what, ": CONTROL in the core reset"});
+    set_core_reset(1'b1, 0.6);
+    post_accept_edges.delete();
+    hdr_accept_edges.delete();
+    record_accepts = 1'b1;
+    if (set_during >= 0) begin
+      wait_cycles(6);
+      write_pause(set_during[0], set_during + 1, what);
+      if (core_up) begin
+        fail($sformatf("%s: plane clear ended before POST_PAUSE was written", what));
+      end
+    end
+    wait_running(400, what);
+    wait_cycles(40);
+    record_accepts = 1'b0;
+    if (set_during >= 0 && core_up_edge < (set_during ? pause_set_edge : pause_clear_edge) + 2) begin
+      fail($sformatf("%s: plane clear ended before the pause write took effect", what));
+    end
+    if (pause_reg) begin
+      if (hdr_accept_edges.size() != 1 || hdr_accept_edges[0] != core_up_edge) begin
+        fail($sformatf("%s: header not accepted as hdr_ready rose after the core reset", what));
+      end
+      if (post_accept_edges.size() != 0) begin
+        fail($sformatf("%s: post accepted after the core reset while POST_PAUSE is 1", what));
+      end
+    end else if (post_accept_edges.size() != 1 || hdr_accept_edges.size() != 1
+                 || post_accept_edges[0] != hdr_accept_edges[0]) begin
+      fail($sformatf("%s: %0d posts and %0d headers accepted after the plane clear, first at edges %0d and %0d, expected one each at the edge the readies rose",
+                     what, post_accept_edges.size(), hdr_accept_edges.size(),
+                     post_accept_edges.size() > 0 ? post_accept_edges[0] : -1,
+                     hdr_accept_edges.size() > 0 ? hdr_accept_edges[0] : -1));
+    end
+  endtask
+
+  task automatic pause_core_reset();
+    reset_drivers();
+    drain("before the core reset pauses");
+    fill_pools();
+    careful_fill = 1'b1;
+    post_enable = 1'b1;
+    hdr_enable = 1'b1;
+
+    phase("pause: core reset alone while paused");
+    res_mode = 1;
+    generator_on = 1'b1;
+    wait_cycles(150);
+    note_pause_counts();
+    write_pause(1'b1, 0, "pause before a core reset");
+    wait_cycles(60);
+    expect_pause_activity("pause before a core reset", 1'b0);
+    withdraw_all();
+    res_mode = 0;
+    core_reset_with_waiting(make_key(18'h30000, 18'h1, 24'h1), -1, "core reset while paused");
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a core reset while paused");
+    end_pause_with_post(1, "pause across a core reset");
+
+    phase("pause: set during the plane clear");
+    wait_quiet(20, 4000, "before the pause in the plane clear");
+    core_reset_with_waiting(make_key(18'h30000, 18'h2, 24'h2), 1, "pause set during the plane clear");
+    end_pause_with_post(2, "pause set during the plane clear");
+
+    phase("pause: cleared during the plane clear");
+    wait_quiet(20, 4000, "before the pause cleared in the plane clear");
+    write_pause(1'b1, 1, "pause before a core reset");
+    core_reset_with_waiting(make_key(18'h30000, 18'h3, 24'h3), 0, "pause cleared during the plane clear");
+    reset_drivers();
+    drain("after the core reset pauses");
+    check_core_registers("pause, core resets");
+  endtask
+
+  task automatic pause_ctl_reset();
+    logic [1:0] response;
+    logic [31:0] data;
+    int third_edge;
+    reset_drivers();
+    drain("before the control reset pauses");
+    fill_pools();
+    careful_fill = 1'b1;
+    post_enable = 1'b1;
+    hdr_enable = 1'b1;
+
+    phase("pause: control reset alone while paused");
+    generator_on = 1'b1;
+    wait_cycles(100);
+    note_pause_counts();
+    write_pause(1'b1, 1, "pause before a control reset");
+    wait_cycles(40);
+    if (!post_offer) begin
+      post_stim.push_front(make_post(make_key(18'h31000, 18'h1, 24'h1), 1'b0, 1'b0));
+      wait_cycles(4);
+    end
+    post_accept_edges.delete();
+    hdr_accept_edges.delete();
+    record_accepts = 1'b1;
+    @(posedge clk);
+    #(period_ns * 0.45);
+    ctl_rst_n = 1'b0;
+    fork
+      master_idle();
+      begin
+        repeat (3) @(posedge ctl_clk);
+        #(period_ns * 0.1);
+        third_edge = edge_count;
+      end
+    join
+    wait_cycles(10);
+    record_accepts = 1'b0;
+    expect_pause_activity("pause before a control reset", 1'b0);
+    if (pause_reg || pause_clear_edge != third_edge) begin
+      fail("model did not clear POST_PAUSE at the third ctl_clk edge of the control reset");
+    end
+    if (post_accept_edges.size() == 0 || post_accept_edges[0] != third_edge + 2) begin
+      fail($sformatf("waiting post accepted %0d edges after the control reset cleared POST_PAUSE, expected 2",
+                     post_accept_edges.size() == 0 ? -1 : post_accept_edges[0] - third_edge));
+    end
+    set_ctl_reset(1'b1, 0.4);
+    wait_cycles(8);
+    expect_reg(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a control reset while paused");
+
+    phase("pause: POST_PAUSE written in the first cycle after the control reset");
+    withdraw_all();
+    drain("before the first-cycle write");
+    res_mode = 0;
+    careful_fill = 1'b0;
+    post_gap = 2;
+    check_post_ready_high = 1'b1;
+    filler_feed_on = 1'b1;
+    wait_cycles(20);
+    set_ctl_reset(1'b0, 0.3);
+    master_idle();
+    wait_cycles(12);
+    @(negedge ctl_clk);
+    axi_awvalid = 1'b1;
+    axi_awaddr = ADDR_CONTROL;
+    axi_wvalid = 1'b1;
+    axi_wdata = 32'h0000_0002;
+    axi_wstrb = 4'hF;
+    axi_bready = 1'b1;
+    @(posedge clk);
+    #(period_ns * 0.6);
+    ctl_rst_n = 1'b1;
+    axi_parallel(1'b1, 1'b0, response, data);
+    if (response !== RESP_OKAY) begin
+      fail("POST_PAUSE write in the first cycle after the control reset not OKAY");
+    end
+    if (write_effect_edge != ctl_release_edge) begin
+      fail($sformatf("POST_PAUSE write taken %0d edges after the control reset ended, not at the end of its first cycle",
+                     write_effect_edge - ctl_release_edge));
+    end
+    if (!pause_reg || pause_set_edge != write_effect_edge) begin
+      fail("model did not set POST_PAUSE with the first write after the control reset");
+    end
+    wait_cycles(30);
+    expect_reg(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after the first write after a control reset");
+    end_pause_with_post(0, "pause written in the first cycle after a control reset");
+    withdraw_all();
+    reset_drivers();
+    drain("after the control reset pauses");
+    check_core_registers("pause, control resets");
+  endtask
+
+  // Run the pause phases in a process of their own, each phase once. A task
+  // is inlined at every call in Verilator, and the C++ of one test process
+  // that held every phase twice took far longer to compile.
+  int pause_request = 0;
+
+  task automatic pause_phases(input int phases);
+    pause_request = phases;
+    wait (pause_request == 0);
+  endtask
+
+  initial begin
+    forever begin
+      wait (pause_request != 0);
+      if (pause_request & PAUSE_REGISTERS) begin
+        pause_register_access();
+        pause_edges();
+      end
+      if (pause_request & PAUSE_WORKLOAD) begin
+        pause_workload();
+      end
+      if (pause_request & PAUSE_REFUSED) begin
+        pause_refused();
+      end
+      if (pause_request & PAUSE_FLUSH) begin
+        pause_flush();
+      end
+      if (pause_request & PAUSE_CORE_RESET) begin
+        pause_core_reset();
+      end
+      if (pause_request & PAUSE_CTL_RESET) begin
+        pause_ctl_reset();
+      end
+      pause_request = 0;
+    end
+  end
+
+  task automatic test_pause();
+    pause_phases(PAUSE_REGISTERS | PAUSE_WORKLOAD | PAUSE_REFUSED | PAUSE_FLUSH | PAUSE_CORE_RESET | PAUSE_CTL_RESET);
+  endtask
+
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
       period_ns = 1.2;
@@ -3221,6 +3952,7 @@
       "ctl_reset": test_ctl_reset();
       "registers": test_registers();
       "random": test_random();
+      "pause": test_pause();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     reset_drivers();
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -26,6 +26,7 @@
   "+test=registers"
   "+test=random +seed=1"
   "+test=random +seed=2"
+  "+test=pause"
 )
 
 # runs repeated on the build with 192 entries a block
