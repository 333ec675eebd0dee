--- a/rtl/mlse_tile.v
+++ b/rtl/mlse_tile.v
@@ -87,6 +87,7 @@
   wire       backward_step;
   wire       backward_first;
   wire       llr_enable;
+  wire       llr_load;
   wire       reversal_write;
   wire [5:0] reversal_slot;
   wire       insert;
@@ -124,6 +125,7 @@
     .backward_step       (backward_step),
     .backward_first      (backward_first),
     .llr_enable          (llr_enable),
+    .llr_load            (llr_load),
     .reversal_write      (reversal_write),
     .reversal_slot       (reversal_slot),
     .insert              (insert),
@@ -266,12 +268,27 @@
     .llr     (llr)
   );
 
+  wire [11:0] scaled_llr;
+
+  llr_scale u_llr_scale (
+    .clk           (clk),
+    .reset_n       (reset_q),
+    .config_write  (config_write),
+    .config_scale  (sample_out_data[66:64]),
+    .capture       (segment_first),
+    .load_forward  (load_forward_h0),
+    .load_backward (load_backward_h0),
+    .load_llr      (llr_load),
+    .llr_in        (llr),
+    .llr_out       (scaled_llr)
+  );
+
   reversal_buffer u_reversal_buffer (
     .clk          (clk),
     .scan_en      (scan_en),
     .write_enable (reversal_write),
     .write_slot   (reversal_slot),
-    .write_data   (llr),
+    .write_data   (scaled_llr),
     .read_beat    (insert_beat),
     .read_data    (llr_beat)
   );
--- a/rtl/tile_sequencer.v
+++ b/rtl/tile_sequencer.v
@@ -33,6 +33,7 @@
   output wire       backward_step,
   output wire       backward_first,
   output wire       llr_enable,
+  output wire       llr_load,
   output wire       reversal_write,
   output wire [5:0] reversal_slot,
   // insertion
@@ -270,6 +271,7 @@
   assign backward_step = back_metric_valid_q & (back_metric_t_q >= 6'd9);
   assign backward_first = back_metric_first_q;
   assign llr_enable = back_metric_valid_q & (back_metric_t_q <= 6'd55);
+  assign llr_load = back_metric_valid_q & (back_metric_t_q == 6'd55);
   assign reversal_write = back_llr_valid_q & (back_llr_t_q <= 6'd55);
   assign reversal_slot = back_llr_t_q - 6'd8;
 
