// Loop latency probe

// Record the edge at which the units take each close and the edge at which
// each step enters the window bounds. The names exist in the RTL only, so
// the bench reads this file only with LOOP_PROBE defined.
longint probe_close_ps [$];
longint probe_step_ps [$];

always @(posedge clk_core) begin
  if (dut.u_symbol_timer.close) probe_close_ps.push_back(now_ps());
  if (dut.u_symbol_timer.step_valid && !dut.u_symbol_timer.after_known && dut.u_symbol_timer.windows_open)
    probe_step_ps.push_back(now_ps());
end

// Find the edge at which lane i's time reaches a raw time
function automatic longint lane_time_of_raw(input int lane, input longint raw);
  longint n;
  n = (raw - offset_value[lane] + 255) / 256 - true_k[lane];
  if (n < 0) return 0;
  if (n < lanes.edge_count[lane]) return lanes.edge_time[lane][n];
  return lanes.edge_time[lane][lanes.edge_count[lane] - 1]
       + longint'(real'(n - lanes.edge_count[lane] + 1) * lanes.period_ps[lane]);
endfunction

// Report each latency from the end of a window's last slot, counted in core
// edges up to and including the one that takes the event
task automatic report_loop_latency(input int from_window, input int to_window);
  longint close_min = '1 >>> 1, close_max = 0;
  longint step_min = '1 >>> 1, step_max = 0;
  longint word_min = '1 >>> 1, word_max = 0;
  longint loop_min = '1 >>> 1, loop_max = 0;

  for (int w = from_window; w < to_window; w++) begin
    longint slot_end = 0;
    longint close_cycles, step_cycles, word_cycles, loop_cycles;
    for (int lane = 0; lane < 4; lane++) begin
      longint reached = lane_time_of_raw(lane, model.window_start[w + 1]);
      if (reached > slot_end) slot_end = reached;
    end
    close_cycles = (probe_close_ps[w] - slot_end + 7499) / 7500;
    step_cycles = (probe_step_ps[w] - slot_end + 7499) / 7500;
    word_cycles = (sink.valid_times_ps[w] - slot_end + 7499) / 7500;
    loop_cycles = (probe_step_ps[w] - probe_close_ps[w]) / 7500;
    if (close_cycles < close_min) close_min = close_cycles;
    if (close_cycles > close_max) close_max = close_cycles;
    if (step_cycles < step_min) step_min = step_cycles;
    if (step_cycles > step_max) step_max = step_cycles;
    if (word_cycles < word_min) word_min = word_cycles;
    if (word_cycles > word_max) word_max = word_cycles;
    if (loop_cycles < loop_min) loop_min = loop_cycles;
    if (loop_cycles > loop_max) loop_max = loop_cycles;
  end

  $display("FIGURE slot_end_to_close_cycles %0d to %0d", close_min, close_max);
  $display("FIGURE slot_end_to_correction_cycles %0d to %0d", step_min, step_max);
  $display("FIGURE slot_end_to_llr_valid_cycles %0d to %0d", word_min, word_max);
  $display("FIGURE close_to_correction_cycles %0d to %0d", loop_min, loop_max);
endtask
