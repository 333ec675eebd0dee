// Written by tests/cases/spare_cases.py
module mlse_tile (clk, rst_n, scan_en, scan_in, scan_out, overrun,
    sample_in_valid, sample_in_data, sample_out_valid, sample_out_data,
    llr_in_valid, llr_in_data, llr_out_valid, llr_out_data);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  output overrun;
  input sample_in_valid;
  input sample_in_data;
  output sample_out_valid;
  output sample_out_data;
  input llr_in_valid;
  input llr_in_data;
  output llr_out_valid;
  output llr_out_data;

  wire reset_n_q;

  SDFHx1_ASAP7_75t_L reset_q (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in), .QN(reset_n_q));
  SDFHx1_ASAP7_75t_L sample_valid_q (.CLK(clk), .D(sample_in_valid), .SE(scan_en), .SI(reset_n_q), .QN(sample_out_valid));
  SDFHx1_ASAP7_75t_L sample_data_q (.CLK(clk), .D(sample_in_data), .SE(scan_en), .SI(sample_out_valid), .QN(sample_out_data));
  SDFHx1_ASAP7_75t_L llr_valid_q (.CLK(clk), .D(llr_in_valid), .SE(scan_en), .SI(sample_out_data), .QN(llr_out_valid));
  SDFHx1_ASAP7_75t_L llr_data_q (.CLK(clk), .D(llr_in_data), .SE(scan_en), .SI(llr_out_valid), .QN(llr_out_data));
  SDFHx1_ASAP7_75t_L overrun_q (.CLK(clk), .D(reset_n_q), .SE(scan_en), .SI(llr_out_data), .QN(overrun));
  BUFx2_ASAP7_75t_L scan_buffer (.A(overrun), .Y(scan_out));
  wire spare_g01_low;
  wire dead_clock;

  TIELOx1_ASAP7_75t_L spare_g01_tielo (.L(spare_g01_low));
  SDFHx1_ASAP7_75t_L spare_g01_flop (.CLK(spare_g01_low), .D(spare_g01_low), .SE(spare_g01_low), .SI(spare_g01_low), .QN());
  ICGx1_ASAP7_75t_L spare_g01_icg (.CLK(spare_g01_low), .ENA(spare_g01_low), .SE(spare_g01_low), .GCLK());
  TIELOx1_ASAP7_75t_L dead_clock_tie (.L(dead_clock));
  SDFHx1_ASAP7_75t_L unclocked_q (.CLK(dead_clock), .D(rst_n), .SE(scan_en), .SI(scan_in), .QN());
endmodule
