// LLR computation

module llr_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_enable_rise,
  input  logic         snap_valid,
  input  logic [399:0] snap_bins,
  input  logic [7:0]   weight,
  input  logic [2:0]   dead_slots,
  input  logic [8:0]   active_pixels,
  output logic         word_valid,
  output logic [31:0]  word
);

  // Two data slots enter the pipeline per cycle, so the 16 data slots take
  // eight beats. Stages: dead-time sum, reciprocal, scaled count over two
  // cycles, weight, running maximum, final difference.
  localparam int BEATS = 8;
  localparam int HISTORY = 7;
  localparam int WINDOW = HISTORY + 16;

  // Build the reciprocal table at elaboration. Entry L-1 holds floor(65536/L)
  // for L of 3 to 256, which fits 15 bits; L of 1 and 2 are handled as shifts.
  function automatic logic [256*15-1:0] reciprocal_table();
    logic [256*15-1:0] table_bits;
    table_bits = '0;
    for (int live = 3; live <= 256; live++) begin
      table_bits[15*(live-1) +: 15] = 15'(65536 / live);
    end
    return table_bits;
  endfunction

  localparam logic [256*15-1:0] RECIPROCAL = reciprocal_table();

  // Slot sums of the snapshot
  logic [6:0] slot_sum [20];

  always_comb begin
    for (int slot = 0; slot < 20; slot++) begin
      slot_sum[slot] = 7'(snap_bins[20*slot +: 5])
                     + 7'(snap_bins[20*slot + 5 +: 5])
                     + 7'(snap_bins[20*slot + 10 +: 5])
                     + 7'(snap_bins[20*slot + 15 +: 5]);
    end
  end

  // Configuration taken at the snapshot
  logic [7:0] weight_q;
  logic [6:0] dead_mask;
  logic [8:0] active_q;
  logic [7:0] active_minus_one;

  logic [8:0] active_clamped;

  always_comb begin
    if (active_pixels == 9'd0) begin
      active_clamped = 9'd1;
    end else if (active_pixels > 9'd256) begin
      active_clamped = 9'd256;
    end else begin
      active_clamped = active_pixels;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_q <= '0;
      dead_mask <= '0;
      active_q <= 9'd1;
      active_minus_one <= '0;
    end else if (snap_valid) begin
      weight_q <= weight;
      for (int term = 0; term < HISTORY; term++) begin
        dead_mask[term] <= (32'(term) < 32'(dead_slots));
      end
      active_q <= active_clamped;
      active_minus_one <= 8'(active_clamped - 9'd1);
    end
  end

  // Keep the last closed window's slots 13 to 19
  logic [6:0] history [HISTORY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        history[slot] <= '0;
      end
    end else if (rx_enable_rise) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        history[slot] <= '0;
      end
    end else if (snap_valid) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        history[slot] <= slot_sum[13 + slot];
      end
    end
  end

  // Load the slot window and shift it by two slots each beat
  logic [6:0] window [WINDOW];
  logic       beat_active;
  logic [2:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < WINDOW; index++) begin
        window[index] <= '0;
      end
      beat_active <= 1'b0;
      beat <= '0;
    end else if (snap_valid) begin
      for (int index = 0; index < HISTORY; index++) begin
        window[index] <= history[index];
      end
      for (int index = 0; index < 16; index++) begin
        window[HISTORY + index] <= slot_sum[index];
      end
      beat_active <= 1'b1;
      beat <= '0;
    end else if (beat_active) begin
      for (int index = 0; index < WINDOW - 2; index++) begin
        window[index] <= window[index + 2];
      end
      beat <= beat + 3'd1;
      if (beat == 3'(BEATS - 1)) begin
        beat_active <= 1'b0;
      end
    end
  end

  // Stage 1: dead count over the previous slots, and n times A
  logic [9:0]  dead_sum [2];
  logic [14:0] scaled_count [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      dead_sum[lane] = '0;
      for (int term = 0; term < HISTORY; term++) begin
        if (dead_mask[term]) begin
          dead_sum[lane] = dead_sum[lane] + 10'(window[HISTORY - 1 + lane - term]);
        end
      end
      scaled_count[lane] = 15'(window[HISTORY + lane]) * 15'(active_q);
    end
  end

  logic        stage1_valid;
  logic [2:0]  stage1_beat;
  logic [9:0]  stage1_dead [2];
  logic [14:0] stage1_scaled [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_beat <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        stage1_dead[lane] <= '0;
        stage1_scaled[lane] <= '0;
      end
    end else begin
      stage1_valid <= beat_active;
      stage1_beat <= beat;
      for (int lane = 0; lane < 2; lane++) begin
        stage1_dead[lane] <= dead_sum[lane];
        stage1_scaled[lane] <= scaled_count[lane];
      end
    end
  end

  // Stage 2: live pixels, clamped to at least one, and their reciprocal
  logic [7:0]  live_index [2];
  logic [14:0] reciprocal [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (stage1_dead[lane] >= 10'(active_q)) begin
        live_index[lane] = '0;
      end else begin
        live_index[lane] = active_minus_one - 8'(stage1_dead[lane]);
      end
      reciprocal[lane] = RECIPROCAL[15*live_index[lane] +: 15];
    end
  end

  logic        stage2_valid;
  logic [2:0]  stage2_beat;
  logic [14:0] stage2_reciprocal [2];
  logic        stage2_live_one [2];
  logic        stage2_live_two [2];
  logic [14:0] stage2_scaled [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_beat <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        stage2_reciprocal[lane] <= '0;
        stage2_live_one[lane] <= 1'b0;
        stage2_live_two[lane] <= 1'b0;
        stage2_scaled[lane] <= '0;
      end
    end else begin
      stage2_valid <= stage1_valid;
      stage2_beat <= stage1_beat;
      for (int lane = 0; lane < 2; lane++) begin
        stage2_reciprocal[lane] <= reciprocal[lane];
        stage2_live_one[lane] <= (live_index[lane] == 8'd0);
        stage2_live_two[lane] <= (live_index[lane] == 8'd1);
        stage2_scaled[lane] <= stage1_scaled[lane];
      end
    end
  end

  // Stage 3, first half: n*A times the high and low bytes of R. The full
  // 15 by 15 bit product missed the 7.5 ns cycle after placement, so it is
  // split over two cycles.
  logic        partial_valid;
  logic [2:0]  partial_beat;
  logic [21:0] partial_high [2];
  logic [22:0] partial_low [2];
  logic [14:0] partial_scaled [2];
  logic        partial_live_one [2];
  logic        partial_live_two [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_beat <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        partial_high[lane] <= '0;
        partial_low[lane] <= '0;
        partial_scaled[lane] <= '0;
        partial_live_one[lane] <= 1'b0;
        partial_live_two[lane] <= 1'b0;
      end
    end else begin
      partial_valid <= stage2_valid;
      partial_beat <= stage2_beat;
      for (int lane = 0; lane < 2; lane++) begin
        partial_high[lane] <= 22'(stage2_scaled[lane]) * 22'(stage2_reciprocal[lane][14:8]);
        partial_low[lane] <= 23'(stage2_scaled[lane]) * 23'(stage2_reciprocal[lane][7:0]);
        partial_scaled[lane] <= stage2_scaled[lane];
        partial_live_one[lane] <= stage2_live_one[lane];
        partial_live_two[lane] <= stage2_live_two[lane];
      end
    end
  end

  // Stage 3, second half: compensated count c = floor(n * A * R / 65536)
  logic [29:0] compensated_product [2];
  logic [14:0] compensated [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      compensated_product[lane] = {partial_high[lane], 8'd0} + 30'(partial_low[lane]);
      if (partial_live_one[lane]) begin
        compensated[lane] = partial_scaled[lane];
      end else if (partial_live_two[lane]) begin
        compensated[lane] = {1'b0, partial_scaled[lane][14:1]};
      end else begin
        compensated[lane] = {1'b0, compensated_product[lane][29:16]};
      end
    end
  end

  logic        stage3_valid;
  logic [2:0]  stage3_beat;
  logic [14:0] stage3_count [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_beat <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        stage3_count[lane] <= '0;
      end
    end else begin
      stage3_valid <= partial_valid;
      stage3_beat <= partial_beat;
      for (int lane = 0; lane < 2; lane++) begin
        stage3_count[lane] <= compensated[lane];
      end
    end
  end

  // Stage 4: weight each count, since max(W*c) equals W*max(c) for W >= 0
  logic        stage4_valid;
  logic [2:0]  stage4_beat;
  logic [22:0] stage4_weighted [2];
  logic        stage4_first_larger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_beat <= '0;
      stage4_first_larger <= 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        stage4_weighted[lane] <= '0;
      end
    end else begin
      stage4_valid <= stage3_valid;
      stage4_beat <= stage3_beat;
      // Compare the counts here, beside the multiply, since the weight is
      // never negative and keeps their order
      stage4_first_larger <= stage3_count[0] >= stage3_count[1];
      for (int lane = 0; lane < 2; lane++) begin
        stage4_weighted[lane] <= 23'(stage3_count[lane]) * 23'(weight_q);
      end
    end
  end

  // Stage 5: running maximum per bit value, restarted at beat 0
  logic [22:0] maximum_zero [4];
  logic [22:0] maximum_one [4];
  logic [22:0] pair_maximum;
  logic [22:0] old_zero [4];
  logic [22:0] old_one [4];
  logic        last_beat_done;

  always_comb begin
    if (stage4_first_larger) begin
      pair_maximum = stage4_weighted[0];
    end else begin
      pair_maximum = stage4_weighted[1];
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (stage4_beat == 3'd0) begin
        old_zero[bit_index] = '0;
        old_one[bit_index] = '0;
      end else begin
        old_zero[bit_index] = maximum_zero[bit_index];
        old_one[bit_index] = maximum_one[bit_index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        maximum_zero[bit_index] <= '0;
        maximum_one[bit_index] <= '0;
      end
      last_beat_done <= 1'b0;
    end else begin
      last_beat_done <= stage4_valid && (stage4_beat == 3'(BEATS - 1));
      if (stage4_valid) begin
        // Update bit 0 from the even and the odd slot apart
        if (stage4_weighted[0] > old_zero[0]) begin
          maximum_zero[0] <= stage4_weighted[0];
        end else begin
          maximum_zero[0] <= old_zero[0];
        end
        if (stage4_weighted[1] > old_one[0]) begin
          maximum_one[0] <= stage4_weighted[1];
        end else begin
          maximum_one[0] <= old_one[0];
        end

        // Update bits 1 to 3 from the pair, which shares them
        for (int bit_index = 1; bit_index < 4; bit_index++) begin
          if (stage4_beat[bit_index-1]) begin
            maximum_zero[bit_index] <= old_zero[bit_index];
            if (pair_maximum > old_one[bit_index]) begin
              maximum_one[bit_index] <= pair_maximum;
            end else begin
              maximum_one[bit_index] <= old_one[bit_index];
            end
          end else begin
            maximum_one[bit_index] <= old_one[bit_index];
            if (pair_maximum > old_zero[bit_index]) begin
              maximum_zero[bit_index] <= pair_maximum;
            end else begin
              maximum_zero[bit_index] <= old_zero[bit_index];
            end
          end
        end
      end
    end
  end

  // Stage 6: difference, floor division by 64 and clamp to 8 bits
  logic signed [23:0] difference [4];
  logic signed [17:0] quotient [4];
  logic [7:0]         ratio [4];

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      difference[bit_index] = $signed({1'b0, maximum_zero[bit_index]}) - $signed({1'b0, maximum_one[bit_index]});
      quotient[bit_index] = 18'(difference[bit_index] >>> 6);
      if (quotient[bit_index] > 18'sd127) begin
        ratio[bit_index] = 8'h7F;
      end else if (quotient[bit_index] < -18'sd128) begin
        ratio[bit_index] = 8'h80;
      end else begin
        ratio[bit_index] = quotient[bit_index][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= last_beat_done;
      if (last_beat_done) begin
        word <= {ratio[3], ratio[2], ratio[1], ratio[0]};
      end
    end
  end

  // Check that a snapshot finds the pipeline idle
  property pipeline_idle;
    @(posedge clk) disable iff (!rst_n)
    snap_valid |-> !(beat_active || stage1_valid || stage2_valid || partial_valid || stage3_valid || stage4_valid || last_beat_done);
  endproperty

  assert property (pipeline_idle);

endmodule
