module mlse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  localparam int TILES = 16;
  localparam int RESET_CYCLES = 1;             // minimum reset length of the specification
  localparam int RESET_DEPTH = 2;              // reset register stages from the pin into the tiles
  localparam int LATENCY = 124 + TILES;        // specified latency in cycles, 0 to measure only
  localparam int LATENCY_LIMIT = 160;
  localparam int RULE_BEATS = 3 * TILES;
  localparam int RULE_CYCLES = 56;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_type;
  logic [127:0] in_data;
  logic out_valid;
  logic [191:0] out_llr;
  logic err_overrun;
  logic scan_en;
  logic [4*TILES:0] scan_in;
  logic [4*TILES:0] scan_out;

  mlse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_type(in_type),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_llr(out_llr),
    .err_overrun(err_overrun),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  // The two phases are rounded to whole picoseconds and add up to the period.
  realtime half_period;
  realtime low_phase;
  realtime high_phase;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    half_period = period_ns / 2.0;
    low_phase = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_phase = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - low_phase;
    clk = 1'b0;
    forever begin
      #(low_phase) clk = 1'b1;
      #(high_phase) clk = 1'b0;
    end
  end

  // RUN STATE
  string test_name;
  int seed;
  random_source source;
  pam4_channel channel;
  mlse_stream_model model;
  longint cycle;
  int errors;

  // MONITOR STATE
  bit checking;                                // outputs are judged once the first reset has acted
  bit in_reset;
  expected_beat_t flushed[$];                  // beats still inside the macro when reset arrived
  int beat_offset[SEGMENT_BEATS];
  bit offset_known[SEGMENT_BEATS];
  int latency_min;
  int latency_max;
  int latency_count;
  longint output_cycles[$];
  int output_beats;
  int erased_beats;
  int flushed_beats;
  bit drop_since_reset;
  bit overrun_seen;
  int drops_total;
  int accepted_total;
  longint flag_due;                            // earliest drop since reset, plus its tile index
  int flag_delay;
  bit flag_delay_known;

  // CASE COUNTS
  // Writes count only where they move a tap, so that a wrong order shows in the LLRs.
  int write_before_start;                      // write in the cycle before a segment's first beat
  int write_after_start;                       // write in the cycle after a segment's first beat
  int overlapping_writes;                      // later write moves a tap that an earlier one set
  int write_in_drop;                           // write inside a dropped segment, next segment accepted
  int write_at_reset;                          // write not yet past the last tile at reset
  int write_in_reset;
  int sample_in_reset;
  int sample_after_reset;
  int drop_at_reset;                           // drop whose flag had not risen at reset
  longint previous_beat_cycle;
  bit previous_beat_start;                     // a sample beat that opened a segment
  bit previous_beat_write;                     // a write that moved a tap
  logic [7:0] mask_since_start;
  bit carried_write;                           // open segment takes a write made inside a dropped one
  longint last_write_cycle;
  bit last_write_off_default;
  bit lost_write_waiting;
  bit ignored_write_waiting;

  // SCALE CASES
  // A case counts only where a wrong code would change an LLR.
  int code_before_start;                       // code moved in the cycle before a segment's first beat
  int code_after_start;                        // code moved in the cycle after a segment's first beat
  int held_writes;                             // bit 64 low, code field unlike the code in force
  int held_tap_writes;                         // the same, with a tap written by the mask
  int code_lost_at_reset;                      // code moved at most TILES cycles before reset
  int code_in_reset;                           // nonzero code write in a reset cycle
  int zero_after_reset;                        // beat on code 0 after reset that the old code would change
  int first_t55_scaled;                        // segment 0 after reset, t = 55 unlike on code 0
  int t55_exposed;                             // t = 55 unlike on the tile's previous code
  int t8_exposed;                              // t = 8 unlike on the code of the tile's next segment, 56 cycles on
  int same_code_pairs;                         // segments k and k + TILES on one code
  int changed_code_pairs;
  bit previous_beat_code;                      // a write that moved the code
  longint last_code_cycle;
  int code_at_reset;
  bit reset_codes;                             // configuration beats in reset may write a code
  int segment_code[int];                       // accepted segments since reset, by segment
  logic [11:0] segment_first[int];             // unscaled LLRs of segment symbol 8
  longint segment_end[int];
  value_table values;

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISS cycle %0d: %s", cycle, text);
  endtask

  function automatic string beat_name(expected_beat_t entry);
    string name;
    name = $sformatf("segment %0d beat %0d", entry.segment, entry.beat);
    if (entry.erased)
      name = {name, " (erasure)"};
    return name;
  endfunction

  function automatic bit moves_default(logic [127:0] data);
    for (int k = 0; k < TAP_COUNT; k++)
      if (data[k] && data[8 + TAP_BITS*k +: TAP_BITS] !== DEFAULT_TAPS[TAP_BITS*k +: TAP_BITS])
        return 1;
    return 0;
  endfunction

  function automatic bit symbol_differs(logic [11:0] symbol, int code, int other);
    return scaled_llr(llr_of(symbol[11:6]), code) != scaled_llr(llr_of(symbol[11:6]), other)
      || scaled_llr(llr_of(symbol[5:0]), code) != scaled_llr(llr_of(symbol[5:0]), other);
  endfunction

  // Notes where a stale copy of the code would show. A tile's LLR copy holds
  // the code of its previous accepted segment, or 0 after reset, until the
  // cycle before the t = 55 write. At the full rate the tile's next segment
  // loads its backward copy before the t = 8 write.
  function automatic void note_scale(expected_beat_t entry);
    int earlier;
    int previous_code;
    if (entry.code == 0 && code_at_reset != 0 && scaled_beat(entry.unscaled, code_at_reset) !== entry.unscaled)
      zero_after_reset++;
    if (entry.beat == 0) begin
      segment_code[entry.segment] = entry.code;
      segment_first[entry.segment] = entry.unscaled[11:0];
      segment_end[entry.segment] = entry.last_sample_cycle;
      earlier = entry.segment - TILES;
      if (segment_code.exists(earlier)) begin
        if (segment_code[earlier] == entry.code)
          same_code_pairs++;
        else
          changed_code_pairs++;
        if (entry.last_sample_cycle - segment_end[earlier] == longint'(RULE_CYCLES)
            && symbol_differs(segment_first[earlier], segment_code[earlier], entry.code))
          t8_exposed++;
      end
    end
    if (entry.beat == SEGMENT_BEATS - 1) begin
      previous_code = 0;
      for (earlier = entry.segment - TILES; earlier >= 0; earlier -= TILES)
        if (segment_code.exists(earlier)) begin
          previous_code = segment_code[earlier];
          break;
        end
      if (symbol_differs(entry.unscaled[191:180], entry.code, previous_code)) begin
        t55_exposed++;
        if (entry.segment == 0)
          first_t55_scaled++;
      end
    end
  endfunction

  // Compares one LLR beat and names the first symbol that differs.
  task automatic compare_beat(expected_beat_t entry, logic [191:0] data, string where);
    int symbol;
    int offset;
    if (data !== entry.data) begin
      symbol = 0;
      for (int i = BEAT_SYMBOLS - 1; i >= 0; i--)
        if (data[12*i +: 12] !== entry.data[12*i +: 12])
          symbol = i;
      report($sformatf("%s %s, symbol %0d (stream symbol %0d) expected %h got %h, beat expected %h got %h",
        where, beat_name(entry), symbol, 48 * entry.segment + FIRST_DECIDED + 16 * entry.beat + symbol,
        entry.data[12*symbol +: 12], data[12*symbol +: 12], entry.data, data));
    end

    // every beat index keeps one fixed delay
    offset = int'(cycle - entry.last_sample_cycle);
    if (!offset_known[entry.beat]) begin
      offset_known[entry.beat] = 1;
      beat_offset[entry.beat] = offset;
    end
    else if (offset != beat_offset[entry.beat])
      report($sformatf("%s %s, delay %0d cycles, earlier beats took %0d", where, beat_name(entry), offset, beat_offset[entry.beat]));
    if (entry.beat == SEGMENT_BEATS - 1) begin
      if (LATENCY != 0 && offset != LATENCY)
        report($sformatf("%s %s, latency %0d, specified %0d", where, beat_name(entry), offset, LATENCY));
      if (offset > LATENCY_LIMIT)
        report($sformatf("%s %s, latency %0d over %0d", where, beat_name(entry), offset, LATENCY_LIMIT));
      if (latency_count == 0 || offset < latency_min)
        latency_min = offset;
      if (latency_count == 0 || offset > latency_max)
        latency_max = offset;
      latency_count++;
    end
  endtask

  // Latest cycle at which the head beat may still appear.
  function automatic longint deadline(expected_beat_t entry);
    if (offset_known[entry.beat])
      return entry.last_sample_cycle + beat_offset[entry.beat];
    if (entry.beat == SEGMENT_BEATS - 1 && LATENCY != 0)
      return entry.last_sample_cycle + LATENCY;
    return entry.last_sample_cycle + LATENCY_LIMIT;
  endfunction

  // MONITOR
  // Inputs and outputs are read at the rising edge, before the design's own
  // registers move, so both are seen exactly as the macro samples them.
  always @(posedge clk) begin
    expected_beat_t entry;
    bit dropped;
    int drop_tile;
    tap_set_t taps_before;
    bit moved;
    bit shared_moved;
    bit start;
    bit closes;
    bit taps_moved;
    bit first_after_reset;
    int code_before;
    bit code_moved;

    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("MISS watchdog: run still going after %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end

    if (rst_n !== 1'b1) begin

      // RESET
      if (!in_reset) begin
        if (checking && drop_since_reset && !overrun_seen && err_overrun !== 1'b1)
          drop_at_reset++;
        lost_write_waiting = checking && last_write_off_default && cycle - last_write_cycle <= TILES;
        ignored_write_waiting = 0;
        carried_write = 0;
        mask_since_start = '0;
        previous_beat_start = 0;
        previous_beat_write = 0;
        while (model.expected.size() > 0)
          flushed.push_back(model.expected.pop_front());
        if (checking && model.pending_code != 0 && cycle - last_code_cycle <= TILES)
          code_lost_at_reset++;
        code_at_reset = model.pending_code;
        previous_beat_code = 0;
        segment_code.delete();
        segment_first.delete();
        segment_end.delete();
        model.reset();
      end
      in_reset = 1;
      drop_since_reset = 0;
      overrun_seen = 0;

      // beats that the reset must ignore
      if (checking && in_valid === 1'b1) begin
        if (in_type !== 1'b1)
          sample_in_reset++;
        else if (moves_default(in_data))
          ignored_write_waiting = 1;
        if (in_type === 1'b1 && in_data[SCALE_ENABLE_BIT] === 1'b1 && in_data[SCALE_ENABLE_BIT+2 -: 2] != 2'd0)
          code_in_reset++;
      end
      if (checking) begin
        if (out_valid === 1'b1) begin
          if (flushed.size() == 0)
            report("LLR beat during reset with nothing left inside the macro");
          else begin
            entry = flushed.pop_front();
            compare_beat(entry, out_llr, "in reset,");
            flushed_beats++;
          end
        end
        else if (out_valid !== 1'b0)
          report($sformatf("out_valid is %b during reset", out_valid));
        else if (out_llr !== '0)
          report($sformatf("out_llr %h with out_valid low during reset", out_llr));
      end
    end
    else begin
      first_after_reset = in_reset;
      if (in_reset) begin
        flushed.delete();
        checking = 1;
      end
      in_reset = 0;

      if (checking) begin

        // LLR BEATS
        if (out_valid === 1'b1) begin
          output_cycles.push_back(cycle);
          output_beats++;
          if (model.expected.size() == 0)
            report($sformatf("unexpected LLR beat %h", out_llr));
          else begin
            entry = model.expected.pop_front();
            compare_beat(entry, out_llr, "LLR");
            if (entry.erased) begin
              erased_beats++;
              if (err_overrun !== 1'b1)
                report($sformatf("%s left without err_overrun", beat_name(entry)));
            end
            else begin
              note_scale(entry);
              values.note(entry.segment % TILES, entry.code, entry.unscaled, entry.data, out_llr);
            end
          end
        end
        else if (out_valid !== 1'b0)
          report($sformatf("out_valid is %b", out_valid));
        else if (out_llr !== '0)
          report($sformatf("out_llr %h with out_valid low", out_llr));

        // missing beats
        while (model.expected.size() > 0 && cycle > deadline(model.expected[0])) begin
          entry = model.expected.pop_front();
          report($sformatf("%s never left the macro", beat_name(entry)));
        end

        // OVERRUN FLAG
        if (err_overrun === 1'b1) begin
          if (!drop_since_reset)
            report("err_overrun with no dropped segment since reset");
          else if (!overrun_seen) begin
            if (!flag_delay_known) begin
              flag_delay = int'(cycle - flag_due);
              flag_delay_known = 1;
            end
            else if (cycle - flag_due != longint'(flag_delay))
              report($sformatf("err_overrun rose %0d cycles plus the tile index after the drop, earlier %0d", cycle - flag_due, flag_delay));
          end
          overrun_seen = 1;
        end
        else if (err_overrun !== 1'b0)
          report($sformatf("err_overrun is %b", err_overrun));
        else if (overrun_seen)
          report("err_overrun fell before reset");
      end

      // INPUT BEATS
      if (in_valid === 1'b1) begin

        // a reset's lost and ignored writes show in the first segment after it
        if (in_type !== 1'b1) begin
          if (lost_write_waiting)
            write_at_reset++;
          if (ignored_write_waiting)
            write_in_reset++;
          if (first_after_reset)
            sample_after_reset++;
        end
        lost_write_waiting = 0;
        ignored_write_waiting = 0;

        if (in_type === 1'b1) begin
          taps_before = model.pending_taps;
          code_before = model.pending_code;
          model.config_beat(in_data);
          moved = model.pending_taps !== taps_before;
          code_moved = model.pending_code != code_before;
          if (!in_data[SCALE_ENABLE_BIT] && int'(in_data[SCALE_ENABLE_BIT+2 -: 2]) != model.pending_code) begin
            held_writes++;
            if (moved)
              held_tap_writes++;
          end
          if (code_moved && previous_beat_start && previous_beat_cycle == cycle - 1)
            code_after_start++;
          previous_beat_code = code_moved;
          if (code_moved)
            last_code_cycle = cycle;
          shared_moved = 0;
          for (int k = 0; k < TAP_COUNT; k++)
            if (in_data[k] && mask_since_start[k] && model.pending_taps[TAP_BITS*k +: TAP_BITS] !== taps_before[TAP_BITS*k +: TAP_BITS])
              shared_moved = 1;
          if (shared_moved && (in_data[7:0] & ~mask_since_start) != 0 && (mask_since_start & ~in_data[7:0]) != 0)
            overlapping_writes++;
          mask_since_start |= in_data[7:0];
          if (moved && previous_beat_start && previous_beat_cycle == cycle - 1)
            write_after_start++;
          previous_beat_start = 0;
          previous_beat_write = moved;
          last_write_cycle = cycle;
          last_write_off_default = moves_default(in_data);
        end
        else begin
          start = (model.sample_beats % SEGMENT_BEATS == 0);
          closes = start && model.sample_beats >= SEGMENT_BEATS;
          taps_moved = model.pending_taps !== model.open_segment_taps;
          if (start && previous_beat_write && previous_beat_cycle == cycle - 1)
            write_before_start++;
          if (start && previous_beat_code && previous_beat_cycle == cycle - 1)
            code_before_start++;
          dropped = model.sample_beat(in_data, cycle);
          // the flag comes from the dropping tile, so its delay grows with the tile index
          if (dropped) begin
            drop_tile = model.expected[model.expected.size() - 1].segment % TILES;
            if (!drop_since_reset || cycle + drop_tile < flag_due)
              flag_due = cycle + drop_tile;
            drop_since_reset = 1;
            drops_total++;
          end
          else if (model.expected.size() > 0 && model.expected[model.expected.size() - 1].last_sample_cycle == cycle)
            accepted_total++;

          // a write made inside a dropped segment first shows in the next one
          if (closes) begin
            if (carried_write && !dropped)
              write_in_drop++;
            carried_write = dropped && taps_moved;
          end
          if (start)
            mask_since_start = '0;
          previous_beat_start = start;
          previous_beat_write = 0;
          previous_beat_code = 0;
        end
        previous_beat_cycle = cycle;
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling edge. A beat driven after rising edge c is
  // taken at edge c + 1, which is the cycle the model files it under.
  longint sample_times[$];
  int closest_spacing;                         // least cycles from beat n to beat n + 3 TILES
  int sample_mode;                             // 0 channel, 1 rail-heavy random, 2 uniform random

  function automatic logic [127:0] next_samples();
    case (sample_mode)
      0: return channel.beat();
      1: return corner_beat(source);
      default: return source.wide();
    endcase
  endfunction

  // The rate rule for the generator: beat n and beat n + 3 TILES at least 56
  // cycles apart. It is asked just after a falling edge, so the next beat is
  // driven at the coming falling edge and taken two rising edges on.
  function automatic bit sample_fits();
    int count;
    count = sample_times.size();
    if (count < RULE_BEATS)
      return 1;
    return (cycle + 2) - sample_times[count - RULE_BEATS] >= RULE_CYCLES;
  endfunction

  task automatic idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_type = source.chance(50);
    in_data = source.wide();
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      idle_cycle();
  endtask

  task automatic send_samples(logic [127:0] data);
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_type = 1'b0;
    in_data = data;
    sample_times.push_back(cycle + 1);
    if (sample_times.size() > RULE_BEATS)
      if (closest_spacing == 0 || sample_times[$] - sample_times[$ - RULE_BEATS] < closest_spacing)
        closest_spacing = int'(sample_times[$] - sample_times[$ - RULE_BEATS]);
  endtask

  task automatic send_config(logic [7:0] mask, tap_set_t taps);
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_type = 1'b1;
    in_data = config_data(mask, taps, source.next());
  endtask

  task automatic send_config_beat(logic [127:0] data);
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_type = 1'b1;
    in_data = data;
  endtask

  // Sets the channel to the written taps, so that the samples stay meaningful.
  task automatic write_taps(tap_set_t taps);
    send_config(8'hFF, taps);
    channel.set_taps(taps);
  endtask

  task automatic write_masked(logic [7:0] mask, tap_set_t taps);
    send_config(mask, taps);
    for (int k = 0; k < TAP_COUNT; k++)
      if (mask[k])
        channel.h[k] = tap_value(taps, k);
  endtask

  // Scale write, with the taps that the mask enables.
  task automatic send_scale(bit enable, int code, logic [7:0] mask, tap_set_t taps);
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_type = 1'b1;
    in_data = scale_data(mask, taps, enable, code, source.next());
    for (int k = 0; k < TAP_COUNT; k++)
      if (mask[k])
        channel.h[k] = tap_value(taps, k);
  endtask

  task automatic write_code(int code);
    send_scale(1'b1, code, 8'h00, channel_taps());
  endtask

  function automatic int other_code(int code);
    return (code + source.range(1, SCALE_CODES - 1)) % SCALE_CODES;
  endfunction

  // Sample beat at the first cycle the rate rule allows.
  task automatic send_when_allowed(logic [127:0] data);
    while (!sample_fits())
      idle_cycle();
    send_samples(data);
  endtask

  // Reset at the pin for the given length. Beats offered during reset must be ignored.
  task automatic pulse_reset(int length);
    repeat (length) begin
      @(negedge clk);
      rst_n = 1'b0;
      in_valid = source.chance(70);
      in_type = source.chance(40);
      in_data = source.wide();
      if (!reset_codes)
        in_data[SCALE_ENABLE_BIT] = 1'b0;
    end
    sample_times.delete();
  endtask

  // A single reset cycle that carries a beat.
  task automatic reset_with_beat(bit write, logic [127:0] data);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_type = write;
    in_data = data;
    sample_times.delete();
  endtask

  // Whether segment k would be dropped if its last beat came in the given
  // cycle, by the rate rule on the beats sent since reset. Only the same
  // tile's earlier segments count, so the beats of segment k need not be sent.
  function automatic bit would_drop(int segment, longint last_cycle);
    longint accepted_cycle;
    bit accepted_any;
    accepted_any = 0;
    accepted_cycle = 0;
    for (int earlier = segment % TILES; earlier < segment; earlier += TILES)
      if (!accepted_any || sample_times[SEGMENT_BEATS * earlier + SEGMENT_BEATS] - accepted_cycle >= RULE_CYCLES) begin
        accepted_any = 1;
        accepted_cycle = sample_times[SEGMENT_BEATS * earlier + SEGMENT_BEATS];
      end
    return accepted_any && last_cycle - accepted_cycle < RULE_CYCLES;
  endfunction

  // Valid pattern of one rule period with the given number of sample beats.
  function automatic logic [RULE_CYCLES-1:0] period_pattern(int beats);
    logic [RULE_CYCLES-1:0] pattern;
    int placed;
    int slot;
    pattern = '0;
    placed = 0;
    while (placed < beats) begin
      slot = source.range(0, RULE_CYCLES - 1);
      if (!pattern[slot]) begin
        pattern[slot] = 1'b1;
        placed++;
      end
    end
    return pattern;
  endfunction

  function automatic tap_set_t channel_taps();
    return tap_set(source.range(20, 30), source.range(4, 12), source.range(0, 6), source.range(-4, 4),
      source.range(-3, 3), source.range(-2, 2), source.range(-1, 1), source.range(-1, 1));
  endfunction

  // The main and first post-cursor taps sit in a low or a high band, far
  // enough apart that a segment's LLRs tell the two bands apart.
  function automatic tap_set_t swing_taps(bit high);
    return tap_set(high ? source.range(36, 42) : source.range(16, 22), high ? source.range(8, 12) : source.range(0, 3),
      source.range(-8, 8), source.range(-6, 6), source.range(-4, 4), source.range(-3, 3), source.range(-2, 2), source.range(-2, 2));
  endfunction

  function automatic tap_set_t rail_taps();
    tap_set_t taps;
    for (int k = 0; k < TAP_COUNT; k++)
      taps[TAP_BITS*k +: TAP_BITS] = source.chance(50) ? 7'h3F : 7'h40;
    return taps;
  endfunction

  function automatic tap_set_t random_taps();
    tap_set_t taps;
    for (int k = 0; k < TAP_COUNT; k++)
      taps[TAP_BITS*k +: TAP_BITS] = (source.chance(20)) ? (source.chance(50) ? 7'h3F : 7'h40) : 7'(source.range(-64, 63));
    return taps;
  endfunction

  // WORKLOAD
  // The same valid pattern repeats every 56 cycles, so beat n + 48 comes
  // exactly 56 cycles after beat n and the macro runs at its full rate.
  task automatic run_workload(int periods, bit bursty);
    logic [RULE_CYCLES-1:0] pattern;
    if (bursty)
      pattern = {{(RULE_CYCLES - RULE_BEATS){1'b0}}, {RULE_BEATS{1'b1}}};
    else
      pattern = period_pattern(RULE_BEATS);
    for (int p = 0; p < periods; p++)
      for (int slot = 0; slot < RULE_CYCLES; slot++)
        if (pattern[slot])
          send_samples(next_samples());
        else
          idle_cycle();
  endtask

  // Lower rates for power figures: +beats=R sample beats per period (a real
  // number up to 48), +periods=N loaded periods and +idle_periods=N periods
  // without a sample beat before the drain. Period p carries round((p + 1) R)
  // - round(p R) beats on the first slots of one pattern, so beat n + 48 still
  // comes at least 56 cycles after beat n, and R = 48 repeats the full-rate run.
  real workload_rate;

  task automatic test_workload();
    logic [RULE_CYCLES-1:0] pattern;
    int periods;
    int idle_periods;
    int beats;
    int placed;
    if (!$value$plusargs("beats=%f", workload_rate))
      workload_rate = RULE_BEATS;
    if (!$value$plusargs("periods=%d", periods))
      periods = 36;
    if (!$value$plusargs("idle_periods=%d", idle_periods))
      idle_periods = 0;
    if (workload_rate < 0.0 || workload_rate > RULE_BEATS || periods < 0 || idle_periods < 0)
      report($sformatf("workload rate %f over %0d periods and %0d idle periods is outside the rate rule",
        workload_rate, periods, idle_periods));
    sample_mode = 0;
    write_taps(channel_taps());
    pattern = period_pattern(RULE_BEATS);
    for (int p = 0; p < periods; p++) begin
      beats = $rtoi($floor((p + 1) * workload_rate + 0.5)) - $rtoi($floor(p * workload_rate + 0.5));
      placed = 0;
      for (int slot = 0; slot < RULE_CYCLES; slot++)
        if (pattern[slot] && placed < beats) begin
          send_samples(next_samples());
          placed++;
        end
        else
          idle_cycle();
    end
    idle_cycles(idle_periods * RULE_CYCLES);
    $display("workload: %0.3f sample beats per %0d cycles over %0d periods, then %0d idle periods",
      workload_rate, RULE_CYCLES, periods, idle_periods);
  endtask

  // GAPS, BURSTS AND TRICKLE
  task automatic test_gaps();
    int percent;
    sample_mode = 0;
    write_taps(channel_taps());

    // random gaps
    for (int round = 0; round < 6; round++) begin
      percent = source.range(20, 95);
      repeat (60) begin
        if (source.chance(percent) && sample_fits())
          send_samples(next_samples());
        else
          idle_cycle();
      end
    end

    // bursts at the rule's limit
    for (int burst = 0; burst < 5; burst++) begin
      repeat (source.range(20, 120))
        send_when_allowed(next_samples());
      idle_cycles(source.range(1, 80));
    end

    // slow trickle of five segments per tile, with every tile idle for more
    // than 250 cycles between its segment ends
    repeat (5 * RULE_BEATS + 1) begin
      send_samples(next_samples());
      idle_cycles(source.range(5, 10));
    end

    // single beats after long pauses
    repeat (4) begin
      idle_cycles(source.range(150, 250));
      repeat (4)
        send_when_allowed(next_samples());
    end
  endtask

  // CONFIGURATION WRITES
  task automatic test_config();
    logic [RULE_CYCLES-1:0] pattern;
    logic [7:0] mask;
    logic [7:0] first_mask;
    logic [7:0] second_mask;
    tap_set_t taps;
    int h0;
    int shared;
    int first_only;
    int second_only;
    bit high;
    sample_mode = 0;

    // a write before every beat position, masked, alone and back to back
    for (int segment = 0; segment < 48; segment++)
      for (int position = 0; position < SEGMENT_BEATS; position++) begin
        if (source.chance(60))
          repeat (source.range(1, 3)) begin
            mask = (source.chance(15)) ? (source.chance(50) ? 8'hFF : 8'h00) : 8'(source.range(1, 255));
            taps = channel_taps();
            send_config(mask, taps);
            for (int k = 0; k < TAP_COUNT; k++)
              if (mask[k])
                channel.h[k] = tap_value(taps, k);
          end
        send_when_allowed(next_samples());
        if (source.chance(30))
          idle_cycles(source.range(1, 4));
      end

    // full rate with a new main tap in each free slot, so every tile
    // sees a different h0 in each of its successive segments
    pattern = period_pattern(RULE_BEATS);
    h0 = tap_value(DEFAULT_TAPS, 0);
    for (int p = 0; p < 12; p++)
      for (int slot = 0; slot < RULE_CYCLES; slot++)
        if (pattern[slot])
          send_samples(next_samples());
        else begin
          h0 = (h0 >= 36) ? h0 - source.range(1, 16) : h0 + source.range(1, 16);
          taps = '0;
          taps[6:0] = 7'(h0);
          mask = source.chance(50) ? 8'h03 : 8'h01;
          if (mask[1])
            taps[13:7] = 7'(source.range(0, 12));
          send_config(mask, taps);
          channel.h[0] = h0;
          if (mask[1])
            channel.h[1] = tap_value(taps, 1);
        end

    // a write in the cycle before one segment's first beat, one in the cycle
    // after the next segment's first beat, then a segment with no write
    high = 0;
    for (int round = 0; round < TILES; round++) begin
      while (sample_times.size() % SEGMENT_BEATS != 0)
        send_when_allowed(next_samples());
      while (!sample_fits())
        idle_cycle();
      high = !high;
      write_taps(swing_taps(high));
      send_samples(next_samples());
      repeat (SEGMENT_BEATS)
        send_when_allowed(next_samples());
      high = !high;
      write_taps(swing_taps(high));
      repeat (2 * SEGMENT_BEATS - 1)
        send_when_allowed(next_samples());
    end

    // two writes between the same two segment starts, back to back or a beat
    // apart, sharing the main or first post-cursor tap and each with a tail tap
    // of its own
    for (int round = 0; round < TILES; round++) begin
      while (sample_times.size() % SEGMENT_BEATS != 0)
        send_when_allowed(next_samples());
      send_when_allowed(next_samples());
      first_mask = 8'(source.range(0, 255));
      second_mask = 8'(source.range(0, 255));
      shared = source.range(0, 1);
      first_only = source.range(2, 4);
      second_only = source.range(5, 7);
      first_mask[shared] = 1'b1;
      second_mask[shared] = 1'b1;
      first_mask[first_only] = 1'b1;
      second_mask[first_only] = 1'b0;
      first_mask[second_only] = 1'b0;
      second_mask[second_only] = 1'b1;
      high = !high;
      write_masked(first_mask, swing_taps(high));
      if (source.chance(50))
        send_when_allowed(next_samples());
      write_masked(second_mask, swing_taps(!high));
      repeat (2 * SEGMENT_BEATS)
        send_when_allowed(next_samples());
    end
  endtask

  // SATURATION CASES
  task automatic saturation_phase(tap_set_t taps, int segments, int mode);
    write_taps(taps);
    sample_mode = mode;
    repeat (3 * segments)
      send_when_allowed(next_samples());
  endtask

  task automatic test_saturation();
    int symbols[BEAT_SYMBOLS];

    // every tap at the positive and at the negative end
    channel.noise = 20;
    saturation_phase(tap_set(63, 63, 63, 63, 63, 63, 63, 63), 24, 0);
    saturation_phase(tap_set(63, 63, 63, 63, 63, 63, 63, 63), 8, 1);
    saturation_phase(tap_set(-64, -64, -64, -64, -64, -64, -64, -64), 24, 0);
    saturation_phase(tap_set(-64, -64, -64, -64, -64, -64, -64, -64), 8, 1);

    // tails of exactly +512 and -512 on alternating decisions
    saturation_phase(tap_set(63, 0, 63, -64, 63, -64, 2, 0), 24, 0);
    saturation_phase(tap_set(32, 0, 63, 63, 44, 2, 0, 0), 16, 0);

    // the review's case: six older decisions at +3, then -3 to -3, sample at 127
    write_taps(tap_set(63, 63, 30, 30, 30, 30, 30, 30));
    channel.noise = 0;
    for (int i = 0; i < BEAT_SYMBOLS; i++)
      symbols[i] = (i % 8 < 6) ? 3 : 0;
    repeat (3 * 12)
      send_when_allowed(channel.pattern_beat(symbols));
    sample_mode = 1;
    repeat (3 * 8)
      send_when_allowed(next_samples());

    // every tap at a rail with mixed signs, new taps for each round of
    // segments, so that each tile sees guide values far past both limits
    for (int round = 0; round < 48; round++)
      saturation_phase(rail_taps(), TILES, 1);
  endtask

  // OVERRUN
  task automatic test_overrun();
    logic [RULE_CYCLES-1:0] pattern;
    int next;
    int segment;
    longint segment_end;
    bit high;
    sample_mode = 0;
    write_taps(channel_taps());

    // at the rule: no drop
    run_workload(5, 0);

    // one beat early, once
    pattern = period_pattern(RULE_BEATS);
    for (int slot = 0; slot < RULE_CYCLES; slot++)
      if (pattern[slot])
        send_samples(next_samples());
      else
        idle_cycle();
    send_samples(next_samples());
    for (int slot = 1; slot < RULE_CYCLES; slot++)
      if (pattern[slot - 1])
        send_samples(next_samples());
      else
        idle_cycle();
    idle_cycles(200);

    // one beat over the rule in every period
    pattern = period_pattern(RULE_BEATS + 1);
    for (int p = 0; p < 6; p++)
      for (int slot = 0; slot < RULE_CYCLES; slot++)
        if (pattern[slot])
          send_samples(next_samples());
        else
          idle_cycle();
    idle_cycles(200);

    // reset clears the flag, and the full rate is clean again
    pulse_reset(RESET_CYCLES);
    write_taps(channel_taps());
    run_workload(4, 1);

    // reset while segments are being dropped, at a different point each time
    for (int round = 0; round < 4; round++) begin
      pattern = period_pattern(RULE_BEATS + 2);
      for (int slot = 0; slot < RULE_CYCLES + 30 + 7 * round; slot++)
        if (pattern[slot % RULE_CYCLES])
          send_samples(next_samples());
        else
          idle_cycle();
      pulse_reset(RESET_CYCLES);
    end
    run_workload(4, 0);

    // writes inside dropped segments
    // Back-to-back beats drop every other round of segments. A write goes into
    // the last dropped segment of a round, so the next segment, which is
    // accepted, is the first to use it.
    idle_cycles(RULE_CYCLES);
    high = 0;
    for (int beat = 0; beat < 8 * RULE_BEATS; beat++) begin
      next = sample_times.size();
      segment = next / SEGMENT_BEATS;
      segment_end = cycle + 3 + SEGMENT_BEATS * (segment + 1) - next;
      if (next % SEGMENT_BEATS == 1 + (segment / TILES) % 2 && would_drop(segment, segment_end)
          && !would_drop(segment + 1, segment_end + SEGMENT_BEATS)) begin
        high = !high;
        write_taps(swing_taps(high));
      end
      send_samples(next_samples());
    end

    // reset between a drop and its flag
    // Back-to-back beats from reset drop only segment TILES, which is tile 0's
    // second, and the next reset follows its last beat by 1 to 4 cycles.
    pulse_reset(RESET_CYCLES);
    for (int delay = 1; delay <= 4; delay++) begin
      repeat ((TILES + 1) * SEGMENT_BEATS + 1)
        send_samples(next_samples());
      idle_cycles(delay - 1);
      pulse_reset(RESET_CYCLES);
    end
  endtask

  // RESET IN MID-TRAFFIC
  // A tap write is sent a set number of cycles before reset, so that in turn it
  // sits in the input stage and in each tile's chain register when reset comes.
  task automatic test_reset();
    logic [RULE_CYCLES-1:0] pattern;
    tap_set_t taps;
    sample_mode = 0;
    pattern = period_pattern(RULE_BEATS);
    write_taps(channel_taps());
    run_workload(3, 0);
    for (int distance = 0; distance <= TILES + 4; distance++) begin

      // the write that reset must lose
      taps = channel_taps();
      send_config(8'hFF, taps);
      for (int slot = 0; slot < distance; slot++)
        if (pattern[slot] && sample_fits())
          send_samples(next_samples());
        else
          idle_cycle();
      pulse_reset(RESET_CYCLES);

      // first cycle after reset: a sample beat, or a write every third time
      // The write sets the main tap alone, so that a tile which kept the lost
      // write still shows it in its other taps.
      channel.set_taps(DEFAULT_TAPS);
      if (distance % 3 == 2)
        write_masked(8'h01, channel_taps());
      else
        send_samples(next_samples());

      // every tile takes a segment, then the traffic goes on until the next reset
      for (int slot = 0; slot < 4 * RULE_CYCLES; slot++)
        if (pattern[slot % RULE_CYCLES] && sample_fits())
          send_samples(next_samples());
        else
          idle_cycle();
    end

    // a sample beat or a write that moves every tap, in the reset cycle itself
    for (int round = 0; round < 4; round++) begin
      for (int slot = 0; slot < RULE_CYCLES; slot++)
        if (pattern[slot] && sample_fits())
          send_samples(next_samples());
        else
          idle_cycle();
      if (round % 2 == 0)
        reset_with_beat(0, next_samples());
      else
        reset_with_beat(1, config_data(8'hFF, swing_taps(1), source.next()));
      channel.set_taps(DEFAULT_TAPS);
      send_samples(next_samples());
      for (int slot = 0; slot < 2 * RULE_CYCLES; slot++)
        if (pattern[slot % RULE_CYCLES] && sample_fits())
          send_samples(next_samples());
        else
          idle_cycle();
    end
  endtask

  // RANDOM TAPS AND SAMPLES
  task automatic test_random();
    tap_set_t taps;
    for (int phase = 0; phase < 12; phase++) begin
      taps = (source.chance(50)) ? random_taps() : channel_taps();
      send_config(8'(source.range(0, 255)), taps);
      sample_mode = source.range(0, 2);
      channel.noise = source.range(0, 12);
      repeat (source.range(20, 60)) begin
        if (source.chance(70))
          send_when_allowed(next_samples());
        else if (source.chance(30))
          send_config(8'(source.range(0, 255)), random_taps());
        else
          idle_cycles(source.range(1, 6));
      end
    end
  endtask

  // EVERY SCALE CODE
  // Low noise puts most LLRs on the rails, and uniform samples spread them
  // over the whole range, where the ties lie.
  task automatic test_scale();
    int order[SCALE_CODES];
    int pick;
    int swap;
    int code;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < SCALE_CODES; i++)
        order[i] = i;
      for (int i = SCALE_CODES - 1; i > 0; i--) begin
        pick = source.range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < SCALE_CODES; i++) begin
        sample_mode = source.range(0, 2);
        channel.noise = source.range(1, 24);
        if (source.chance(30)) begin
          send_scale(1'b1, order[i], 8'hFF, channel_taps());
        end
        else
          write_code(order[i]);
        repeat (SEGMENT_BEATS * TILES)
          send_when_allowed(next_samples());
      end
    end

    // a code write in the cycle before one segment's first beat, one in the
    // cycle after the next segment's first beat, then a segment with no write
    sample_mode = 0;
    channel.noise = 2;
    code = model.pending_code;
    for (int round = 0; round < TILES; round++) begin
      while (sample_times.size() % SEGMENT_BEATS != 0)
        send_when_allowed(next_samples());
      while (!sample_fits())
        idle_cycle();
      code = other_code(code);
      write_code(code);
      send_samples(next_samples());
      repeat (SEGMENT_BEATS)
        send_when_allowed(next_samples());
      code = other_code(code);
      write_code(code);
      repeat (2 * SEGMENT_BEATS - 1)
        send_when_allowed(next_samples());
    end
  endtask

  // SCALE AT THE FULL RATE
  // Exactly 48 sample beats in every 56 cycles, with a code write in each of
  // the 8 free cycles. Segments k and k + 16 of a tile start at the same place
  // in two successive periods, so the last write before each comes from the
  // same free slot, or from the last slot of the period before. Every slot's
  // code moves on by 1 to 3 from one period to the next, so the two segments
  // always differ. Eight writes that each add 1 would move the code by 8 in a
  // period, which is no change modulo 4.
  task automatic test_scale_overlap();
    logic [RULE_CYCLES-1:0] pattern;
    int slot_code[RULE_CYCLES - RULE_BEATS];
    int free;
    sample_mode = 0;
    pattern = period_pattern(RULE_BEATS);

    // codes before the first write are 0, so the first period writes none
    foreach (slot_code[j])
      slot_code[j] = source.range(1, SCALE_CODES - 1);
    for (int p = 0; p < 24; p++) begin
      channel.noise = source.range(1, 16);
      free = 0;
      for (int slot = 0; slot < RULE_CYCLES; slot++)
        if (pattern[slot])
          send_samples(next_samples());
        else begin
          write_code(slot_code[free]);
          slot_code[free] = other_code(slot_code[free]);
          free++;
        end
    end

    // the spacing that the case needs
    for (int n = RULE_BEATS; n < sample_times.size(); n++)
      if (sample_times[n] - sample_times[n - RULE_BEATS] != longint'(RULE_CYCLES))
        report($sformatf("sample beats %0d and %0d are %0d cycles apart, not %0d", n - RULE_BEATS, n,
          sample_times[n] - sample_times[n - RULE_BEATS], RULE_CYCLES));
    $display("beat n to beat n + %0d: %0d pairs checked at exactly %0d cycles", RULE_BEATS,
      sample_times.size() - RULE_BEATS, RULE_CYCLES);
  endtask

  // WRITES WITH BIT 64 LOW
  // Each carries a code unlike the one in force, and some write taps.
  task automatic test_scale_hold();
    int code;
    tap_set_t taps;
    sample_mode = 0;
    channel.noise = 2;
    code = 0;
    for (int round = 0; round < 16; round++) begin
      code = other_code(code);
      write_code(code);
      repeat (source.range(1, 3)) begin
        repeat (source.range(2, SEGMENT_BEATS * TILES))
          send_when_allowed(next_samples());
        taps = channel_taps();
        if (source.chance(50))
          send_scale(1'b0, other_code(code), 8'h00, taps);
        else
          send_scale(1'b0, other_code(code), 8'(source.range(1, 255)), taps);
      end
      repeat (SEGMENT_BEATS * TILES)
        send_when_allowed(next_samples());
    end
  endtask

  // RESET IN MID-STREAM
  // Reset comes at a different place in the full-rate traffic each round,
  // with a nonzero code in force and at times a code write still on the chain
  // or in the reset cycle itself. Afterwards the code is 0 until a write.
  task automatic test_scale_reset();
    logic [RULE_CYCLES-1:0] pattern;
    sample_mode = 0;
    channel.noise = 2;
    pattern = period_pattern(RULE_BEATS);
    reset_codes = 1;
    for (int round = 0; round < 12; round++) begin
      write_code(source.range(1, SCALE_CODES - 1));
      for (int slot = 0; slot < 2 * RULE_CYCLES + source.range(0, RULE_CYCLES - 1); slot++)
        if (pattern[slot % RULE_CYCLES] && sample_fits())
          send_samples(next_samples());
        else if (source.chance(10))
          write_code(source.range(1, SCALE_CODES - 1));
        else
          idle_cycle();

      // the write that reset must lose
      if (round % 3 == 1) begin
        write_code(other_code(model.pending_code));
        idle_cycles(source.range(0, TILES - 1));
      end
      if (round % 4 == 3)
        reset_with_beat(1'b1, scale_data(8'h00, channel_taps(), 1'b1, source.range(1, SCALE_CODES - 1), source.next()));
      else
        pulse_reset(RESET_CYCLES);
      channel.set_taps(DEFAULT_TAPS);

      // the first access after reset writes the code of segment 0, or the
      // traffic starts on code 0 and the code comes later
      if (round % 2 == 0)
        write_code(source.range(1, SCALE_CODES - 1));
      for (int slot = 0; slot < 3 * RULE_CYCLES; slot++)
        if (pattern[slot % RULE_CYCLES] && sample_fits())
          send_samples(next_samples());
        else if (slot == RULE_CYCLES + 1)
          write_code(source.range(1, SCALE_CODES - 1));
        else
          idle_cycle();
    end
    reset_codes = 0;
  endtask

  // EVERY LLR VALUE AT EVERY CODE
  // Each tile holds its own table of the scaled values, so every tile must
  // deliver every LLR value from -31 to +31 in both LLRs at every code. The
  // samples and writes are a stream that the model planned ahead of the run
  // (tests/cases/scale_table.hex), one record a line: kind (0 sample beat, 1
  // configuration beat, F end) and the beat. +records=N stops after N records.
  localparam int STREAM_LIMIT = 2048;
  localparam logic [3:0] STREAM_UNREAD = 4'hE;
  logic [131:0] stream[STREAM_LIMIT];

  task automatic test_scale_table();
    string file;
    int records;
    int n;
    if (!$value$plusargs("stream=%s", file))
      file = "tests/cases/scale_table.hex";
    if (!$value$plusargs("records=%d", records) || records > STREAM_LIMIT)
      records = STREAM_LIMIT;
    for (n = 0; n < STREAM_LIMIT; n++)
      stream[n] = {STREAM_UNREAD, 128'd0};
    $readmemh(file, stream);
    for (n = 0; n < records; n++) begin
      if (stream[n][131:128] === 4'h0)
        send_when_allowed(stream[n][127:0]);
      else if (stream[n][131:128] === 4'h1)
        send_config_beat(stream[n][127:0]);
      else
        break;
    end
    if (n < records && stream[n][131:128] !== 4'hF)
      report($sformatf("record %0d of %s is neither a beat nor the end", n, file));
    else if (n == STREAM_LIMIT)
      report($sformatf("%s has no end record in its first %0d", file, STREAM_LIMIT));
    $display("stream %s: %0d records sent", file, n);
  endtask

  // DESIGN ASSERTIONS
  // The design's own checks see the random start state until the first reset
  // has passed its register stages into the tiles, so they are held off until then.
  initial begin
    $assertoff;
    do
      @(posedge clk);
    while (rst_n !== 1'b0);
    repeat (RESET_DEPTH)
      @(posedge clk);
    $asserton;
  end

  // MAIN
  initial begin
    int symbols_per_period;
    int window_start;
    int window_end;
    int window_periods;
    int window_beats;
    mlse_segment_model detector;
    string missing;
    int values_missed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(seed);
    channel = new(source);
    model = new(TILES);
    cycle = 0;
    errors = 0;
    checking = 0;
    in_reset = 0;
    latency_count = 0;
    latency_min = 0;
    latency_max = 0;
    output_beats = 0;
    erased_beats = 0;
    flushed_beats = 0;
    drop_since_reset = 0;
    overrun_seen = 0;
    drops_total = 0;
    accepted_total = 0;
    closest_spacing = 0;
    flag_due = 0;
    flag_delay = 0;
    flag_delay_known = 0;
    write_before_start = 0;
    write_after_start = 0;
    overlapping_writes = 0;
    write_in_drop = 0;
    write_at_reset = 0;
    write_in_reset = 0;
    sample_in_reset = 0;
    sample_after_reset = 0;
    drop_at_reset = 0;
    previous_beat_cycle = 0;
    previous_beat_start = 0;
    previous_beat_write = 0;
    mask_since_start = '0;
    carried_write = 0;
    last_write_cycle = 0;
    last_write_off_default = 0;
    lost_write_waiting = 0;
    ignored_write_waiting = 0;
    code_before_start = 0;
    code_after_start = 0;
    held_writes = 0;
    held_tap_writes = 0;
    code_lost_at_reset = 0;
    code_in_reset = 0;
    zero_after_reset = 0;
    first_t55_scaled = 0;
    t55_exposed = 0;
    t8_exposed = 0;
    same_code_pairs = 0;
    changed_code_pairs = 0;
    previous_beat_code = 0;
    last_code_cycle = 0;
    code_at_reset = 0;
    reset_codes = 0;
    values = new(TILES);
    sample_mode = 0;
    for (int b = 0; b < SEGMENT_BEATS; b++) begin
      offset_known[b] = 0;
      beat_offset[b] = 0;
    end

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_type = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    pulse_reset(RESET_CYCLES);

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "config": test_config();
      "saturation": test_saturation();
      "overrun": test_overrun();
      "reset": test_reset();
      "random": test_random();
      "scale": test_scale();
      "scale_overlap": test_scale_overlap();
      "scale_hold": test_scale_hold();
      "scale_reset": test_scale_reset();
      "scale_table": test_scale_table();
      default: begin
        $display("MISS unknown test %s", test_name);
        errors++;
      end
    endcase

    // drain
    idle_cycles(LATENCY_LIMIT + 20);
    @(posedge clk);
    #(half_period / 2.0);
    if (model.expected.size() != 0)
      report($sformatf("%0d beats still expected at the end", model.expected.size()));
    if (latency_count == 0 && (test_name != "workload" || accepted_total > 0))
      report("no segment left the macro");

    // FIGURES
    $display("run %s seed %0d: %0d cycles, %0d segments accepted, %0d dropped, %0d LLR beats (%0d erasures, %0d during reset)",
      test_name, seed, cycle, accepted_total, drops_total, output_beats, erased_beats, flushed_beats);
    $display("beat n to beat n + %0d: at least %0d cycles", RULE_BEATS, closest_spacing);
    if (latency_count > 0) begin
      $display("beat delays %0d %0d %0d", beat_offset[0], beat_offset[1], beat_offset[2]);
      for (int b = 0; b < SEGMENT_BEATS - 1; b++)
        if (offset_known[b] && beat_offset[b] != beat_offset[SEGMENT_BEATS-1] - (SEGMENT_BEATS - 1 - b))
          report($sformatf("beat %0d of a segment leaves %0d cycles after its last sample beat, not in consecutive cycles", b, beat_offset[b]));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (test_name == "workload" && output_cycles.size() > 0) begin
      window_start = int'(output_cycles[0]) + 2 * RULE_CYCLES;
      window_periods = (int'(output_cycles[output_cycles.size() - 1]) - RULE_CYCLES - window_start) / RULE_CYCLES;
      window_end = window_start + window_periods * RULE_CYCLES;
      window_beats = 0;
      foreach (output_cycles[i])
        if (output_cycles[i] >= window_start && output_cycles[i] < window_end)
          window_beats++;
      symbols_per_period = (window_periods > 0) ? BEAT_SYMBOLS * window_beats / window_periods : 0;
      $display("steady window cycles %0d to %0d, %0d beats", window_start, window_end, window_beats);
      $display("FIGURE symbols_per_56_cycles %0d", symbols_per_period);
      if (workload_rate == RULE_BEATS && symbols_per_period != BEAT_SYMBOLS * RULE_BEATS)
        report($sformatf("%0d symbols per 56 cycles at the full rate", symbols_per_period));
    end
    if (test_name == "overrun" && drops_total == 0)
      report("the fast traffic dropped no segment");
    if (flag_delay_known)
      $display("err_overrun rises %0d cycles plus the tile index after the dropped segment's last beat", flag_delay);
    if (test_name != "overrun" && drops_total != 0)
      report($sformatf("%0d segments dropped at a legal rate", drops_total));

    // saturation corners the run must have reached
    detector = model.detector;
    $display("corners: tail +512 %0d, tail -512 %0d, guide above %0d (to 1023 %0d), below %0d (to -1024 %0d), level clipped %0d, tail-first clip differs %0d, review case %0d, metric at 63 %0d, LLR clipped %0d, tied selects %0d",
      detector.tail_plus_512, detector.tail_minus_512, detector.guide_high, detector.guide_high_band,
      detector.guide_low, detector.guide_low_band,
      detector.expected_clipped, detector.tail_clip_differs, detector.review_case,
      detector.metric_clipped, detector.llr_clipped, detector.tied_select);
    if (test_name == "saturation") begin
      if (detector.tail_plus_512 == 0 || detector.tail_minus_512 == 0)
        report("a tail of exactly +512 or -512 was not reached");
      if (detector.guide_high == 0 || detector.guide_low == 0)
        report("the guide value did not saturate both ways");
      if (detector.guide_high_band == 0 || detector.guide_low_band == 0)
        report("the guide value did not reach 512 to 1023 or -1024 to -513");
      if (detector.tail_clip_differs == 0)
        report("no branch where clipping the tail alone would differ");
      if (detector.llr_clipped == 0 || detector.tied_select == 0)
        report("no clipped LLR or no tied select");
    end

    // interface cases the run must have reached
    $display("cases: write before a segment start %0d, after %0d, overlapping writes %0d, write in a dropped segment %0d, write lost at reset %0d, write in reset %0d, sample in reset %0d, sample right after reset %0d, drop lost at reset %0d",
      write_before_start, write_after_start, overlapping_writes, write_in_drop, write_at_reset,
      write_in_reset, sample_in_reset, sample_after_reset, drop_at_reset);
    if (test_name == "config") begin
      if (write_before_start == 0 || write_after_start == 0)
        report("no write in the cycle right before or right after a segment's first beat");
      if (overlapping_writes == 0)
        report("no overlapping writes between two segment starts");
    end
    if (test_name == "overrun") begin
      if (write_in_drop == 0)
        report("no write inside a dropped segment reached an accepted segment");
      if (drop_at_reset == 0)
        report("no drop was still on its way to err_overrun at reset");
    end
    if (test_name == "reset") begin
      if (write_at_reset == 0)
        report("no write was still on its way to the last tile at reset");
      if (write_in_reset == 0 || sample_in_reset == 0)
        report("no write or no sample beat in a reset cycle");
      if (sample_after_reset == 0)
        report("no sample beat in the first cycle after reset");
    end

    // scale cases the run must have reached
    for (int code = 0; code < SCALE_CODES; code++)
      $display("code %0d: %0d segments, LLRs at +31 %0d and -31 %0d, ties %0d positive and %0d negative", code,
        model.scaled_segments[code], model.rail_high[code], model.rail_low[code], model.tie_positive[code], model.tie_negative[code]);
    $display("scale: code write before a segment start %0d, after %0d, held writes %0d (with taps %0d), code lost at reset %0d, code write in reset %0d, code 0 after reset %0d, segment 0 t = 55 %0d, t = 55 on a new code %0d, t = 8 before a new code %0d, segment pairs k and k + %0d on one code %0d and on two %0d",
      code_before_start, code_after_start, held_writes, held_tap_writes, code_lost_at_reset, code_in_reset,
      zero_after_reset, first_t55_scaled, t55_exposed, t8_exposed, TILES, same_code_pairs, changed_code_pairs);
    if (test_name == "scale") begin
      for (int code = 0; code < SCALE_CODES; code++) begin
        if (model.scaled_segments[code] == 0 || model.rail_high[code] == 0 || model.rail_low[code] == 0)
          report($sformatf("code %0d had no segment, or no LLR at +31 or -31", code));
        if (code != 0 && (model.tie_positive[code] == 0 || model.tie_negative[code] == 0))
          report($sformatf("code %0d met no tie of one sign", code));
      end
      if (code_before_start == 0 || code_after_start == 0)
        report("no code write in the cycle right before or right after a segment's first beat");
    end
    if (test_name == "scale_overlap") begin
      if (same_code_pairs != 0 || changed_code_pairs == 0)
        report("a tile's segments k and k + 16 did not always differ in code");
      if (t55_exposed == 0 || t8_exposed == 0)
        report("no t = 55 or t = 8 symbol that a stale code would change");
    end
    if (test_name == "scale_hold" && (held_writes == 0 || held_tap_writes == 0))
      report("no write with bit 64 low, or none that also wrote taps");
    if (test_name == "scale_reset") begin
      if (first_t55_scaled == 0)
        report("no segment 0 after reset whose t = 55 symbol differs from code 0");
      if (zero_after_reset == 0)
        report("no segment on code 0 after reset that the old code would change");
      if (code_lost_at_reset == 0 || code_in_reset == 0)
        report("no code write on the chain or in the cycle at reset");
    end

    // values each tile must have delivered
    $display("values: %0d of %0d LLR values delivered by tile, code and LLR", values.count(), values.cells * LLR_VALUES);
    if (test_name == "scale_table") begin
      values_missed = 0;
      for (int index = 0; index < values.cells; index++) begin
        missing = values.missing(index);
        if (missing != "") begin
          $display("MISS tile %0d code %0d: %s LLR never delivered%s", index / (2 * SCALE_CODES), (index / 2) % SCALE_CODES,
            (index % 2 == 1) ? "MSB" : "LSB", missing);
          values_missed++;
        end
      end
      errors += values_missed;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d misses", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
