--- a/rtl/mlse_top.v
+++ b/rtl/mlse_top.v
@@ -188,6 +188,11 @@
   end
 
   // OVERRUN FLAG
+  // A configuration beat with bit 67 high clears the flag from the input
+  // register. The valid term keeps a stale bit 67 behind the data clock gate
+  // from clearing, and a drop pulse in the clear's cycle wins.
+  wire overrun_clear = input_valid_q & input_type_q & input_data_q[67];
+
   always @(posedge clk) begin
     if (!output_reset_n) begin
       overrun_q <= 1'b0;
@@ -195,6 +200,9 @@
     else if (|overrun) begin
       overrun_q <= 1'b1;
     end
+    else if (overrun_clear) begin
+      overrun_q <= 1'b0;
+    end
   end
 
   assign out_valid = output_valid_q;
