// Written by tests/cases/spare_cases.py
module mlse_tile (clk, rst_n, scan_en, tile_index, scan_in, scan_out, overrun,
    sample_in_valid, sample_in_type, sample_in_tile, sample_in_beat, sample_in_data,
    sample_out_valid, sample_out_type, sample_out_tile, sample_out_beat, sample_out_data,
    llr_in_valid, llr_in_data, llr_out_valid, llr_out_data);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] tile_index;
  input [3:0] scan_in;
  output [3:0] scan_out;
  output overrun;
  input sample_in_valid;
  input sample_in_type;
  input [3:0] sample_in_tile;
  input [1:0] sample_in_beat;
  input [127:0] sample_in_data;
  output sample_out_valid;
  output sample_out_type;
  output [3:0] sample_out_tile;
  output [1:0] sample_out_beat;
  output [127:0] sample_out_data;
  input llr_in_valid;
  input [191:0] llr_in_data;
  output llr_out_valid;
  output [191:0] llr_out_data;

  wire gated_clk;
  wire chain_0_0;
  wire chain_0_1;
  wire chain_0_2;
  wire chain_1_0;
  wire chain_1_1;
  wire chain_1_2;
  wire chain_2_0;
  wire chain_2_1;
  wire chain_2_2;
  wire chain_3_0;
  wire chain_3_1;
  wire chain_3_2;

  wire spare_g01_low;
  wire spare_chain;

  // Chain 1 runs on a gated clock, which scan_en opens.
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  // CHAIN 0
  SDFHx1_ASAP7_75t_L chain_0_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_0));
  SDFHx1_ASAP7_75t_L chain_0_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_0_0), .QN(chain_0_1));
  SDFHx1_ASAP7_75t_L spare_g01_flop (.CLK(clk), .D(spare_g01_low), .SE(scan_en), .SI(chain_0_1), .QN(spare_chain));
  SDFHx1_ASAP7_75t_L chain_0_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(spare_chain), .QN(chain_0_2));
  BUFx2_ASAP7_75t_L chain_0_out (.A(chain_0_2), .Y(scan_out[0]));

  // CHAIN 1
  SDFHx1_ASAP7_75t_L chain_1_flop_0 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_0));
  SDFHx1_ASAP7_75t_L chain_1_flop_1 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(chain_1_0), .QN(chain_1_1));
  SDFHx1_ASAP7_75t_L chain_1_flop_2 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(chain_1_1), .QN(chain_1_2));
  BUFx2_ASAP7_75t_L chain_1_out (.A(chain_1_2), .Y(scan_out[1]));

  // CHAIN 2
  SDFHx1_ASAP7_75t_L chain_2_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_0));
  SDFHx1_ASAP7_75t_L chain_2_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_2_0), .QN(chain_2_1));
  SDFHx1_ASAP7_75t_L chain_2_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_2_1), .QN(chain_2_2));
  BUFx2_ASAP7_75t_L chain_2_out (.A(chain_2_2), .Y(scan_out[2]));

  // CHAIN 3
  SDFHx1_ASAP7_75t_L chain_3_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_0));
  SDFHx1_ASAP7_75t_L chain_3_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_3_0), .QN(chain_3_1));
  SDFHx1_ASAP7_75t_L chain_3_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_3_1), .QN(chain_3_2));
  BUFx2_ASAP7_75t_L chain_3_out (.A(chain_3_2), .Y(scan_out[3]));

  // SPARES
  TIELOx1_ASAP7_75t_L spare_g01_tielo (.L(spare_g01_low));
  TIEHIx1_ASAP7_75t_L spare_g01_tiehi (.H());
  ICGx1_ASAP7_75t_L spare_g01_icg (.CLK(spare_g01_low), .ENA(spare_g01_low), .SE(spare_g01_low), .GCLK());
  SDFHx1_ASAP7_75t_L spare_g02_flop (.CLK(spare_g01_low), .D(spare_g01_low), .SE(spare_g01_low), .SI(spare_g01_low), .QN());
endmodule
