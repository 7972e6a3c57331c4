// Lane deskew and window placement

module deskew
  import pcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   fifo_ready,
  input  logic                   fifo_empty,
  input  logic [ENTRY_WIDTH-1:0] fifo_entry,
  output logic                   fifo_pop,

  input  logic                   lane_enable,
  input  logic                   track_enable,
  input  logic [19:0]            lane_offset,
  input  logic [19:0]            lane_trim,

  input  logic [11:0]            time_base,
  input  logic                   windows_open,
  input  logic                   current_half,
  input  logic [19:0]            current_start,
  input  logic [19:0]            next_start,
  input  logic [19:0]            after_start,
  input  logic                   after_known,
  input  logic [19:0]            next_safe_end,
  input  logic                   close,
  input  logic                   close_half,

  output logic                   ev_valid,
  output logic [4:0]             ev_slot,
  output logic [7:0]             ev_phase,
  output logic [1:0]             ev_half_hit,
  output logic [19:0]            ev_slot_hit,
  output logic [3:0]             ev_quarter_hit,

  output logic                   late_inc,
  output logic [11:0]            drift,
  output logic [11:0]            head_time,
  output logic                   stopped,
  output logic                   running,
  output logic                   passed,
  output logic [7:0]             track_error
);

  logic        head_is_event;
  logic [11:0] head_lane_time;
  logic [4:0]  head_age;
  logic [7:0]  head_fine;
  logic [19:0] head_stamp;
  logic [19:0] correction;
  logic [19:0] head_raw;

  logic        read_valid;
  logic        read_is_event;
  logic [19:0] read_stamp;
  logic [19:0] read_raw;
  logic        waiting;
  logic [19:0] waiting_stamp;
  logic [19:0] waiting_raw;

  logic        placing;
  logic [19:0] judged_stamp;
  logic [19:0] judged_raw;
  logic        judged_event;
  logic [19:0] from_current;
  logic [19:0] from_next;
  logic        before_current;
  logic        before_next;
  logic        before_after;
  logic        before_safe_end;
  logic        before_next_end;
  logic        in_current;
  logic        in_next;
  logic        judge_late;
  logic        judge_place;
  logic        judge_wait;

  logic [4:0]  slot_current;
  logic [7:0]  phase_current;
  logic [4:0]  slot_next;
  logic [7:0]  phase_next;
  logic        place_current;
  logic        place_next;
  logic [19:0] slot_hit;
  logic [3:0]  quarter_hit;

  logic [19:0] progress;

  logic        delivered;
  logic [3:0]  empty_count;

  logic        data_slot;
  logic        late_quarter;
  logic [7:0]  half_error [2];

  // Reject an age limit that the window schedule does not cover
  if (MAX_AGE > 17) begin : g_max_age_check
    $error("MAX_AGE above 17 is not supported");
  end

  // Split the head entry
  assign head_is_event  = fifo_entry[ENTRY_IS_EVENT];
  assign head_lane_time = fifo_entry[ENTRY_TIME_LSB +: 12];
  assign head_age       = fifo_entry[ENTRY_AGE_LSB +: 5];
  assign head_fine      = fifo_entry[7:0];

  // Add the offset and the trim a cycle ahead, so that the raw time and the
  // progress each take one 20-bit adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= lane_offset + lane_trim;
    end
  end

  // Form the stamp and the raw time
  assign head_stamp = {head_lane_time - {7'd0, head_age} - 12'd1, head_fine};
  assign head_raw   = head_stamp + correction;

  // Tell whether time a lies before time b, modulo 2^20
  function automatic logic precedes(logic [19:0] a, logic [19:0] b);
    return $signed(20'(a - b)) < 0;
  endfunction

  // Read the FIFO whenever the read register is free or moves on
  assign fifo_pop = !fifo_empty && (!read_valid || !waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_is_event <= 1'b0;
      read_stamp    <= '0;
      read_raw      <= '0;
    end else if (fifo_pop) begin
      read_valid    <= 1'b1;
      read_is_event <= head_is_event;
      read_stamp    <= head_stamp;
      read_raw      <= head_raw;
    end else if (!waiting) begin
      read_valid <= 1'b0;
    end
  end

  // Record the lane time and drift of each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_time <= '0;
      drift     <= '0;
    end else if (fifo_pop) begin
      head_time <= head_lane_time;
      drift     <= head_lane_time - time_base;
    end
  end

  // Judge the waiting event again, else the entry just read
  assign running      = lane_enable && fifo_ready && !stopped;
  assign placing      = windows_open && running;
  assign judged_stamp = waiting ? waiting_stamp : read_stamp;
  assign judged_raw   = waiting ? waiting_raw : read_raw;
  assign judged_event = waiting || (read_valid && read_is_event);

  // Compare with the window bounds
  assign from_current   = judged_raw - current_start;
  assign from_next      = judged_raw - next_start;
  assign before_current = from_current[19];
  assign before_next    = from_next[19];
  assign before_after   = precedes(judged_raw, after_start);
  assign before_safe_end = precedes(judged_raw, next_safe_end);
  assign in_current     = !before_current && before_next;

  // Place in the next window before its end is known if the event lies
  // before the earliest end. A saturated lane then never waits at a close.
  assign before_next_end = after_known ? before_after : before_safe_end;
  assign in_next        = !before_next && before_next_end;

  // Drop late events, place those in an open window and hold later ones
  assign judge_late  = placing && judged_event && before_current;
  assign judge_place = placing && judged_event && (in_current || in_next);
  assign judge_wait  = placing && judged_event && !before_current && !in_current && !in_next;

  // Form a held event's raw time again each cycle from the correction that
  // the lane's progress uses, so that after an offset or trim step the event
  // is judged with the same time as the close. The correction of the cycle
  // before matches the registered progress compare, so no event can fall in
  // a window in the cycle that the window's close is decided.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      waiting_stamp <= '0;
      waiting_raw   <= '0;
    end else begin
      waiting       <= judge_wait;
      waiting_stamp <= judged_stamp;
      waiting_raw   <= judged_stamp + correction;
    end
  end

  // Check the held time against the correction of the cycle before
  property waiting_raw_p;
    @(posedge clk) disable iff (!rst_n)
      waiting && $past(rst_n) |-> waiting_raw == waiting_stamp + $past(correction);
  endproperty

  assert property (waiting_raw_p)
    else $error("deskew: held event judged with a stale correction");

  // Find the slot and phase in either window, then select. Both are formed
  // before the window compare ends, so the select is the last gate.
  assign slot_current  = (from_current >= SYMBOL_LENGTH) ? 5'd19 : from_current[12:8];
  assign phase_current = (from_current >= SYMBOL_LENGTH) ? 8'd255 : from_current[7:0];
  assign slot_next     = (from_next >= SYMBOL_LENGTH) ? 5'd19 : from_next[12:8];
  assign phase_next    = (from_next >= SYMBOL_LENGTH) ? 8'd255 : from_next[7:0];

  assign place_current = judge_place && in_current;
  assign place_next    = judge_place && in_next;

  assign slot_hit    = ({20{place_current}} & (20'd1 << slot_current)) | ({20{place_next}} & (20'd1 << slot_next));
  assign quarter_hit = ({4{place_current}} & (4'd1 << phase_current[7:6])) | ({4{place_next}} & (4'd1 << phase_next[7:6]));

  // Register the placed event with its slot and quarter one-hot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid       <= 1'b0;
      ev_half_hit    <= '0;
      ev_slot_hit    <= '0;
      ev_quarter_hit <= '0;
      late_inc       <= 1'b0;
    end else begin
      ev_valid       <= judge_place;
      ev_half_hit    <= {place_current && current_half || place_next && !current_half,
                         place_current && !current_half || place_next && current_half};
      ev_slot_hit    <= slot_hit;
      ev_quarter_hit <= quarter_hit;
      late_inc       <= judge_late;
    end
  end

  // Keep the binary slot and phase of the last judged event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_slot  <= '0;
      ev_phase <= '0;
    end else if (judged_event) begin
      ev_slot  <= in_current ? slot_current : slot_next;
      ev_phase <= in_current ? phase_current : phase_next;
    end
  end

  // Compare the lane's progress with the end of window m
  assign progress = {head_time - 12'(MAX_AGE + 1), 8'd0} + correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= 1'b0;
    end else begin
      passed <= !precedes(progress, next_start);
    end
  end

  // Mark the lane stopped after 8 empty cycles, or after 16 from its enable
  // while it has delivered nothing. A lane enabled after its clock stopped
  // again would otherwise hold every close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered   <= 1'b0;
      empty_count <= '0;
      stopped     <= 1'b0;
    end else if (!lane_enable) begin
      delivered   <= 1'b0;
      empty_count <= '0;
      stopped     <= 1'b0;
    end else if (!fifo_empty) begin
      delivered   <= 1'b1;
      empty_count <= '0;
    end else if (!stopped) begin
      empty_count <= empty_count + 4'd1;
      if (delivered ? (empty_count == 4'd7) : (empty_count == 4'd15)) begin
        stopped <= 1'b1;
      end
    end
  end

  // Count late minus early events in data slots per window
  assign data_slot    = !(|ev_slot_hit[19:16]);
  assign late_quarter = ev_quarter_hit[3] || ev_quarter_hit[2];

  for (genvar h = 0; h < 2; h++) begin : g_half_error
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_error[h] <= '0;
      end else if (!windows_open || (close && close_half == 1'(h))) begin
        half_error[h] <= '0;
      end else if (track_enable && ev_half_hit[h] && data_slot) begin
        half_error[h] <= late_quarter ? half_error[h] + 8'd1 : half_error[h] - 8'd1;
      end
    end
  end

  assign track_error = close_half ? half_error[1] : half_error[0];

endmodule
