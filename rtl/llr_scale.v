// Selectable scale of the two bit LLRs, with the segment's copies of its code.
module llr_scale (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        config_write,
  input  wire [2:0]  config_scale,   // beat bits 66:64, {code, write enable}
  input  wire        capture,        // first beat of a segment
  input  wire        load_forward,
  input  wire        load_backward,
  input  wire        load_llr,       // cycle before the segment's first reversal write
  input  wire [11:0] llr_in,
  output wire [11:0] llr_out
);

  // CODE COPIES
  // Each copy follows its segment as the taps do. The LLR copy loads before
  // the first reversal write, because at the full rate the next segment loads
  // its backward copy while this segment's writes are still running. Each copy
  // has a gate that opens on its load or on reset.
  reg [1:0] pending_q;
  reg [1:0] captured_q;
  reg [1:0] forward_q;
  reg [1:0] backward_q;
  reg [1:0] llr_q;

  wire pending_copy_enable = (config_write && config_scale[0]) || !reset_n;
  wire pending_copy_clk;

  clock_gate u_pending_copy_gate (
    .clk       (clk),
    .enable    (pending_copy_enable),
    .scan_en   (scan_en),
    .gated_clk (pending_copy_clk)
  );

  always @(posedge pending_copy_clk) begin
    if (!reset_n) begin
      pending_q <= 2'd0;
    end
    else begin
      pending_q <= config_scale[2:1];
    end
  end

  wire captured_copy_enable = capture || !reset_n;
  wire captured_copy_clk;

  clock_gate u_captured_copy_gate (
    .clk       (clk),
    .enable    (captured_copy_enable),
    .scan_en   (scan_en),
    .gated_clk (captured_copy_clk)
  );

  always @(posedge captured_copy_clk) begin
    if (!reset_n) begin
      captured_q <= 2'd0;
    end
    else begin
      captured_q <= pending_q;
    end
  end

  wire forward_copy_enable = load_forward || !reset_n;
  wire forward_copy_clk;

  clock_gate u_forward_copy_gate (
    .clk       (clk),
    .enable    (forward_copy_enable),
    .scan_en   (scan_en),
    .gated_clk (forward_copy_clk)
  );

  always @(posedge forward_copy_clk) begin
    if (!reset_n) begin
      forward_q <= 2'd0;
    end
    else begin
      forward_q <= captured_q;
    end
  end

  wire backward_copy_enable = load_backward || !reset_n;
  wire backward_copy_clk;

  clock_gate u_backward_copy_gate (
    .clk       (clk),
    .enable    (backward_copy_enable),
    .scan_en   (scan_en),
    .gated_clk (backward_copy_clk)
  );

  always @(posedge backward_copy_clk) begin
    if (!reset_n) begin
      backward_q <= 2'd0;
    end
    else begin
      backward_q <= forward_q;
    end
  end

  wire llr_copy_enable = load_llr || !reset_n;
  wire llr_copy_clk;

  clock_gate u_llr_copy_gate (
    .clk       (clk),
    .enable    (llr_copy_enable),
    .scan_en   (scan_en),
    .gated_clk (llr_copy_clk)
  );

  always @(posedge llr_copy_clk) begin
    if (!reset_n) begin
      llr_q <= 2'd0;
    end
    else begin
      llr_q <= backward_q;
    end
  end

  // SCALER
  // Codes 0 to 3 multiply by 8, 7, 6 and 5 eighths, rounding the magnitude to
  // nearest with ties away from zero. Inputs are saturated to +/-31, so the
  // magnitude fits in five bits. Every LLR value is scaled at the current
  // code, from the code copy alone, and each LLR then selects its own. The
  // LLR bits arrive late, and a select on them is far shallower than the
  // carry chains of the rule behind them.
  wire [3:0] factor = 4'd8 - {2'b00, llr_q};
  wire [5:0] scaled [0:63];

  genvar v;
  genvar b;

  generate
    for (v = 0; v < 64; v = v + 1) begin : gen_value
      wire [5:0] value = v;
      wire       negative = value[5];
      wire [5:0] absolute = negative ? 6'd0 - value : value;
      wire [8:0] product = absolute[4:0] * factor + 9'd4;
      wire [5:0] magnitude = {1'b0, product[7:3]};
      assign scaled[v] = negative ? 6'd0 - magnitude : magnitude;
    end
    for (b = 0; b < 2; b = b + 1) begin : gen_llr
      assign llr_out[6*b +: 6] = scaled[llr_in[6*b +: 6]];
    end
  endgenerate

endmodule
