--- a/rtl/prm_result_stage.sv
+++ b/rtl/prm_result_stage.sv
@@ -79,8 +79,11 @@
     end
   end
 
+  // Clear the data outputs in reset, so that they read 0 until the first result.
   always_ff @(posedge clk) begin
-    if (load_queue) begin
+    if (!rst_n) begin
+      {res_hit, res_index, res_msg_id, res_desc} <= '0;
+    end else if (load_queue) begin
       {res_hit, res_index, res_msg_id, res_desc} <= queue_head;
     end else if (load_incoming) begin
       {res_hit, res_index, res_msg_id, res_desc} <= incoming;
