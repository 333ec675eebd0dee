--- a/tb/mlse_tb_pkg.sv
+++ b/tb/mlse_tb_pkg.sv
@@ -115,9 +115,62 @@
     return data;
   endfunction
 
-  // Configuration beat: mask in bits 7:0, tap i in bits 8+7i+6:8+7i, upper half ignored.
+  // Configuration beat: mask in bits 7:0, tap i in bits 8+7i+6:8+7i, scale
+  // write enable in bit 64 and code in bits 66:65, bits 127:67 ignored.
+  // The tap writes of release 1.2 keep bit 64 low, so they write no code.
   function automatic logic [127:0] config_data(logic [7:0] mask, tap_set_t taps, logic [63:0] filler);
-    return {filler, taps, mask};
+    return {filler[63:1], 1'b0, taps, mask};
   endfunction
 
+  function automatic logic [127:0] scale_data(logic [7:0] mask, tap_set_t taps, bit enable, int code, logic [63:0] filler);
+    return {filler[63:3], 2'(code), enable, taps, mask};
+  endfunction
+
+  // LLR VALUES BY TILE, CODE AND LLR
+  // A value counts once an LLR with that unscaled value has left the macro as
+  // the model expects it, so a wrong table entry shows as a value never
+  // delivered. Index (tile * SCALE_CODES + code) * 2 + 1 holds the MSB LLR.
+  localparam int LLR_VALUES = 2 * LLR_LIMIT + 1;
+
+  class value_table;
+    int cells;
+    logic [LLR_VALUES-1:0] delivered[];
+
+    function new(int tiles);
+      cells = tiles * SCALE_CODES * 2;
+      delivered = new[cells];
+      foreach (delivered[index])
+        delivered[index] = '0;
+    endfunction
+
+    function void note(int tile, int code, logic [191:0] unscaled, logic [191:0] expected, logic [191:0] seen);
+      int index;
+      int value;
+      for (int i = 0; i < 2 * BEAT_SYMBOLS; i++)
+        if (seen[6*i +: 6] === expected[6*i +: 6]) begin
+          index = (tile * SCALE_CODES + code) * 2 + i % 2;
+          value = llr_of(unscaled[6*i +: 6]) + LLR_LIMIT;
+          delivered[index] = delivered[index] | (LLR_VALUES'(1) << value);
+        end
+    endfunction
+
+    function int count();
+      int total;
+      total = 0;
+      foreach (delivered[index])
+        total += $countones(delivered[index]);
+      return total;
+    endfunction
+
+    // Values of one index never delivered, as a list of signed numbers.
+    function string missing(int index);
+      string text;
+      text = "";
+      for (int v = 0; v < LLR_VALUES; v++)
+        if (delivered[index][v] !== 1'b1)
+          text = {text, $sformatf(" %0d", v - LLR_LIMIT)};
+      return text;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -114,6 +114,29 @@
   bit lost_write_waiting;
   bit ignored_write_waiting;
 
+  // SCALE CASES
+  // A case counts only where a wrong code would change an LLR.
+  int code_before_start;                       // code moved in the cycle before a segment's first beat
+  int code_after_start;                        // code moved in the cycle after a segment's first beat
+  int held_writes;                             // bit 64 low, code field unlike the code in force
+  int held_tap_writes;                         // the same, with a tap written by the mask
+  int code_lost_at_reset;                      // code moved at most TILES cycles before reset
+  int code_in_reset;                           // nonzero code write in a reset cycle
+  int zero_after_reset;                        // beat on code 0 after reset that the old code would change
+  int first_t55_scaled;                        // segment 0 after reset, t = 55 unlike on code 0
+  int t55_exposed;                             // t = 55 unlike on the tile's previous code
+  int t8_exposed;                              // t = 8 unlike on the code of the tile's next segment, 56 cycles on
+  int same_code_pairs;                         // segments k and k + TILES on one code
+  int changed_code_pairs;
+  bit previous_beat_code;                      // a write that moved the code
+  longint last_code_cycle;
+  int code_at_reset;
+  bit reset_codes;                             // configuration beats in reset may write a code
+  int segment_code[int];                       // accepted segments since reset, by segment
+  logic [11:0] segment_first[int];             // unscaled LLRs of segment symbol 8
+  longint segment_end[int];
+  value_table values;
+
   task automatic report(string text);
     errors++;
     if (errors <= REPORT_LIMIT)
@@ -135,6 +158,50 @@
     return 0;
   endfunction
 
+  function automatic bit symbol_differs(logic [11:0] symbol, int code, int other);
+    return scaled_llr(llr_of(symbol[11:6]), code) != scaled_llr(llr_of(symbol[11:6]), other)
+      || scaled_llr(llr_of(symbol[5:0]), code) != scaled_llr(llr_of(symbol[5:0]), other);
+  endfunction
+
+  // Notes where a stale copy of the code would show. A tile's LLR copy holds
+  // the code of its previous accepted segment, or 0 after reset, until the
+  // cycle before the t = 55 write. At the full rate the tile's next segment
+  // loads its backward copy before the t = 8 write.
+  function automatic void note_scale(expected_beat_t entry);
+    int earlier;
+    int previous_code;
+    if (entry.code == 0 && code_at_reset != 0 && scaled_beat(entry.unscaled, code_at_reset) !== entry.unscaled)
+      zero_after_reset++;
+    if (entry.beat == 0) begin
+      segment_code[entry.segment] = entry.code;
+      segment_first[entry.segment] = entry.unscaled[11:0];
+      segment_end[entry.segment] = entry.last_sample_cycle;
+      earlier = entry.segment - TILES;
+      if (segment_code.exists(earlier)) begin
+        if (segment_code[earlier] == entry.code)
+          same_code_pairs++;
+        else
+          changed_code_pairs++;
+        if (entry.last_sample_cycle - segment_end[earlier] == longint'(RULE_CYCLES)
+            && symbol_differs(segment_first[earlier], segment_code[earlier], entry.code))
+          t8_exposed++;
+      end
+    end
+    if (entry.beat == SEGMENT_BEATS - 1) begin
+      previous_code = 0;
+      for (earlier = entry.segment - TILES; earlier >= 0; earlier -= TILES)
+        if (segment_code.exists(earlier)) begin
+          previous_code = segment_code[earlier];
+          break;
+        end
+      if (symbol_differs(entry.unscaled[191:180], entry.code, previous_code)) begin
+        t55_exposed++;
+        if (entry.segment == 0)
+          first_t55_scaled++;
+      end
+    end
+  endfunction
+
   // Compares one LLR beat and names the first symbol that differs.
   task automatic compare_beat(expected_beat_t entry, logic [191:0] data, string where);
     int symbol;
@@ -193,6 +260,8 @@
     bit closes;
     bit taps_moved;
     bit first_after_reset;
+    int code_before;
+    bit code_moved;
 
     cycle = cycle + 1;
     if (cycle > WATCHDOG_CYCLES) begin
@@ -215,6 +284,13 @@
         previous_beat_write = 0;
         while (model.expected.size() > 0)
           flushed.push_back(model.expected.pop_front());
+        if (checking && model.pending_code != 0 && cycle - last_code_cycle <= TILES)
+          code_lost_at_reset++;
+        code_at_reset = model.pending_code;
+        previous_beat_code = 0;
+        segment_code.delete();
+        segment_first.delete();
+        segment_end.delete();
         model.reset();
       end
       in_reset = 1;
@@ -227,6 +303,8 @@
           sample_in_reset++;
         else if (moves_default(in_data))
           ignored_write_waiting = 1;
+        if (in_type === 1'b1 && in_data[SCALE_ENABLE_BIT] === 1'b1 && in_data[SCALE_ENABLE_BIT+2 -: 2] != 2'd0)
+          code_in_reset++;
       end
       if (checking) begin
         if (out_valid === 1'b1) begin
@@ -268,6 +346,10 @@
               if (err_overrun !== 1'b1)
                 report($sformatf("%s left without err_overrun", beat_name(entry)));
             end
+            else begin
+              note_scale(entry);
+              values.note(entry.segment % TILES, entry.code, entry.unscaled, entry.data, out_llr);
+            end
           end
         end
         else if (out_valid !== 1'b0)
@@ -318,8 +400,20 @@
 
         if (in_type === 1'b1) begin
           taps_before = model.pending_taps;
+          code_before = model.pending_code;
           model.config_beat(in_data);
           moved = model.pending_taps !== taps_before;
+          code_moved = model.pending_code != code_before;
+          if (!in_data[SCALE_ENABLE_BIT] && int'(in_data[SCALE_ENABLE_BIT+2 -: 2]) != model.pending_code) begin
+            held_writes++;
+            if (moved)
+              held_tap_writes++;
+          end
+          if (code_moved && previous_beat_start && previous_beat_cycle == cycle - 1)
+            code_after_start++;
+          previous_beat_code = code_moved;
+          if (code_moved)
+            last_code_cycle = cycle;
           shared_moved = 0;
           for (int k = 0; k < TAP_COUNT; k++)
             if (in_data[k] && mask_since_start[k] && model.pending_taps[TAP_BITS*k +: TAP_BITS] !== taps_before[TAP_BITS*k +: TAP_BITS])
@@ -340,6 +434,8 @@
           taps_moved = model.pending_taps !== model.open_segment_taps;
           if (start && previous_beat_write && previous_beat_cycle == cycle - 1)
             write_before_start++;
+          if (start && previous_beat_code && previous_beat_cycle == cycle - 1)
+            code_before_start++;
           dropped = model.sample_beat(in_data, cycle);
           // the flag comes from the dropping tile, so its delay grows with the tile index
           if (dropped) begin
@@ -362,6 +458,7 @@
             mask_since_start = '0;
           previous_beat_start = start;
           previous_beat_write = 0;
+          previous_beat_code = 0;
         end
         previous_beat_cycle = cycle;
       end
@@ -427,6 +524,14 @@
     in_data = config_data(mask, taps, source.next());
   endtask
 
+  task automatic send_config_beat(logic [127:0] data);
+    @(negedge clk);
+    rst_n = 1'b1;
+    in_valid = 1'b1;
+    in_type = 1'b1;
+    in_data = data;
+  endtask
+
   // Sets the channel to the written taps, so that the samples stay meaningful.
   task automatic write_taps(tap_set_t taps);
     send_config(8'hFF, taps);
@@ -440,6 +545,26 @@
         channel.h[k] = tap_value(taps, k);
   endtask
 
+  // Scale write, with the taps that the mask enables.
+  task automatic send_scale(bit enable, int code, logic [7:0] mask, tap_set_t taps);
+    @(negedge clk);
+    rst_n = 1'b1;
+    in_valid = 1'b1;
+    in_type = 1'b1;
+    in_data = scale_data(mask, taps, enable, code, source.next());
+    for (int k = 0; k < TAP_COUNT; k++)
+      if (mask[k])
+        channel.h[k] = tap_value(taps, k);
+  endtask
+
+  task automatic write_code(int code);
+    send_scale(1'b1, code, 8'h00, channel_taps());
+  endtask
+
+  function automatic int other_code(int code);
+    return (code + source.range(1, SCALE_CODES - 1)) % SCALE_CODES;
+  endfunction
+
   // Sample beat at the first cycle the rate rule allows.
   task automatic send_when_allowed(logic [127:0] data);
     while (!sample_fits())
@@ -455,6 +580,8 @@
       in_valid = source.chance(70);
       in_type = source.chance(40);
       in_data = source.wide();
+      if (!reset_codes)
+        in_data[SCALE_ENABLE_BIT] = 1'b0;
     end
     sample_times.delete();
   endtask
@@ -545,10 +672,45 @@
           idle_cycle();
   endtask
 
+  // Lower rates for power figures: +beats=R sample beats per period (a real
+  // number up to 48), +periods=N loaded periods and +idle_periods=N periods
+  // without a sample beat before the drain. Period p carries round((p + 1) R)
+  // - round(p R) beats on the first slots of one pattern, so beat n + 48 still
+  // comes at least 56 cycles after beat n, and R = 48 repeats the full-rate run.
+  real workload_rate;
+
   task automatic test_workload();
+    logic [RULE_CYCLES-1:0] pattern;
+    int periods;
+    int idle_periods;
+    int beats;
+    int placed;
+    if (!$value$plusargs("beats=%f", workload_rate))
+      workload_rate = RULE_BEATS;
+    if (!$value$plusargs("periods=%d", periods))
+      periods = 36;
+    if (!$value$plusargs("idle_periods=%d", idle_periods))
+      idle_periods = 0;
+    if (workload_rate < 0.0 || workload_rate > RULE_BEATS || periods < 0 || idle_periods < 0)
+      report($sformatf("workload rate %f over %0d periods and %0d idle periods is outside the rate rule",
+        workload_rate, periods, idle_periods));
     sample_mode = 0;
     write_taps(channel_taps());
-    run_workload(36, 0);
+    pattern = period_pattern(RULE_BEATS);
+    for (int p = 0; p < periods; p++) begin
+      beats = $rtoi($floor((p + 1) * workload_rate + 0.5)) - $rtoi($floor(p * workload_rate + 0.5));
+      placed = 0;
+      for (int slot = 0; slot < RULE_CYCLES; slot++)
+        if (pattern[slot] && placed < beats) begin
+          send_samples(next_samples());
+          placed++;
+        end
+        else
+          idle_cycle();
+    end
+    idle_cycles(idle_periods * RULE_CYCLES);
+    $display("workload: %0.3f sample beats per %0d cycles over %0d periods, then %0d idle periods",
+      workload_rate, RULE_CYCLES, periods, idle_periods);
   endtask
 
   // GAPS, BURSTS AND TRICKLE
@@ -892,6 +1054,205 @@
     end
   endtask
 
+  // EVERY SCALE CODE
+  // Low noise puts most LLRs on the rails, and uniform samples spread them
+  // over the whole range, where the ties lie.
+  task automatic test_scale();
+    int order[SCALE_CODES];
+    int pick;
+    int swap;
+    int code;
+    for (int round = 0; round < 6; round++) begin
+      for (int i = 0; i < SCALE_CODES; i++)
+        order[i] = i;
+      for (int i = SCALE_CODES - 1; i > 0; i--) begin
+        pick = source.range(0, i);
+        swap = order[i];
+        order[i] = order[pick];
+        order[pick] = swap;
+      end
+      for (int i = 0; i < SCALE_CODES; i++) begin
+        sample_mode = source.range(0, 2);
+        channel.noise = source.range(1, 24);
+        if (source.chance(30)) begin
+          send_scale(1'b1, order[i], 8'hFF, channel_taps());
+        end
+        else
+          write_code(order[i]);
+        repeat (SEGMENT_BEATS * TILES)
+          send_when_allowed(next_samples());
+      end
+    end
+
+    // a code write in the cycle before one segment's first beat, one in the
+    // cycle after the next segment's first beat, then a segment with no write
+    sample_mode = 0;
+    channel.noise = 2;
+    code = model.pending_code;
+    for (int round = 0; round < TILES; round++) begin
+      while (sample_times.size() % SEGMENT_BEATS != 0)
+        send_when_allowed(next_samples());
+      while (!sample_fits())
+        idle_cycle();
+      code = other_code(code);
+      write_code(code);
+      send_samples(next_samples());
+      repeat (SEGMENT_BEATS)
+        send_when_allowed(next_samples());
+      code = other_code(code);
+      write_code(code);
+      repeat (2 * SEGMENT_BEATS - 1)
+        send_when_allowed(next_samples());
+    end
+  endtask
+
+  // SCALE AT THE FULL RATE
+  // Exactly 48 sample beats in every 56 cycles, with a code write in each of
+  // the 8 free cycles. Segments k and k + 16 of a tile start at the same place
+  // in two successive periods, so the last write before each comes from the
+  // same free slot, or from the last slot of the period before. Every slot's
+  // code moves on by 1 to 3 from one period to the next, so the two segments
+  // always differ. Eight writes that each add 1 would move the code by 8 in a
+  // period, which is no change modulo 4.
+  task automatic test_scale_overlap();
+    logic [RULE_CYCLES-1:0] pattern;
+    int slot_code[RULE_CYCLES - RULE_BEATS];
+    int free;
+    sample_mode = 0;
+    pattern = period_pattern(RULE_BEATS);
+
+    // codes before the first write are 0, so the first period writes none
+    foreach (slot_code[j])
+      slot_code[j] = source.range(1, SCALE_CODES - 1);
+    for (int p = 0; p < 24; p++) begin
+      channel.noise = source.range(1, 16);
+      free = 0;
+      for (int slot = 0; slot < RULE_CYCLES; slot++)
+        if (pattern[slot])
+          send_samples(next_samples());
+        else begin
+          write_code(slot_code[free]);
+          slot_code[free] = other_code(slot_code[free]);
+          free++;
+        end
+    end
+
+    // the spacing that the case needs
+    for (int n = RULE_BEATS; n < sample_times.size(); n++)
+      if (sample_times[n] - sample_times[n - RULE_BEATS] != longint'(RULE_CYCLES))
+        report($sformatf("sample beats %0d and %0d are %0d cycles apart, not %0d", n - RULE_BEATS, n,
+          sample_times[n] - sample_times[n - RULE_BEATS], RULE_CYCLES));
+    $display("beat n to beat n + %0d: %0d pairs checked at exactly %0d cycles", RULE_BEATS,
+      sample_times.size() - RULE_BEATS, RULE_CYCLES);
+  endtask
+
+  // WRITES WITH BIT 64 LOW
+  // Each carries a code unlike the one in force, and some write taps.
+  task automatic test_scale_hold();
+    int code;
+    tap_set_t taps;
+    sample_mode = 0;
+    channel.noise = 2;
+    code = 0;
+    for (int round = 0; round < 16; round++) begin
+      code = other_code(code);
+      write_code(code);
+      repeat (source.range(1, 3)) begin
+        repeat (source.range(2, SEGMENT_BEATS * TILES))
+          send_when_allowed(next_samples());
+        taps = channel_taps();
+        if (source.chance(50))
+          send_scale(1'b0, other_code(code), 8'h00, taps);
+        else
+          send_scale(1'b0, other_code(code), 8'(source.range(1, 255)), taps);
+      end
+      repeat (SEGMENT_BEATS * TILES)
+        send_when_allowed(next_samples());
+    end
+  endtask
+
+  // RESET IN MID-STREAM
+  // Reset comes at a different place in the full-rate traffic each round,
+  // with a nonzero code in force and at times a code write still on the chain
+  // or in the reset cycle itself. Afterwards the code is 0 until a write.
+  task automatic test_scale_reset();
+    logic [RULE_CYCLES-1:0] pattern;
+    sample_mode = 0;
+    channel.noise = 2;
+    pattern = period_pattern(RULE_BEATS);
+    reset_codes = 1;
+    for (int round = 0; round < 12; round++) begin
+      write_code(source.range(1, SCALE_CODES - 1));
+      for (int slot = 0; slot < 2 * RULE_CYCLES + source.range(0, RULE_CYCLES - 1); slot++)
+        if (pattern[slot % RULE_CYCLES] && sample_fits())
+          send_samples(next_samples());
+        else if (source.chance(10))
+          write_code(source.range(1, SCALE_CODES - 1));
+        else
+          idle_cycle();
+
+      // the write that reset must lose
+      if (round % 3 == 1) begin
+        write_code(other_code(model.pending_code));
+        idle_cycles(source.range(0, TILES - 1));
+      end
+      if (round % 4 == 3)
+        reset_with_beat(1'b1, scale_data(8'h00, channel_taps(), 1'b1, source.range(1, SCALE_CODES - 1), source.next()));
+      else
+        pulse_reset(RESET_CYCLES);
+      channel.set_taps(DEFAULT_TAPS);
+
+      // the first access after reset writes the code of segment 0, or the
+      // traffic starts on code 0 and the code comes later
+      if (round % 2 == 0)
+        write_code(source.range(1, SCALE_CODES - 1));
+      for (int slot = 0; slot < 3 * RULE_CYCLES; slot++)
+        if (pattern[slot % RULE_CYCLES] && sample_fits())
+          send_samples(next_samples());
+        else if (slot == RULE_CYCLES + 1)
+          write_code(source.range(1, SCALE_CODES - 1));
+        else
+          idle_cycle();
+    end
+    reset_codes = 0;
+  endtask
+
+  // EVERY LLR VALUE AT EVERY CODE
+  // Each tile holds its own table of the scaled values, so every tile must
+  // deliver every LLR value from -31 to +31 in both LLRs at every code. The
+  // samples and writes are a stream that the model planned ahead of the run
+  // (tests/cases/scale_table.hex), one record a line: kind (0 sample beat, 1
+  // configuration beat, F end) and the beat. +records=N stops after N records.
+  localparam int STREAM_LIMIT = 2048;
+  localparam logic [3:0] STREAM_UNREAD = 4'hE;
+  logic [131:0] stream[STREAM_LIMIT];
+
+  task automatic test_scale_table();
+    string file;
+    int records;
+    int n;
+    if (!$value$plusargs("stream=%s", file))
+      file = "tests/cases/scale_table.hex";
+    if (!$value$plusargs("records=%d", records) || records > STREAM_LIMIT)
+      records = STREAM_LIMIT;
+    for (n = 0; n < STREAM_LIMIT; n++)
+      stream[n] = {STREAM_UNREAD, 128'd0};
+    $readmemh(file, stream);
+    for (n = 0; n < records; n++) begin
+      if (stream[n][131:128] === 4'h0)
+        send_when_allowed(stream[n][127:0]);
+      else if (stream[n][131:128] === 4'h1)
+        send_config_beat(stream[n][127:0]);
+      else
+        break;
+    end
+    if (n < records && stream[n][131:128] !== 4'hF)
+      report($sformatf("record %0d of %s is neither a beat nor the end", n, file));
+    else if (n == STREAM_LIMIT)
+      report($sformatf("%s has no end record in its first %0d", file, STREAM_LIMIT));
+    $display("stream %s: %0d records sent", file, n);
+  endtask
+
   // DESIGN ASSERTIONS
   // The design's own checks see the random start state until the first reset
   // has passed its register stages into the tiles, so they are held off until then.
@@ -913,6 +1274,8 @@
     int window_periods;
     int window_beats;
     mlse_segment_model detector;
+    string missing;
+    int values_missed;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -957,6 +1320,23 @@
     last_write_off_default = 0;
     lost_write_waiting = 0;
     ignored_write_waiting = 0;
+    code_before_start = 0;
+    code_after_start = 0;
+    held_writes = 0;
+    held_tap_writes = 0;
+    code_lost_at_reset = 0;
+    code_in_reset = 0;
+    zero_after_reset = 0;
+    first_t55_scaled = 0;
+    t55_exposed = 0;
+    t8_exposed = 0;
+    same_code_pairs = 0;
+    changed_code_pairs = 0;
+    previous_beat_code = 0;
+    last_code_cycle = 0;
+    code_at_reset = 0;
+    reset_codes = 0;
+    values = new(TILES);
     sample_mode = 0;
     for (int b = 0; b < SEGMENT_BEATS; b++) begin
       offset_known[b] = 0;
@@ -979,6 +1359,11 @@
       "overrun": test_overrun();
       "reset": test_reset();
       "random": test_random();
+      "scale": test_scale();
+      "scale_overlap": test_scale_overlap();
+      "scale_hold": test_scale_hold();
+      "scale_reset": test_scale_reset();
+      "scale_table": test_scale_table();
       default: begin
         $display("MISS unknown test %s", test_name);
         errors++;
@@ -991,7 +1376,7 @@
     #(half_period / 2.0);
     if (model.expected.size() != 0)
       report($sformatf("%0d beats still expected at the end", model.expected.size()));
-    if (latency_count == 0)
+    if (latency_count == 0 && (test_name != "workload" || accepted_total > 0))
       report("no segment left the macro");
 
     // FIGURES
@@ -1017,7 +1402,7 @@
       symbols_per_period = (window_periods > 0) ? BEAT_SYMBOLS * window_beats / window_periods : 0;
       $display("steady window cycles %0d to %0d, %0d beats", window_start, window_end, window_beats);
       $display("FIGURE symbols_per_56_cycles %0d", symbols_per_period);
-      if (symbols_per_period != BEAT_SYMBOLS * RULE_BEATS)
+      if (workload_rate == RULE_BEATS && symbols_per_period != BEAT_SYMBOLS * RULE_BEATS)
         report($sformatf("%0d symbols per 56 cycles at the full rate", symbols_per_period));
     end
     if (test_name == "overrun" && drops_total == 0)
@@ -1072,6 +1457,55 @@
         report("no sample beat in the first cycle after reset");
     end
 
+    // scale cases the run must have reached
+    for (int code = 0; code < SCALE_CODES; code++)
+      $display("code %0d: %0d segments, LLRs at +31 %0d and -31 %0d, ties %0d positive and %0d negative", code,
+        model.scaled_segments[code], model.rail_high[code], model.rail_low[code], model.tie_positive[code], model.tie_negative[code]);
+    $display("scale: code write before a segment start %0d, after %0d, held writes %0d (with taps %0d), code lost at reset %0d, code write in reset %0d, code 0 after reset %0d, segment 0 t = 55 %0d, t = 55 on a new code %0d, t = 8 before a new code %0d, segment pairs k and k + %0d on one code %0d and on two %0d",
+      code_before_start, code_after_start, held_writes, held_tap_writes, code_lost_at_reset, code_in_reset,
+      zero_after_reset, first_t55_scaled, t55_exposed, t8_exposed, TILES, same_code_pairs, changed_code_pairs);
+    if (test_name == "scale") begin
+      for (int code = 0; code < SCALE_CODES; code++) begin
+        if (model.scaled_segments[code] == 0 || model.rail_high[code] == 0 || model.rail_low[code] == 0)
+          report($sformatf("code %0d had no segment, or no LLR at +31 or -31", code));
+        if (code != 0 && (model.tie_positive[code] == 0 || model.tie_negative[code] == 0))
+          report($sformatf("code %0d met no tie of one sign", code));
+      end
+      if (code_before_start == 0 || code_after_start == 0)
+        report("no code write in the cycle right before or right after a segment's first beat");
+    end
+    if (test_name == "scale_overlap") begin
+      if (same_code_pairs != 0 || changed_code_pairs == 0)
+        report("a tile's segments k and k + 16 did not always differ in code");
+      if (t55_exposed == 0 || t8_exposed == 0)
+        report("no t = 55 or t = 8 symbol that a stale code would change");
+    end
+    if (test_name == "scale_hold" && (held_writes == 0 || held_tap_writes == 0))
+      report("no write with bit 64 low, or none that also wrote taps");
+    if (test_name == "scale_reset") begin
+      if (first_t55_scaled == 0)
+        report("no segment 0 after reset whose t = 55 symbol differs from code 0");
+      if (zero_after_reset == 0)
+        report("no segment on code 0 after reset that the old code would change");
+      if (code_lost_at_reset == 0 || code_in_reset == 0)
+        report("no code write on the chain or in the cycle at reset");
+    end
+
+    // values each tile must have delivered
+    $display("values: %0d of %0d LLR values delivered by tile, code and LLR", values.count(), values.cells * LLR_VALUES);
+    if (test_name == "scale_table") begin
+      values_missed = 0;
+      for (int index = 0; index < values.cells; index++) begin
+        missing = values.missing(index);
+        if (missing != "") begin
+          $display("MISS tile %0d code %0d: %s LLR never delivered%s", index / (2 * SCALE_CODES), (index / 2) % SCALE_CODES,
+            (index % 2 == 1) ? "MSB" : "LSB", missing);
+          values_missed++;
+        end
+      end
+      errors += values_missed;
+    end
+
     if (errors == 0)
       $display("BENCH PASS");
     else begin
