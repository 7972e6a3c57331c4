// Folded histogram

module fold_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ev_valid,
  input  logic [19:0] ev_slot,
  input  logic [31:0] ev_phase,
  input  logic        mode,
  input  logic [3:0]  lane_mask,
  input  logic        clear_start,
  output logic        busy,
  input  logic        rd_req,
  input  logic        rd_bank,
  input  logic [7:0]  rd_bin,
  output logic        rd_done,
  output logic [31:0] rd_data,
  output logic [1:0]  drop0,
  output logic [1:0]  drop1
);

  localparam int QUEUE_DEPTH = 4;

  // Bin of each lane's event
  logic [7:0] lane_bin [4];
  logic [3:0] lane_event;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_event[lane] = ev_valid[lane] && lane_mask[lane];
      if (mode) begin
        lane_bin[lane] = {ev_slot[5*lane +: 5], ev_phase[8*lane + 5 +: 3]};
      end else begin
        lane_bin[lane] = ev_phase[8*lane +: 8];
      end
    end
  end

  // Per-bank state
  logic [7:0]  queue [2][QUEUE_DEPTH];
  logic [2:0]  queue_count [2];
  logic        clearing [2];
  logic [7:0]  clear_bin [2];

  // Pipeline: read at issue, capture at stage 2, write from registers after stage 2
  logic        stage1_update [2];
  logic        stage1_read [2];
  logic        stage1_clear [2];
  logic [7:0]  stage1_bin [2];
  logic        stage2_update [2];
  logic        stage2_read [2];
  logic        stage2_clear [2];
  logic [7:0]  stage2_bin [2];
  logic        stage2_hit_last [2];
  logic        stage2_hit_older [2];
  logic [31:0] captured [2];
  logic        previous_write [2];
  logic [7:0]  previous_bin [2];
  logic [31:0] previous_value [2];
  logic [31:0] older_value [2];

  // Macro pins, the write side from registers
  logic        write_enable [2];
  logic [7:0]  write_address [2];
  logic [31:0] write_data [2];
  logic        read_enable [2];
  logic [7:0]  read_address [2];
  logic [31:0] read_data [2];

  // Issue and forwarding decisions
  logic        issue_read [2];
  logic        issue_clear [2];
  logic        issue_update [2];
  logic        write_match [2];
  logic        previous_match [2];
  logic [31:0] current_value [2];
  logic [31:0] next_value [2];
  logic [1:0]  arrivals [2];
  logic [1:0]  accepted [2];
  logic [1:0]  dropped [2];
  logic [7:0]  first_bin [2];
  logic [7:0]  second_bin [2];
  logic [7:0]  queue_next [2][QUEUE_DEPTH];
  logic [2:0]  count_next [2];

  // Increment each value that the bin can have
  logic [31:0] increment_last [2];
  logic [31:0] increment_older [2];
  logic [31:0] increment_captured [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_increment
    saturating_increment u_last (
      .value  (write_data[bank]),
      .result (increment_last[bank])
    );

    saturating_increment u_older (
      .value  (older_value[bank]),
      .result (increment_older[bank])
    );

    saturating_increment u_captured (
      .value  (captured[bank]),
      .result (increment_captured[bank])
    );
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      // Give the slot to an AHB read, then a clear step, then the queue
      issue_read[bank] = rd_req && (rd_bank == 1'(bank));
      issue_clear[bank] = clearing[bank] && !issue_read[bank];
      issue_update[bank] = (queue_count[bank] != 3'd0) && !clearing[bank] && !issue_read[bank];

      // Read the bin of a read or an update, never of a clear step
      read_enable[bank] = issue_read[bank] || issue_update[bank];
      if (issue_read[bank]) begin
        read_address[bank] = rd_bin;
      end else begin
        read_address[bank] = queue[bank][0];
      end

      // Find stage 1's bin in the write registers and the write before them
      write_match[bank] = write_enable[bank] && (write_address[bank] == stage1_bin[bank]);
      previous_match[bank] = previous_write[bank] && (previous_bin[bank] == stage1_bin[bank]);

      // Take the newest value written after the macro read the bin
      if (stage2_hit_last[bank]) begin
        current_value[bank] = write_data[bank];
      end else if (stage2_hit_older[bank]) begin
        current_value[bank] = older_value[bank];
      end else begin
        current_value[bank] = captured[bank];
      end

      // Add one, saturating, to each value the bin can have, then take the
      // newest value written after the macro read the bin. Selecting after
      // the adders keeps the forwarding compare off the carry chain.
      if (stage2_hit_last[bank]) begin
        next_value[bank] = increment_last[bank];
      end else if (stage2_hit_older[bank]) begin
        next_value[bank] = increment_older[bank];
      end else begin
        next_value[bank] = increment_captured[bank];
      end

      // Take arrivals in lane order while the queue has room after this cycle's issue
      arrivals[bank] = 2'(lane_event[2*bank]) + 2'(lane_event[2*bank + 1]);
      if (clear_start || clearing[bank]) begin
        accepted[bank] = 2'd0;
      end else if (3'(QUEUE_DEPTH) - queue_count[bank] + 3'(issue_update[bank]) >= 3'(arrivals[bank])) begin
        accepted[bank] = arrivals[bank];
      end else if (3'(QUEUE_DEPTH) - queue_count[bank] + 3'(issue_update[bank]) == 3'd1) begin
        accepted[bank] = 2'd1;
      end else begin
        accepted[bank] = 2'd0;
      end
      dropped[bank] = arrivals[bank] - accepted[bank];
      if (lane_event[2*bank]) begin
        first_bin[bank] = lane_bin[2*bank];
      end else begin
        first_bin[bank] = lane_bin[2*bank + 1];
      end
      second_bin[bank] = lane_bin[2*bank + 1];

      // Shift out the issued entry and append the accepted ones
      count_next[bank] = queue_count[bank] - 3'(issue_update[bank]);
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (issue_update[bank] && entry < QUEUE_DEPTH - 1) begin
          queue_next[bank][entry] = queue[bank][entry + 1];
        end else begin
          queue_next[bank][entry] = queue[bank][entry];
        end
      end
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (accepted[bank] != 2'd0 && 3'(entry) == count_next[bank]) begin
          queue_next[bank][entry] = first_bin[bank];
        end
        if (accepted[bank] == 2'd2 && 3'(entry) == count_next[bank] + 3'd1) begin
          queue_next[bank][entry] = second_bin[bank];
        end
      end
      count_next[bank] = count_next[bank] + 3'(accepted[bank]);
    end
  end

  // Queue, clear sequence and pipeline registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          queue[bank][entry] <= '0;
        end
        queue_count[bank] <= '0;
        clearing[bank] <= 1'b0;
        clear_bin[bank] <= '0;
        stage1_update[bank] <= 1'b0;
        stage1_read[bank] <= 1'b0;
        stage1_clear[bank] <= 1'b0;
        stage1_bin[bank] <= '0;
        stage2_update[bank] <= 1'b0;
        stage2_read[bank] <= 1'b0;
        stage2_clear[bank] <= 1'b0;
        stage2_bin[bank] <= '0;
        stage2_hit_last[bank] <= 1'b0;
        stage2_hit_older[bank] <= 1'b0;
        write_enable[bank] <= 1'b0;
        write_address[bank] <= '0;
        write_data[bank] <= '0;
        previous_write[bank] <= 1'b0;
        previous_bin[bank] <= '0;
        previous_value[bank] <= '0;
        older_value[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        // Flush the queue when a clear starts, since the clear wipes its events too
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          queue[bank][entry] <= queue_next[bank][entry];
        end
        if (clear_start) begin
          queue_count[bank] <= '0;
        end else begin
          queue_count[bank] <= count_next[bank];
        end

        // Step the clear one bin per granted slot
        if (clear_start) begin
          clearing[bank] <= 1'b1;
          clear_bin[bank] <= '0;
        end else if (issue_clear[bank]) begin
          clear_bin[bank] <= clear_bin[bank] + 8'd1;
          if (clear_bin[bank] == 8'hFF) begin
            clearing[bank] <= 1'b0;
          end
        end

        stage1_update[bank] <= issue_update[bank];
        stage1_read[bank] <= issue_read[bank];
        stage1_clear[bank] <= issue_clear[bank];
        if (issue_clear[bank]) begin
          stage1_bin[bank] <= clear_bin[bank];
        end else begin
          stage1_bin[bank] <= read_address[bank];
        end

        // Compare stage 1 with the writes that the macro read will miss. A
        // read misses the three slots issued before it, because a write reaches
        // the macro one cycle after stage 2 and a write at the read's own edge
        // comes too late. The older two share one register, newest first.
        stage2_update[bank] <= stage1_update[bank];
        stage2_read[bank] <= stage1_read[bank];
        stage2_clear[bank] <= stage1_clear[bank];
        stage2_bin[bank] <= stage1_bin[bank];
        stage2_hit_last[bank] <= (stage2_update[bank] || stage2_clear[bank]) && (stage2_bin[bank] == stage1_bin[bank]);
        stage2_hit_older[bank] <= write_match[bank] || previous_match[bank];
        if (write_match[bank]) begin
          older_value[bank] <= write_data[bank];
        end else begin
          older_value[bank] <= previous_value[bank];
        end

        // Register the write
        write_enable[bank] <= stage2_update[bank] || stage2_clear[bank];
        write_address[bank] <= stage2_bin[bank];
        if (stage2_clear[bank]) begin
          write_data[bank] <= '0;
        end else begin
          write_data[bank] <= next_value[bank];
        end

        previous_write[bank] <= write_enable[bank];
        previous_bin[bank] <= write_address[bank];
        previous_value[bank] <= write_data[bank];
      end
    end
  end

  // Capture the read ports with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured[0] <= '0;
      captured[1] <= '0;
    end else begin
      captured[0] <= read_data[0];
      captured[1] <= read_data[1];
    end
  end

  // Answer the AHB read and report drops
  logic [1:0] drop_count [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_done <= 1'b0;
      rd_data <= '0;
      drop_count[0] <= '0;
      drop_count[1] <= '0;
    end else begin
      rd_done <= stage2_read[0] || stage2_read[1];
      if (stage2_read[0]) begin
        rd_data <= current_value[0];
      end else if (stage2_read[1]) begin
        rd_data <= current_value[1];
      end
      if (clear_start || clearing[0]) begin
        drop_count[0] <= arrivals[0];
      end else begin
        drop_count[0] <= dropped[0];
      end
      if (clear_start || clearing[1]) begin
        drop_count[1] <= arrivals[1];
      end else begin
        drop_count[1] <= dropped[1];
      end
    end
  end

  assign busy = clearing[0] || clearing[1];
  assign drop0 = drop_count[0];
  assign drop1 = drop_count[1];

  // Banks
  sram_2p_256x32 u_fold_bank0 (
    .write_clk     (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_clk      (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  sram_2p_256x32 u_fold_bank1 (
    .write_clk     (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_clk      (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  // Check the queue bound and the read handshake
  property queue_bounded;
    @(posedge clk) disable iff (!rst_n)
    (queue_count[0] <= 3'(QUEUE_DEPTH)) && (queue_count[1] <= 3'(QUEUE_DEPTH));
  endproperty

  property one_read_at_a_time;
    @(posedge clk) disable iff (!rst_n)
    rd_req |-> !(stage1_read[0] || stage1_read[1] || stage2_read[0] || stage2_read[1]);
  endproperty

  assert property (queue_bounded);
  assert property (one_read_at_a_time);

endmodule
