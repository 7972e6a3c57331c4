// LLR buffer and link

module llr_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        rx_enable_rise,
  output logic [31:0] llr_data,
  output logic        llr_valid,
  output logic        llr_last,
  input  logic        llr_ready,
  output logic        drop_add,
  output logic [9:0]  drop_count,
  output logic        overflow
);

  localparam int OUTPUT_DEPTH = 4;
  localparam logic [10:0] CAPACITY = 11'd1024;

  // Buffer state: the held words are the unfetched words in the RAMs, from
  // fetch_pointer to write_pointer, plus those fetched and not yet taken
  logic [9:0]  write_pointer;
  logic [9:0]  fetch_pointer;
  logic [10:0] held;
  logic [10:0] held_next;
  logic [10:0] held_less_fetched;
  logic [10:0] held_less_unfetched;
  logic [10:0] held_less_unfetched_taken;
  logic [10:0] held_less_written;
  logic [10:0] held_less_written_taken;
  logic [10:0] held_kept;
  logic [10:0] held_taken;
  logic [10:0] unfetched;
  logic [8:0]  position;
  logic        discarding;

  // Read pipeline and output queue
  logic        stage1_valid;
  logic [1:0]  stage1_ram;
  logic        stage1_last;
  logic        stage2_valid;
  logic [1:0]  stage2_ram;
  logic        stage2_last;
  logic [31:0] captured [4];
  logic [31:0] output_data [OUTPUT_DEPTH];
  logic        output_last [OUTPUT_DEPTH];
  logic [1:0]  output_head;
  logic [2:0]  output_count;

  // Macro pins
  logic [3:0]  ram_enable;
  logic [3:0]  ram_write;
  logic [3:0]  ram_read;
  logic [3:0]  gated_clock;
  logic [31:0] read_data [4];

  // Decisions of this cycle
  logic        take;
  logic        fetch;
  logic        write;
  logic        overflow_now;
  logic        boundary;
  logic [1:0]  in_flight;
  logic [2:0]  rollback;
  logic [10:0] unfetched_rolled;
  logic [9:0]  fetch_rolled;
  logic [8:0]  written;
  logic [10:0] discard;
  logic        partial_taken;
  logic [9:0]  dropped_partial;
  logic [9:0]  dropped_written;

  always_comb begin
    take = llr_valid && llr_ready;
    in_flight = 2'(stage1_valid) + 2'(stage2_valid);
    fetch = !rx_enable_rise && (unfetched != 11'd0)
         && (3'(in_flight) + output_count < 3'(OUTPUT_DEPTH));

    // Words of the codeword being written sit below the write pointer
    written = write_pointer[8:0];
    boundary = (position == 9'd0);
    overflow_now = word_valid && !rx_enable_rise && (!discarding || boundary) && (held == CAPACITY);
    write = word_valid && !rx_enable_rise && (!discarding || boundary) && (held != CAPACITY);

    // Return fetched words that the link has not shown yet to the RAMs
    rollback = 3'(in_flight) + output_count - 3'(llr_valid);
    unfetched_rolled = unfetched + 11'(rollback);
    fetch_rolled = fetch_pointer - 10'(rollback);
    partial_taken = (unfetched_rolled < 11'(written));
    if (partial_taken) begin
      discard = unfetched_rolled;
    end else begin
      discard = 11'(written);
    end

    // The words that a rise drops, formed beside the compare that picks one
    dropped_partial = 10'(unfetched) + 10'(4'(rollback) + 4'(word_valid));
    dropped_written = 10'(written) + 10'(word_valid);

    // Clock each RAM only when it may be written or read. The gate's enable
    // is a superset of the accesses, taken from registers alone, because the
    // gate sits early on the clock tree and its setup comes before the
    // flops'; the RAM's own enables stay exact.
    for (int ram = 0; ram < 4; ram++) begin
      ram_write[ram] = write && (write_pointer[9:8] == 2'(ram));
      ram_read[ram] = fetch && (fetch_pointer[9:8] == 2'(ram));
      ram_enable[ram] = (word_valid && (write_pointer[9:8] == 2'(ram)))
                     || ((unfetched != 11'd0) && (fetch_pointer[9:8] == 2'(ram)));
    end
  end

  // Count the held words for each outcome, with and without the decoder's
  // take, then select on the take. The take comes from llr_ready late in
  // the cycle and the discard compare from the rollback's carry, so both
  // only pick among counts formed beside them (-rollback - 1 is ~rollback).
  // No count is the register itself, which would make the take a register
  // enable ahead of the selection.
  always_comb begin
    held_less_fetched = held - unfetched;
    held_less_unfetched = held_less_fetched - 11'(rollback);
    held_less_unfetched_taken = held_less_fetched + ~11'(rollback);
    held_less_written = held - 11'(written);
    held_less_written_taken = held + ~11'(written);
    if (rx_enable_rise && partial_taken) begin
      held_kept = held_less_unfetched;
      held_taken = held_less_unfetched_taken;
    end else if (rx_enable_rise || overflow_now) begin
      held_kept = held_less_written;
      held_taken = held_less_written_taken;
    end else begin
      held_kept = held + 11'(write);
      held_taken = held - 11'(!write);
    end
    held_next = take ? held_taken : held_kept;
  end

  // Write side, counts and discards
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      held <= '0;
      unfetched <= '0;
      position <= '0;
      discarding <= 1'b0;
      drop_add <= 1'b0;
      drop_count <= '0;
      overflow <= 1'b0;
    end else if (rx_enable_rise) begin
      // Discard the unsent part of a partial codeword and restart at symbol 0
      position <= '0;
      discarding <= 1'b0;
      drop_add <= (discard != 11'd0) || word_valid;
      drop_count <= partial_taken ? dropped_partial : dropped_written;
      overflow <= 1'b0;
      held <= held_next;
      if (partial_taken) begin
        write_pointer <= {~write_pointer[9], 9'd0};
        fetch_pointer <= {~write_pointer[9], 9'd0};
        unfetched <= '0;
      end else begin
        write_pointer <= write_pointer - 10'(written);
        fetch_pointer <= fetch_rolled;
        unfetched <= unfetched_rolled - 11'(written);
      end
    end else begin
      if (word_valid) begin
        position <= position + 9'd1;
      end
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 10'd1;
      end

      // Free the words of the codeword being written when a word finds the buffer full
      if (overflow_now) begin
        write_pointer <= write_pointer - 10'(written);
        held <= held_next;
        unfetched <= unfetched - 11'(written) - 11'(fetch);
        discarding <= (position != 9'd511);
      end else begin
        write_pointer <= write_pointer + 10'(write);
        held <= held_next;
        unfetched <= unfetched + 11'(write) - 11'(fetch);
        if (word_valid && boundary) begin
          discarding <= 1'b0;
        end
      end

      overflow <= overflow_now;
      if (overflow_now) begin
        drop_add <= 1'b1;
        drop_count <= 10'(written) + 10'd1;
      end else if (word_valid && !write) begin
        drop_add <= 1'b1;
        drop_count <= 10'd1;
      end else begin
        drop_add <= 1'b0;
        drop_count <= '0;
      end
    end
  end

  // Read pipeline: address at the fetch edge, capture at the next, queue at the third
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_ram <= '0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_ram <= '0;
      stage2_last <= 1'b0;
    end else begin
      stage1_valid <= fetch;
      stage1_ram <= fetch_pointer[9:8];
      stage1_last <= (fetch_pointer[8:0] == 9'd511);
      stage2_valid <= stage1_valid && !rx_enable_rise;
      stage2_ram <= stage1_ram;
      stage2_last <= stage1_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ram = 0; ram < 4; ram++) begin
        captured[ram] <= '0;
      end
    end else begin
      for (int ram = 0; ram < 4; ram++) begin
        captured[ram] <= read_data[ram];
      end
    end
  end

  // Output queue, whose head is the word on the link
  logic       push;
  logic [1:0] push_index;

  always_comb begin
    push = stage2_valid && !rx_enable_rise;
    push_index = output_head + 2'(output_count);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < OUTPUT_DEPTH; entry++) begin
        output_data[entry] <= '0;
        output_last[entry] <= 1'b0;
      end
      output_head <= '0;
      output_count <= '0;
      llr_valid <= 1'b0;
    end else begin
      if (push) begin
        output_data[push_index] <= captured[stage2_ram];
        output_last[push_index] <= stage2_last;
      end
      output_head <= output_head + 2'(take);
      if (rx_enable_rise) begin
        // Keep only the word already shown on the link
        output_count <= 3'(llr_valid && !take);
        llr_valid <= llr_valid && !take;
      end else begin
        output_count <= output_count + 3'(push) - 3'(take);
        llr_valid <= (output_count + 3'(push) - 3'(take)) != 3'd0;
      end
    end
  end

  assign llr_data = output_data[output_head];
  assign llr_last = output_last[output_head];

  // RAMs and their clock gates
  clock_gate u_llr_gate0 (
    .clk         (clk),
    .enable      (ram_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (gated_clock[0])
  );

  clock_gate u_llr_gate1 (
    .clk         (clk),
    .enable      (ram_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (gated_clock[1])
  );

  clock_gate u_llr_gate2 (
    .clk         (clk),
    .enable      (ram_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (gated_clock[2])
  );

  clock_gate u_llr_gate3 (
    .clk         (clk),
    .enable      (ram_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (gated_clock[3])
  );

  sram_2p_256x32 u_llr_ram0 (
    .write_clk     (gated_clock[0]),
    .write_enable  (ram_write[0]),
    .write_address (write_pointer[7:0]),
    .write_data    (word),
    .read_clk      (gated_clock[0]),
    .read_enable   (ram_read[0]),
    .read_address  (fetch_pointer[7:0]),
    .read_data     (read_data[0])
  );

  sram_2p_256x32 u_llr_ram1 (
    .write_clk     (gated_clock[1]),
    .write_enable  (ram_write[1]),
    .write_address (write_pointer[7:0]),
    .write_data    (word),
    .read_clk      (gated_clock[1]),
    .read_enable   (ram_read[1]),
    .read_address  (fetch_pointer[7:0]),
    .read_data     (read_data[1])
  );

  sram_2p_256x32 u_llr_ram2 (
    .write_clk     (gated_clock[2]),
    .write_enable  (ram_write[2]),
    .write_address (write_pointer[7:0]),
    .write_data    (word),
    .read_clk      (gated_clock[2]),
    .read_enable   (ram_read[2]),
    .read_address  (fetch_pointer[7:0]),
    .read_data     (read_data[2])
  );

  sram_2p_256x32 u_llr_ram3 (
    .write_clk     (gated_clock[3]),
    .write_enable  (ram_write[3]),
    .write_address (write_pointer[7:0]),
    .write_data    (word),
    .read_clk      (gated_clock[3]),
    .read_enable   (ram_read[3]),
    .read_address  (fetch_pointer[7:0]),
    .read_data     (read_data[3])
  );

  // Check the pointer invariant, the count bounds and the link rule
  property pointers_agree;
    @(posedge clk) disable iff (!rst_n)
    write_pointer == fetch_pointer + 10'(unfetched);
  endproperty

  property counts_bounded;
    @(posedge clk) disable iff (!rst_n)
    (held <= CAPACITY) && (unfetched <= held);
  endproperty

  property codeword_aligned;
    @(posedge clk) disable iff (!rst_n)
    !discarding |-> (write_pointer[8:0] == position);
  endproperty

  property link_holds;
    @(posedge clk) disable iff (!rst_n)
    llr_valid && !llr_ready |=> llr_valid && $stable(llr_data) && $stable(llr_last);
  endproperty

  assert property (pointers_agree);
  assert property (counts_bounded);
  assert property (codeword_aligned);
  assert property (link_holds);

endmodule
