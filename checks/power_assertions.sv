module power_assertions (
  input wire         clk,
  input wire         reset_n,             // the tile's reset register
  input wire [3:0]   tile_index,
  input wire         chain_valid,
  input wire         chain_type,
  input wire [3:0]   chain_tile,
  input wire [1:0]   chain_beat,
  input wire [127:0] chain_data,
  input wire         load_forward_h0,
  input wire         load_forward_loop,
  input wire         load_backward_h0,
  input wire         llr_load,
  input wire         metric_write,
  input wire [5:0]   metric_write_slot,
  input wire [31:0]  metric_data,
  input wire         tail_write,
  input wire [5:0]   tail_write_slot,
  input wire [39:0]  tail_data,
  input wire         reversal_write,
  input wire [5:0]   reversal_slot,
  input wire [11:0]  reversal_data,
  input wire [6:0]   queue_time,
  input wire [3:0]   entry_valid,
  input wire [27:0]  entry_time,          // entry e in bits 7e+6:7e
  input wire [1:0]   write_pointer,
  input wire [1:0]   read_pointer,
  input wire [127:0] sample_bus,
  input wire [127:0] metric_bus,
  input wire [159:0] tail_bus,
  input wire [47:0]  reversal_bus,
  input wire [7:0]   pending_gates,
  input wire         captured_gate,
  input wire         forward_h0_gate,
  input wire         forward_loop_gate,
  input wire         backward_h0_gate,
  input wire         pending_code_gate,
  input wire         captured_code_gate,
  input wire         forward_code_gate,
  input wire         backward_code_gate,
  input wire         llr_code_gate,
  input wire [3:0]   entry_gates,
  input wire         pointer_gate
);

  // CHAIN REGISTER
  // A segment ends on the next sample beat after the tile's own beat 2, which
  // carries the next tile's tag.
  wire sample_beat = chain_valid && !chain_type;
  wire own_beat = sample_beat && (chain_tile == tile_index);
  wire config_beat = chain_valid && chain_type;
  wire capture = own_beat && (chain_beat == 2'd0);
  reg  after_beat_2;

  always @(posedge clk) begin
    if (!reset_n) begin
      after_beat_2 <= 1'b0;
    end
    else if (sample_beat) begin
      after_beat_2 <= own_beat && (chain_beat == 2'd2);
    end
  end

  wire segment_end = sample_beat && after_beat_2;
  wire row_write = (own_beat && (chain_beat <= 2'd2)) || segment_end;

  // INSERTION QUEUE
  wire [6:0] read_time = entry_time[7*read_pointer +: 7];
  wire       release_entry = entry_valid[read_pointer] && (read_time == queue_time);

  // ISOLATED BUSES
  isolated_bus_check #(.NAME("sample bus"), .WIDTH(128)) u_sample_bus (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .write      (row_write),
    .bus        (sample_bus),
    .data       (chain_data)
  );

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_bank
      isolated_bus_check #(.NAME("metric bus %0d"), .INDEX(k), .WIDTH(32)) u_metric_bus (
        .clk        (clk),
        .reset_n    (reset_n),
        .tile_index (tile_index),
        .write      (metric_write && (metric_write_slot / 12 == k)),
        .bus        (metric_bus[32*k +: 32]),
        .data       (metric_data)
      );

      isolated_bus_check #(.NAME("tail bus %0d"), .INDEX(k), .WIDTH(40)) u_tail_bus (
        .clk        (clk),
        .reset_n    (reset_n),
        .tile_index (tile_index),
        .write      (tail_write && (tail_write_slot / 12 == k)),
        .bus        (tail_bus[40*k +: 40]),
        .data       (tail_data)
      );

      isolated_bus_check #(.NAME("reversal bus %0d"), .INDEX(k), .WIDTH(12)) u_reversal_bus (
        .clk        (clk),
        .reset_n    (reset_n),
        .tile_index (tile_index),
        .write      (reversal_write && (reversal_slot / 12 == k)),
        .bus        (reversal_bus[12*k +: 12]),
        .data       (reversal_data)
      );
    end
  endgenerate

  // TAP GATES
  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_pending
      gate_enable_check #(.NAME("pending tap %0d gate"), .INDEX(i)) u_pending (
        .clk        (clk),
        .reset_n    (reset_n),
        .tile_index (tile_index),
        .load       (config_beat && chain_data[i]),
        .enable     (pending_gates[i])
      );
    end
  endgenerate

  gate_enable_check #(.NAME("captured set gate")) u_captured (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (capture),
    .enable     (captured_gate)
  );

  gate_enable_check #(.NAME("forward h0 gate")) u_forward_h0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (load_forward_h0),
    .enable     (forward_h0_gate)
  );

  gate_enable_check #(.NAME("forward loop taps gate")) u_forward_loop (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (load_forward_loop),
    .enable     (forward_loop_gate)
  );

  gate_enable_check #(.NAME("backward h0 gate")) u_backward_h0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (load_backward_h0),
    .enable     (backward_h0_gate)
  );

  // CODE GATES
  gate_enable_check #(.NAME("pending code gate")) u_pending_code (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (config_beat && chain_data[64]),
    .enable     (pending_code_gate)
  );

  gate_enable_check #(.NAME("captured code gate")) u_captured_code (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (capture),
    .enable     (captured_code_gate)
  );

  gate_enable_check #(.NAME("forward code gate")) u_forward_code (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (load_forward_h0),
    .enable     (forward_code_gate)
  );

  gate_enable_check #(.NAME("backward code gate")) u_backward_code (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (load_backward_h0),
    .enable     (backward_code_gate)
  );

  gate_enable_check #(.NAME("LLR code gate")) u_llr_code (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (llr_load),
    .enable     (llr_code_gate)
  );

  // QUEUE GATES
  genvar e;

  generate
    for (e = 0; e < 4; e = e + 1) begin : gen_entry
      gate_enable_check #(.NAME("queue entry %0d gate"), .INDEX(e)) u_entry (
        .clk        (clk),
        .reset_n    (reset_n),
        .tile_index (tile_index),
        .load       ((segment_end && write_pointer == e) || (release_entry && read_pointer == e)),
        .enable     (entry_gates[e])
      );
    end
  endgenerate

  gate_enable_check #(.NAME("queue pointer gate")) u_pointer (
    .clk        (clk),
    .reset_n    (reset_n),
    .tile_index (tile_index),
    .load       (segment_end || release_entry),
    .enable     (pointer_gate)
  );

  final begin
    $display("POWER CHECKS tile %0d", tile_index);
  end

