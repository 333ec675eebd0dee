// Tap registers from configuration beats to the forward and backward passes.
module tap_control (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        config_write,
  input  wire [63:0] config_data,         // write mask in bits 7:0, tap i in bits 8+7i+6:8+7i
  input  wire        capture,             // first beat of a segment
  input  wire        load_forward_h0,
  input  wire        load_forward_loop,
  input  wire        load_backward_h0,
  output wire [6:0]  forward_h0,
  output wire [8:0]  forward_h0_triple,
  output wire [35:0] h1_terms,            // h1*L(s), 9 bits per state
  output wire [41:0] tail_taps,           // h2..h7
  output wire [53:0] tail_taps_triple,    // 3*h2..3*h7
  output wire [6:0]  backward_h0,
  output wire [8:0]  backward_h0_triple
);

  localparam [55:0] DEFAULT_TAPS = 56'd32;  // h0 = 32, every other tap 0
  localparam [8:0]  DEFAULT_TRIPLE = 9'd96;

  // PENDING AND CAPTURED SETS
  // Every tap set sits behind a gate that opens on its load strobe or on
  // reset. The reset is synchronous, so the gate must pass its edge.
  reg [55:0] pending_q;
  reg [55:0] captured_q;

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_pending
      wire pending_enable = (config_write && config_data[i]) || !reset_n;
      wire pending_clk;

      clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (pending_enable),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
      );

      always @(posedge pending_clk) begin
        if (!reset_n) begin
          pending_q[7*i +: 7] <= DEFAULT_TAPS[7*i +: 7];
        end
        else begin
          pending_q[7*i +: 7] <= config_data[8 + 7*i +: 7];
        end
      end
    end
  endgenerate

  wire captured_enable = capture || !reset_n;
  wire captured_clk;

  clock_gate u_captured_gate (
    .clk       (clk),
    .enable    (captured_enable),
    .scan_en   (scan_en),
    .gated_clk (captured_clk)
  );

  always @(posedge captured_clk) begin
    if (!reset_n) begin
      captured_q <= DEFAULT_TAPS;
    end
    else begin
      captured_q <= pending_q;
    end
  end

  // TRIPLES
  wire [8:0] single [0:7];
  wire [8:0] triple [0:7];

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_triple
      assign single[i] = {{2{captured_q[7*i + 6]}}, captured_q[7*i +: 7]};
      assign triple[i] = single[i] + {single[i][7:0], 1'b0};
    end
  endgenerate

  // FORWARD SETS
  reg [6:0]  forward_h0_q;
  reg [8:0]  forward_h0_triple_q;
  reg [35:0] h1_terms_q;
  reg [41:0] tail_taps_q;
  reg [53:0] tail_taps_triple_q;

  wire forward_h0_enable = load_forward_h0 || !reset_n;
  wire forward_h0_clk;

  clock_gate u_forward_h0_gate (
    .clk       (clk),
    .enable    (forward_h0_enable),
    .scan_en   (scan_en),
    .gated_clk (forward_h0_clk)
  );

  always @(posedge forward_h0_clk) begin
    if (!reset_n) begin
      forward_h0_q <= DEFAULT_TAPS[6:0];
      forward_h0_triple_q <= DEFAULT_TRIPLE;
    end
    else begin
      forward_h0_q <= captured_q[6:0];
      forward_h0_triple_q <= triple[0];
    end
  end

  wire forward_loop_enable = load_forward_loop || !reset_n;
  wire forward_loop_clk;

  clock_gate u_forward_loop_gate (
    .clk       (clk),
    .enable    (forward_loop_enable),
    .scan_en   (scan_en),
    .gated_clk (forward_loop_clk)
  );

  always @(posedge forward_loop_clk) begin
    if (!reset_n) begin
      h1_terms_q <= 36'd0;
      tail_taps_q <= 42'd0;
      tail_taps_triple_q <= 54'd0;
    end
    else begin
      h1_terms_q <= {triple[1], single[1], -single[1], -triple[1]};
      tail_taps_q <= captured_q[55:14];
      tail_taps_triple_q <= {triple[7], triple[6], triple[5], triple[4], triple[3], triple[2]};
    end
  end

  // BACKWARD SET
  // The backward pass takes its own main tap here when the forward pass ends,
  // because the next segment may load new forward taps in the same cycle.
  reg [6:0] backward_h0_q;
  reg [8:0] backward_h0_triple_q;

  wire backward_h0_enable = load_backward_h0 || !reset_n;
  wire backward_h0_clk;

  clock_gate u_backward_h0_gate (
    .clk       (clk),
    .enable    (backward_h0_enable),
    .scan_en   (scan_en),
    .gated_clk (backward_h0_clk)
  );

  always @(posedge backward_h0_clk) begin
    if (!reset_n) begin
      backward_h0_q <= DEFAULT_TAPS[6:0];
      backward_h0_triple_q <= DEFAULT_TRIPLE;
    end
    else begin
      backward_h0_q <= forward_h0_q;
      backward_h0_triple_q <= forward_h0_triple_q;
    end
  end

  // OUTPUTS
  assign forward_h0 = forward_h0_q;
  assign forward_h0_triple = forward_h0_triple_q;
  assign h1_terms = h1_terms_q;
  assign tail_taps = tail_taps_q;
  assign tail_taps_triple = tail_taps_triple_q;
  assign backward_h0 = backward_h0_q;
  assign backward_h0_triple = backward_h0_triple_q;

endmodule
