// Forward tail estimates kept for the backward pass.
module tail_store (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write_enable,
  input  wire [5:0]  write_slot,
  input  wire [39:0] write_data,
  input  wire        read_enable,    // load an entry into the read register
  input  wire [5:0]  read_slot,
  input  wire        hold_enable,    // load write_data into the read register
  output wire [39:0] read_data
);

  // WRITE BUSES
  // Each bank of 12 entries has its own copy of the write data, open only in
  // the cycle in which one of its entries is written.
  wire [1:0]   slot_bank = (write_slot < 6'd12) ? 2'd0 : (write_slot < 6'd24) ? 2'd1 : (write_slot < 6'd36) ? 2'd2 : 2'd3;
  wire [3:0]   bus_enable;
  wire [159:0] write_bus;

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bank
      assign bus_enable[k] = write_enable && (slot_bank == k);
      assign write_bus[40*k +: 40] = write_data & {40{bus_enable[k]}};
    end
  endgenerate

  // ENTRIES
  wire [39:0] entry [0:46];

  genvar e;

  generate
    for (e = 0; e < 47; e = e + 1) begin : gen_entry
      wire entry_clk;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write_enable && (write_slot == e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      reg  [39:0] value_q;

      always @(posedge entry_clk) begin
        value_q <= write_bus[40*(e/12) +: 40];
      end

      assign entry[e] = value_q;
    end
  endgenerate

  // READ SELECT
  wire [39:0] read_chain [0:46];

  generate
    for (e = 0; e < 47; e = e + 1) begin : gen_read
      wire [39:0] picked = (read_slot == e) ? entry[e] : 40'd0;
      if (e == 0) begin : gen_head
        assign read_chain[e] = picked;
      end
      else begin : gen_link
        assign read_chain[e] = read_chain[e-1] | picked;
      end
    end
  endgenerate

  wire [39:0] read_value = read_chain[46];

  // READ REGISTER
  // The last forward G goes straight in and stays for the warm-up steps. It
  // comes in a cycle with no bank open, so it takes the unisolated data.
  reg  [39:0] read_q;
  wire        read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable || hold_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_q <= hold_enable ? write_data : read_value;
  end

  assign read_data = read_q;

endmodule
