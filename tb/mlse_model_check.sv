module mlse_model_check;

  import mlse_model_pkg::*;
  import mlse_tb_pkg::*;

  localparam int SEGMENTS = 40;

  random_source source;
  pam4_channel channel;
  mlse_segment_model detector;
  int seed;
  int noise;
  int failures;
  int decided;
  int errors;

  // HARD DECISION FROM THE TWO BIT LLRS
  // A negative LLR means the bit at 1 costs less.
  function automatic int decision(int msb, int lsb);
    logic [1:0] bits;
    bits = {msb < 0, lsb < 0};
    case (bits)
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  task automatic run_channel(string name, tap_set_t taps);
    logic [127:0] beats[$];
    segment_samples_t samples;
    segment_llr_t llrs;
    int symbol;
    int msb;
    int lsb;
    int channel_errors;

    channel.sent.delete();
    channel.keep_sent = 1;
    channel.noise = noise;
    channel.set_taps(taps);
    for (int k = 0; k < TAP_COUNT; k++)
      channel.history[k] = 0;
    for (int b = 0; b < 3 * SEGMENTS + 1; b++)
      beats.push_back(channel.beat());

    channel_errors = 0;
    for (int k = 0; k < SEGMENTS; k++) begin
      for (int b = 0; b < 4; b++)
        samples[128*b +: 128] = beats[3*k + b];
      llrs = detector.run(samples, taps);
      for (int t = FIRST_DECIDED; t <= LAST_DECIDED; t++) begin
        msb = detector.msb_llr[t];
        lsb = detector.lsb_llr[t];
        if ({llr_field(msb), llr_field(lsb)} !== llrs[12*(t-FIRST_DECIDED) +: 12]) begin
          $error("%s segment %0d symbol %0d: packed LLR field disagrees with the trace", name, k, t);
          failures++;
        end
        symbol = channel.sent[48*k + t];
        decided++;
        if (msb == 0 || lsb == 0 || decision(msb, lsb) != symbol) begin
          channel_errors++;
          if (channel_errors <= 5)
            $display("%s segment %0d symbol %0d: sent %0d, LLRs %0d %0d", name, k, t, symbol, msb, lsb);
        end
      end
    end
    errors += channel_errors;
    $display("%s: %0d symbols, %0d decision errors", name, SEGMENTS * DECIDED_SYMBOLS, channel_errors);
  endtask

  // The guide form |P - G| with G = sat10(h1 L(s') + tail) must give the format's metric.
  task automatic check_guide_form();
    int h0;
    int h1;
    int tail;
    int x;
    int from;
    int to;
    int guide;
    int distance;
    int misses;
    misses = 0;
    for (int i = 0; i < 200000; i++) begin
      h0 = source.range(-64, 63);
      h1 = source.range(-64, 63);
      tail = source.range(-1152, 1152);
      x = source.range(-128, 127);
      from = source.range(0, 3);
      to = source.range(0, 3);
      guide = clamp(h1 * level(from) + tail, EXPECTED_LOW, EXPECTED_HIGH);
      distance = (x - h0 * level(to)) - guide;
      if (distance < 0)
        distance = -distance;
      if (distance > METRIC_LIMIT)
        distance = METRIC_LIMIT;
      if (distance != detector.branch_metric(x, h0, h1, from, to, tail))
        misses++;
    end
    if (misses != 0) begin
      $error("guide form differs from the format in %0d of 200000 draws", misses);
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    decided = 0;
    errors = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("noise=%d", noise))
      noise = 2;
    source = new(seed);
    channel = new(source);
    detector = new();

    // known channels at high SNR
    run_channel("main-only", tap_set(32, 0, 0, 0, 0, 0, 0, 0));
    run_channel("short", tap_set(24, 10, 0, 0, 0, 0, 0, 0));
    run_channel("long-tail", tap_set(20, 9, 6, 4, 3, 2, 1, 1));
    run_channel("dispersive", tap_set(24, 10, 5, -3, 2, -1, 1, 0));
    check_guide_form();

    if (errors != 0) begin
      $error("%0d of %0d decisions differ from the sent symbols", errors, decided);
      failures++;
    end
    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL");
    $finish;
  end

endmodule
