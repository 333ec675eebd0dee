// LLR scale of the tile ECO, with its load enables decoded from the tile's own registers.
module scale_logic (
  input  wire        clk,
  input  wire        reset_qn,              // reset_q
  input  wire        valid_qn,              // u_sample_chain.valid_q
  input  wire        type_qn,               // u_sample_chain.type_q
  input  wire [3:0]  tile_qn,               // u_sample_chain.tile_q
  input  wire [1:0]  beat_qn,               // u_sample_chain.beat_q
  input  wire [2:0]  scale_qn,              // u_sample_chain.data_q[66:64]
  input  wire [3:0]  tile_index,
  input  wire        address_valid_qn,      // u_tile_sequencer.address_valid_q
  input  wire [5:0]  address_t_qn,          // u_tile_sequencer.address_t_q
  input  wire        sample_valid_qn,       // u_tile_sequencer.sample_valid_q
  input  wire [5:0]  sample_t_qn,           // u_tile_sequencer.sample_t_q
  input  wire        back_metric_valid_qn,  // u_tile_sequencer.back_metric_valid_q
  input  wire [5:0]  back_metric_t_qn,      // u_tile_sequencer.back_metric_t_q
  input  wire [11:0] llr_in,
  output wire [11:0] llr_out
);

  // REGISTER VALUES
  // The scan flops of the layout drive QN alone, so every register comes in
  // inverted and is inverted here, where synthesis can fold the inverters.
  wire       reset_n = ~reset_qn;
  wire       chain_valid = ~valid_qn;
  wire       chain_type = ~type_qn;
  wire [3:0] chain_tile = ~tile_qn;
  wire [1:0] chain_beat = ~beat_qn;
  wire [2:0] chain_scale = ~scale_qn;
  wire       address_valid = ~address_valid_qn;
  wire [5:0] address_t = ~address_t_qn;
  wire       sample_valid = ~sample_valid_qn;
  wire [5:0] sample_t = ~sample_t_qn;
  wire       back_metric_valid = ~back_metric_valid_qn;
  wire [5:0] back_metric_t = ~back_metric_t_qn;

  // LOAD ENABLES
  wire config_write = chain_valid & chain_type;
  wire capture = chain_valid & ~chain_type & (chain_tile == tile_index) & (chain_beat == 2'd0);
  wire load_forward = address_valid & (address_t == 6'd0);
  wire load_backward = sample_valid & (sample_t == 6'd55);
  wire load_llr = back_metric_valid & (back_metric_t == 6'd55);

  // SCALE
  llr_scale u_llr_scale (
    .clk           (clk),
    .reset_n       (reset_n),
    .config_write  (config_write),
    .config_scale  (chain_scale),
    .capture       (capture),
    .load_forward  (load_forward),
    .load_backward (load_backward),
    .load_llr      (load_llr),
    .llr_in        (llr_in),
    .llr_out       (llr_out)
  );

endmodule
