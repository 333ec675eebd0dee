// Branch offsets P = x - h0*L(s), one stage ahead of each recursion.
module branch_precompute (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        forward_enable,
  input  wire [7:0]  forward_sample,
  input  wire [6:0]  forward_h0,
  input  wire [8:0]  forward_h0_triple,
  input  wire        backward_enable,
  input  wire [7:0]  backward_sample,
  input  wire [6:0]  backward_h0,
  input  wire [8:0]  backward_h0_triple,
  output wire [39:0] forward_p,   // P(s), 10 bits per state
  output wire [39:0] backward_p
);

  // FORWARD
  wire [9:0] forward_x = {{2{forward_sample[7]}}, forward_sample};
  wire [9:0] forward_single = {{3{forward_h0[6]}}, forward_h0};
  wire [9:0] forward_triple = {forward_h0_triple[8], forward_h0_triple};
  reg  [39:0] forward_p_q;
  wire        forward_clk;

  clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (forward_enable),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always @(posedge forward_clk) begin
    forward_p_q[9:0] <= forward_x + forward_triple;
    forward_p_q[19:10] <= forward_x + forward_single;
    forward_p_q[29:20] <= forward_x - forward_single;
    forward_p_q[39:30] <= forward_x - forward_triple;
  end

  // BACKWARD
  wire [9:0] backward_x = {{2{backward_sample[7]}}, backward_sample};
  wire [9:0] backward_single = {{3{backward_h0[6]}}, backward_h0};
  wire [9:0] backward_triple = {backward_h0_triple[8], backward_h0_triple};
  reg  [39:0] backward_p_q;
  wire        backward_clk;

  clock_gate u_backward_gate (
    .clk       (clk),
    .enable    (backward_enable),
    .scan_en   (scan_en),
    .gated_clk (backward_clk)
  );

  always @(posedge backward_clk) begin
    backward_p_q[9:0] <= backward_x + backward_triple;
    backward_p_q[19:10] <= backward_x + backward_single;
    backward_p_q[29:20] <= backward_x - backward_single;
    backward_p_q[39:30] <= backward_x - backward_triple;
  end

  assign forward_p = forward_p_q;
  assign backward_p = backward_p_q;

endmodule
