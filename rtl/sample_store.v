// Three banks of 64 samples with one forward and one backward read port.
module sample_store (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [3:0]   row_write,
  input  wire [1:0]   write_bank,
  input  wire [127:0] write_data,
  input  wire         forward_read,
  input  wire [1:0]   forward_bank,
  input  wire [5:0]   forward_index,
  input  wire         backward_read,
  input  wire [1:0]   backward_bank,
  input  wire [5:0]   backward_index,
  output wire [7:0]   forward_sample,
  output wire [7:0]   backward_sample
);

  // WRITE BUS
  // The chain data reaches the row D pins only while a row is written. Row 3
  // is written on the next segment's beat 0, which carries the next tile's
  // tag, so the bus opens on any row strobe, not on the tile's own tags.
  wire         bus_enable = |row_write;
  wire [127:0] write_bus = write_data & {128{bus_enable}};

  // BANKS
  // row_data[4*bank + row] holds samples 16*row to 16*row+15.
  wire [127:0] row_data [0:11];

  genvar b;
  genvar r;

  generate
    for (b = 0; b < 3; b = b + 1) begin : gen_bank
      for (r = 0; r < 4; r = r + 1) begin : gen_row
        wire row_clk;

        clock_gate u_row_gate (
          .clk       (clk),
          .enable    (row_write[r] && (write_bank == b)),
          .scan_en   (scan_en),
          .gated_clk (row_clk)
        );

        reg  [127:0] value_q;

        always @(posedge row_clk) begin
          value_q <= write_bus;
        end

        assign row_data[4*b + r] = value_q;
      end
    end
  endgenerate

  // READ PORTS
  wire [127:0] forward_row_0 = row_data[{2'd0, forward_index[5:4]}];
  wire [127:0] forward_row_1 = row_data[{2'd1, forward_index[5:4]}];
  wire [127:0] forward_row_2 = row_data[{2'd2, forward_index[5:4]}];
  wire [127:0] forward_row = forward_bank[1] ? forward_row_2 : (forward_bank[0] ? forward_row_1 : forward_row_0);
  wire [127:0] backward_row_0 = row_data[{2'd0, backward_index[5:4]}];
  wire [127:0] backward_row_1 = row_data[{2'd1, backward_index[5:4]}];
  wire [127:0] backward_row_2 = row_data[{2'd2, backward_index[5:4]}];
  wire [127:0] backward_row = backward_bank[1] ? backward_row_2 : (backward_bank[0] ? backward_row_1 : backward_row_0);

  reg  [7:0]   forward_sample_q;
  reg  [7:0]   backward_sample_q;
  wire         forward_clk;
  wire         backward_clk;

  clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (forward_read),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  clock_gate u_backward_gate (
    .clk       (clk),
    .enable    (backward_read),
    .scan_en   (scan_en),
    .gated_clk (backward_clk)
  );

  always @(posedge forward_clk) begin
    forward_sample_q <= forward_row[8*forward_index[3:0] +: 8];
  end

  always @(posedge backward_clk) begin
    backward_sample_q <= backward_row[8*backward_index[3:0] +: 8];
  end

  assign forward_sample = forward_sample_q;
  assign backward_sample = backward_sample_q;

endmodule
