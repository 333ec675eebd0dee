// Gray bit log-likelihood ratios from forward and backward state metrics.
module llr_unit (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,   // alpha_t and beta_t are present
  input  wire [31:0] alpha,
  input  wire [31:0] beta,
  output wire [11:0] llr       // {MSB LLR, LSB LLR} of the symbol one cycle later
);

  // STATE COSTS
  wire [7:0] cost [0:3];

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_cost
      assign cost[s] = alpha[8*s +: 8] + beta[8*s +: 8];
    end
  endgenerate

  // BIT MINIMA
  // Gray map 00, 01, 11, 10 for states 0 to 3. Cost spreads stay under 128,
  // so the 8-bit modulo difference decides each minimum.
  wire       below_01 = (cost[0] - cost[1]) >= 8'd128;
  wire       below_23 = (cost[2] - cost[3]) >= 8'd128;
  wire       below_12 = (cost[1] - cost[2]) >= 8'd128;
  wire       below_03 = (cost[0] - cost[3]) >= 8'd128;

  reg  [7:0] msb_zero_q;
  reg  [7:0] msb_one_q;
  reg  [7:0] lsb_zero_q;
  reg  [7:0] lsb_one_q;
  wire       minimum_clk;

  clock_gate u_minimum_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (minimum_clk)
  );

  always @(posedge minimum_clk) begin
    msb_zero_q <= below_01 ? cost[0] : cost[1];
    msb_one_q <= below_23 ? cost[2] : cost[3];
    lsb_one_q <= below_12 ? cost[1] : cost[2];
    lsb_zero_q <= below_03 ? cost[0] : cost[3];
  end

  // SATURATED DIFFERENCES
  wire [7:0] msb_raw = msb_one_q - msb_zero_q;
  wire [7:0] lsb_raw = lsb_one_q - lsb_zero_q;
  wire       msb_high = ~msb_raw[7] & (msb_raw[6:5] != 2'b00);
  wire       msb_low = msb_raw[7] & ((msb_raw[6:5] != 2'b11) | (msb_raw[4:0] == 5'd0));
  wire       lsb_high = ~lsb_raw[7] & (lsb_raw[6:5] != 2'b00);
  wire       lsb_low = lsb_raw[7] & ((lsb_raw[6:5] != 2'b11) | (lsb_raw[4:0] == 5'd0));

  assign llr[11:6] = msb_high ? 6'd31 : (msb_low ? 6'h21 : msb_raw[5:0]);
  assign llr[5:0] = lsb_high ? 6'd31 : (lsb_low ? 6'h21 : lsb_raw[5:0]);

endmodule
