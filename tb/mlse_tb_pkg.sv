package mlse_tb_pkg;

  import mlse_model_pkg::*;

  // RANDOM SOURCE
  // The benches keep their own generator so that a run repeats exactly in
  // every simulator, whatever it does with $urandom.
  class random_source;
    logic [63:0] state;

    function new(int seed = 1);
      set_seed(seed);
    endfunction

    function void set_seed(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
      if (state == 0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'({32'd0, value[62:31]} % 64'(longint'(high) - longint'(low) + 64'd1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // PAM4 CHANNEL
  // Symbols pass through the eight taps and get uniform noise, then the
  // sample is rounded to eight bits, so decisions on it are meaningful.
  class pam4_channel;
    random_source source;
    int h[TAP_COUNT];
    int history[TAP_COUNT];
    int noise;
    int sent[$];               // symbol indices, oldest first
    bit keep_sent;

    function new(random_source shared_source);
      source = shared_source;
      noise = 2;
      keep_sent = 0;
      set_taps(DEFAULT_TAPS);
      for (int k = 0; k < TAP_COUNT; k++)
        history[k] = 0;
    endfunction

    function void set_taps(tap_set_t taps);
      for (int k = 0; k < TAP_COUNT; k++)
        h[k] = tap_value(taps, k);
    endfunction

    function int sample(int symbol);
      int sum;
      for (int k = TAP_COUNT - 1; k > 0; k--)
        history[k] = history[k-1];
      history[0] = level(symbol);
      if (keep_sent)
        sent.push_back(symbol);
      sum = 0;
      for (int k = 0; k < TAP_COUNT; k++)
        sum += h[k] * history[k];
      if (noise > 0)
        sum += source.range(-noise, noise);
      return clamp(sum, -128, 127);
    endfunction

    function logic [127:0] beat();
      logic [127:0] data;
      for (int i = 0; i < BEAT_SYMBOLS; i++)
        data[8*i +: 8] = 8'(sample(source.range(0, 3)));
      return data;
    endfunction

    // beat with a chosen symbol run, for the saturation cases
    function logic [127:0] pattern_beat(int symbols[BEAT_SYMBOLS]);
      logic [127:0] data;
      for (int i = 0; i < BEAT_SYMBOLS; i++)
        data[8*i +: 8] = 8'(sample(symbols[i]));
      return data;
    endfunction
  endclass

  // Samples spread over the whole range with extra weight on the rails.
  function automatic logic [127:0] corner_beat(random_source source);
    logic [127:0] data;
    int pick;
    for (int i = 0; i < BEAT_SYMBOLS; i++) begin
      pick = source.range(0, 9);
      case (pick)
        0: data[8*i +: 8] = 8'h7F;
        1: data[8*i +: 8] = 8'h80;
        2: data[8*i +: 8] = 8'(source.range(-3, 3));
        default: data[8*i +: 8] = 8'(source.range(-128, 127));
      endcase
    end
    return data;
  endfunction

  // Configuration beat: mask in bits 7:0, tap i in bits 8+7i+6:8+7i, scale
  // write enable in bit 64 and code in bits 66:65, bits 127:67 ignored.
  // The tap writes of release 1.2 keep bit 64 low, so they write no code.
  function automatic logic [127:0] config_data(logic [7:0] mask, tap_set_t taps, logic [63:0] filler);
    return {filler[63:1], 1'b0, taps, mask};
  endfunction

  function automatic logic [127:0] scale_data(logic [7:0] mask, tap_set_t taps, bit enable, int code, logic [63:0] filler);
    return {filler[63:3], 2'(code), enable, taps, mask};
  endfunction

  // LLR VALUES BY TILE, CODE AND LLR
  // A value counts once an LLR with that unscaled value has left the macro as
  // the model expects it, so a wrong table entry shows as a value never
  // delivered. Index (tile * SCALE_CODES + code) * 2 + 1 holds the MSB LLR.
  localparam int LLR_VALUES = 2 * LLR_LIMIT + 1;

  class value_table;
    int cells;
    logic [LLR_VALUES-1:0] delivered[];

    function new(int tiles);
      cells = tiles * SCALE_CODES * 2;
      delivered = new[cells];
      foreach (delivered[index])
        delivered[index] = '0;
    endfunction

    function void note(int tile, int code, logic [191:0] unscaled, logic [191:0] expected, logic [191:0] seen);
      int index;
      int value;
      for (int i = 0; i < 2 * BEAT_SYMBOLS; i++)
        if (seen[6*i +: 6] === expected[6*i +: 6]) begin
          index = (tile * SCALE_CODES + code) * 2 + i % 2;
          value = llr_of(unscaled[6*i +: 6]) + LLR_LIMIT;
          delivered[index] = delivered[index] | (LLR_VALUES'(1) << value);
        end
    endfunction

    function int count();
      int total;
      total = 0;
      foreach (delivered[index])
        total += $countones(delivered[index]);
      return total;
    endfunction

    // Values of one index never delivered, as a list of signed numbers.
    function string missing(int index);
      string text;
      text = "";
      for (int v = 0; v < LLR_VALUES; v++)
        if (delivered[index][v] !== 1'b1)
          text = {text, $sformatf(" %0d", v - LLR_LIMIT)};
      return text;
    endfunction
  endclass

endpackage
