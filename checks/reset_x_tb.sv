module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 16;
  localparam int RESET_CYCLES = 1;             // minimum reset length of the specification
  localparam int SETTLE_CYCLES = 2;            // from rst_n rising at the pin to the first judged cycle
  localparam int RUN_CYCLES = 400;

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
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // TILE CONTROL OUTPUTS
  logic [TILES-1:0] tile_overrun;
  logic [TILES-1:0] tile_sample_valid;
  logic [TILES-1:0] tile_llr_valid;

  for (genvar i = 0; i < TILES; i++) begin : gen_probe
    assign tile_overrun[i] = dut.gen_tile[i].u_tile.overrun;
    assign tile_sample_valid[i] = dut.gen_tile[i].u_tile.sample_out_valid;
    assign tile_llr_valid[i] = dut.gen_tile[i].u_tile.llr_out_valid;
  end

  // JUDGE
  // Every control output is judged on each falling edge once reset has acted.
  bit judging;
  int unknown;
  int judged;
  int valid_beats;

  always @(negedge clk) begin
    if (judging) begin
      judged++;
      if (out_valid === 1'b1)
        valid_beats++;
      if ($isunknown({out_valid, err_overrun})) begin
        unknown++;
        $error("out_valid %b, err_overrun %b at %0t", out_valid, err_overrun, $time);
      end
      if ($isunknown({tile_overrun, tile_sample_valid, tile_llr_valid})) begin
        unknown++;
        $error("tile overrun %b, sample_out_valid %b, llr_out_valid %b at %0t",
          tile_overrun, tile_sample_valid, tile_llr_valid, $time);
      end
    end
  end

  // STIMULUS
  // Every register starts unknown. Data and type stay unknown throughout, and
  // in_valid too while reset is held, so that no control state can take its
  // value from them.
  initial begin
    judging = 0;
    unknown = 0;
    judged = 0;
    valid_beats = 0;
    rst_n = 1'b0;
    in_valid = 1'bx;
    in_type = 1'bx;
    in_data = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    in_valid = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    judging = 1;

    // Sample beats with unknown samples at the full rate, one segment for
    // every tile and one more, then quiet until every LLR beat has left.
    repeat (20) @(posedge clk);
    #0.1;
    in_type = 1'b0;
    in_valid = 1'b1;
    repeat (3 * TILES + 1) @(posedge clk);
    #0.1;
    in_valid = 1'b0;
    in_type = 1'bx;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("%0d cycles judged, %0d LLR beats seen", judged, valid_beats);
    if (valid_beats == 0)
      $error("no LLR beat left the macro, so the run exercised nothing");
    if (unknown == 0 && valid_beats > 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
