// One detector tile of the macro.
module mlse_tile (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   tile_index,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  output wire         overrun,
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
  input  wire         llr_in_valid,
  input  wire [191:0] llr_in_data,
  output wire         llr_out_valid,
  output wire [191:0] llr_out_data
);

  // RESET REGISTER
  reg reset_q;

  always @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // CAPTURE
  wire [3:0]   row_write;
  wire         segment_first;
  wire         segment_end;
  wire         config_write;

  sample_chain u_sample_chain (
    .clk              (clk),
    .reset_n          (reset_q),
    .scan_en          (scan_en),
    .tile_index       (tile_index),
    .sample_in_valid  (sample_in_valid),
    .sample_in_type   (sample_in_type),
    .sample_in_tile   (sample_in_tile),
    .sample_in_beat   (sample_in_beat),
    .sample_in_data   (sample_in_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_type  (sample_out_type),
    .sample_out_tile  (sample_out_tile),
    .sample_out_beat  (sample_out_beat),
    .sample_out_data  (sample_out_data),
    .row_write        (row_write),
    .segment_first    (segment_first),
    .segment_end      (segment_end),
    .config_write     (config_write)
  );

  // SCHEDULE
  wire [1:0] write_bank;
  wire       load_forward_h0;
  wire       load_forward_loop;
  wire       load_backward_h0;
  wire       forward_read;
  wire [1:0] forward_bank;
  wire [5:0] forward_index;
  wire       forward_precompute;
  wire       forward_step;
  wire       metric_write;
  wire [5:0] metric_write_slot;
  wire       tail_write;
  wire [5:0] tail_write_slot;
  wire       backward_read;
  wire [1:0] backward_bank;
  wire [5:0] backward_index;
  wire       backward_precompute;
  wire       tail_read;
  wire [5:0] tail_read_slot;
  wire       tail_hold;
  wire       backward_metric;
  wire       metric_read;
  wire [5:0] metric_read_slot;
  wire       backward_step;
  wire       backward_first;
  wire       llr_enable;
  wire       llr_load;
  wire       reversal_write;
  wire [5:0] reversal_slot;
  wire       insert;
  wire       insert_erase;
  wire [1:0] insert_beat;

  tile_sequencer u_tile_sequencer (
    .clk                 (clk),
    .reset_n             (reset_q),
    .scan_en             (scan_en),
    .segment_end         (segment_end),
    .write_bank          (write_bank),
    .overrun             (overrun),
    .load_forward_h0     (load_forward_h0),
    .load_forward_loop   (load_forward_loop),
    .load_backward_h0    (load_backward_h0),
    .forward_read        (forward_read),
    .forward_bank        (forward_bank),
    .forward_index       (forward_index),
    .forward_precompute  (forward_precompute),
    .forward_step        (forward_step),
    .metric_write        (metric_write),
    .metric_write_slot   (metric_write_slot),
    .tail_write          (tail_write),
    .tail_write_slot     (tail_write_slot),
    .backward_read       (backward_read),
    .backward_bank       (backward_bank),
    .backward_index      (backward_index),
    .backward_precompute (backward_precompute),
    .tail_read           (tail_read),
    .tail_read_slot      (tail_read_slot),
    .tail_hold           (tail_hold),
    .backward_metric     (backward_metric),
    .metric_read         (metric_read),
    .metric_read_slot    (metric_read_slot),
    .backward_step       (backward_step),
    .backward_first      (backward_first),
    .llr_enable          (llr_enable),
    .llr_load            (llr_load),
    .reversal_write      (reversal_write),
    .reversal_slot       (reversal_slot),
    .insert              (insert),
    .insert_erase        (insert_erase),
    .insert_beat         (insert_beat)
  );

  // TAPS
  wire [6:0]  forward_h0;
  wire [8:0]  forward_h0_triple;
  wire [35:0] h1_terms;
  wire [41:0] tail_taps;
  wire [53:0] tail_taps_triple;
  wire [6:0]  backward_h0;
  wire [8:0]  backward_h0_triple;

  tap_control u_tap_control (
    .clk                (clk),
    .reset_n            (reset_q),
    .scan_en            (scan_en),
    .config_write       (config_write),
    .config_data        (sample_out_data[63:0]),
    .capture            (segment_first),
    .load_forward_h0    (load_forward_h0),
    .load_forward_loop  (load_forward_loop),
    .load_backward_h0   (load_backward_h0),
    .forward_h0         (forward_h0),
    .forward_h0_triple  (forward_h0_triple),
    .h1_terms           (h1_terms),
    .tail_taps          (tail_taps),
    .tail_taps_triple   (tail_taps_triple),
    .backward_h0        (backward_h0),
    .backward_h0_triple (backward_h0_triple)
  );

  // SAMPLES
  wire [7:0] forward_sample;
  wire [7:0] backward_sample;

  sample_store u_sample_store (
    .clk             (clk),
    .scan_en         (scan_en),
    .row_write       (row_write),
    .write_bank      (write_bank),
    .write_data      (sample_out_data),
    .forward_read    (forward_read),
    .forward_bank    (forward_bank),
    .forward_index   (forward_index),
    .backward_read   (backward_read),
    .backward_bank   (backward_bank),
    .backward_index  (backward_index),
    .forward_sample  (forward_sample),
    .backward_sample (backward_sample)
  );

  wire [39:0] forward_p;
  wire [39:0] backward_p;

  branch_precompute u_branch_precompute (
    .clk                (clk),
    .scan_en            (scan_en),
    .forward_enable     (forward_precompute),
    .forward_sample     (forward_sample),
    .forward_h0         (forward_h0),
    .forward_h0_triple  (forward_h0_triple),
    .backward_enable    (backward_precompute),
    .backward_sample    (backward_sample),
    .backward_h0        (backward_h0),
    .backward_h0_triple (backward_h0_triple),
    .forward_p          (forward_p),
    .backward_p         (backward_p)
  );

  // FORWARD PASS
  wire [31:0] alpha;
  wire [39:0] g_next;

  forward_acs u_forward_acs (
    .clk              (clk),
    .scan_en          (scan_en),
    .step             (forward_step),
    .first            (load_forward_loop),
    .p_terms          (forward_p),
    .h1_terms         (h1_terms),
    .tail_taps        (tail_taps),
    .tail_taps_triple (tail_taps_triple),
    .alpha            (alpha),
    .g_next           (g_next)
  );

  wire [31:0] stored_alpha;
  wire [39:0] stored_g;

  metric_store u_metric_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (metric_write),
    .write_slot   (metric_write_slot),
    .write_data   (alpha),
    .read_enable  (metric_read),
    .read_slot    (metric_read_slot),
    .read_data    (stored_alpha)
  );

  tail_store u_tail_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (tail_write),
    .write_slot   (tail_write_slot),
    .write_data   (g_next),
    .read_enable  (tail_read),
    .read_slot    (tail_read_slot),
    .hold_enable  (tail_hold),
    .read_data    (stored_g)
  );

  // BACKWARD PASS
  wire [31:0] beta;

  backward_acs u_backward_acs (
    .clk           (clk),
    .scan_en       (scan_en),
    .metric_enable (backward_metric),
    .step          (backward_step),
    .first         (backward_first),
    .p_terms       (backward_p),
    .g_terms       (stored_g),
    .beta          (beta)
  );

  // LLR OUTPUT
  wire [11:0]  llr;
  wire [191:0] llr_beat;

  llr_unit u_llr_unit (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (llr_enable),
    .alpha   (stored_alpha),
    .beta    (beta),
    .llr     (llr)
  );

  wire [11:0] scaled_llr;

  llr_scale u_llr_scale (
    .clk           (clk),
    .reset_n       (reset_q),
    .scan_en       (scan_en),
    .config_write  (config_write),
    .config_scale  (sample_out_data[66:64]),
    .capture       (segment_first),
    .load_forward  (load_forward_h0),
    .load_backward (load_backward_h0),
    .load_llr      (llr_load),
    .llr_in        (llr),
    .llr_out       (scaled_llr)
  );

  reversal_buffer u_reversal_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (reversal_write),
    .write_slot   (reversal_slot),
    .write_data   (scaled_llr),
    .read_beat    (insert_beat),
    .read_data    (llr_beat)
  );

  llr_chain u_llr_chain (
    .clk           (clk),
    .reset_n       (reset_q),
    .scan_en       (scan_en),
    .llr_in_valid  (llr_in_valid),
    .llr_in_data   (llr_in_data),
    .insert        (insert),
    .erase         (insert_erase),
    .insert_data   (llr_beat),
    .llr_out_valid (llr_out_valid),
    .llr_out_data  (llr_out_data)
  );

endmodule
