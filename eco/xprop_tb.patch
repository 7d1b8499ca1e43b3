--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -163,6 +163,46 @@
     end
   end
 
+  // Result data outputs (release 1.2): known from the check on, and 0 from
+  // the edge after the first one that samples the synchronized core reset low
+  // until the first result. The model of the synchronizer reads rst_n at each
+  // edge after the checks of that edge, as the design's flops do.
+  logic core_sync1 = 1'bx;
+  logic core_sync2 = 1'bx;
+  bit zero_due = 1'b0;
+  bit core_in_reset = 1'b0;
+  int data_samples = 0;
+  int zero_samples = 0;
+  int zero_windows = 0;
+
+  always @(posedge clk) begin
+    if (core_open) begin
+      data_samples++;
+      if ($isunknown({res_hit, res_index, res_msg_id, res_desc})) begin
+        flag("result data", $sformatf("%h", {res_hit, res_index, res_msg_id, res_desc}));
+      end
+      if (zero_due && core_sync2 === 1'b1 && res_valid === 1'b1) begin
+        zero_due = 1'b0;
+      end
+      if (zero_due) begin
+        zero_samples++;
+        if ({res_hit, res_index, res_msg_id, res_desc} !== '0) begin
+          flag("result data before the first result after reset",
+               $sformatf("%h, not 0", {res_hit, res_index, res_msg_id, res_desc}));
+        end
+      end
+    end
+    if (core_sync2 === 1'b0) begin
+      if (!core_in_reset) zero_windows++;
+      core_in_reset = 1'b1;
+      zero_due = 1'b1;
+    end else begin
+      core_in_reset = 1'b0;
+    end
+    core_sync2 = core_sync1;
+    core_sync1 = rst_n;
+  end
+
   // Wait for both readies
   task automatic wait_ready();
     int cycles = 0;
@@ -295,9 +335,15 @@
     repeat (20) @(negedge clk);
 
     $display("xprop_tb: %0d clk samples, %0d ctl_clk samples, %0d unknown", core_samples, ctl_samples, unknowns);
+    $display("xprop_tb: result data checked in %0d samples, for 0 in %0d of them over %0d core resets",
+             data_samples, zero_samples, zero_windows);
     if (core_samples == 0 || ctl_samples == 0) $error("xprop_tb: no samples taken");
-    if (unknowns == 0 && core_samples > 0 && ctl_samples > 0) $display("XPROP PASS");
-    else $display("XPROP FAIL");
+    if (zero_windows < 2 || zero_samples == 0) $error("xprop_tb: result data not checked after both core resets");
+    if (unknowns == 0 && core_samples > 0 && ctl_samples > 0 && zero_windows >= 2 && zero_samples > 0) begin
+      $display("XPROP PASS");
+    end else begin
+      $display("XPROP FAIL");
+    end
     $finish;
   end
 
