// Forward state metrics of the decided symbols, held for the backward pass.
module metric_store (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write_enable,
  input  wire [5:0]  write_slot,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_slot,
  output wire [31:0] read_data
);

  // WRITE BUSES
  // Each bank of 12 entries has its own copy of the write data, open only in
  // the cycle in which one of its entries is written.
  wire [1:0]   slot_bank = (write_slot < 6'd12) ? 2'd0 : (write_slot < 6'd24) ? 2'd1 : (write_slot < 6'd36) ? 2'd2 : 2'd3;
  wire [3:0]   bus_enable;
  wire [127:0] write_bus;

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bank
      assign bus_enable[k] = write_enable && (slot_bank == k);
      assign write_bus[32*k +: 32] = write_data & {32{bus_enable[k]}};
    end
  endgenerate

  // ENTRIES
  wire [31:0] entry [0:47];

  genvar e;

  generate
    for (e = 0; e < 48; e = e + 1) begin : gen_entry
      wire entry_clk;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write_enable && (write_slot == e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      reg  [31:0] value_q;

      always @(posedge entry_clk) begin
        value_q <= write_bus[32*(e/12) +: 32];
      end

      assign entry[e] = value_q;
    end
  endgenerate

  // READ SELECT
  wire [31:0] read_chain [0:47];

  generate
    for (e = 0; e < 48; e = e + 1) begin : gen_read
      wire [31:0] picked = (read_slot == e) ? entry[e] : 32'd0;
      if (e == 0) begin : gen_head
        assign read_chain[e] = picked;
      end
      else begin : gen_link
        assign read_chain[e] = read_chain[e-1] | picked;
      end
    end
  endgenerate

  wire [31:0] read_value = read_chain[47];

  // READ REGISTER
  reg  [31:0] read_q;
  wire        read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_q <= read_value;
  end

  assign read_data = read_q;

endmodule
