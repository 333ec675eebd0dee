// Stimulus of the bench's scale_table run, planned with the model.
module scale_table_stream;

  import mlse_model_pkg::*;

  localparam int TILES = 16;
  localparam int LLR_VALUES = 2 * LLR_LIMIT + 1;
  localparam int SETTINGS = 2;
  localparam int ROUND_LIMIT = 4;              // rounds of 16 segments on one code and main tap
  localparam int RECORD_LIMIT = 2048;          // stream records that the bench holds

  // MAIN TAP SETTINGS
  // Every tap but the main one is 0, so each branch metric depends on its own
  // sample and state alone, and the two LLRs of a symbol are a function of its
  // sample. A main tap of 63, where both outer levels lie past the branch
  // metric's limit, gives every MSB value and the LSB values from -31 to +2,
  // the odd negative ones among them. A main tap of 18 gives every value but
  // the odd negative LSB values from -29 to -1.
  int main_tap[SETTINGS] = '{63, 18};
  int code_order[SETTINGS][SCALE_CODES] = '{'{2, 0, 3, 1}, '{1, 3, 0, 2}};

  logic [11:0] lone[SETTINGS][256];            // both LLRs of each sample, sample -128 first
  bit reachable[SETTINGS][2][LLR_VALUES];
  bit planned[TILES][SCALE_CODES][2][LLR_VALUES];
  logic [7:0] symbols[$];                      // stream symbols from symbol 0
  logic [127:0] writes[$];                     // configuration beats, each before a segment
  int write_segment[$];
  int segments;

  function automatic int lone_value(int setting, int sample, int llr);
    return llr_of(lone[setting][sample + 128][6*llr +: 6]);
  endfunction

  // Whether a tile still lacks a value at this code that no later setting gives.
  function automatic bit lacking(int setting, int code);
    bit later;
    for (int tile = 0; tile < TILES; tile++)
      for (int llr = 0; llr < 2; llr++)
        for (int v = 0; v < LLR_VALUES; v++) begin
          later = 0;
          for (int other = setting + 1; other < SETTINGS; other++)
            later |= reachable[other][llr][v];
          if (reachable[setting][llr][v] && !later && !planned[tile][code][llr][v])
            return 1;
        end
    return 0;
  endfunction

  // Decided symbols 8 to 55 of one segment, each aimed at the values that its
  // tile still lacks at the segment's code. The search starts at a different
  // sample for each symbol, so that ties spread over the samples.
  task automatic plan_segment(int segment, int code, int setting);
    int tile;
    int gain;
    int best_gain;
    int best;
    int sample;
    tile = segment % TILES;
    for (int t = 0; t < DECIDED_SYMBOLS; t++) begin
      best_gain = -1;
      best = 0;
      for (int k = 0; k < 256; k++) begin
        sample = (k + 97 * (DECIDED_SYMBOLS * segment + t)) % 256 - 128;
        gain = 0;
        for (int llr = 0; llr < 2; llr++)
          if (!planned[tile][code][llr][lone_value(setting, sample, llr) + LLR_LIMIT])
            gain++;
        if (gain > best_gain) begin
          best_gain = gain;
          best = sample;
        end
      end
      for (int llr = 0; llr < 2; llr++)
        planned[tile][code][llr][lone_value(setting, best, llr) + LLR_LIMIT] = 1;
      symbols[DECIDED_SYMBOLS * segment + FIRST_DECIDED + t] = 8'(best);
    end
  endtask

  function automatic logic [127:0] tap_write(int main);
    return {64'd0, tap_set(main, 0, 0, 0, 0, 0, 0, 0), 8'hFF};
  endfunction

  function automatic logic [127:0] code_write(int code);
    return {61'd0, 2'(code), 1'b1, 56'd0, 8'h00};
  endfunction

  initial begin
    string file;
    int fd;
    int records;
    int next_write;
    int rounds;
    int code;
    int missed;
    segment_samples_t samples;
    segment_llr_t llrs;
    logic [127:0] beat;

    if (!$value$plusargs("out=%s", file))
      $fatal(1, "no output file given (+out=FILE)");

    // LLRS OF EACH SAMPLE
    for (int setting = 0; setting < SETTINGS; setting++)
      for (int x = -128; x < 128; x++) begin
        for (int t = 0; t < SEGMENT_SYMBOLS; t++)
          samples[8*t +: 8] = 8'(x);
        llrs = segment_llr(samples, tap_set(main_tap[setting], 0, 0, 0, 0, 0, 0, 0));
        lone[setting][x + 128] = llrs[11:0];
        for (int llr = 0; llr < 2; llr++)
          reachable[setting][llr][llr_of(llrs[6*llr +: 6]) + LLR_LIMIT] = 1;
      end

    // SEGMENTS
    // Rounds of 16 segments, one for each tile, on one code and main tap,
    // until every tile has been sent every value that the setting alone, of
    // this and the later settings, gives.
    segments = 0;
    for (int t = 0; t < FIRST_DECIDED; t++)
      symbols.push_back(8'd0);
    for (int setting = 0; setting < SETTINGS; setting++) begin
      writes.push_back(tap_write(main_tap[setting]));
      write_segment.push_back(segments);
      for (int i = 0; i < SCALE_CODES; i++) begin
        code = code_order[setting][i];
        writes.push_back(code_write(code));
        write_segment.push_back(segments);
        rounds = 0;
        while (rounds < ROUND_LIMIT && lacking(setting, code)) begin
          for (int tile = 0; tile < TILES; tile++) begin
            repeat (DECIDED_SYMBOLS)
              symbols.push_back(8'd0);
            plan_segment(segments, code, setting);
            segments++;
          end
          rounds++;
        end
      end
    end
    while (symbols.size() < DECIDED_SYMBOLS * segments + 2 * BEAT_SYMBOLS)
      symbols.push_back(8'd0);

    missed = 0;
    for (int tile = 0; tile < TILES; tile++)
      for (int c = 0; c < SCALE_CODES; c++)
        for (int llr = 0; llr < 2; llr++)
          for (int v = 0; v < LLR_VALUES; v++)
            if (!planned[tile][c][llr][v])
              missed++;
    if (missed != 0)
      $fatal(1, "%0d cases of tile, code, LLR and value are not planned", missed);

    // RECORDS
    // Segment k takes the taps and code in force at its first beat, 3k. The
    // beat after the last segment closes it.
    records = writes.size() + SEGMENT_BEATS * segments + 2;
    if (records > RECORD_LIMIT)
      $fatal(1, "%0d records, more than the bench holds (%0d)", records, RECORD_LIMIT);
    fd = $fopen(file, "w");
    if (fd == 0)
      $fatal(1, "cannot write %s", file);
    $fdisplay(fd, "// Generated by tests/cases/scale_table_stream.sv (make scale-table) from the model of release 1.3.");
    $fdisplay(fd, "// Kind (0 sample beat, 1 configuration beat, f end), then the beat. Main taps %0d and %0d, %0d segments.",
      main_tap[0], main_tap[1], segments);
    next_write = 0;
    for (int n = 0; n <= SEGMENT_BEATS * segments; n++) begin
      while (next_write < writes.size() && n % SEGMENT_BEATS == 0 && write_segment[next_write] == n / SEGMENT_BEATS) begin
        $fdisplay(fd, "1_%032h", writes[next_write]);
        next_write++;
      end
      for (int i = 0; i < BEAT_SYMBOLS; i++)
        beat[8*i +: 8] = symbols[BEAT_SYMBOLS * n + i];
      $fdisplay(fd, "0_%032h", beat);
    end
    $fdisplay(fd, "f_%032h", 128'd0);
    $fclose(fd);
    $display("scale table stream: %0d segments, %0d records, written to %s", segments, records, file);
    $finish;
  end

endmodule
