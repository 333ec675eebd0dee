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

    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("MISS watchdog: run still going after %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end

    if (rst_n !== 1'b1) begin

      // RESET
      if (!in_reset) begin
        while (model.expected.size() > 0)
          flushed.push_back(model.expected.pop_front());
        model.reset();
      end
      in_reset = 1;
      drop_since_reset = 0;
      overrun_seen = 0;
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
        if (in_type === 1'b1)
          model.config_beat(in_data);
        else begin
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
        end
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

  // Sets the channel to the written taps, so that the samples stay meaningful.
  task automatic write_taps(tap_set_t taps);
    send_config(8'hFF, taps);
    channel.set_taps(taps);
  endtask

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
    end
    sample_times.delete();
  endtask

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

  task automatic test_workload();
    sample_mode = 0;
    write_taps(channel_taps());
    run_workload(36, 0);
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
    tap_set_t taps;
    int h0;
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
      channel.set_taps(DEFAULT_TAPS);
      if (distance % 3 == 2)
        write_taps(channel_taps());
      else
        send_samples(next_samples());

      // every tile takes a segment, then the traffic goes on until the next reset
      for (int slot = 0; slot < 4 * RULE_CYCLES; slot++)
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
    if (latency_count == 0)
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
      if (symbols_per_period != BEAT_SYMBOLS * RULE_BEATS)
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

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d misses", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
