// Backward recursion of the four-state trellis from stored tail estimates.
module backward_acs (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        metric_enable,  // form the branch metrics of the next step
  input  wire        step,
  input  wire        first,          // symbol 63, beta = 0
  input  wire [39:0] p_terms,        // P_t(s), 10 bits per state
  input  wire [39:0] g_terms,        // G_t(s'), 10 bits per state
  output wire [31:0] beta            // beta_t(s), 8 bits per state
);

  // BRANCH METRICS
  // bm_q[4*s + r] is the transition from r to s.
  reg  [5:0] bm_q [0:15];
  wire       metric_clk;

  clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (metric_enable),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  genvar s;
  genvar r;
  genvar k;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_bm_state
      for (r = 0; r < 4; r = r + 1) begin : gen_bm_source
        wire [10:0] p_wide = {p_terms[10*s + 9], p_terms[10*s +: 10]};
        wire [10:0] g_wide = {g_terms[10*r + 9], g_terms[10*r +: 10]};
        wire [10:0] above = p_wide - g_wide;
        wire [9:0]  below = g_terms[10*r +: 10] - p_terms[10*s +: 10];
        wire [5:0]  above_sat = (|above[9:6]) ? 6'd63 : above[5:0];
        wire [5:0]  below_sat = (|below[9:6]) ? 6'd63 : below[5:0];

        always @(posedge metric_clk) begin
          bm_q[4*s + r] <= above[10] ? below_sat : above_sat;
        end
      end
    end
  endgenerate

  // STATE METRICS
  reg  [7:0] beta_q [0:3];
  wire       step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  wire [7:0] beta_start [0:3];

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_start
      assign beta_start[s] = first ? 8'd0 : beta_q[s];
    end
  endgenerate

  // ADD COMPARE SELECT
  // Candidates for source r run over the next state s. Spreads stay under 128,
  // so 8-bit modulo compares are exact.
  generate
    for (r = 0; r < 4; r = r + 1) begin : gen_acs
      wire [7:0] metric [0:3];
      wire       beats [0:15];  // beats[4*i + j]: candidate j strictly below candidate i

      for (s = 0; s < 4; s = s + 1) begin : gen_add
        assign metric[s] = beta_start[s] + {2'b00, bm_q[4*s + r]};
      end

      for (s = 0; s < 3; s = s + 1) begin : gen_compare_low
        for (k = s + 1; k < 4; k = k + 1) begin : gen_compare_high
          wire [7:0] x = beta_start[k] - beta_start[s];
          wire [7:0] y = {2'b00, bm_q[4*k + r]};
          wire [7:0] z = {2'b11, ~bm_q[4*s + r]};
          wire [7:0] save_sum = x ^ y ^ z;
          wire [6:0] save_carry = (x[6:0] & y[6:0]) | (x[6:0] & z[6:0]) | (y[6:0] & z[6:0]);
          assign beats[4*s + k] = (save_sum + {save_carry, 1'b1}) >= 8'd128;
        end
      end

      wire win0 = ~beats[1] & ~beats[2] & ~beats[3];
      wire win1 = beats[1] & ~beats[6] & ~beats[7];
      wire win2 = beats[2] & beats[6] & ~beats[11];
      wire win3 = beats[3] & beats[7] & beats[11];

      always @(posedge step_clk) begin
        beta_q[r] <= ({8{win0}} & metric[0]) | ({8{win1}} & metric[1]) | ({8{win2}} & metric[2]) | ({8{win3}} & metric[3]);
      end
    end
  endgenerate

  assign beta = {beta_q[3], beta_q[2], beta_q[1], beta_q[0]};

endmodule
