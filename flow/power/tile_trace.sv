// Port values of one tile, cycle by cycle, for the replay of its netlist.
module tile_trace (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire [3:0]   tile_index,
  input wire         sample_in_valid,
  input wire         sample_in_type,
  input wire [3:0]   sample_in_tile,
  input wire [1:0]   sample_in_beat,
  input wire [127:0] sample_in_data,
  input wire         llr_in_valid,
  input wire [191:0] llr_in_data,
  input wire         sample_out_valid,
  input wire         sample_out_type,
  input wire [3:0]   sample_out_tile,
  input wire [1:0]   sample_out_beat,
  input wire [127:0] sample_out_data,
  input wire         llr_out_valid,
  input wire [191:0] llr_out_data,
  input wire         overrun
);

  integer file = 0;
  string scope;
  string name;

  initial begin
    if ($value$plusargs("trace_scope=%s", scope) && $sformatf("%m") == {scope, ".power_trace"}) begin
      if (!$value$plusargs("trace_file=%s", name))
        name = "tile_trace.txt";
      file = $fopen(name, "w");
    end
  end

  // Values are taken in mid-cycle, when every register of the cycle has settled.
  always @(negedge clk) begin
    if (file != 0)
      $fwrite(file, "%b %b %h %b %b %h %h %h %b %h %b %b %h %h %h %b %h %b\n",
              rst_n, scan_en, tile_index, sample_in_valid, sample_in_type, sample_in_tile, sample_in_beat,
              sample_in_data, llr_in_valid, llr_in_data,
              sample_out_valid, sample_out_type, sample_out_tile, sample_out_beat, sample_out_data,
              llr_out_valid, llr_out_data, overrun);
  end

endmodule

bind mlse_tile tile_trace power_trace (.*);
