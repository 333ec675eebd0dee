// Sample chain register at the west edge with the tile's capture decode.
module sample_chain (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire [3:0]   tile_index,
  input  wire         sample_in_valid,
  input  wire         sample_in_type,
  input  wire [3:0]   sample_in_tile,
  input  wire [1:0]   sample_in_beat,
  input  wire [127:0] sample_in_data,
  output wire         sample_out_valid,
  output wire         sample_out_type,
  output wire [3:0]   sample_out_tile,
  output wire [1:0]   sample_out_beat,
  output wire [127:0] sample_out_data,
  output wire [3:0]   row_write,      // sample bank rows 0 to 3
  output wire         segment_first,  // own beat 0 is in the chain register
  output wire         segment_end,    // own last beat is in the chain register
  output wire         config_write
);

  // CHAIN REGISTER
  reg         valid_q;
  reg         type_q;
  reg [3:0]   tile_q;
  reg [1:0]   beat_q;
  reg [127:0] data_q;
  reg         waiting_q;  // own beat 2 seen, last beat still to come

  wire        data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sample_in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= sample_in_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      type_q <= 1'b0;
      tile_q <= 4'd0;
      beat_q <= 2'd0;
    end
    else begin
      valid_q <= sample_in_valid;
      type_q <= sample_in_type;
      tile_q <= sample_in_tile;
      beat_q <= sample_in_beat;
    end
  end

  // TAG DECODE
  wire sample_beat = valid_q & ~type_q;
  wire own_beat = sample_beat & (tile_q == tile_index);

  assign row_write[0] = own_beat & (beat_q == 2'd0);
  assign row_write[1] = own_beat & (beat_q == 2'd1);
  assign row_write[2] = own_beat & (beat_q == 2'd2);
  assign row_write[3] = sample_beat & waiting_q;

  assign segment_first = row_write[0];
  assign segment_end = row_write[3];
  assign config_write = valid_q & type_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      waiting_q <= 1'b0;
    end
    else if (sample_beat) begin
      waiting_q <= row_write[2];
    end
  end

  // CHAIN OUTPUT
  assign sample_out_valid = valid_q;
  assign sample_out_type = type_q;
  assign sample_out_tile = tile_q;
  assign sample_out_beat = beat_q;
  assign sample_out_data = data_q;

endmodule
