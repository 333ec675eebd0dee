// Schedule of one tile, from segment acceptance to LLR insertion.
module tile_sequencer (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       scan_en,
  input  wire       segment_end,
  output wire [1:0] write_bank,
  output wire       overrun,
  // taps
  output wire       load_forward_h0,
  output wire       load_forward_loop,
  output wire       load_backward_h0,
  // forward pass
  output wire       forward_read,
  output wire [1:0] forward_bank,
  output wire [5:0] forward_index,
  output wire       forward_precompute,
  output wire       forward_step,
  output wire       metric_write,
  output wire [5:0] metric_write_slot,
  output wire       tail_write,
  output wire [5:0] tail_write_slot,
  // backward pass
  output wire       backward_read,
  output wire [1:0] backward_bank,
  output wire [5:0] backward_index,
  output wire       backward_precompute,
  output wire       tail_read,
  output wire [5:0] tail_read_slot,
  output wire       tail_hold,
  output wire       backward_metric,
  output wire       metric_read,
  output wire [5:0] metric_read_slot,
  output wire       backward_step,
  output wire       backward_first,
  output wire       llr_enable,
  output wire       llr_load,
  output wire       reversal_write,
  output wire [5:0] reversal_slot,
  // insertion
  output wire       insert,
  output wire       insert_erase,
  output wire [1:0] insert_beat
);

  // ACCEPTANCE
  // A segment is taken when its last beat comes 56 or more cycles after the
  // last beat of the previous accepted one, so the forward pass is free.
  reg  [5:0] gap_q;
  reg  [1:0] write_bank_q;
  reg  [1:0] forward_bank_q;
  reg  [1:0] backward_bank_q;
  reg        overrun_q;

  wire       ready = (gap_q == 6'd56);
  wire       accept = segment_end & ready;

  always @(posedge clk) begin
    if (!reset_n) begin
      gap_q <= 6'd56;
    end
    else if (accept) begin
      gap_q <= 6'd1;
    end
    else if (!ready) begin
      gap_q <= gap_q + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_bank_q <= 2'd0;
      forward_bank_q <= 2'd0;
    end
    else if (accept) begin
      write_bank_q <= (write_bank_q == 2'd2) ? 2'd0 : write_bank_q + 2'd1;
      forward_bank_q <= write_bank_q;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      overrun_q <= 1'b0;
    end
    else begin
      overrun_q <= segment_end & ~ready;
    end
  end

  // FORWARD PIPELINE
  // Stages: sample address, sample register, P register, loop output.
  reg        address_valid_q;
  reg [5:0]  address_t_q;
  reg        sample_valid_q;
  reg [5:0]  sample_t_q;
  reg        p_valid_q;
  reg [5:0]  p_t_q;
  reg        result_valid_q;
  reg [5:0]  result_t_q;
  reg        result_direction_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      address_valid_q <= 1'b0;
    end
    else if (accept) begin
      address_valid_q <= 1'b1;
    end
    else if (address_valid_q && address_t_q == 6'd55) begin
      address_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset_n || accept) begin
      address_t_q <= 6'd0;
    end
    else if (address_valid_q) begin
      address_t_q <= address_t_q + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      p_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_direction_q <= 1'b0;
    end
    else begin
      sample_valid_q <= address_valid_q;
      p_valid_q <= sample_valid_q;
      result_valid_q <= p_valid_q;
      result_direction_q <= result_direction_q ^ (p_valid_q & (p_t_q == 6'd0));
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      sample_t_q <= 6'd0;
      p_t_q <= 6'd0;
      result_t_q <= 6'd0;
    end
    else begin
      sample_t_q <= address_t_q;
      p_t_q <= sample_t_q;
      result_t_q <= p_t_q;
    end
  end

  assign forward_read = address_valid_q;
  assign forward_bank = forward_bank_q;
  assign forward_index = address_t_q;
  assign forward_precompute = sample_valid_q;
  assign forward_step = p_valid_q;

  assign load_forward_h0 = address_valid_q & (address_t_q == 6'd0);
  assign load_forward_loop = sample_valid_q & (sample_t_q == 6'd0);
  assign load_backward_h0 = sample_valid_q & (sample_t_q == 6'd55);

  // Slots alternate direction between segments, so each write of the next
  // forward pass lands on an entry that the backward pass has just read.
  assign metric_write = result_valid_q & (result_t_q >= 6'd8);
  assign metric_write_slot = result_direction_q ? 6'd55 - result_t_q : result_t_q - 6'd8;
  assign tail_write = result_valid_q & (result_t_q >= 6'd8) & (result_t_q <= 6'd54);
  assign tail_write_slot = result_direction_q ? 6'd54 - result_t_q : result_t_q - 6'd8;

  // BACKWARD PIPELINE
  // Stages: sample address, sample register, P register, branch metric
  // register, LLR minima. Symbol index runs 63 down to 8.
  reg        back_address_valid_q;
  reg [5:0]  back_address_t_q;
  reg        back_sample_valid_q;
  reg [5:0]  back_sample_t_q;
  reg        back_sample_direction_q;
  reg        back_p_valid_q;
  reg [5:0]  back_p_t_q;
  reg        back_p_direction_q;
  reg        back_metric_valid_q;
  reg [5:0]  back_metric_t_q;
  reg        back_metric_first_q;
  reg        back_llr_valid_q;
  reg [5:0]  back_llr_t_q;

  wire       backward_start = load_backward_h0;

  always @(posedge clk) begin
    if (!reset_n) begin
      backward_bank_q <= 2'd0;
    end
    else if (address_valid_q && address_t_q == 6'd55) begin
      backward_bank_q <= forward_bank_q;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      back_address_valid_q <= 1'b0;
    end
    else if (backward_start) begin
      back_address_valid_q <= 1'b1;
    end
    else if (back_address_valid_q && back_address_t_q == 6'd8) begin
      back_address_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      back_address_t_q <= 6'd0;
    end
    else if (backward_start) begin
      back_address_t_q <= 6'd63;
    end
    else if (back_address_valid_q) begin
      back_address_t_q <= back_address_t_q - 6'd1;
    end
  end

  wire back_sample_first = back_sample_valid_q & (back_sample_t_q == 6'd63);

  always @(posedge clk) begin
    if (!reset_n) begin
      back_sample_valid_q <= 1'b0;
      back_p_valid_q <= 1'b0;
      back_metric_valid_q <= 1'b0;
      back_metric_first_q <= 1'b0;
      back_llr_valid_q <= 1'b0;
      back_sample_direction_q <= 1'b0;
      back_p_direction_q <= 1'b0;
    end
    else begin
      back_sample_valid_q <= back_address_valid_q;
      back_p_valid_q <= back_sample_valid_q;
      back_metric_valid_q <= back_p_valid_q;
      back_metric_first_q <= back_p_valid_q & (back_p_t_q == 6'd63);
      back_llr_valid_q <= back_metric_valid_q;
      back_sample_direction_q <= back_sample_direction_q ^ (back_address_valid_q & (back_address_t_q == 6'd63));
      back_p_direction_q <= back_p_direction_q ^ back_sample_first;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      back_sample_t_q <= 6'd0;
      back_p_t_q <= 6'd0;
      back_metric_t_q <= 6'd0;
      back_llr_t_q <= 6'd0;
    end
    else begin
      back_sample_t_q <= back_address_t_q;
      back_p_t_q <= back_sample_t_q;
      back_metric_t_q <= back_p_t_q;
      back_llr_t_q <= back_metric_t_q;
    end
  end

  assign backward_read = back_address_valid_q & (back_address_t_q >= 6'd9);
  assign backward_bank = backward_bank_q;
  assign backward_index = back_address_t_q;
  assign backward_precompute = back_sample_valid_q & (back_sample_t_q >= 6'd9);

  // Symbols 56 to 63 use G of symbol 56, loaded once from the loop register.
  assign tail_hold = back_sample_first;
  assign tail_read = back_sample_valid_q & (back_sample_t_q >= 6'd9) & (back_sample_t_q <= 6'd55);
  assign tail_read_slot = back_sample_direction_q ? 6'd55 - back_sample_t_q : back_sample_t_q - 6'd9;

  assign backward_metric = back_p_valid_q & (back_p_t_q >= 6'd9);
  assign metric_read = back_p_valid_q & (back_p_t_q <= 6'd55);
  assign metric_read_slot = back_p_direction_q ? 6'd55 - back_p_t_q : back_p_t_q - 6'd8;

  assign backward_step = back_metric_valid_q & (back_metric_t_q >= 6'd9);
  assign backward_first = back_metric_first_q;
  assign llr_enable = back_metric_valid_q & (back_metric_t_q <= 6'd55);
  assign llr_load = back_metric_valid_q & (back_metric_t_q == 6'd55);
  assign reversal_write = back_llr_valid_q & (back_llr_t_q <= 6'd55);
  assign reversal_slot = back_llr_t_q - 6'd8;

  // STORE CHECKS
  always @(posedge clk) begin
    if (reset_n && metric_write && back_p_valid_q) begin
      assert ((back_p_t_q <= 6'd55) && (back_p_direction_q ? (metric_write_slot <= metric_read_slot) : (metric_write_slot >= metric_read_slot)))
        else $error("metric store slot %0d written before the backward pass read it", metric_write_slot);
    end
    if (reset_n && tail_write && back_sample_valid_q) begin
      assert ((back_sample_t_q <= 6'd55) && ((back_sample_t_q == 6'd8) || (back_sample_direction_q ? (tail_write_slot <= tail_read_slot) : (tail_write_slot >= tail_read_slot))))
        else $error("tail store slot %0d written before the backward pass read it", tail_write_slot);
    end
  end

  // INSERTION QUEUE
  // Every segment end, accepted or dropped, books three beats on the LLR chain
  // 118 cycles later. Ends of one tile are at least 36 cycles apart, so four
  // entries cover the delay.
  reg  [6:0] time_q;
  reg  [3:0] entry_valid_q;
  reg  [3:0] entry_erase_q;
  reg  [27:0] entry_time_q;         // entry e in bits 7e+6:7e
  reg  [1:0] write_pointer_q;
  reg  [1:0] read_pointer_q;
  reg        insert_q;
  reg        insert_erase_q;
  reg  [1:0] insert_beat_q;

  wire       release_entry = entry_valid_q[read_pointer_q] & (entry_time_q[7*read_pointer_q +: 7] == time_q);

  always @(posedge clk) begin
    if (!reset_n) begin
      time_q <= 7'd0;
    end
    else begin
      time_q <= time_q + 7'd1;
    end
  end

  // The queue's gates open on a release as well as on a booking, because an
  // entry is released 117 cycles after it was booked, whether or not a
  // segment ends in that cycle. The time counter stays on the free clock.
  wire pointer_enable = segment_end || release_entry || !reset_n;
  wire pointer_clk;

  clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (pointer_enable),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always @(posedge pointer_clk) begin
    if (!reset_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
    end
    else begin
      if (segment_end) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (release_entry) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
    end
  end

  genvar e;

  generate
    for (e = 0; e < 4; e = e + 1) begin : gen_entry
      wire booked = segment_end & (write_pointer_q == e);
      wire released = release_entry & (read_pointer_q == e);
      wire entry_enable = booked || released || !reset_n;
      wire entry_clk;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (!reset_n) begin
          entry_valid_q[e] <= 1'b0;
        end
        else if (booked) begin
          entry_valid_q[e] <= 1'b1;
        end
        else if (released) begin
          entry_valid_q[e] <= 1'b0;
        end
      end

      always @(posedge entry_clk) begin
        if (!reset_n) begin
          entry_time_q[7*e +: 7] <= 7'd0;
          entry_erase_q[e] <= 1'b0;
        end
        else if (booked) begin
          entry_time_q[7*e +: 7] <= time_q + 7'd117;
          entry_erase_q[e] <= ~ready;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset_n && segment_end) begin
      assert (!entry_valid_q[write_pointer_q])
        else $error("insertion queue full at a segment end");
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      insert_q <= 1'b0;
      insert_erase_q <= 1'b0;
      insert_beat_q <= 2'd0;
    end
    else if (release_entry) begin
      insert_q <= 1'b1;
      insert_erase_q <= entry_erase_q[read_pointer_q];
      insert_beat_q <= 2'd0;
    end
    else if (insert_q) begin
      insert_q <= (insert_beat_q != 2'd2);
      insert_beat_q <= insert_beat_q + 2'd1;
    end
  end

  // OUTPUTS
  assign write_bank = write_bank_q;
  assign overrun = overrun_q;
  assign insert = insert_q;
  assign insert_erase = insert_erase_q;
  assign insert_beat = insert_beat_q;

endmodule
