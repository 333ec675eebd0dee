package mlse_model_pkg;

  // FORMATS
  localparam int SEGMENT_SYMBOLS = 64;
  localparam int FORWARD_STEPS = 56;
  localparam int FIRST_DECIDED = 8;
  localparam int LAST_DECIDED = 55;
  localparam int DECIDED_SYMBOLS = 48;
  localparam int BEAT_SYMBOLS = 16;
  localparam int SEGMENT_BEATS = 3;
  localparam int TAP_COUNT = 8;
  localparam int TAP_BITS = 7;
  localparam int ACCEPT_SPACING = 56;
  localparam int METRIC_LIMIT = 63;
  localparam int LLR_LIMIT = 31;
  localparam int EXPECTED_LOW = -512;
  localparam int EXPECTED_HIGH = 511;
  localparam logic [55:0] DEFAULT_TAPS = 56'd32;
  localparam int SCALE_CODES = 4;
  localparam int SCALE_ENABLE_BIT = 64;      // configuration beat, code in the two bits above

  typedef logic [511:0] segment_samples_t;   // 64 samples, sample 0 in bits 7:0
  typedef logic [55:0] tap_set_t;            // tap i in bits 7*i+6:7*i
  typedef logic [575:0] segment_llr_t;       // 48 symbols of 12 bits, symbol 8 first

  function automatic int level(int index);
    return 2 * index - 3;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int tap_value(tap_set_t taps, int index);
    logic signed [6:0] field;
    field = taps[TAP_BITS*index +: TAP_BITS];
    return int'(field);
  endfunction

  function automatic int sample_value(segment_samples_t samples, int index);
    logic signed [7:0] field;
    field = samples[8*index +: 8];
    return int'(field);
  endfunction

  function automatic logic [5:0] llr_field(int value);
    logic [5:0] field;
    field = 6'(clamp(value, -LLR_LIMIT, LLR_LIMIT));
    return field;
  endfunction

  function automatic tap_set_t tap_set(int h0, int h1, int h2, int h3, int h4, int h5, int h6, int h7);
    tap_set_t taps;
    taps[6:0] = 7'(h0);
    taps[13:7] = 7'(h1);
    taps[20:14] = 7'(h2);
    taps[27:21] = 7'(h3);
    taps[34:28] = 7'(h4);
    taps[41:35] = 7'(h5);
    taps[48:42] = 7'(h6);
    taps[55:49] = 7'(h7);
    return taps;
  endfunction

  // Gray bits of a symbol index: -3 00, -1 01, +1 11, +3 10
  function automatic logic [1:0] gray_bits(int index);
    case (index)
      0: return 2'b00;
      1: return 2'b01;
      2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // LLR SCALE
  // Code 0 to 3 keeps 8, 7, 6 or 5 eighths of the magnitude, rounded to
  // nearest with ties away from zero, so the scale is symmetric in the sign.
  function automatic int scale_factor(int code);
    return 8 - code;
  endfunction

  function automatic int scaled_llr(int value, int code);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude * scale_factor(code) + 4) / 8;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  // A tie is a magnitude whose scaled value ends in exactly one half.
  function automatic bit scale_tie(int value, int code);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    return magnitude != 0 && (magnitude * scale_factor(code) + 4) % 8 == 0;
  endfunction

  function automatic int llr_of(logic [5:0] field);
    logic signed [5:0] value;
    value = field;
    return int'(value);
  endfunction

  function automatic logic [191:0] scaled_beat(logic [191:0] data, int code);
    logic [191:0] result;
    for (int i = 0; i < 2 * BEAT_SYMBOLS; i++)
      result[6*i +: 6] = 6'(scaled_llr(llr_of(data[6*i +: 6]), code));
    return result;
  endfunction

  // SEGMENT DETECTOR
  class mlse_segment_model;

    // corner hits, summed over every segment run
    int tail_plus_512;
    int tail_minus_512;
    int guide_high;
    int guide_low;
    int guide_high_band;
    int guide_low_band;
    int expected_clipped;
    int tail_clip_differs;
    int review_case;
    int metric_clipped;
    int llr_clipped;
    int tied_select;

    // trace of the last segment, for the self-check
    int alpha_trace[SEGMENT_SYMBOLS][4];
    int beta_trace[SEGMENT_SYMBOLS][4];
    int msb_llr[SEGMENT_SYMBOLS];
    int lsb_llr[SEGMENT_SYMBOLS];

    function new();
      clear_hits();
    endfunction

    function void clear_hits();
      tail_plus_512 = 0;
      tail_minus_512 = 0;
      guide_high = 0;
      guide_low = 0;
      guide_high_band = 0;
      guide_low_band = 0;
      expected_clipped = 0;
      tail_clip_differs = 0;
      review_case = 0;
      metric_clipped = 0;
      llr_clipped = 0;
      tied_select = 0;
    endfunction

    // Branch metric in the form of the format, E = sat10(h0 L(s) + h1 L(s') + tail).
    function int branch_metric(int sample, int h0, int h1, int from_state, int to_state, int tail);
      int raw;
      int expected;
      int distance;
      raw = h0 * level(to_state) + h1 * level(from_state) + tail;
      expected = clamp(raw, EXPECTED_LOW, EXPECTED_HIGH);
      distance = sample - expected;
      if (distance < 0)
        distance = -distance;
      return (distance > METRIC_LIMIT) ? METRIC_LIMIT : distance;
    endfunction

    function void note_corners(int sample, tap_set_t taps, int from_state, int to_state, int tail);
      int h0;
      int h1;
      int guide_raw;
      int raw;
      int exact;
      int tail_first;
      int distance;
      h0 = tap_value(taps, 0);
      h1 = tap_value(taps, 1);
      guide_raw = h1 * level(from_state) + tail;
      raw = h0 * level(to_state) + guide_raw;
      if (tail == 512)
        tail_plus_512++;
      if (tail == -512)
        tail_minus_512++;
      if (guide_raw > EXPECTED_HIGH)
        guide_high++;
      if (guide_raw < EXPECTED_LOW)
        guide_low++;
      if (guide_raw > EXPECTED_HIGH && guide_raw <= 2 * EXPECTED_HIGH + 1)
        guide_high_band++;
      if (guide_raw < EXPECTED_LOW && guide_raw >= 2 * EXPECTED_LOW)
        guide_low_band++;
      if (raw > EXPECTED_HIGH || raw < EXPECTED_LOW)
        expected_clipped++;

      // a design that clips the tail alone would see this metric
      exact = branch_metric(sample, h0, h1, from_state, to_state, tail);
      tail_first = clamp(h0 * level(to_state) + h1 * level(from_state) + clamp(tail, EXPECTED_LOW, EXPECTED_HIGH), EXPECTED_LOW, EXPECTED_HIGH);
      distance = sample - tail_first;
      if (distance < 0)
        distance = -distance;
      if (distance > METRIC_LIMIT)
        distance = METRIC_LIMIT;
      if (distance != exact)
        tail_clip_differs++;
      if (h0 == 63 && h1 == 63 && tail == 540 && from_state == 0 && to_state == 0 && sample == 127)
        review_case++;
      if (exact == METRIC_LIMIT)
        metric_clipped++;
    endfunction

    function segment_llr_t run(segment_samples_t samples, tap_set_t taps);
      int h[TAP_COUNT];
      int x[SEGMENT_SYMBOLS];
      int alpha[4];
      int alpha_next[4];
      int beta[4];
      int beta_next[4];
      int survivor[4][SEGMENT_SYMBOLS];
      int survivor_next[4][SEGMENT_SYMBOLS];
      int tail[FORWARD_STEPS + 1][4];
      int best;
      int best_from;
      int candidate;
      int metric;
      int tail_step;
      int cost;
      int least_one[2];
      int least_zero[2];
      logic [1:0] bits;
      int msb;
      int lsb;
      segment_llr_t result;

      for (int k = 0; k < TAP_COUNT; k++)
        h[k] = tap_value(taps, k);
      for (int t = 0; t < SEGMENT_SYMBOLS; t++)
        x[t] = sample_value(samples, t);

      // FORWARD RECURSION
      for (int s = 0; s < 4; s++)
        alpha[s] = 0;
      for (int t = 0; t <= FORWARD_STEPS; t++) begin

        // tails of the survivors that end in each state at t-1
        for (int s = 0; s < 4; s++) begin
          tail[t][s] = 0;
          for (int k = 2; k < TAP_COUNT; k++)
            if (t - k >= 0)
              tail[t][s] += h[k] * level(survivor[s][t-k]);
        end
        if (t == FORWARD_STEPS)
          break;

        // add, compare, select with ties to the lowest predecessor
        for (int s = 0; s < 4; s++) begin
          best = 0;
          best_from = -1;
          for (int from = 0; from < 4; from++) begin
            metric = branch_metric(x[t], h[0], h[1], from, s, tail[t][from]);
            note_corners(x[t], taps, from, s, tail[t][from]);
            candidate = alpha[from] + metric;
            if (best_from >= 0 && candidate == best)
              tied_select++;
            if (best_from < 0 || candidate < best) begin
              best = candidate;
              best_from = from;
            end
          end
          alpha_next[s] = best;
          for (int i = 0; i < t; i++)
            survivor_next[s][i] = survivor[best_from][i];
          survivor_next[s][t] = s;
        end
        for (int s = 0; s < 4; s++) begin
          alpha[s] = alpha_next[s];
          alpha_trace[t][s] = alpha[s];
          for (int i = 0; i <= t; i++)
            survivor[s][i] = survivor_next[s][i];
        end
      end

      // BACKWARD RECURSION
      for (int s = 0; s < 4; s++) begin
        beta[s] = 0;
        beta_trace[SEGMENT_SYMBOLS-1][s] = 0;
      end
      for (int t = SEGMENT_SYMBOLS - 1; t > FIRST_DECIDED; t--) begin
        tail_step = (t > FORWARD_STEPS) ? FORWARD_STEPS : t;
        for (int from = 0; from < 4; from++) begin
          best = 0;
          best_from = -1;
          for (int s = 0; s < 4; s++) begin
            metric = branch_metric(x[t], h[0], h[1], from, s, tail[tail_step][from]);
            candidate = beta[s] + metric;
            if (best_from < 0 || candidate < best) begin
              best = candidate;
              best_from = s;
            end
          end
          beta_next[from] = best;
        end
        for (int s = 0; s < 4; s++) begin
          beta[s] = beta_next[s];
          beta_trace[t-1][s] = beta[s];
        end
      end

      // BIT LLRS
      result = '0;
      for (int t = FIRST_DECIDED; t <= LAST_DECIDED; t++) begin
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
          least_one[bit_index] = -1;
          least_zero[bit_index] = -1;
        end
        for (int s = 0; s < 4; s++) begin
          cost = alpha_trace[t][s] + beta_trace[t][s];
          bits = gray_bits(s);
          for (int bit_index = 0; bit_index < 2; bit_index++)
            if (bits[bit_index]) begin
              if (least_one[bit_index] < 0 || cost < least_one[bit_index])
                least_one[bit_index] = cost;
            end
            else if (least_zero[bit_index] < 0 || cost < least_zero[bit_index])
              least_zero[bit_index] = cost;
        end
        msb = least_one[1] - least_zero[1];
        lsb = least_one[0] - least_zero[0];
        if (msb > LLR_LIMIT || msb < -LLR_LIMIT)
          llr_clipped++;
        if (lsb > LLR_LIMIT || lsb < -LLR_LIMIT)
          llr_clipped++;
        msb_llr[t] = clamp(msb, -LLR_LIMIT, LLR_LIMIT);
        lsb_llr[t] = clamp(lsb, -LLR_LIMIT, LLR_LIMIT);
        result[12*(t-FIRST_DECIDED) +: 12] = {llr_field(msb), llr_field(lsb)};
      end
      return result;
    endfunction

  endclass

  // STREAM MODEL
  typedef struct packed {
    logic [191:0] data;
    int segment;
    int beat;
    bit erased;
    longint last_sample_cycle;
    logic [191:0] unscaled;
    int code;
  } expected_beat_t;

  class mlse_stream_model;

    int tiles;
    mlse_segment_model detector;
    tap_set_t pending_taps;
    tap_set_t open_segment_taps;
    int pending_code;
    int open_segment_code;
    logic [127:0] recent_beats[4];
    longint sample_beats;
    longint last_accepted[16];
    bit has_accepted[16];
    expected_beat_t expected[$];
    int accepted_segments;
    int dropped_segments;
    bit last_was_dropped;

    // scaled LLRs of accepted segments, by code, summed over the whole run
    int scaled_segments[SCALE_CODES];
    int rail_high[SCALE_CODES];
    int rail_low[SCALE_CODES];
    int tie_positive[SCALE_CODES];
    int tie_negative[SCALE_CODES];

    function new(int tile_count = 16);
      tiles = tile_count;
      detector = new();
      for (int code = 0; code < SCALE_CODES; code++) begin
        scaled_segments[code] = 0;
        rail_high[code] = 0;
        rail_low[code] = 0;
        tie_positive[code] = 0;
        tie_negative[code] = 0;
      end
      reset();
    endfunction

    // Reset restarts the beat count and puts every tile back on the default
    // taps and scale code 0.
    function void reset();
      pending_taps = DEFAULT_TAPS;
      open_segment_taps = DEFAULT_TAPS;
      pending_code = 0;
      open_segment_code = 0;
      sample_beats = 0;
      for (int t = 0; t < 16; t++) begin
        last_accepted[t] = 0;
        has_accepted[t] = 0;
      end
      expected.delete();
      accepted_segments = 0;
      dropped_segments = 0;
      last_was_dropped = 0;
    endfunction

    function void config_beat(logic [127:0] data);
      for (int i = 0; i < TAP_COUNT; i++)
        if (data[i])
          pending_taps[TAP_BITS*i +: TAP_BITS] = data[8 + TAP_BITS*i +: TAP_BITS];
      if (data[SCALE_ENABLE_BIT])
        pending_code = int'(data[SCALE_ENABLE_BIT+2 -: 2]);
    endfunction

    function void note_scale(segment_llr_t llrs, int code);
      int value;
      scaled_segments[code]++;
      for (int i = 0; i < 2 * DECIDED_SYMBOLS; i++) begin
        value = llr_of(llrs[6*i +: 6]);
        if (value == LLR_LIMIT)
          rail_high[code]++;
        if (value == -LLR_LIMIT)
          rail_low[code]++;
        if (scale_tie(value, code)) begin
          if (value > 0)
            tie_positive[code]++;
          else
            tie_negative[code]++;
        end
      end
    endfunction

    // Returns 1 when the beat closed a segment that was dropped.
    function bit sample_beat(logic [127:0] data, longint cycle);
      longint n;
      int segment;
      int tile;
      segment_samples_t samples;
      segment_llr_t llrs;
      expected_beat_t entry;
      bit accept;

      n = sample_beats;
      sample_beats++;
      recent_beats[int'(n % 4)] = data;
      last_was_dropped = 0;

      // close segment n/3 - 1 on its last beat
      if (n >= 3 && n % 3 == 0) begin
        segment = int'(n / 3) - 1;
        tile = segment % tiles;
        for (int b = 0; b < 4; b++)
          samples[128*b +: 128] = recent_beats[int'(n + longint'(b) + 1) % 4];
        accept = !has_accepted[tile] || (cycle - last_accepted[tile] >= longint'(ACCEPT_SPACING));
        if (accept) begin
          llrs = detector.run(samples, open_segment_taps);
          note_scale(llrs, open_segment_code);
          last_accepted[tile] = cycle;
          has_accepted[tile] = 1;
          accepted_segments++;
        end
        else begin
          llrs = '0;
          dropped_segments++;
          last_was_dropped = 1;
        end
        for (int b = 0; b < SEGMENT_BEATS; b++) begin
          entry.unscaled = llrs[192*b +: 192];
          entry.data = scaled_beat(entry.unscaled, open_segment_code);
          entry.code = open_segment_code;
          entry.segment = segment;
          entry.beat = b;
          entry.erased = !accept;
          entry.last_sample_cycle = cycle;
          expected.push_back(entry);
        end
      end

      // the segment opened by this beat takes the pending taps and code
      if (n % 3 == 0) begin
        open_segment_taps = pending_taps;
        open_segment_code = pending_code;
      end
      return last_was_dropped;
    endfunction

  endclass

  // One segment through a fresh detector, for unit benches.
  function automatic segment_llr_t segment_llr(segment_samples_t samples, tap_set_t taps);
    mlse_segment_model detector;
    detector = new();
    return detector.run(samples, taps);
  endfunction

endpackage
