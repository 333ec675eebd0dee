// Output buffer that turns the backward order of LLRs into symbol order.
module reversal_buffer (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         write_enable,
  input  wire [5:0]   write_slot,    // segment symbol minus 8
  input  wire [11:0]  write_data,
  input  wire [1:0]   read_beat,
  output wire [191:0] read_data
);

  // WRITE BUSES
  // Each bank of 12 entries has its own copy of the scaled LLRs, open only in
  // the cycle in which one of its entries is written.
  wire [1:0]  slot_bank = (write_slot < 6'd12) ? 2'd0 : (write_slot < 6'd24) ? 2'd1 : (write_slot < 6'd36) ? 2'd2 : 2'd3;
  wire [3:0]  bus_enable;
  wire [47:0] write_bus;

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bank
      assign bus_enable[k] = write_enable && (slot_bank == k);
      assign write_bus[12*k +: 12] = write_data & {12{bus_enable[k]}};
    end
  endgenerate

  // ENTRIES
  wire [11:0] entry [0:47];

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

      reg  [11:0] value_q;

      always @(posedge entry_clk) begin
        value_q <= write_bus[12*(e/12) +: 12];
      end

      assign entry[e] = value_q;
    end
  endgenerate

  // BEAT READ
  genvar j;

  generate
    for (j = 0; j < 16; j = j + 1) begin : gen_symbol
      wire [11:0] beat0 = entry[j];
      wire [11:0] beat1 = entry[16 + j];
      wire [11:0] beat2 = entry[32 + j];
      assign read_data[12*j +: 12] = read_beat[1] ? beat2 : (read_beat[0] ? beat1 : beat0);
    end
  endgenerate

endmodule
