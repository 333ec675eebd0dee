// Stand-in macro whose output valid register has no reset, for the reset check's self-test.
module mlse_top #(
  parameter TILES = 16
) (
  input clk,
  input rst_n,
  input in_valid,
  input in_type,
  input [127:0] in_data,
  output out_valid,
  output [191:0] out_llr,
  output err_overrun,
  input scan_en,
  input [4*TILES:0] scan_in,
  output [4*TILES:0] scan_out
);

  reg valid_q;
  reg overrun_q;

  always @(posedge clk) begin
    valid_q <= valid_q;
  end

  always @(posedge clk) begin
    if (!rst_n)
      overrun_q <= 1'b0;
  end

  genvar i;
  generate
    for (i = 0; i < TILES; i = i + 1) begin : gen_tile
      reset_x_unreset_tile u_tile (
        .clk(clk),
        .rst_n(rst_n)
      );
    end
  endgenerate

  assign out_valid = valid_q;
  assign out_llr = 192'd0;
  assign err_overrun = overrun_q;
  assign scan_out = {(4*TILES+1){1'b0}};

endmodule

// Tile stand-in with known control outputs.
module reset_x_unreset_tile (
  input clk,
  input rst_n,
  output overrun,
  output sample_out_valid,
  output llr_out_valid
);

  assign overrun = 1'b0;
  assign sample_out_valid = 1'b0;
  assign llr_out_valid = 1'b0;

endmodule
