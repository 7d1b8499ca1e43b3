--- a/rtl/prm_ingress.sv
+++ b/rtl/prm_ingress.sv
@@ -24,6 +24,7 @@
   input  logic [1:0]            reserve_block,
   input  logic [ENTRY_BITS-1:0] reserve_entry,
   input  logic                  post_room,
+  input  logic                  post_pause,
   output logic                  header_accepted,
   output logic                  post_accepted,
 
@@ -166,14 +167,14 @@
   assign pop_header = next_pop && !next_post;
   assign pop_post = next_pop && next_post;
 
-  // refuse posts when the queue fills
+  // refuse posts when the queue fills or posts are paused
   assign post_count_next = post_count + POST_COUNT_BITS'(post_accepted) - POST_COUNT_BITS'(pop_post);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       post_ready_q <= 1'b0;
     end else begin
-      post_ready_q <= intake_open & post_room & (post_count_next < POST_COUNT_BITS'(POST_DEPTH));
+      post_ready_q <= intake_open & post_room & !post_pause & (post_count_next < POST_COUNT_BITS'(POST_DEPTH));
     end
   end
 
--- a/rtl/prm_regfile.sv
+++ b/rtl/prm_regfile.sv
@@ -28,6 +28,7 @@
 
   output logic        flush_req,
   input  logic        flush_ack,
+  output logic        post_pause,
 
   input  logic        core_running,
   input  logic        core_clearing,
@@ -82,6 +83,7 @@
   logic [1:0]  rresp_q;
   logic        flush_req_q;
   logic [31:0] scratch_q;
+  logic        post_pause_q;
 
   // Drive outputs
   assign axi_awready = awready_q & ctl_rst_n_sync;
@@ -93,6 +95,7 @@
   assign axi_rdata = rdata_q;
   assign axi_rresp = rresp_q;
   assign flush_req = flush_req_q & ctl_rst_n_sync;
+  assign post_pause = post_pause_q;
 
   // Detect handshakes
   logic aw_fire;
@@ -123,12 +126,14 @@
   logic       write_control;
   logic       write_scratch;
   logic       write_flush;
+  logic       write_pause;
   logic [1:0] write_resp;
 
   assign write_aligned = write_addr[1:0] == 2'b00;
   assign write_control = write_aligned & (write_addr[11:2] == CONTROL_WORD);
   assign write_scratch = write_aligned & (write_addr[11:2] == SCRATCH_WORD);
   assign write_flush = write_control & write_strb[0] & write_data[0];
+  assign write_pause = write_go & write_control & write_strb[0];
   assign write_resp = (write_control | write_scratch) ? RESP_OKAY : RESP_SLVERR;
 
   // Run write channels
@@ -198,6 +203,15 @@
     end
   end
 
+  // Write the post pause
+  always_ff @(posedge ctl_clk) begin
+    if (!ctl_rst_n_sync) begin
+      post_pause_q <= 1'b0;
+    end else if (write_pause) begin
+      post_pause_q <= write_data[1];
+    end
+  end
+
   // Assemble status words
   logic [31:0] status_value;
   logic [31:0] block_value [4];
@@ -222,7 +236,7 @@
       case (axi_araddr[11:2])
         ID_WORD: read_data = ID_VALUE;
         CONFIG_WORD: read_data = CONFIG_VALUE;
-        CONTROL_WORD: read_data = '0;
+        CONTROL_WORD: read_data = {30'b0, post_pause_q, 1'b0};
         SCRATCH_WORD: read_data = scratch_q;
         STATUS_WORD: read_data = status_value;
         BLOCK0_WORD, BLOCK1_WORD, BLOCK2_WORD, BLOCK3_WORD: read_data = block_value[axi_araddr[3:2]];
--- a/rtl/tagus_prm.sv
+++ b/rtl/tagus_prm.sv
@@ -60,6 +60,7 @@
   logic                                core_running;
   logic                                core_clearing;
   logic                                core_flushing;
+  logic                                post_pause;
 
   logic                                intake_open;
   logic                                credit_return;
@@ -161,6 +162,7 @@
     .reserve_block  (reserve_block),
     .reserve_entry  (reserve_entry),
     .post_room      (post_room),
+    .post_pause     (post_pause),
     .header_accepted(header_accepted),
     .post_accepted  (post_accepted),
     .next_valid     (next_valid),
@@ -419,6 +421,7 @@
     .axi_rresp         (axi_rresp),
     .flush_req         (flush_req),
     .flush_ack         (flush_ack),
+    .post_pause        (post_pause),
     .core_running      (core_running),
     .core_clearing     (core_clearing),
     .core_flushing     (core_flushing),
