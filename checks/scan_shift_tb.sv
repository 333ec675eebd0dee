module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef TILES
  localparam int CHAINS = `TILES * 4 + 1;      // four a tile and the top's own
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 512;                // random bits shifted behind the marker
  localparam int MAX_CYCLES = 40000;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Every functional input is held at 0. In shift mode each flop takes SI and
  // every clock gate is open through its test enable.
`ifdef TILES
  mlse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_type(1'b0),
    .in_data(128'd0),
    .out_valid(),
    .out_llr(),
    .err_overrun(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mlse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_index(4'd0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .overrun(),
    .sample_in_valid(1'b0),
    .sample_in_type(1'b0),
    .sample_in_tile(4'd0),
    .sample_in_beat(2'd0),
    .sample_in_data(128'd0),
    .sample_out_valid(),
    .sample_out_type(),
    .sample_out_tile(),
    .sample_out_beat(),
    .sample_out_data(),
    .llr_in_valid(1'b0),
    .llr_in_data(192'd0),
    .llr_out_valid(),
    .llr_out_data()
  );
`endif

  // SHIFT CLOCK, 100 MHZ
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // RECORD
  // On each falling edge scan_out is sampled and the next bit is driven, so
  // a chain of L flops gives out[k] = in[k-L], inverted when L is odd, since
  // every scan flop shifts through QN.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [127:0] random_bits;
  int longest;
  int flops;
  int spares;
  int cycles;

  initial begin
    if (!$value$plusargs("longest=%d", longest) || !$value$plusargs("flops=%d", flops)
        || !$value$plusargs("spares=%d", spares)) begin
      $fatal(1, "SCAN SHIFT FAIL: +longest, +flops and +spares are required");
    end
    cycles = 2 * longest + PATTERN + 8;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
    end

    // Zeros fill every chain, then one marker bit and a random pattern
    // follow on every chain at once.
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    random_bits = 128'h9e3779b97f4a7c15_f39cc0605cedc834;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      seen[k] = scan_out;
      if (k == longest)
        scan_in = '1;
      else if (k > longest && k <= longest + PATTERN) begin
        random_bits = shuffle(random_bits);
        scan_in = random_bits[CHAINS-1:0];
      end else
        scan_in = '0;
      sent[k] = scan_in;
    end
    judge();
    $finish;
  end

  // Two xorshift64 steps, one a half.
  function automatic logic [127:0] shuffle(logic [127:0] value);
    logic [63:0] high;
    logic [63:0] low;
    high = value[127:64];
    low = value[63:0];
    high = high ^ (high << 13);
    high = high ^ (high >> 7);
    high = high ^ (high << 17);
    low = low ^ (low << 13);
    low = low ^ (low >> 7);
    low = low ^ (low << 17);
    return {high, low};
  endfunction

  // JUDGE
  task automatic judge();
    int faults;
    int total;
    int length;
    logic rest;
    faults = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      rest = seen[longest][c];
      length = -1;
      if ($isunknown(rest)) begin
        $display("chain %0d: scan_out is %b after %0d zeros", c, rest, longest);
        faults++;
        continue;
      end
      for (int k = longest + 1; k < cycles; k++)
        if (seen[k][c] !== rest) begin
          length = k - longest;
          break;
        end
      if (length < 1) begin
        $display("chain %0d: the marker never reached scan_out (held at %b)", c, rest);
        faults++;
        continue;
      end
      if (rest !== 1'(length % 2)) begin
        $display("chain %0d: %0d flops but the output is %s", c, length,
          rest ? "inverted" : "not inverted");
        faults++;
      end
      for (int k = length; k < cycles; k++)
        if (seen[k][c] !== (sent[k - length][c] ^ 1'(length % 2))) begin
          $display("chain %0d: bit %0d came out as %b, went in as %b, %0d flops before", c, k - length,
            seen[k][c], sent[k - length][c], length);
          faults++;
          break;
        end
      total += length;
      $display("chain %0d: %0d flops", c, length);
    end
    // Spare flops are on no chain, so a chain through one holds more flops
    // than the netlist has outside the spares.
    if (total != flops) begin
      $display("chains hold %0d flops and the netlist %0d, besides %0d spare flops", total, flops, spares);
      faults++;
    end
    if (faults > 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d faults", faults);
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d spare flops on none", CHAINS, total, spares);
  endtask

endmodule
