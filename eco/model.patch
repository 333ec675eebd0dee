--- a/model/mlse_model.sv
+++ b/model/mlse_model.sv
@@ -18,6 +18,14 @@
   localparam logic [55:0] DEFAULT_TAPS = 56'd32;
   localparam int SCALE_CODES = 4;
   localparam int SCALE_ENABLE_BIT = 64;      // configuration beat, code in the two bits above
+  localparam int OVERRUN_CLEAR_BIT = 67;     // configuration beat, clears err_overrun
+
+  // OVERRUN FLAG TIMING
+  // In cycles from a dropped segment's last beat (W), a clear beat (C) and a
+  // reset cycle (c) on the pins, with t the dropping tile.
+  localparam int OVERRUN_DELAY = 5;          // err_overrun high from W + 5 + t
+  localparam int CLEAR_LATENCY = 2;          // from a clear beat to err_overrun low
+  localparam int RESET_FLAG_CYCLES = 3;      // err_overrun low through c + 3
 
   typedef logic [511:0] segment_samples_t;   // 64 samples, sample 0 in bits 7:0
   typedef logic [55:0] tap_set_t;            // tap i in bits 7*i+6:7*i
@@ -366,6 +374,27 @@
     int dropped_segments;
     bit last_was_dropped;
 
+    // err_overrun as the pins show it in cycle flag_cycle
+    bit flag;
+    longint flag_cycle;
+    longint held_until;                      // reset holds the flag low through this cycle
+    longint drops_made[$];                   // last beat of each pending drop
+    longint drops_due[$];                    // and the cycle from which it sets the flag
+    longint clears_due[$];                   // cycles from which pending clears lower it
+    longint last_drop_due;                   // latest cycle in which a drop set the flag
+    longint last_clear_taken;                // latest cycle in which a clear lowered or held it low
+    string flag_cause;
+
+    // clears taken, by what they met at the flag, summed over the whole run
+    int clears_flag_low;
+    int clears_flag_high;                    // the flag fell
+    int clears_with_drop;                    // a drop due in the same cycle, which wins
+    int clears_before_drop;                  // a drop due one cycle later
+    int clears_after_drop;                   // a drop due one cycle earlier
+    int clears_in_flight;                    // a drop made before the clear beat and due after the clear
+    int clears_in_reset;                     // landed while reset held the flag low
+    int clears_lost_with_drop;               // due with a drop in the cycle after a reset cycle
+
     // scaled LLRs of accepted segments, by code, summed over the whole run
     int scaled_segments[SCALE_CODES];
     int rail_high[SCALE_CODES];
@@ -383,6 +412,20 @@
         tie_positive[code] = 0;
         tie_negative[code] = 0;
       end
+      flag = 0;
+      flag_cycle = 0;
+      held_until = 0;
+      last_drop_due = 0;
+      last_clear_taken = 0;
+      flag_cause = "no reset yet";
+      clears_flag_low = 0;
+      clears_flag_high = 0;
+      clears_with_drop = 0;
+      clears_before_drop = 0;
+      clears_after_drop = 0;
+      clears_in_flight = 0;
+      clears_in_reset = 0;
+      clears_lost_with_drop = 0;
       reset();
     endfunction
 
@@ -404,12 +447,104 @@
       last_was_dropped = 0;
     endfunction
 
-    function void config_beat(logic [127:0] data);
+    function void config_beat(logic [127:0] data, longint cycle);
       for (int i = 0; i < TAP_COUNT; i++)
         if (data[i])
           pending_taps[TAP_BITS*i +: TAP_BITS] = data[8 + TAP_BITS*i +: TAP_BITS];
       if (data[SCALE_ENABLE_BIT])
         pending_code = int'(data[SCALE_ENABLE_BIT+2 -: 2]);
+      if (data[OVERRUN_CLEAR_BIT])
+        clears_due.push_back(cycle + CLEAR_LATENCY);
+    endfunction
+
+    // OVERRUN FLAG
+    // Reset cycle c holds the flag low through c + 3, and the drops and
+    // clears still on their way are lost.
+    function void reset_flag(longint cycle);
+      void'(overrun_flag(cycle));
+      foreach (clears_due[i])
+        foreach (drops_due[j])
+          if (clears_due[i] == cycle + 1 && drops_due[j] == cycle + 1)
+            clears_lost_with_drop++;
+      held_until = cycle + RESET_FLAG_CYCLES;
+      drops_made.delete();
+      drops_due.delete();
+      clears_due.delete();
+    endfunction
+
+    // err_overrun in the given cycle. The flag is stepped one cycle at a time
+    // up to it, so every cycle must be asked for in order, reset cycles too.
+    // A drop due in a cycle wins over a clear due in the same cycle.
+    function bit overrun_flag(longint cycle);
+      bit drop;
+      bit clear;
+      bit in_flight;
+      int kept;
+      while (flag_cycle < cycle) begin
+        flag_cycle++;
+        drop = 0;
+        in_flight = 0;
+        foreach (drops_due[i])
+          if (drops_due[i] == flag_cycle)
+            drop = 1;
+          else if (drops_made[i] < flag_cycle - longint'(CLEAR_LATENCY))
+            in_flight = 1;
+        clear = 0;
+        while (clears_due.size() > 0 && clears_due[0] <= flag_cycle)
+          clear = clears_due.pop_front() == flag_cycle;
+        if (flag_cycle <= held_until) begin
+          if (clear)
+            clears_in_reset++;
+          flag = 0;
+          flag_cause = $sformatf("reset holds the flag low through cycle %0d", held_until);
+        end
+        else begin
+          if (clear)
+            note_clear(drop, in_flight);
+          if (drop) begin
+            flag = 1;
+            last_drop_due = flag_cycle;
+            flag_cause = $sformatf("a drop is due from cycle %0d", flag_cycle);
+          end
+          else if (clear) begin
+            flag = 0;
+            flag_cause = $sformatf("a clear is taken from cycle %0d", flag_cycle);
+          end
+          if (clear)
+            last_clear_taken = flag_cycle;
+        end
+
+        // drops still on their way
+        kept = 0;
+        foreach (drops_due[i])
+          if (drops_due[i] > flag_cycle) begin
+            drops_made[kept] = drops_made[i];
+            drops_due[kept] = drops_due[i];
+            kept++;
+          end
+        while (drops_due.size() > kept) begin
+          void'(drops_made.pop_back());
+          void'(drops_due.pop_back());
+        end
+      end
+      return flag;
+    endfunction
+
+    function void note_clear(bit drop, bit in_flight);
+      if (drop)
+        clears_with_drop++;
+      else if (flag)
+        clears_flag_high++;
+      else
+        clears_flag_low++;
+      foreach (drops_due[i]) begin
+        if (drops_due[i] == flag_cycle + 1)
+          clears_before_drop++;
+      end
+      if (last_drop_due == flag_cycle - 1)
+        clears_after_drop++;
+      if (in_flight)
+        clears_in_flight++;
     endfunction
 
     function void note_scale(segment_llr_t llrs, int code);
@@ -463,6 +598,8 @@
           llrs = '0;
           dropped_segments++;
           last_was_dropped = 1;
+          drops_made.push_back(cycle);
+          drops_due.push_back(cycle + OVERRUN_DELAY + tile);
         end
         for (int b = 0; b < SEGMENT_BEATS; b++) begin
           entry.unscaled = llrs[192*b +: 192];
