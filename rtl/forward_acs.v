// Forward recursion of the four-state trellis, one symbol per cycle.
module forward_acs (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        step,             // a symbol is processed this cycle
  input  wire        first,            // segment symbol 0 at the next step
  input  wire [39:0] p_terms,          // P(s), 10 bits per state
  input  wire [35:0] h1_terms,         // h1*L(s), 9 bits per state
  input  wire [41:0] tail_taps,        // h2..h7, 7 bits each
  input  wire [53:0] tail_taps_triple, // 3*h2..3*h7, 9 bits each
  output wire [31:0] alpha,            // alpha_t(s), 8 bits per state
  output wire [39:0] g_next            // G_{t+1}(s), 10 bits per state
);

  // LOOP REGISTERS
  reg  [7:0] alpha_q [0:3];
  reg  [9:0] g_q [0:3];
  reg  [9:0] history_q [0:3];  // a_{t-1} in bits 1:0 up to a_{t-5}
  reg  [4:0] tail_valid_q;     // bit j set when tap j+3 reaches a decision of this segment
  reg  [3:0] start_q;          // bit p set at symbol 0, for the loop registers of state p

  wire       gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SEGMENT START
  // Symbol 0 sees alpha = 0 and G = h1*L(s') with no tail, so the registers are
  // bypassed here rather than cleared, to keep the last step's results for the stores.
  // The select is registered once per predecessor state, so that each copy
  // drives only the bypass of its own loop registers and comes straight from a flop.
  always @(posedge clk) begin
    start_q <= {4{first}};
  end

  // The warm-up mask is cleared a cycle ahead of symbol 0 and needs no start select.
  always @(posedge clk) begin
    if (first) begin
      tail_valid_q <= 5'd0;
    end
    else if (step) begin
      tail_valid_q <= {tail_valid_q[3:0], ~start_q[0]};
    end
  end

  wire [7:0] alpha_start [0:3];
  wire [9:0] g_start [0:3];

  genvar s;
  genvar p;
  genvar k;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_start
      wire [8:0] h1_term = h1_terms[9*s +: 9];
      assign alpha_start[s] = start_q[s] ? 8'd0 : alpha_q[s];
      assign g_start[s] = start_q[s] ? {h1_term[8], h1_term} : g_q[s];
    end
  endgenerate

  // BRANCH METRICS
  // bm[4*s + p] is the transition from p to s.
  wire [5:0] bm [0:15];

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_bm_state
      for (p = 0; p < 4; p = p + 1) begin : gen_bm_predecessor
        wire [10:0] p_wide = {p_terms[10*s + 9], p_terms[10*s +: 10]};
        wire [10:0] g_wide = {g_start[p][9], g_start[p]};
        wire [10:0] above = p_wide - g_wide;
        wire [9:0]  below = g_start[p] - p_terms[10*s +: 10];
        wire        above_big = |above[9:6];
        wire        below_big = |below[9:6];
        wire [5:0]  above_sat = above_big ? 6'd63 : above[5:0];
        wire [5:0]  below_sat = below_big ? 6'd63 : below[5:0];
        assign bm[4*s + p] = above[10] ? below_sat : above_sat;
      end
    end
  endgenerate

  // METRIC DIFFERENCES
  // Spreads stay under 128, so 8-bit modulo differences order the candidates exactly.
  // Pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3) take entries 0 to 5.
  wire [7:0] alpha_difference [0:5];

  generate
    for (p = 0; p < 3; p = p + 1) begin : gen_difference_low
      for (k = p + 1; k < 4; k = k + 1) begin : gen_difference_high
        assign alpha_difference[p + k - 1 + (p == 0 ? 0 : 1)] = alpha_start[k] - alpha_start[p];
      end
    end
  endgenerate

  // NEXT TAIL CANDIDATES
  // tail_sum[p] is h2*L(p) plus h3..h7 along the survivor into p. Negative terms
  // enter as ones' complements and their count is added once, to keep
  // incrementers off this path.
  wire [11:0] tail_sum [0:3];

  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_tail
      wire [11:0] term [0:5];
      wire [5:0]  negative;
      for (k = 0; k < 6; k = k + 1) begin : gen_term
        wire [1:0]  symbol;
        wire        valid;
        if (k == 0) begin : gen_h2
          assign symbol = p;
          assign valid = ~start_q[p];
        end
        else begin : gen_older
          assign symbol = history_q[p][2*(k-1) +: 2];
          assign valid = tail_valid_q[k-1];
        end
        wire [8:0]  single = {{2{tail_taps[7*k + 6]}}, tail_taps[7*k +: 7]};
        wire [8:0]  magnitude = (symbol[1] == symbol[0]) ? tail_taps_triple[9*k +: 9] : single;
        wire [11:0] wide = {{3{magnitude[8]}}, magnitude};
        assign term[k] = valid ? (symbol[1] ? wide : ~wide) : 12'd0;
        assign negative[k] = valid & ~symbol[1];
      end
      wire [2:0] correction = {2'b00, negative[0]} + {2'b00, negative[1]} + {2'b00, negative[2]} + {2'b00, negative[3]} + {2'b00, negative[4]} + {2'b00, negative[5]};
      assign tail_sum[p] = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + {9'd0, correction};
    end
  endgenerate

  // g_candidate[4*s + p] is sat10(h1*L(s) + tail_sum[p]).
  wire [9:0] g_candidate [0:15];

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_candidate_state
      for (p = 0; p < 4; p = p + 1) begin : gen_candidate_predecessor
        wire [8:0]  h1_term = h1_terms[9*s +: 9];
        wire [11:0] sum = tail_sum[p] + {{3{h1_term[8]}}, h1_term};
        wire        high = ~sum[11] & (sum[10] | sum[9]);
        wire        low = sum[11] & ~(sum[10] & sum[9]);
        assign g_candidate[4*s + p] = high ? 10'h1ff : (low ? 10'h200 : sum[9:0]);
      end
    end
  endgenerate

  // ADD COMPARE SELECT
  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_acs
      wire [7:0] metric [0:3];
      wire       beats [0:15];  // beats[4*i + j]: candidate j strictly below candidate i

      for (p = 0; p < 4; p = p + 1) begin : gen_add
        assign metric[p] = alpha_start[p] + {2'b00, bm[4*s + p]};
      end

      // Pairwise compare as one carry-save step: (alpha_j - alpha_i) + bm_j - bm_i.
      for (p = 0; p < 3; p = p + 1) begin : gen_compare_low
        for (k = p + 1; k < 4; k = k + 1) begin : gen_compare_high
          wire [7:0] x = alpha_difference[p + k - 1 + (p == 0 ? 0 : 1)];
          wire [7:0] y = {2'b00, bm[4*s + k]};
          wire [7:0] z = {2'b11, ~bm[4*s + p]};
          wire [7:0] save_sum = x ^ y ^ z;
          wire [6:0] save_carry = (x[6:0] & y[6:0]) | (x[6:0] & z[6:0]) | (y[6:0] & z[6:0]);
          assign beats[4*p + k] = (save_sum + {save_carry, 1'b1}) >= 8'd128;
        end
      end

      // Ties go to the lowest predecessor.
      wire win0 = ~beats[1] & ~beats[2] & ~beats[3];
      wire win1 = beats[1] & ~beats[6] & ~beats[7];
      wire win2 = beats[2] & beats[6] & ~beats[11];
      wire win3 = beats[3] & beats[7] & beats[11];

      wire [7:0] alpha_select = ({8{win0}} & metric[0]) | ({8{win1}} & metric[1]) | ({8{win2}} & metric[2]) | ({8{win3}} & metric[3]);
      wire [9:0] g_select = ({10{win0}} & g_candidate[4*s]) | ({10{win1}} & g_candidate[4*s + 1]) | ({10{win2}} & g_candidate[4*s + 2]) | ({10{win3}} & g_candidate[4*s + 3]);
      wire [9:0] history_select = ({10{win0}} & {history_q[0][7:0], 2'd0}) | ({10{win1}} & {history_q[1][7:0], 2'd1}) | ({10{win2}} & {history_q[2][7:0], 2'd2}) | ({10{win3}} & {history_q[3][7:0], 2'd3});

      always @(posedge gated_clk) begin
        alpha_q[s] <= alpha_select;
        g_q[s] <= g_select;
        history_q[s] <= history_select;
      end
    end
  endgenerate

  // OUTPUTS
  assign alpha = {alpha_q[3], alpha_q[2], alpha_q[1], alpha_q[0]};
  assign g_next = {g_q[3], g_q[2], g_q[1], g_q[0]};

endmodule
