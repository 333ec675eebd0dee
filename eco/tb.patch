--- a/tb/mlse_tb_pkg.sv
+++ b/tb/mlse_tb_pkg.sv
@@ -116,14 +116,15 @@
   endfunction
 
   // Configuration beat: mask in bits 7:0, tap i in bits 8+7i+6:8+7i, scale
-  // write enable in bit 64 and code in bits 66:65, bits 127:67 ignored.
-  // The tap writes of release 1.2 keep bit 64 low, so they write no code.
+  // write enable in bit 64 and code in bits 66:65, overrun clear in bit 67,
+  // bits 127:68 ignored. The tap writes of release 1.2 keep bit 64 low, so
+  // they write no code, and the beats of release 1.5 keep bit 67 low.
   function automatic logic [127:0] config_data(logic [7:0] mask, tap_set_t taps, logic [63:0] filler);
-    return {filler[63:1], 1'b0, taps, mask};
+    return {filler[63:4], 1'b0, filler[2:1], 1'b0, taps, mask};
   endfunction
 
   function automatic logic [127:0] scale_data(logic [7:0] mask, tap_set_t taps, bit enable, int code, logic [63:0] filler);
-    return {filler[63:3], 2'(code), enable, taps, mask};
+    return {filler[63:4], 1'b0, 2'(code), enable, taps, mask};
   endfunction
 
   // LLR VALUES BY TILE, CODE AND LLR
--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -15,6 +15,7 @@
   localparam int RULE_CYCLES = 56;
   localparam int WATCHDOG_CYCLES = 40000;
   localparam int REPORT_LIMIT = 20;
+  localparam int NO_CLEAR = 1000;              // drop without a clear beat in a clear round
 
   // PORTS
   logic clk;
@@ -137,6 +138,26 @@
   longint segment_end[int];
   value_table values;
 
+  // CLEAR CASES
+  // A clear that the design must not take is counted where taking it would
+  // show, in the cycle it would land with the flag high and no drop due.
+  bit flag_expected;
+  bit clear_since_reset;                       // the first rise is measured only before a clear
+  bit reset_clears;                            // beats in reset cycles may carry bit 67
+  int clear_percent;                           // configuration beats of send_config with bit 67
+  longint reset_end;                           // last reset cycle
+  bit last_beat_clear;                         // bit 67 of the last beat with in_valid high
+  longint probe_due[$];
+  bit probe_idle[$];                           // in_valid low, else a sample beat
+  int clear_beats;
+  int plain_config_beats;                      // configuration beats with bit 67 low
+  int clear_in_reset;                          // configuration beat with bit 67 in a reset cycle
+  int clear_after_reset;                       // clear beat in the first cycles after reset
+  int clear_with_writes;                       // clear beat that also moves a tap and the code
+  int sample_clear_bit;                        // sample beat with bit 67 high
+  int idle_clear_bit;                          // in_valid low, in_type and bit 67 high after a beat with bit 67
+  int erased_after_clear;                      // erasure leaving after a clear taken since its last beat
+
   task automatic report(string text);
     errors++;
     if (errors <= REPORT_LIMIT)
@@ -270,6 +291,30 @@
       $finish;
     end
 
+    // OVERRUN FLAG
+    // The model steps the flag in every cycle, reset cycles included. It is
+    // set from a drop's due cycle, lowered from a clear's, and a drop due in
+    // the clear's cycle wins. Reset wins over both.
+    flag_expected = model.overrun_flag(cycle);
+    if (checking) begin
+      if (err_overrun === 1'b1 && !flag_expected)
+        report($sformatf("err_overrun with no segment dropped since the later of reset and the last clear taken (%s)", model.flag_cause));
+      else if (err_overrun === 1'b0 && flag_expected)
+        report($sformatf("err_overrun low after a drop with no later clear or reset (%s)", model.flag_cause));
+    end
+
+    // clears that must not be taken
+    while (probe_due.size() > 0 && probe_due[0] <= cycle) begin
+      if (probe_due[0] == cycle && flag_expected && model.last_drop_due != cycle) begin
+        if (probe_idle[0])
+          idle_clear_bit++;
+        else
+          sample_clear_bit++;
+      end
+      void'(probe_due.pop_front());
+      void'(probe_idle.pop_front());
+    end
+
     if (rst_n !== 1'b1) begin
 
       // RESET
@@ -296,6 +341,13 @@
       in_reset = 1;
       drop_since_reset = 0;
       overrun_seen = 0;
+      clear_since_reset = 0;
+      reset_end = cycle;
+      model.reset_flag(cycle);
+      probe_due.delete();
+      probe_idle.delete();
+      if (checking && in_valid === 1'b1 && in_type === 1'b1 && in_data[OVERRUN_CLEAR_BIT] === 1'b1)
+        clear_in_reset++;
 
       // beats that the reset must ignore
       if (checking && in_valid === 1'b1) begin
@@ -343,8 +395,10 @@
             compare_beat(entry, out_llr, "LLR");
             if (entry.erased) begin
               erased_beats++;
-              if (err_overrun !== 1'b1)
-                report($sformatf("%s left without err_overrun", beat_name(entry)));
+              if (model.last_clear_taken > entry.last_sample_cycle)
+                erased_after_clear++;
+              if (err_overrun !== 1'b1 && model.last_clear_taken <= entry.last_sample_cycle + OVERRUN_DELAY + entry.segment % TILES)
+                report($sformatf("%s left without err_overrun and with no clear taken since its drop", beat_name(entry)));
             end
             else begin
               note_scale(entry);
@@ -363,11 +417,9 @@
           report($sformatf("%s never left the macro", beat_name(entry)));
         end
 
-        // OVERRUN FLAG
+        // FIRST RISE AFTER RESET
         if (err_overrun === 1'b1) begin
-          if (!drop_since_reset)
-            report("err_overrun with no dropped segment since reset");
-          else if (!overrun_seen) begin
+          if (drop_since_reset && !overrun_seen && !clear_since_reset) begin
             if (!flag_delay_known) begin
               flag_delay = int'(cycle - flag_due);
               flag_delay_known = 1;
@@ -379,8 +431,6 @@
         end
         else if (err_overrun !== 1'b0)
           report($sformatf("err_overrun is %b", err_overrun));
-        else if (overrun_seen)
-          report("err_overrun fell before reset");
       end
 
       // INPUT BEATS
@@ -401,9 +451,19 @@
         if (in_type === 1'b1) begin
           taps_before = model.pending_taps;
           code_before = model.pending_code;
-          model.config_beat(in_data);
+          model.config_beat(in_data, cycle);
           moved = model.pending_taps !== taps_before;
           code_moved = model.pending_code != code_before;
+          if (in_data[OVERRUN_CLEAR_BIT] === 1'b1) begin
+            clear_beats++;
+            clear_since_reset = 1;
+            if (cycle - reset_end <= longint'(RESET_FLAG_CYCLES))
+              clear_after_reset++;
+            if (moved && code_moved)
+              clear_with_writes++;
+          end
+          else
+            plain_config_beats++;
           if (!in_data[SCALE_ENABLE_BIT] && int'(in_data[SCALE_ENABLE_BIT+2 -: 2]) != model.pending_code) begin
             held_writes++;
             if (moved)
@@ -436,6 +496,10 @@
             write_before_start++;
           if (start && previous_beat_code && previous_beat_cycle == cycle - 1)
             code_before_start++;
+          if (in_data[OVERRUN_CLEAR_BIT] === 1'b1) begin
+            probe_due.push_back(cycle + CLEAR_LATENCY);
+            probe_idle.push_back(0);
+          end
           dropped = model.sample_beat(in_data, cycle);
           // the flag comes from the dropping tile, so its delay grows with the tile index
           if (dropped) begin
@@ -462,7 +526,14 @@
         end
         previous_beat_cycle = cycle;
       end
+      else if (in_type === 1'b1 && in_data[OVERRUN_CLEAR_BIT] === 1'b1 && last_beat_clear) begin
+        // the input register still holds a beat with bit 67 high
+        probe_due.push_back(cycle + CLEAR_LATENCY);
+        probe_idle.push_back(1);
+      end
     end
+    if (in_valid === 1'b1)
+      last_beat_clear = in_data[OVERRUN_CLEAR_BIT] === 1'b1;
   end
 
   // STIMULUS
@@ -522,6 +593,8 @@
     in_valid = 1'b1;
     in_type = 1'b1;
     in_data = config_data(mask, taps, source.next());
+    if (clear_percent > 0)
+      in_data[OVERRUN_CLEAR_BIT] = source.chance(clear_percent);
   endtask
 
   task automatic send_config_beat(logic [127:0] data);
@@ -561,6 +634,12 @@
     send_scale(1'b1, code, 8'h00, channel_taps());
   endtask
 
+  // Scale write with bit 67 high, which also clears err_overrun.
+  task automatic send_clear(bit enable, int code, logic [7:0] mask, tap_set_t taps);
+    send_scale(enable, code, mask, taps);
+    in_data[OVERRUN_CLEAR_BIT] = 1'b1;
+  endtask
+
   function automatic int other_code(int code);
     return (code + source.range(1, SCALE_CODES - 1)) % SCALE_CODES;
   endfunction
@@ -582,6 +661,8 @@
       in_data = source.wide();
       if (!reset_codes)
         in_data[SCALE_ENABLE_BIT] = 1'b0;
+      if (!reset_clears)
+        in_data[OVERRUN_CLEAR_BIT] = 1'b0;
     end
     sample_times.delete();
   endtask
@@ -893,6 +974,7 @@
   // OVERRUN
   task automatic test_overrun();
     logic [RULE_CYCLES-1:0] pattern;
+    int offsets[$];
     int next;
     int segment;
     longint segment_end;
@@ -973,6 +1055,112 @@
       idle_cycles(delay - 1);
       pulse_reset(RESET_CYCLES);
     end
+
+    // clears against drops
+    // Each round starts with a clear beat in a reset cycle and two in the
+    // cycles after it, the first of which also writes every tap and a code.
+    reset_clears = 1;
+    for (int round = 0; round < 5; round++) begin
+      reset_with_beat(1'b1, scale_data(8'hFF, swing_taps(1), 1'b1, source.range(1, SCALE_CODES - 1), source.next())
+        | (128'd1 << OVERRUN_CLEAR_BIT));
+      channel.set_taps(DEFAULT_TAPS);
+      send_clear(1'b1, source.range(1, SCALE_CODES - 1), 8'hFF, channel_taps());
+      send_clear(1'b0, 0, 8'h00, channel_taps());
+      // the first drop of a round meets the flag low
+      offsets.delete();
+      case (round)
+        0: offsets = '{-1, 0, 1, NO_CLEAR, -3};
+        1: offsets = '{0, NO_CLEAR, NO_CLEAR, -1};
+        2: offsets = '{1, NO_CLEAR, 0, NO_CLEAR, 2, NO_CLEAR, -2};
+        default:
+          for (int i = 0; i < TILES - 4; i++)
+            offsets.push_back(source.range(earliest_offset(i) > -2 ? earliest_offset(i) : -2, 2));
+      endcase
+      clear_round(offsets, 2 * SEGMENT_BEATS * TILES + 1);
+      clear_probes();
+    end
+
+    // a clear, a drop pulse and reset at the flag in one cycle
+    // Back-to-back beats from reset drop only segment TILES, and the clear beat
+    // and the next reset follow its last beat so that all three meet.
+    for (int round = 0; round < 2; round++) begin
+      pulse_reset(RESET_CYCLES);
+      repeat ((TILES + 1) * SEGMENT_BEATS + 1)
+        send_samples(next_samples());
+      idle_cycles(OVERRUN_DELAY - CLEAR_LATENCY - 1);
+      send_clear(1'b0, 0, 8'h00, channel_taps());
+      idle_cycles(CLEAR_LATENCY - 2);
+      pulse_reset(RESET_CYCLES);
+    end
+    reset_clears = 0;
+  endtask
+
+  // The earliest offset for drop i, in tile i, whose clear beat can still
+  // follow the drop's last beat.
+  function automatic int earliest_offset(int tile);
+    return CLEAR_LATENCY + 1 - OVERRUN_DELAY - tile;
+  endfunction
+
+  // Back-to-back sample beats from reset drop the second segment of every
+  // tile, one every three cycles. Drop i of the round gets a clear beat that
+  // lowers the flag offsets[i] cycles after the drop's due cycle, so 0 is the
+  // drop's own cycle. Drops past the list, or marked NO_CLEAR, get none.
+  task automatic clear_round(int plan[$], int beats);
+    longint clear_cycles[$];
+    longint due;
+    int drops;
+    int segment;
+    drops = 0;
+    for (int sent = 0; sent < beats || clear_cycles.size() > 0;) begin
+      while (clear_cycles.size() > 0 && clear_cycles[0] < cycle + 2) begin
+        report($sformatf("clear beat planned for cycle %0d, which has passed", clear_cycles[0]));
+        void'(clear_cycles.pop_front());
+      end
+      if (clear_cycles.size() > 0 && clear_cycles[0] == cycle + 2) begin
+        while (clear_cycles.size() > 0 && clear_cycles[0] == cycle + 2)
+          void'(clear_cycles.pop_front());
+        send_clear(1'b0, 0, 8'h00, channel_taps());
+      end
+      else if (sent < beats) begin
+        segment = sample_times.size() / SEGMENT_BEATS - 1;
+        if (sample_times.size() % SEGMENT_BEATS == 0 && segment >= 0 && would_drop(segment, cycle + 2)) begin
+          due = cycle + 2 + OVERRUN_DELAY + segment % TILES;
+          if (drops < plan.size() && plan[drops] != NO_CLEAR) begin
+            clear_cycles.push_back(due + plan[drops] - CLEAR_LATENCY);
+            clear_cycles.sort();
+          end
+          drops++;
+        end
+        send_samples(next_samples());
+        sent++;
+      end
+      else
+        idle_cycle();
+    end
+  endtask
+
+  // With the flag high, a sample beat with bit 67 high, a cycle with in_valid
+  // low and in_type and bit 67 high, and a write with bits 66 and 68 high
+  // must clear nothing. A clear that also writes every tap and the code comes
+  // next, then one with the flag low, and segments that use the writes. The
+  // round's erasures leave before the next reset.
+  task automatic clear_probes();
+    logic [127:0] data;
+    data = next_samples();
+    data[OVERRUN_CLEAR_BIT] = 1'b1;
+    send_samples(data);
+    idle_cycle();
+    in_type = 1'b1;
+    in_data[OVERRUN_CLEAR_BIT] = 1'b1;
+    send_scale(1'b0, 2 + source.range(0, 1), 8'h00, channel_taps());
+    in_data[OVERRUN_CLEAR_BIT + 1] = 1'b1;
+    idle_cycles(2);
+    send_clear(1'b1, other_code(model.pending_code), 8'hFF, channel_taps());
+    idle_cycles(2);
+    send_clear(1'b0, 0, 8'h00, channel_taps());
+    repeat (SEGMENT_BEATS * TILES)
+      send_when_allowed(next_samples());
+    idle_cycles(LATENCY_LIMIT);
   endtask
 
   // RESET IN MID-TRAFFIC
@@ -1038,6 +1226,7 @@
   // RANDOM TAPS AND SAMPLES
   task automatic test_random();
     tap_set_t taps;
+    clear_percent = 50;
     for (int phase = 0; phase < 12; phase++) begin
       taps = (source.chance(50)) ? random_taps() : channel_taps();
       send_config(8'(source.range(0, 255)), taps);
@@ -1337,6 +1526,20 @@
     code_at_reset = 0;
     reset_codes = 0;
     values = new(TILES);
+    flag_expected = 0;
+    clear_since_reset = 0;
+    reset_clears = 0;
+    clear_percent = 0;
+    reset_end = 0;
+    last_beat_clear = 0;
+    clear_beats = 0;
+    plain_config_beats = 0;
+    clear_in_reset = 0;
+    clear_after_reset = 0;
+    clear_with_writes = 0;
+    sample_clear_bit = 0;
+    idle_clear_bit = 0;
+    erased_after_clear = 0;
     sample_mode = 0;
     for (int b = 0; b < SEGMENT_BEATS; b++) begin
       offset_known[b] = 0;
@@ -1457,6 +1660,32 @@
         report("no sample beat in the first cycle after reset");
     end
 
+    // clear cases the run must have reached
+    $display("clear: flag low %0d, flag high %0d, drop due in the same cycle %0d, one cycle later %0d, one cycle earlier %0d, drop in flight %0d, erasures leaving after a clear %0d, clear in reset %0d, in the first cycles after reset %0d (in the reset hold %0d), clear and drop meeting reset %0d, sample beat with bit 67 %0d, in_valid low with in_type and bit 67 after a beat with bit 67 %0d, clear with taps and code %0d, configuration beats with bit 67 high %0d and low %0d",
+      model.clears_flag_low, model.clears_flag_high, model.clears_with_drop, model.clears_before_drop, model.clears_after_drop,
+      model.clears_in_flight, erased_after_clear, clear_in_reset, clear_after_reset, model.clears_in_reset, model.clears_lost_with_drop,
+      sample_clear_bit, idle_clear_bit, clear_with_writes, clear_beats, plain_config_beats);
+    if (test_name == "overrun") begin
+      if (model.clears_flag_low == 0 || model.clears_flag_high == 0)
+        report("no clear with the flag low or none with it high");
+      if (model.clears_with_drop == 0 || model.clears_before_drop == 0 || model.clears_after_drop == 0)
+        report("no clear in the cycle of a drop, or none one cycle before or after");
+      if (model.clears_in_flight == 0 || erased_after_clear == 0)
+        report("no clear with a drop in flight, or no erasure leaving after a clear");
+      if (clear_in_reset == 0 || clear_after_reset == 0)
+        report("no clear in reset or in the first cycles after it");
+      if (model.clears_lost_with_drop == 0)
+        report("no clear and drop pulse meeting reset at the flag");
+      if (sample_clear_bit == 0 || idle_clear_bit == 0)
+        report("no sample beat or no cycle with in_valid low carrying bit 67 while the flag was high");
+      if (clear_with_writes == 0)
+        report("no clear that also wrote taps and the code");
+    end
+    if (test_name == "random" && (clear_beats == 0 || plain_config_beats == 0 || model.clears_flag_low == 0))
+      report("no configuration beat with bit 67 high, or none with it low");
+    if (test_name != "overrun" && test_name != "random" && clear_beats != 0)
+      report($sformatf("%0d configuration beats with bit 67 high", clear_beats));
+
     // scale cases the run must have reached
     for (int code = 0; code < SCALE_CODES; code++)
       $display("code %0d: %0d segments, LLRs at +31 %0d and -31 %0d, ties %0d positive and %0d negative", code,
