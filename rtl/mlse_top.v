// Sequence detector macro with its row of tiles.
module mlse_top #(
  parameter TILES = 16
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  input  wire             in_type,
  input  wire [127:0]     in_data,
  output wire             out_valid,
  output wire [191:0]     out_llr,
  output wire             err_overrun,
  input  wire             scan_en,
  input  wire [4*TILES:0] scan_in,
  output wire [4*TILES:0] scan_out
);

  // RESET DISTRIBUTION
  // Every tile takes reset_q and registers it once more, so all tiles leave
  // reset in the same cycle, two cycles after the pin. The input register
  // follows the pin directly, so a beat in the first cycle after reset is kept.
  reg  reset_q;
  reg  reset_late_q;  // in step with the tiles' own reset register

  always @(posedge clk) begin
    reset_q <= rst_n;
    reset_late_q <= reset_q;
  end

  wire output_reset_n = rst_n & reset_q & reset_late_q;

  // The top's own chain is stitched after placement.
  assign scan_out[4*TILES] = 1'b0;

  // INPUT REGISTER
  reg         input_valid_q;
  reg         input_type_q;
  reg [127:0] input_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_type_q <= 1'b0;
    end
    else begin
      input_valid_q <= in_valid;
      input_type_q <= in_type;
    end
  end

  wire        input_data_clk;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_data_clk)
  );

  always @(posedge input_data_clk) begin
    input_data_q <= in_data;
  end

  // BEAT TAGS
  // Beat n goes to tile (n div 3) mod TILES as its beat n mod 3.
  localparam integer LAST_TILE = TILES - 1;

  reg         tag_valid_q;
  reg         tag_type_q;
  reg [3:0]   tag_tile_q;
  reg [1:0]   tag_beat_q;
  reg [127:0] tag_data_q;
  reg [3:0]   tile_count_q;
  reg [1:0]   beat_count_q;

  wire        sample_beat = input_valid_q & ~input_type_q;

  always @(posedge clk) begin
    if (!reset_q) begin
      tag_valid_q <= 1'b0;
      tag_type_q <= 1'b0;
      tag_tile_q <= 4'd0;
      tag_beat_q <= 2'd0;
    end
    else begin
      tag_valid_q <= input_valid_q;
      tag_type_q <= input_type_q;
      tag_tile_q <= sample_beat ? tile_count_q : 4'd0;
      tag_beat_q <= sample_beat ? beat_count_q : 2'd0;
    end
  end

  wire        tag_data_clk;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (input_valid_q),
    .scan_en   (scan_en),
    .gated_clk (tag_data_clk)
  );

  always @(posedge tag_data_clk) begin
    tag_data_q <= input_data_q;
  end

  always @(posedge clk) begin
    if (!reset_q) begin
      tile_count_q <= 4'd0;
      beat_count_q <= 2'd0;
    end
    else if (sample_beat) begin
      if (beat_count_q == 2'd2) begin
        beat_count_q <= 2'd0;
        tile_count_q <= (tile_count_q == LAST_TILE[3:0]) ? 4'd0 : tile_count_q + 4'd1;
      end
      else begin
        beat_count_q <= beat_count_q + 2'd1;
      end
    end
  end

  // TILE ROW
  wire         sample_valid [0:TILES];
  wire         sample_type [0:TILES];
  wire [3:0]   sample_tile [0:TILES];
  wire [1:0]   sample_beat_tag [0:TILES];
  wire [127:0] sample_data [0:TILES];
  wire         llr_valid [0:TILES];
  wire [191:0] llr_data [0:TILES];
  wire [TILES-1:0] overrun;

  assign sample_valid[0] = tag_valid_q;
  assign sample_type[0] = tag_type_q;
  assign sample_tile[0] = tag_tile_q;
  assign sample_beat_tag[0] = tag_beat_q;
  assign sample_data[0] = tag_data_q;
  assign llr_valid[0] = 1'b0;
  assign llr_data[0] = 192'd0;

  genvar i;

  generate
    for (i = 0; i < TILES; i = i + 1) begin : gen_tile
      localparam [3:0] INDEX = i;

      mlse_tile u_tile (
        .clk              (clk),
        .rst_n            (reset_q),
        .scan_en          (scan_en),
        .tile_index       (INDEX),
        .scan_in          (scan_in[4*i+3:4*i]),
        .scan_out         (scan_out[4*i+3:4*i]),
        .overrun          (overrun[i]),
        .sample_in_valid  (sample_valid[i]),
        .sample_in_type   (sample_type[i]),
        .sample_in_tile   (sample_tile[i]),
        .sample_in_beat   (sample_beat_tag[i]),
        .sample_in_data   (sample_data[i]),
        .sample_out_valid (sample_valid[i+1]),
        .sample_out_type  (sample_type[i+1]),
        .sample_out_tile  (sample_tile[i+1]),
        .sample_out_beat  (sample_beat_tag[i+1]),
        .sample_out_data  (sample_data[i+1]),
        .llr_in_valid     (llr_valid[i]),
        .llr_in_data      (llr_data[i]),
        .llr_out_valid    (llr_valid[i+1]),
        .llr_out_data     (llr_data[i+1])
      );
    end
  endgenerate

  // OUTPUT REGISTER
  // LLR data is zero whenever out_valid is low, and both stay low until the
  // tiles have left reset, to keep beats from before the reset off the pins.
  reg         output_valid_q;
  reg [191:0] output_llr_q;
  reg         overrun_q;

  always @(posedge clk) begin
    if (!output_reset_n) begin
      output_valid_q <= 1'b0;
      output_llr_q <= 192'd0;
    end
    else begin
      output_valid_q <= llr_valid[TILES];
      output_llr_q <= llr_valid[TILES] ? llr_data[TILES] : 192'd0;
    end
  end

  // OVERRUN FLAG
  always @(posedge clk) begin
    if (!output_reset_n) begin
      overrun_q <= 1'b0;
    end
    else if (|overrun) begin
      overrun_q <= 1'b1;
    end
  end

  assign out_valid = output_valid_q;
  assign out_llr = output_llr_q;
  assign err_overrun = overrun_q;

endmodule