endmodule

// A bus behind AND gates must be 0 in every cycle without a write to it, and
// carry the write data in every cycle with one.
module isolated_bus_check #(
  parameter string NAME = "bus",
  parameter int    INDEX = -1,           // fills a %0d in NAME
  parameter int    WIDTH = 1
) (
  input wire             clk,
  input wire             reset_n,
  input wire [3:0]       tile_index,
  input wire             write,
  input wire [WIDTH-1:0] bus,
  input wire [WIDTH-1:0] data
);

  string label = (INDEX < 0) ? NAME : $sformatf(NAME, INDEX);
  bit armed;
  int writes;
  int idle;
  int misses;

  // The first three misses of each side are reported.
  int side_misses[2];

  task automatic miss(int side, string text);
    misses++;
    side_misses[side]++;
    if (side_misses[side] <= 3)
      $error("power check: tile %0d %s %s at %0t", tile_index, label, text, $time);
  endtask

  // Checks start in the cycle after the first reset, because the chain and
  // the sequencer are unknown until it has acted.
  always @(posedge clk) begin
    if (armed) begin
      if (write === 1'b1) begin
        writes++;
        if (bus !== data)
          miss(1, "differs from the write data on a write");
      end
      else begin
        idle++;
        if (bus !== '0)
          miss(0, "is not 0 without a write");
      end
    end
    if (reset_n === 1'b0)
      armed = 1;
  end

  final begin
    $display("POWER COUNT tile %0d %s: writes %0d, idle %0d, misses %0d", tile_index, label, writes, idle, misses);
  end

endmodule

// A new gate must be open in every cycle with a load of its registers or a
// reset, and closed in every other cycle.
module gate_enable_check #(
  parameter string NAME = "gate",
  parameter int    INDEX = -1            // fills a %0d in NAME
) (
  input wire       clk,
  input wire       reset_n,
  input wire [3:0] tile_index,
  input wire       load,
  input wire       enable
);

  string label = (INDEX < 0) ? NAME : $sformatf(NAME, INDEX);
  bit armed;
  int loads;
  int resets;
  int idle;
  int misses;

  // The first three misses of each side are reported.
  int side_misses[2];

  task automatic miss(int side, string text);
    misses++;
    side_misses[side]++;
    if (side_misses[side] <= 3)
      $error("power check: tile %0d %s %s at %0t", tile_index, label, text, $time);
  endtask

  always @(posedge clk) begin
    if (reset_n === 1'b0)
      armed = 1;
    if (armed) begin
      if (reset_n !== 1'b1 || load === 1'b1) begin
        if (reset_n !== 1'b1)
          resets++;
        else
          loads++;
        if (enable !== 1'b1)
          miss(1, "is closed on a load or reset");
      end
      else begin
        idle++;
        if (enable !== 1'b0)
          miss(0, "is open without a load or reset");
      end
    end
  end

  final begin
    $display("POWER COUNT tile %0d %s: loads %0d, resets %0d, idle %0d, misses %0d", tile_index, label, loads, resets, idle, misses);
  end

endmodule

// BINDING
// Every instance of the tile gets its own checks. Strobes are taken from the
// tile's wires and registers, the enables from the gates' own pins.
bind mlse_tile power_assertions u_power_assertions (
  .clk                (clk),
  .reset_n            (reset_q),
  .tile_index         (tile_index),
  .chain_valid        (sample_out_valid),
  .chain_type         (sample_out_type),
  .chain_tile         (sample_out_tile),
  .chain_beat         (sample_out_beat),
  .chain_data         (sample_out_data),
  .load_forward_h0    (load_forward_h0),
  .load_forward_loop  (load_forward_loop),
  .load_backward_h0   (load_backward_h0),
  .llr_load           (llr_load),
  .metric_write       (metric_write),
  .metric_write_slot  (metric_write_slot),
  .metric_data        (alpha),
  .tail_write         (tail_write),
  .tail_write_slot    (tail_write_slot),
  .tail_data          (g_next),
  .reversal_write     (reversal_write),
  .reversal_slot      (reversal_slot),
  .reversal_data      (scaled_llr),
  .queue_time         (u_tile_sequencer.time_q),
  .entry_valid        (u_tile_sequencer.entry_valid_q),
  .entry_time         (u_tile_sequencer.entry_time_q),
  .write_pointer      (u_tile_sequencer.write_pointer_q),
  .read_pointer       (u_tile_sequencer.read_pointer_q),
  .sample_bus         (u_sample_store.write_bus),
  .metric_bus         (u_metric_store.write_bus),
  .tail_bus           (u_tail_store.write_bus),
  .reversal_bus       (u_reversal_buffer.write_bus),
  .pending_gates      ({u_tap_control.gen_pending[7].u_pending_gate.enable, u_tap_control.gen_pending[6].u_pending_gate.enable,
                        u_tap_control.gen_pending[5].u_pending_gate.enable, u_tap_control.gen_pending[4].u_pending_gate.enable,
                        u_tap_control.gen_pending[3].u_pending_gate.enable, u_tap_control.gen_pending[2].u_pending_gate.enable,
                        u_tap_control.gen_pending[1].u_pending_gate.enable, u_tap_control.gen_pending[0].u_pending_gate.enable}),
  .captured_gate      (u_tap_control.u_captured_gate.enable),
  .forward_h0_gate    (u_tap_control.u_forward_h0_gate.enable),
  .forward_loop_gate  (u_tap_control.u_forward_loop_gate.enable),
  .backward_h0_gate   (u_tap_control.u_backward_h0_gate.enable),
  .pending_code_gate  (u_llr_scale.u_pending_copy_gate.enable),
  .captured_code_gate (u_llr_scale.u_captured_copy_gate.enable),
  .forward_code_gate  (u_llr_scale.u_forward_copy_gate.enable),
  .backward_code_gate (u_llr_scale.u_backward_copy_gate.enable),
  .llr_code_gate      (u_llr_scale.u_llr_copy_gate.enable),
  .entry_gates        ({u_tile_sequencer.gen_entry[3].u_entry_gate.enable, u_tile_sequencer.gen_entry[2].u_entry_gate.enable,
                        u_tile_sequencer.gen_entry[1].u_entry_gate.enable, u_tile_sequencer.gen_entry[0].u_entry_gate.enable}),
  .pointer_gate       (u_tile_sequencer.u_pointer_gate.enable)
);
