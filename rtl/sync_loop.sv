// Slot synchronization and lane tracking

module sync_loop (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rx_enable,
  input  logic         loop_enable,
  input  logic [3:0]   kp_shift,
  input  logic [3:0]   ki_shift,

  input  logic         snap_valid,
  input  logic [319:0] data_bins,

  output logic         step_valid,
  output logic [7:0]   step,
  output logic [15:0]  loop_phase,
  output logic [15:0]  loop_integ,
  output logic         slip_up,
  output logic         slip_down,

  input  logic         track_enable,
  input  logic [7:0]   track_threshold,
  input  logic         close,
  input  logic [3:0]   lane_running,
  input  logic [3:0]   fifo_ready,
  input  logic [31:0]  lane_error,
  output logic [79:0]  lane_track
);

  localparam int DATA_SLOTS = 16;

  logic [6:0]  slot_count [DATA_SLOTS];
  logic [6:0]  slot_error [DATA_SLOTS];

  logic        first_valid;
  logic [6:0]  first_count [8];
  logic [6:0]  first_error [8];
  logic [6:0]  middle_count [4];
  logic [6:0]  middle_error [4];
  logic        second_valid;
  logic [6:0]  second_count [2];
  logic [6:0]  second_error [2];
  logic        peak_valid;
  logic [6:0]  peak_error;

  logic [16:0] integ_sum;
  logic [15:0] integ_next;
  logic [10:0] scaled_error;
  logic        filter_valid;
  logic        filter_enable;
  logic [10:0] proportional;
  logic [15:0] integral;
  logic [16:0] filter_sum;
  logic [7:0]  clamped;
  logic [15:0] phase_next;
  logic [7:0]  phase_slots;
  logic [7:0]  phase_next_slots;
  logic [7:0]  round_change;

  logic [3:0]  track_lanes;
  logic [7:0]  track_error [4];
  logic [2:0]  track_count;
  logic [1:0]  track_index;
  logic [2:0]  running_count;
  logic [9:0]  error_sum;
  logic [10:0] selected_error;
  logic [10:0] scaled_error_sum;
  logic        diff_valid;
  logic [1:0]  diff_lane;
  logic [10:0] track_diff;
  logic [15:0] accumulator [4];
  logic [19:0] trim [4];
  logic [16:0] accumulator_sum;
  logic [15:0] accumulator_saturated;
  logic        sum_valid;
  logic [1:0]  sum_lane;
  logic [15:0] track_sum;
  logic [16:0] threshold;
  logic [16:0] sum_less_threshold;
  logic [16:0] sum_plus_threshold;
  logic        reach_up;
  logic        reach_down;
  logic [19:0] trim_now;
  logic [15:0] accumulator_next;
  logic [19:0] trim_next;

  // Sum each data slot and form its late minus early error
  for (genvar s = 0; s < DATA_SLOTS; s++) begin : g_slot
    logic [4:0] bin [4];

    for (genvar q = 0; q < 4; q++) begin : g_bin
      assign bin[q] = data_bins[5 * (4 * s + q) +: 5];
    end

    assign slot_count[s] = {2'd0, bin[0]} + {2'd0, bin[1]} + {2'd0, bin[2]} + {2'd0, bin[3]};
    assign slot_error[s] = ({2'd0, bin[2]} + {2'd0, bin[3]}) - ({2'd0, bin[0]} + {2'd0, bin[1]});
  end

  // Pick the larger slot of each pair, the lower on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        first_count[i] <= '0;
        first_error[i] <= '0;
      end
    end else begin
      first_valid <= snap_valid && rx_enable;
      for (int i = 0; i < 8; i++) begin
        if (slot_count[2 * i] >= slot_count[2 * i + 1]) begin
          first_count[i] <= slot_count[2 * i];
          first_error[i] <= slot_error[2 * i];
        end else begin
          first_count[i] <= slot_count[2 * i + 1];
          first_error[i] <= slot_error[2 * i + 1];
        end
      end
    end
  end

  // Reduce eight candidates to two
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (first_count[2 * i] >= first_count[2 * i + 1]) begin
        middle_count[i] = first_count[2 * i];
        middle_error[i] = first_error[2 * i];
      end else begin
        middle_count[i] = first_count[2 * i + 1];
        middle_error[i] = first_error[2 * i + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        second_count[i] <= '0;
        second_error[i] <= '0;
      end
    end else begin
      second_valid <= first_valid && rx_enable;
      for (int i = 0; i < 2; i++) begin
        if (middle_count[2 * i] >= middle_count[2 * i + 1]) begin
          second_count[i] <= middle_count[2 * i];
          second_error[i] <= middle_error[2 * i];
        end else begin
          second_count[i] <= middle_count[2 * i + 1];
          second_error[i] <= middle_error[2 * i + 1];
        end
      end
    end
  end

  // Take the error of the peak slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_error <= '0;
    end else begin
      peak_valid <= second_valid && rx_enable;
      peak_error <= (second_count[0] >= second_count[1]) ? second_error[0] : second_error[1];
    end
  end

  // Update the integrator with saturation
  assign integ_sum    = {loop_integ[15], loop_integ} + {{10{peak_error[6]}}, peak_error};
  assign integ_next   = (integ_sum[16] != integ_sum[15]) ? {integ_sum[16], {15{!integ_sum[16]}}} : integ_sum[15:0];
  assign scaled_error = {peak_error, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_integ    <= '0;
      filter_valid  <= 1'b0;
      filter_enable <= 1'b0;
      proportional  <= '0;
    end else begin
      filter_valid  <= peak_valid && rx_enable;
      filter_enable <= loop_enable;
      proportional  <= $signed(scaled_error) >>> kp_shift;
      if (!rx_enable || !loop_enable) begin
        loop_integ <= '0;
      end else if (peak_valid) begin
        loop_integ <= integ_next;
      end
    end
  end

  // Add both terms and clamp the step to one signed byte
  assign integral   = $signed(loop_integ) >>> ki_shift;
  assign filter_sum = {{6{proportional[10]}}, proportional} + {integral[15], integral};

  always_comb begin
    if ($signed(filter_sum) > 17'sd127) begin
      clamped = 8'd127;
    end else if ($signed(filter_sum) < -17'sd128) begin
      clamped = 8'h80;
    end else begin
      clamped = filter_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step       <= '0;
    end else begin
      step_valid <= filter_valid && rx_enable;
      step       <= filter_enable ? clamped : 8'd0;
    end
  end

  // Round a phase to whole slots
  function automatic logic [7:0] nearest_slot(logic [15:0] phase);
    return 8'((phase + 16'd128) >> 8);
  endfunction

  // Accumulate the phase and count whole-slot changes
  assign phase_next       = loop_phase + {{8{step[7]}}, step};
  assign phase_slots      = nearest_slot(loop_phase);
  assign phase_next_slots = nearest_slot(phase_next);
  assign round_change     = phase_next_slots - phase_slots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_phase <= '0;
      slip_up    <= 1'b0;
      slip_down  <= 1'b0;
    end else if (!rx_enable) begin
      loop_phase <= '0;
      slip_up    <= 1'b0;
      slip_down  <= 1'b0;
    end else begin
      slip_up   <= step_valid && (round_change == 8'h01);
      slip_down <= step_valid && (round_change == 8'hFF);
      if (step_valid) begin
        loop_phase <= phase_next;
      end
    end
  end

  // Sample each running lane's error at the close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_lanes <= '0;
      for (int i = 0; i < 4; i++) begin
        track_error[i] <= '0;
      end
    end else if (close) begin
      track_lanes <= lane_running;
      for (int i = 0; i < 4; i++) begin
        track_error[i] <= lane_running[i] ? lane_error[8 * i +: 8] : 8'd0;
      end
    end
  end

  // Visit the four lanes one per cycle after the close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_count <= '0;
    end else if (close && track_enable) begin
      track_count <= 3'd4;
    end else if (track_count != 3'd0) begin
      track_count <= track_count - 3'd1;
    end
  end

  assign track_index = 2'(3'd4 - track_count);

  // Compare the lane with the mean of the running lanes
  assign running_count = {2'd0, track_lanes[0]} + {2'd0, track_lanes[1]} + {2'd0, track_lanes[2]} + {2'd0, track_lanes[3]};
  assign error_sum = {{2{track_error[0][7]}}, track_error[0]} + {{2{track_error[1][7]}}, track_error[1]}
                   + {{2{track_error[2][7]}}, track_error[2]} + {{2{track_error[3][7]}}, track_error[3]};

  assign selected_error = {{3{track_error[track_index][7]}}, track_error[track_index]};
  assign scaled_error_sum = (running_count[0] ? selected_error : 11'd0)
                          + (running_count[1] ? {selected_error[9:0], 1'b0} : 11'd0)
                          + (running_count[2] ? {selected_error[8:0], 2'b0} : 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_lane  <= '0;
      track_diff <= '0;
    end else begin
      diff_valid <= (track_count != 3'd0) && track_lanes[track_index];
      diff_lane  <= track_index;
      track_diff <= scaled_error_sum - {error_sum[9], error_sum};
    end
  end

  // Add the difference to the lane's accumulator with saturation
  assign accumulator_sum       = {accumulator[diff_lane][15], accumulator[diff_lane]} + {{6{track_diff[10]}}, track_diff};
  assign accumulator_saturated = (accumulator_sum[16] != accumulator_sum[15]) ? {accumulator_sum[16], {15{!accumulator_sum[16]}}} : accumulator_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_lane  <= '0;
      track_sum <= '0;
    end else begin
      sum_valid <= diff_valid;
      sum_lane  <= diff_lane;
      track_sum <= accumulator_saturated;
    end
  end

  // Step the trim when the sum reaches the threshold and keep the remainder
  assign threshold          = {9'd0, track_threshold};
  assign sum_less_threshold = {track_sum[15], track_sum} - threshold;
  assign sum_plus_threshold = {track_sum[15], track_sum} + threshold;
  assign reach_up           = !sum_less_threshold[16];
  assign reach_down         = sum_plus_threshold[16] || (sum_plus_threshold == 17'd0);
  assign trim_now           = trim[sum_lane];

  always_comb begin
    accumulator_next = track_sum;
    trim_next        = trim_now;
    if (reach_up) begin
      accumulator_next = sum_less_threshold[15:0];
      trim_next        = trim_now - 20'd1;
    end else if (reach_down) begin
      accumulator_next = sum_plus_threshold[15:0];
      trim_next        = trim_now + 20'd1;
    end
  end

  // Hold a lane's trim at zero while the lane is in reset, so that it
  // starts again with the reloaded lane time
  for (genvar i = 0; i < 4; i++) begin : g_track
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[i] <= '0;
        trim[i]        <= '0;
      end else if (!fifo_ready[i]) begin
        accumulator[i] <= '0;
        trim[i]        <= '0;
      end else if (sum_valid && sum_lane == 2'(i)) begin
        accumulator[i] <= accumulator_next;
        trim[i]        <= trim_next;
      end
    end

    assign lane_track[20 * i +: 20] = trim[i];
  end

endmodule
