module mlse_top (clk, rst_n, in_valid, in_type, in_data, out_valid, out_llr, err_overrun,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input in_valid;
  input in_type;
  input in_data;
  output out_valid;
  output out_llr;
  output err_overrun;
  input scan_en;
  input scan_in;
  output scan_out;

  wire reset_n_q;
  wire input_type_n_q;
  wire rst_n_late;
  wire in_valid_late;
  wire in_type_late;
  wire in_data_late;
  wire scan_in_late;
  wire top_clock;
  wire tile_clock_0;
  wire tile_clock_1;
  wire tile_clock_2;
  wire tile_clock_3;
  wire tile_clock_4;
  wire tile_clock_5;
  wire tile_clock_6;
  wire tile_clock_7;
  wire tile_clock_8;
  wire tile_clock_9;
  wire tile_clock_10;
  wire tile_clock_11;
  wire overrun_11;
  wire overrun_n_q;
  wire sample_valid_0;
  wire sample_data_0;
  wire sample_valid_1;
  wire sample_data_1;
  wire llr_valid_1;
  wire llr_data_1;
  wire sample_valid_2;
  wire sample_data_2;
  wire llr_valid_2;
  wire llr_data_2;
  wire sample_valid_3;
  wire sample_data_3;
  wire llr_valid_3;
  wire llr_data_3;
  wire sample_valid_4;
  wire sample_data_4;
  wire llr_valid_4;
  wire llr_data_4;
  wire sample_valid_5;
  wire sample_data_5;
  wire llr_valid_5;
  wire llr_data_5;
  wire sample_valid_6;
  wire sample_data_6;
  wire llr_valid_6;
  wire llr_data_6;
  wire sample_valid_7;
  wire sample_data_7;
  wire llr_valid_7;
  wire llr_data_7;
  wire sample_valid_8;
  wire sample_data_8;
  wire llr_valid_8;
  wire llr_data_8;
  wire sample_valid_9;
  wire sample_data_9;
  wire llr_valid_9;
  wire llr_data_9;
  wire sample_valid_10;
  wire sample_data_10;
  wire llr_valid_10;
  wire llr_data_10;
  wire sample_valid_11;
  wire sample_data_11;
  wire llr_valid_11;
  wire llr_data_11;
  wire sample_valid_12;
  wire sample_data_12;
  wire llr_valid_12;
  wire llr_data_12;

  // INPUT STAGE
  BUFx2_ASAP7_75t_L clock_buffer_top (.A(clk), .Y(top_clock));
  // Hold buffers on the inputs, as repair would put them there.
  HB4xp67_ASAP7_75t_L rst_n_delay (.A(rst_n), .Y(rst_n_late));
  HB4xp67_ASAP7_75t_L in_valid_delay (.A(in_valid), .Y(in_valid_late));
  HB4xp67_ASAP7_75t_L in_type_delay (.A(in_type), .Y(in_type_late));
  HB4xp67_ASAP7_75t_L in_data_delay (.A(in_data), .Y(in_data_late));
  HB4xp67_ASAP7_75t_L scan_in_delay (.A(scan_in), .Y(scan_in_late));
  SDFHx1_ASAP7_75t_L reset_q (.CLK(top_clock), .D(rst_n_late), .SE(scan_en), .SI(scan_in_late), .QN(reset_n_q));
  SDFHx1_ASAP7_75t_L input_valid_q (.CLK(top_clock), .D(in_valid_late), .SE(scan_en), .SI(reset_n_q), .QN(sample_valid_0));
  SDFHx1_ASAP7_75t_L input_type_q (.CLK(top_clock), .D(in_type_late), .SE(scan_en), .SI(sample_valid_0), .QN(input_type_n_q));
  SDFHx1_ASAP7_75t_L input_data_q (.CLK(top_clock), .D(in_data_late), .SE(scan_en), .SI(input_type_n_q), .QN(sample_data_0));

  // TILE ROW
  // Each tile takes its clock through a buffer of its own, as the top's
  // registers do, so that a load on one of these nets delays that tile alone.
  BUFx2_ASAP7_75t_L clock_buffer_0 (.A(clk), .Y(tile_clock_0));
  BUFx2_ASAP7_75t_L clock_buffer_1 (.A(clk), .Y(tile_clock_1));
  BUFx2_ASAP7_75t_L clock_buffer_2 (.A(clk), .Y(tile_clock_2));
  BUFx2_ASAP7_75t_L clock_buffer_3 (.A(clk), .Y(tile_clock_3));
  BUFx2_ASAP7_75t_L clock_buffer_4 (.A(clk), .Y(tile_clock_4));
  BUFx2_ASAP7_75t_L clock_buffer_5 (.A(clk), .Y(tile_clock_5));
  BUFx2_ASAP7_75t_L clock_buffer_6 (.A(clk), .Y(tile_clock_6));
  BUFx2_ASAP7_75t_L clock_buffer_7 (.A(clk), .Y(tile_clock_7));
  BUFx2_ASAP7_75t_L clock_buffer_8 (.A(clk), .Y(tile_clock_8));
  BUFx2_ASAP7_75t_L clock_buffer_9 (.A(clk), .Y(tile_clock_9));
  BUFx2_ASAP7_75t_L clock_buffer_10 (.A(clk), .Y(tile_clock_10));
  BUFx2_ASAP7_75t_L clock_buffer_11 (.A(clk), .Y(tile_clock_11));
  mlse_tile \gen_tile[0].u_tile  (.clk(tile_clock_0), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_0), .sample_in_data(sample_data_0), .sample_out_valid(sample_valid_1), .sample_out_data(sample_data_1),
    .llr_in_valid(1'b0), .llr_in_data(1'b0), .llr_out_valid(llr_valid_1), .llr_out_data(llr_data_1));
  mlse_tile \gen_tile[1].u_tile  (.clk(tile_clock_1), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_1), .sample_in_data(sample_data_1), .sample_out_valid(sample_valid_2), .sample_out_data(sample_data_2),
    .llr_in_valid(llr_valid_1), .llr_in_data(llr_data_1), .llr_out_valid(llr_valid_2), .llr_out_data(llr_data_2));
  mlse_tile \gen_tile[2].u_tile  (.clk(tile_clock_2), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_2), .sample_in_data(sample_data_2), .sample_out_valid(sample_valid_3), .sample_out_data(sample_data_3),
    .llr_in_valid(llr_valid_2), .llr_in_data(llr_data_2), .llr_out_valid(llr_valid_3), .llr_out_data(llr_data_3));
  mlse_tile \gen_tile[3].u_tile  (.clk(tile_clock_3), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_3), .sample_in_data(sample_data_3), .sample_out_valid(sample_valid_4), .sample_out_data(sample_data_4),
    .llr_in_valid(llr_valid_3), .llr_in_data(llr_data_3), .llr_out_valid(llr_valid_4), .llr_out_data(llr_data_4));
  mlse_tile \gen_tile[4].u_tile  (.clk(tile_clock_4), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_4), .sample_in_data(sample_data_4), .sample_out_valid(sample_valid_5), .sample_out_data(sample_data_5),
    .llr_in_valid(llr_valid_4), .llr_in_data(llr_data_4), .llr_out_valid(llr_valid_5), .llr_out_data(llr_data_5));
  mlse_tile \gen_tile[5].u_tile  (.clk(tile_clock_5), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_5), .sample_in_data(sample_data_5), .sample_out_valid(sample_valid_6), .sample_out_data(sample_data_6),
    .llr_in_valid(llr_valid_5), .llr_in_data(llr_data_5), .llr_out_valid(llr_valid_6), .llr_out_data(llr_data_6));
  mlse_tile \gen_tile[6].u_tile  (.clk(tile_clock_6), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_6), .sample_in_data(sample_data_6), .sample_out_valid(sample_valid_7), .sample_out_data(sample_data_7),
    .llr_in_valid(llr_valid_6), .llr_in_data(llr_data_6), .llr_out_valid(llr_valid_7), .llr_out_data(llr_data_7));
  mlse_tile \gen_tile[7].u_tile  (.clk(tile_clock_7), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_7), .sample_in_data(sample_data_7), .sample_out_valid(sample_valid_8), .sample_out_data(sample_data_8),
    .llr_in_valid(llr_valid_7), .llr_in_data(llr_data_7), .llr_out_valid(llr_valid_8), .llr_out_data(llr_data_8));
  mlse_tile \gen_tile[8].u_tile  (.clk(tile_clock_8), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_8), .sample_in_data(sample_data_8), .sample_out_valid(sample_valid_9), .sample_out_data(sample_data_9),
    .llr_in_valid(llr_valid_8), .llr_in_data(llr_data_8), .llr_out_valid(llr_valid_9), .llr_out_data(llr_data_9));
  mlse_tile \gen_tile[9].u_tile  (.clk(tile_clock_9), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_9), .sample_in_data(sample_data_9), .sample_out_valid(sample_valid_10), .sample_out_data(sample_data_10),
    .llr_in_valid(llr_valid_9), .llr_in_data(llr_data_9), .llr_out_valid(llr_valid_10), .llr_out_data(llr_data_10));
  mlse_tile \gen_tile[10].u_tile  (.clk(tile_clock_10), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(),
    .sample_in_valid(sample_valid_10), .sample_in_data(sample_data_10), .sample_out_valid(sample_valid_11), .sample_out_data(sample_data_11),
    .llr_in_valid(llr_valid_10), .llr_in_data(llr_data_10), .llr_out_valid(llr_valid_11), .llr_out_data(llr_data_11));
  mlse_tile \gen_tile[11].u_tile  (.clk(tile_clock_11), .rst_n(reset_n_q), .scan_en(scan_en), .scan_in(scan_in_late), .scan_out(), .overrun(overrun_11),
    .sample_in_valid(sample_valid_11), .sample_in_data(sample_data_11), .sample_out_valid(sample_valid_12), .sample_out_data(sample_data_12),
    .llr_in_valid(llr_valid_11), .llr_in_data(llr_data_11), .llr_out_valid(llr_valid_12), .llr_out_data(llr_data_12));

  // OUTPUT STAGE
  SDFHx1_ASAP7_75t_L output_valid_q (.CLK(top_clock), .D(llr_valid_12), .SE(scan_en), .SI(sample_data_0), .QN(out_valid));
  SDFHx1_ASAP7_75t_L output_llr_q (.CLK(top_clock), .D(llr_data_12), .SE(scan_en), .SI(out_valid), .QN(out_llr));
  SDFHx1_ASAP7_75t_L overrun_q (.CLK(top_clock), .D(overrun_11), .SE(scan_en), .SI(out_llr), .QN(overrun_n_q));
  BUFx2_ASAP7_75t_L overrun_buffer (.A(overrun_n_q), .Y(err_overrun));
  BUFx2_ASAP7_75t_L scan_buffer (.A(overrun_n_q), .Y(scan_out));
endmodule
