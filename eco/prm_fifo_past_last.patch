--- a/rtl/prm_fifo.sv
+++ b/rtl/prm_fifo.sv
@@ -62,7 +62,29 @@
     assign slots[slot] = slot_data;
   end
 
-  assign head = slots[read_pointer];
+  // A depth short of a power of two leaves pointer values past LAST, which
+  // the pointer never takes, as it wraps at LAST. The read there is the OR of
+  // the slots whose index differs from the pointer in one bit: the value that
+  // the release 1.1 netlist gives, so that the RTL holds no x and the routed
+  // layout needs no change for it.
+  if (DEPTH < 2 ** POINTER_BITS) begin : g_past_last
+    logic [WIDTH-1:0] past_last;
+    logic [POINTER_BITS-1:0] distance;
+
+    always_comb begin
+      past_last = '0;
+      for (int slot = 0; slot < DEPTH; slot++) begin
+        distance = POINTER_BITS'(slot) ^ read_pointer;
+        if (distance != '0 && (distance & (distance - 1'b1)) == '0) begin
+          past_last = past_last | slots[slot];
+        end
+      end
+    end
+
+    assign head = read_pointer > LAST ? past_last : slots[read_pointer];
+  end else begin : g_in_range
+    assign head = slots[read_pointer];
+  end
   assign empty = count == '0;
 
 endmodule
