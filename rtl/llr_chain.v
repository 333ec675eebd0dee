// LLR chain register at the west edge, where the tile inserts its own beats.
module llr_chain (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         llr_in_valid,
  input  wire [191:0] llr_in_data,
  input  wire         insert,
  input  wire         erase,        // insert an erasure beat of zeros
  input  wire [191:0] insert_data,
  output wire         llr_out_valid,
  output wire [191:0] llr_out_data
);

  reg         valid_q;
  reg [191:0] data_q;
  wire        data_clk;

  // Data is held while the chain is idle, so only llr_out_valid qualifies it.
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (llr_in_valid || insert),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= insert ? (erase ? 192'd0 : insert_data) : llr_in_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= llr_in_valid || insert;
    end
  end

  // SLOT CHECK
  always @(posedge clk) begin
    if (reset_n && insert) begin
      assert (!llr_in_valid)
        else $error("own LLR beat inserted over a beat on the chain");
    end
  end

  assign llr_out_valid = valid_q;
  assign llr_out_data = data_q;

endmodule
