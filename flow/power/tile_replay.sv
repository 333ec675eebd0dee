`timescale 1ns/1ps
// Replay of one tile's recorded ports into its netlist, dumping the window measured.
module tile_replay;

  // TRACE
  string  trace_name;
  string  dump_name;
  integer trace;
  integer first;       // first cycle of the dump window
  integer last;        // last cycle run
  integer cycle = 0;
  integer mismatches = 0;
  integer compared = 0;

  reg         clk = 1'b0;
  reg         rst_n;
  reg         scan_en;
  reg [3:0]   tile_index;
  reg         sample_in_valid;
  reg         sample_in_type;
  reg [3:0]   sample_in_tile;
  reg [1:0]   sample_in_beat;
  reg [127:0] sample_in_data;
  reg         llr_in_valid;
  reg [191:0] llr_in_data;

  reg         expect_sample_valid;
  reg         expect_sample_type;
  reg [3:0]   expect_sample_tile;
  reg [1:0]   expect_sample_beat;
  reg [127:0] expect_sample_data;
  reg         expect_llr_valid;
  reg [191:0] expect_llr_data;
  reg         expect_overrun;

  wire        sample_out_valid;
  wire        sample_out_type;
  wire [3:0]  sample_out_tile;
  wire [1:0]  sample_out_beat;
  wire [127:0] sample_out_data;
  wire        llr_out_valid;
  wire [191:0] llr_out_data;
  wire        overrun;
  wire [3:0]  scan_out;

  mlse_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tile_index       (tile_index),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .overrun          (overrun),
    .sample_in_valid  (sample_in_valid),
    .sample_in_type   (sample_in_type),
    .sample_in_tile   (sample_in_tile),
    .sample_in_beat   (sample_in_beat),
    .sample_in_data   (sample_in_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_type  (sample_out_type),
    .sample_out_tile  (sample_out_tile),
    .sample_out_beat  (sample_out_beat),
    .sample_out_data  (sample_out_data),
    .llr_in_valid     (llr_in_valid),
    .llr_in_data      (llr_in_data),
    .llr_out_valid    (llr_out_valid),
    .llr_out_data     (llr_out_data)
  );

  // CLOCK
  // Rising edges at 0.5 ns and every nanosecond after, as in the bench at 1.000 ns.
  always #0.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "no trace given");
    if (!$value$plusargs("dump=%s", dump_name))
      dump_name = "tile.vcd";
    if (!$value$plusargs("first=%d", first))
      first = 448;
    if (!$value$plusargs("last=%d", last))
      last = 784;
    trace = $fopen(trace_name, "r");
    if (trace == 0)
      $fatal(1, "cannot read %s", trace_name);
  end

  // DRIVE
  // Line k holds the inputs launched by edge k and the outputs that edge k
  // registered. Inputs change 350 ps after the edge at the tile's pin, after
  // the tile's clock tree and within the chain's input budget.
  always @(posedge clk) begin
    #0.35;
    if ($fscanf(trace, "%b %b %h %b %b %h %h %h %b %h %b %b %h %h %h %b %h %b\n",
                rst_n, scan_en, tile_index, sample_in_valid, sample_in_type, sample_in_tile, sample_in_beat,
                sample_in_data, llr_in_valid, llr_in_data,
                expect_sample_valid, expect_sample_type, expect_sample_tile, expect_sample_beat, expect_sample_data,
                expect_llr_valid, expect_llr_data, expect_overrun) != 18)
      $fatal(1, "trace ends at cycle %0d", cycle);
  end

  // CHECK
  // Outputs are compared late in the cycle, bit by bit where the trace knows the bit.
  function automatic integer differences(input [191:0] seen, input [191:0] expected);
    integer bit_index;
    differences = 0;
    for (bit_index = 0; bit_index < 192; bit_index = bit_index + 1)
      if ((expected[bit_index] === 1'b0 || expected[bit_index] === 1'b1) && seen[bit_index] !== expected[bit_index])
        differences = differences + 1;
  endfunction

  always @(posedge clk) begin
    #0.9;
    if (cycle >= first) begin
      mismatches = mismatches + differences({191'd0, sample_out_valid}, {191'd0, expect_sample_valid})
                 + differences({191'd0, sample_out_type}, {191'd0, expect_sample_type})
                 + differences({188'd0, sample_out_tile}, {188'd0, expect_sample_tile})
                 + differences({190'd0, sample_out_beat}, {190'd0, expect_sample_beat})
                 + differences({64'd0, sample_out_data}, {64'd0, expect_sample_data})
                 + differences({191'd0, llr_out_valid}, {191'd0, expect_llr_valid})
                 + differences(llr_out_data, expect_llr_data)
                 + differences({191'd0, overrun}, {191'd0, expect_overrun});
      compared = compared + 1;
    end
    cycle = cycle + 1;
  end

  // DUMP WINDOW
  // The dump starts 50 ps before edge first, once the cycle before it has
  // settled, and holds the netlist's own nets only.
  initial begin
    wait (cycle == first);
    #0.05;
    $dumpfile(dump_name);
    $dumpvars(1, dut);
    wait (cycle == last + 1);
    #0.2;
    $dumpflush;
    $display("REPLAY cycles %0d to %0d dumped, %0d cycles compared, %0d output bits differ", first, last, compared, mismatches);
    $finish;
  end

endmodule
