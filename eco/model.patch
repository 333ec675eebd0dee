--- a/model/mlse_model.sv
+++ b/model/mlse_model.sv
@@ -16,6 +16,8 @@
   localparam int EXPECTED_LOW = -512;
   localparam int EXPECTED_HIGH = 511;
   localparam logic [55:0] DEFAULT_TAPS = 56'd32;
+  localparam int SCALE_CODES = 4;
+  localparam int SCALE_ENABLE_BIT = 64;      // configuration beat, code in the two bits above
 
   typedef logic [511:0] segment_samples_t;   // 64 samples, sample 0 in bits 7:0
   typedef logic [55:0] tap_set_t;            // tap i in bits 7*i+6:7*i
@@ -74,6 +76,40 @@
     endcase
   endfunction
 
+  // LLR SCALE
+  // Code 0 to 3 keeps 8, 7, 6 or 5 eighths of the magnitude, rounded to
+  // nearest with ties away from zero, so the scale is symmetric in the sign.
+  function automatic int scale_factor(int code);
+    return 8 - code;
+  endfunction
+
+  function automatic int scaled_llr(int value, int code);
+    int magnitude;
+    magnitude = (value < 0) ? -value : value;
+    magnitude = (magnitude * scale_factor(code) + 4) / 8;
+    return (value < 0) ? -magnitude : magnitude;
+  endfunction
+
+  // A tie is a magnitude whose scaled value ends in exactly one half.
+  function automatic bit scale_tie(int value, int code);
+    int magnitude;
+    magnitude = (value < 0) ? -value : value;
+    return magnitude != 0 && (magnitude * scale_factor(code) + 4) % 8 == 0;
+  endfunction
+
+  function automatic int llr_of(logic [5:0] field);
+    logic signed [5:0] value;
+    value = field;
+    return int'(value);
+  endfunction
+
+  function automatic logic [191:0] scaled_beat(logic [191:0] data, int code);
+    logic [191:0] result;
+    for (int i = 0; i < 2 * BEAT_SYMBOLS; i++)
+      result[6*i +: 6] = 6'(scaled_llr(llr_of(data[6*i +: 6]), code));
+    return result;
+  endfunction
+
   // SEGMENT DETECTOR
   class mlse_segment_model;
 
@@ -309,6 +345,8 @@
     int beat;
     bit erased;
     longint last_sample_cycle;
+    logic [191:0] unscaled;
+    int code;
   } expected_beat_t;
 
   class mlse_stream_model;
@@ -317,6 +355,8 @@
     mlse_segment_model detector;
     tap_set_t pending_taps;
     tap_set_t open_segment_taps;
+    int pending_code;
+    int open_segment_code;
     logic [127:0] recent_beats[4];
     longint sample_beats;
     longint last_accepted[16];
@@ -326,16 +366,33 @@
     int dropped_segments;
     bit last_was_dropped;
 
+    // scaled LLRs of accepted segments, by code, summed over the whole run
+    int scaled_segments[SCALE_CODES];
+    int rail_high[SCALE_CODES];
+    int rail_low[SCALE_CODES];
+    int tie_positive[SCALE_CODES];
+    int tie_negative[SCALE_CODES];
+
     function new(int tile_count = 16);
       tiles = tile_count;
       detector = new();
+      for (int code = 0; code < SCALE_CODES; code++) begin
+        scaled_segments[code] = 0;
+        rail_high[code] = 0;
+        rail_low[code] = 0;
+        tie_positive[code] = 0;
+        tie_negative[code] = 0;
+      end
       reset();
     endfunction
 
-    // Reset restarts the beat count and puts every tile back on the default taps.
+    // Reset restarts the beat count and puts every tile back on the default
+    // taps and scale code 0.
     function void reset();
       pending_taps = DEFAULT_TAPS;
       open_segment_taps = DEFAULT_TAPS;
+      pending_code = 0;
+      open_segment_code = 0;
       sample_beats = 0;
       for (int t = 0; t < 16; t++) begin
         last_accepted[t] = 0;
@@ -351,6 +408,26 @@
       for (int i = 0; i < TAP_COUNT; i++)
         if (data[i])
           pending_taps[TAP_BITS*i +: TAP_BITS] = data[8 + TAP_BITS*i +: TAP_BITS];
+      if (data[SCALE_ENABLE_BIT])
+        pending_code = int'(data[SCALE_ENABLE_BIT+2 -: 2]);
+    endfunction
+
+    function void note_scale(segment_llr_t llrs, int code);
+      int value;
+      scaled_segments[code]++;
+      for (int i = 0; i < 2 * DECIDED_SYMBOLS; i++) begin
+        value = llr_of(llrs[6*i +: 6]);
+        if (value == LLR_LIMIT)
+          rail_high[code]++;
+        if (value == -LLR_LIMIT)
+          rail_low[code]++;
+        if (scale_tie(value, code)) begin
+          if (value > 0)
+            tie_positive[code]++;
+          else
+            tie_negative[code]++;
+        end
+      end
     endfunction
 
     // Returns 1 when the beat closed a segment that was dropped.
@@ -377,6 +454,7 @@
         accept = !has_accepted[tile] || (cycle - last_accepted[tile] >= longint'(ACCEPT_SPACING));
         if (accept) begin
           llrs = detector.run(samples, open_segment_taps);
+          note_scale(llrs, open_segment_code);
           last_accepted[tile] = cycle;
           has_accepted[tile] = 1;
           accepted_segments++;
@@ -387,7 +465,9 @@
           last_was_dropped = 1;
         end
         for (int b = 0; b < SEGMENT_BEATS; b++) begin
-          entry.data = llrs[192*b +: 192];
+          entry.unscaled = llrs[192*b +: 192];
+          entry.data = scaled_beat(entry.unscaled, open_segment_code);
+          entry.code = open_segment_code;
           entry.segment = segment;
           entry.beat = b;
           entry.erased = !accept;
@@ -396,9 +476,11 @@
         end
       end
 
-      // the segment opened by this beat takes the pending taps
-      if (n % 3 == 0)
+      // the segment opened by this beat takes the pending taps and code
+      if (n % 3 == 0) begin
         open_segment_taps = pending_taps;
+        open_segment_code = pending_code;
+      end
       return last_was_dropped;
     endfunction
 
