ECO 1: status counters cleared by a write

Made with diff -u against the files of release 1.3, and applied to a copy of
them by flow/eco1.mk.

--- a/design.json
+++ b/design.json
@@ -93,7 +93,7 @@
       "+test=lane_stop,enable_dead",
       "+test=fold",
       "+test=late,depth_stop_burst",
-      "+test=regs",
+      "+test=regs,counter_clear",
       "+test=track_long",
       "+test=restart"
     ]
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -115,6 +115,7 @@
   logic [3:0]  offset_write;
   logic [3:0]  mask_lo_write;
   logic [3:0]  mask_hi_write;
+  logic [3:0]  late_write;
 
   logic [4:0]  irq_status;
   logic [4:0]  irq_enable;
@@ -136,6 +137,8 @@
   logic [15:0] fold_dropped1;
   logic [16:0] fold_dropped0_sum;
   logic [16:0] fold_dropped1_sum;
+  logic        llr_dropped_clear;
+  logic        fold_dropped_clear;
   logic [15:0] slip_up_count;
   logic [15:0] slip_down_count;
   logic [15:0] lane_late [4];
@@ -253,6 +256,7 @@
     offset_write  = '0;
     mask_lo_write = '0;
     mask_hi_write = '0;
+    late_write    = '0;
     if (write_strobe && global_hit) begin
       global_write[addr[5:2]] = 1'b1;
     end
@@ -260,6 +264,7 @@
       offset_write[lane_select]  = (addr[4:2] == LANE_OFFSET);
       mask_lo_write[lane_select] = (addr[4:2] == LANE_MASK_LO);
       mask_hi_write[lane_select] = (addr[4:2] == LANE_MASK_HI);
+      late_write[lane_select]    = (addr[4:2] == LANE_LATE);
     end
   end
 
@@ -456,20 +461,24 @@
     end
   end
 
-  // Count dropped LLR words, saturating
-  assign llr_dropped_sum = {1'b0, llr_dropped} + {23'd0, llr_drop_count};
+  // Count dropped LLR words, saturating, from zero after a write
+  assign llr_dropped_clear = global_write[REG_LLR_DROPPED];
+  assign llr_dropped_sum   = {1'b0, llr_dropped_clear ? 32'd0 : llr_dropped} + {23'd0, llr_drop_count};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       llr_dropped <= '0;
     end else if (llr_drop_add) begin
       llr_dropped <= llr_dropped_sum[32] ? '1 : llr_dropped_sum[31:0];
+    end else if (llr_dropped_clear) begin
+      llr_dropped <= '0;
     end
   end
 
-  // Count fold drops per bank, saturating
-  assign fold_dropped0_sum = {1'b0, fold_dropped0} + {15'd0, fold_drop0};
-  assign fold_dropped1_sum = {1'b0, fold_dropped1} + {15'd0, fold_drop1};
+  // Count fold drops per bank, saturating, from zero after a write
+  assign fold_dropped_clear = global_write[REG_FOLD_DROPPED];
+  assign fold_dropped0_sum  = {1'b0, fold_dropped_clear ? 16'd0 : fold_dropped0} + {15'd0, fold_drop0};
+  assign fold_dropped1_sum  = {1'b0, fold_dropped_clear ? 16'd0 : fold_dropped1} + {15'd0, fold_drop1};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -496,11 +505,13 @@
     end
   end
 
-  // Count late events per lane, saturating
+  // Count late events per lane, saturating, from zero after a write
   for (genvar lane = 0; lane < 4; lane++) begin : g_late_count
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         lane_late[lane] <= '0;
+      end else if (late_write[lane]) begin
+        lane_late[lane] <= {15'd0, late_inc[lane]};
       end else if (late_inc[lane] && lane_late[lane] != 16'hFFFF) begin
         lane_late[lane] <= lane_late[lane] + 16'd1;
       end
@@ -575,7 +586,25 @@
       fold_rd_done |-> state == FOLD_WAIT;
   endproperty
 
+  // Count an event of the clearing cycle from zero
+  property llr_clear_counts_p;
+    @(posedge clk) disable iff (!rst_n)
+      llr_dropped_clear |=> llr_dropped == $past(llr_drop_add ? {22'd0, llr_drop_count} : 32'd0);
+  endproperty
+
+  property fold_clear_counts_p;
+    @(posedge clk) disable iff (!rst_n)
+      fold_dropped_clear |=> fold_dropped0 == $past({14'd0, fold_drop0}) && fold_dropped1 == $past({14'd0, fold_drop1});
+  endproperty
+
   assert property (ack_data_held_p);
   assert property (fold_read_ends_p);
+  assert property (llr_clear_counts_p);
+  assert property (fold_clear_counts_p);
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_late_clear_check
+    assert property (@(posedge clk) disable iff (!rst_n)
+      late_write[lane] |=> lane_late[lane] == $past({15'd0, late_inc[lane]}));
+  end
 
 endmodule
--- a/tb/pcr_model.sv
+++ b/tb/pcr_model.sv
@@ -69,6 +69,14 @@
     endcase
   endfunction
 
+  // Registers cleared by a write
+  function automatic bit clears_on_write(input logic [11:0] address);
+    logic [11:0] word;
+    word = address & 12'hFFC;
+    if (word == REG_LLR_DROPPED || word == REG_FOLD_DROPPED) return 1;
+    return word >= 12'h040 && word < 12'h0C0 && (word & 12'h01C) == (REG_LANE_LATE & 12'h01C);
+  endfunction
+
   // Sampled lane word
   typedef struct {
     int lane;
@@ -104,6 +112,93 @@
     int phase;
   } placed_t;
 
+  // Counter increment in one cycle between two times, with low 0 when it may not happen at all
+  typedef struct {
+    longint start_ps;
+    longint end_ps;
+    longint low;
+    longint high;
+  } count_t;
+
+  // Saturating status counter that rst_n and, from ECO 1, a word write clear.
+  // The clear takes effect in one core cycle between the write's address
+  // phase and its OKAY, and a read samples in one core cycle between its own,
+  // so a read is predicted as the range of values that those two windows and
+  // the increments' own windows allow.
+  class status_counter;
+    string name;
+    longint limit;
+    count_t counts[$];
+    longint clear_start_ps[$];
+    longint clear_end_ps[$];
+
+    function new(string name, longint limit);
+      this.name = name;
+      this.limit = limit;
+    endfunction
+
+    // Core reset as a clear
+    function void reset(longint time_ps);
+      clear(time_ps, time_ps);
+    endfunction
+
+    function void clear(longint start_ps, longint end_ps);
+      clear_start_ps.push_back(start_ps);
+      clear_end_ps.push_back(end_ps);
+    endfunction
+
+    function void add(longint start_ps, longint end_ps, longint low, longint high);
+      count_t count;
+      count.start_ps = start_ps;
+      count.end_ps = end_ps;
+      count.low = low;
+      count.high = high;
+      counts.push_back(count);
+    endfunction
+
+    // Last clear before a read, -1 for none
+    function int clear_before(longint read_start_ps);
+      for (int k = clear_end_ps.size() - 1; k >= 0; k--) if (clear_end_ps[k] <= read_start_ps) return k;
+      return -1;
+    endfunction
+
+    // Start of a read's clear
+    function longint counts_from(longint read_start_ps);
+      int k;
+      k = clear_before(read_start_ps);
+      return (k < 0) ? 0 : clear_start_ps[k];
+    endfunction
+
+    // An increment in the clearing cycle counts from zero, so an increment
+    // counts when its cycle is at or after the clear's and before the read's
+    function void predict(input longint read_start_ps, input longint read_end_ps, output longint low,
+                          output longint high);
+      int k;
+      longint from_start_ps;
+      longint from_end_ps;
+      k = clear_before(read_start_ps);
+      from_start_ps = (k < 0) ? 0 : clear_start_ps[k];
+      from_end_ps = (k < 0) ? 0 : clear_end_ps[k];
+      low = 0;
+      high = 0;
+      foreach (counts[i]) begin
+        if (counts[i].start_ps >= from_end_ps && counts[i].end_ps < read_start_ps) low += counts[i].low;
+        if (counts[i].end_ps >= from_start_ps && counts[i].start_ps <= read_end_ps) high += counts[i].high;
+      end
+      if (low > limit) low = limit;
+      if (high > limit) high = limit;
+    endfunction
+
+    // Increments that may fall in the cycle of clear k
+    function longint meeting_clear(int k);
+      longint total;
+      total = 0;
+      foreach (counts[i])
+        if (counts[i].start_ps <= clear_end_ps[k] && counts[i].end_ps >= clear_start_ps[k]) total += counts[i].high;
+      return total;
+    endfunction
+  endclass
+
   // Saturating add
   function automatic int add_saturate(input int value, input int increment, input int limit);
     return (value + increment > limit) ? limit : value + increment;
@@ -244,6 +339,11 @@
     int stale[4];
     int masked[4];
     int late[4];
+    longint late_times[4][$];
+    longint accepted_times[4][$];
+    longint raw_base[];
+    longint progress_base[];
+    longint lane_keys[4][$];
     int edge_ambiguous;
     int track_ambiguous;
     int errors;
@@ -356,37 +456,8 @@
       return trim_after(lane, trims.size() / 4 - 1);
     endfunction
 
-    // Place every event and compute the LLR words of windows 0 to window_count-1
-    function void compute(int window_count);
-      longint lane_keys[4][$];
-      longint raw_base[];
-      longint progress_base[];
-      int position[4];
-      int counts[20];
-      int previous[20];
-      int bin_count[80];
-      int lane_error[4];
-      int trim_value[4];
-      int accumulator_value[4];
-      longint phase_total;
-      int integral_value;
-      int up;
-      int down;
-      longint rounded;
-
-      placed.delete();
-      window_start.delete();
-      expected.delete();
-      delta.delete();
-      phase_sum.delete();
-      integral.delete();
-      slips_up.delete();
-      slips_down.delete();
-      slot_counts.delete();
-      trims.delete();
-      accumulators.delete();
-      edge_ambiguous = 0;
-      track_ambiguous = 0;
+    // Lane checks and late test
+    function void accept();
       raw_base = new[words.size()];
       progress_base = new[words.size()];
       for (int i = 0; i < 4; i++) begin
@@ -394,9 +465,9 @@
         stale[i] = 0;
         masked[i] = 0;
         late[i] = 0;
-        position[i] = 0;
-        trim_value[i] = trim_start[i];
-        accumulator_value[i] = accumulator_start[i];
+        late_times[i].delete();
+        accepted_times[i].delete();
+        lane_keys[i].delete();
       end
 
       // Filter words in lane order of checks
@@ -431,11 +502,49 @@
         progress_base[i] = 256 * (lane_time - MAX_AGE - 1) + offset;
         if (in_late_range(w.lane, w.time_ps) || raw_base[i] + trim_start[w.lane] < r0) begin
           late[w.lane]++;
+          late_times[w.lane].push_back(w.time_ps);
           continue;
         end
+        accepted_times[w.lane].push_back(w.time_ps);
         lane_keys[w.lane].push_back(raw_base[i] * 1048576 + i);
       end
       for (int i = 0; i < 4; i++) lane_keys[i].sort();
+    endfunction
+
+    // Place every event and compute the LLR words of windows 0 to window_count-1
+    function void compute(int window_count);
+      int position[4];
+      int counts[20];
+      int previous[20];
+      int bin_count[80];
+      int lane_error[4];
+      int trim_value[4];
+      int accumulator_value[4];
+      longint phase_total;
+      int integral_value;
+      int up;
+      int down;
+      longint rounded;
+
+      placed.delete();
+      window_start.delete();
+      expected.delete();
+      delta.delete();
+      phase_sum.delete();
+      integral.delete();
+      slips_up.delete();
+      slips_down.delete();
+      slot_counts.delete();
+      trims.delete();
+      accumulators.delete();
+      edge_ambiguous = 0;
+      track_ambiguous = 0;
+      for (int i = 0; i < 4; i++) begin
+        position[i] = 0;
+        trim_value[i] = trim_start[i];
+        accumulator_value[i] = accumulator_start[i];
+      end
+      accept();
 
       // Walk the windows in order
       for (int s = 0; s < 20; s++) previous[s] = 0;
@@ -602,13 +711,16 @@
     endfunction
   endclass
 
-  // LLR buffer: which windows reach the decoder and how many words are dropped
+  // LLR buffer: which windows reach the decoder, how many words are dropped,
+  // and how many of them the arrival of each window's word drops
   function automatic void buffer_model(input longint arrive_ps[$], input longint read_ps[$],
-                                       output longint delivered[$], output longint dropped);
+                                       output longint delivered[$], output longint dropped,
+                                       output longint arrival_drops[$]);
     longint stored[$];
     int read_index;
     longint discard_codeword;
     delivered.delete();
+    arrival_drops.delete();
     dropped = 0;
     read_index = 0;
     discard_codeword = -1;
@@ -625,18 +737,23 @@
       codeword = k / CODEWORD_WORDS;
       if (codeword == discard_codeword) begin
         dropped++;
+        arrival_drops.push_back(1);
         continue;
       end
       if (stored.size() >= BUFFER_WORDS) begin
+        longint discarded;
+        discarded = 1;
         while (stored.size() > 0 && stored[$] / CODEWORD_WORDS == codeword) begin
           void'(stored.pop_back());
-          dropped++;
+          discarded++;
         end
-        dropped++;
+        dropped += discarded;
+        arrival_drops.push_back(discarded);
         discard_codeword = codeword;
         continue;
       end
       stored.push_back(k);
+      arrival_drops.push_back(0);
     end
     while (read_index < read_ps.size() && stored.size() > 0) begin
       delivered.push_back(stored.pop_front());
--- a/tb/carabid_pcr_tb.sv
+++ b/tb/carabid_pcr_tb.sv
@@ -140,6 +140,34 @@
   logic [31:0] llr_ctrl;
   pcr_model model;
 
+  // Status counters and FOLD_CTRL writes
+  typedef struct {
+    longint start_ps;
+    longint end_ps;
+    logic [3:0] lane_mask;
+    bit clear;
+  } fold_write_t;
+
+  status_counter llr_dropped_count;
+  status_counter fold_dropped_count [2];
+  status_counter late_count [4];
+  fold_write_t fold_writes[$];
+  longint llr_close_low[$];
+  longint llr_close_high[$];
+  longint llr_close_limit_ps;
+
+  // Status counter reads awaiting a check
+  typedef struct {
+    logic [11:0] address;
+    logic [31:0] value;
+    longint start_ps;
+    longint end_ps;
+    string label;
+  } counter_read_t;
+
+  counter_read_t counter_reads[$];
+  typedef logic [11:0] addresses_t [$];
+
   // Generator state
   bit gen_on;
   bit gen_timed;
@@ -285,9 +313,46 @@
     ahb.write(address, data);
     if (ahb.last_abort) fail($sformatf("write of 0x%03h aborted", address));
     else if (ahb.last_error) fail($sformatf("write of 0x%03h got ERROR", address));
+    else note_write(address, data);
     if (address == REG_RX_CTRL) rx_ctrl = data;
   endtask
 
+  // Counter clears and fold settings
+  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
+    logic [11:0] word;
+    word = address & 12'hFFC;
+    if (word == REG_LLR_DROPPED) llr_dropped_count.clear(ahb.last_start_ps, ahb.last_end_ps);
+    else if (word == REG_FOLD_DROPPED)
+      for (int b = 0; b < 2; b++) fold_dropped_count[b].clear(ahb.last_start_ps, ahb.last_end_ps);
+    else if (clears_on_write(word)) late_count[(word - REG_LANE_LATE) / 32].clear(ahb.last_start_ps, ahb.last_end_ps);
+    if (word == REG_FOLD_CTRL) begin
+      fold_write_t change;
+      change.start_ps = ahb.last_start_ps;
+      change.end_ps = ahb.last_end_ps;
+      change.lane_mask = data[7:4];
+      change.clear = data[8];
+      fold_writes.push_back(change);
+    end
+  endfunction
+
+  // Core reset of the counters
+  function automatic void reset_counters(input longint time_ps);
+    if (llr_dropped_count == null) return;
+    llr_dropped_count.reset(time_ps);
+    for (int b = 0; b < 2; b++) fold_dropped_count[b].reset(time_ps);
+    for (int i = 0; i < 4; i++) late_count[i].reset(time_ps);
+    fold_writes.delete();
+  endfunction
+
+  // Close times of a new epoch
+  function automatic void forget_closes();
+    llr_close_low.delete();
+    llr_close_high.delete();
+    llr_close_limit_ps = 64'h7FFF_FFFF_FFFF_FFFF;
+  endfunction
+
+  always @(negedge rst_n) reset_counters(now_ps());
+
   task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string label);
     logic [31:0] data;
@@ -504,6 +569,7 @@
     longint expected;
     longint difference;
     model = new();
+    forget_closes();
     model.weight = int'(llr_ctrl[7:0]);
     model.dead_slots = int'(llr_ctrl[10:8]);
     model.active_pixels = int'(llr_ctrl[24:16]);
@@ -1099,6 +1165,7 @@
     longint reads[$];
     longint delivered[$];
     longint dropped;
+    longint arrival_drops[$];
     logic [31:0] data;
     int n;
     int held;
@@ -1137,7 +1204,7 @@
     model.compute(n);
     for (int k = 0; k < n; k++) arrive.push_back(lane0_time_of_raw(model.window_start[k + 1]) + 40 * 7500);
     foreach (sink.times_ps[k]) reads.push_back(sink.times_ps[k]);
-    buffer_model(arrive, reads, delivered, dropped);
+    buffer_model(arrive, reads, delivered, dropped, arrival_drops);
 
     // Only whole codewords reach the decoder
     $display("backpressure: %0d words delivered, model %0d, model dropped %0d", sink.count(), delivered.size(), dropped);
@@ -1726,8 +1793,7 @@
     gen_lanes = 4'h0;
     wait_word(sink.count() + 4, "lane_stop");
     check_words("lane_stop", 0, 0);
-    for (int i = 0; i < 4; i++)
-      reg_expect(lane_reg(REG_LANE_LATE, i), 32'hFFFF, 32'(model.late[i]), $sformatf("lane_stop: LANE_LATE of lane %0d", i));
+    counters_expect(late_addresses(), "lane_stop");
     check_decoded("lane_stop", 0, gen_next - 1, 0);
     longest_gap = 0;
     for (int k = 1; k < sink.count(); k++) begin
@@ -2147,8 +2213,7 @@
     end
 
     // Counters
-    for (int i = 0; i < 4; i++)
-      reg_expect(lane_reg(REG_LANE_LATE, i), 32'hFFFF, 32'(model.late[i]), $sformatf("LANE_LATE of lane %0d", i));
+    counters_expect(late_addresses(), "late");
     check(model.late[2] == 6, $sformatf("model counts %0d late events, the scenario makes 6", model.late[2]));
     reg_read(REG_IRQ_STATUS, data);
     check(data[2], "IRQ_STATUS.late_event not set");
@@ -3140,6 +3205,498 @@
     $display("test_mode: %0d cycles of test_clk", test_cycles);
   endtask
 
+  // A lane's entry is written 2 lane cycles after the edge that sampled its
+  // word and reaches the read side 1 to 3 core cycles later. The
+  // specification gives no delay from that read to LANE_LATE, to a fold
+  // bank's count or to a close, nor from an LLR word to LLR_DROPPED, so the
+  // bench allows COUNT_SLACK cycles for each of these steps.
+  localparam int COUNT_SLACK = 8;
+
+  function automatic longint cycle_ps();
+    return longint'(core_period_ns * 1000.0);
+  endfunction
+
+  function automatic longint entry_read_ps(input int lane, input longint edge_ps);
+    return edge_ps + longint'(2.0 * lanes.period_ps[lane]);
+  endfunction
+
+  // Late events of the epoch
+  function automatic void refresh_late(input longint from_ps [4]);
+    for (int i = 0; i < 4; i++) begin
+      late_count[i].counts.delete();
+      foreach (model.late_times[i][k]) begin
+        longint read_ps;
+        read_ps = entry_read_ps(i, model.late_times[i][k]);
+        if (read_ps + (3 + COUNT_SLACK) * cycle_ps() < from_ps[i]) continue;
+        late_count[i].add(read_ps + cycle_ps(), read_ps + (3 + COUNT_SLACK) * cycle_ps(), 1, 1);
+      end
+    end
+  endfunction
+
+  // First FOLD_CTRL write ending after a time
+  function automatic int fold_write_after(input longint time_ps);
+    int low;
+    int high;
+    low = 0;
+    high = fold_writes.size();
+    while (low < high) begin
+      int middle;
+      middle = (low + high) / 2;
+      if (fold_writes[middle].end_ps < time_ps) low = middle + 1;
+      else high = middle;
+    end
+    return low;
+  endfunction
+
+  // Fold mask and clear seen by an arriving event
+  function automatic void fold_state(input int lane, input longint from_ps, input longint to_ps,
+                                     output bit folded_surely, output bit folded_possibly, output bit cleared);
+    int first;
+    bit mask_bit;
+    first = fold_write_after(from_ps);
+    mask_bit = (first == 0) ? 1'b1 : fold_writes[first - 1].lane_mask[lane];
+    folded_surely = mask_bit;
+    folded_possibly = mask_bit;
+    for (int k = first; k < fold_writes.size() && fold_writes[k].start_ps <= to_ps; k++) begin
+      folded_surely &= fold_writes[k].lane_mask[lane];
+      folded_possibly |= fold_writes[k].lane_mask[lane];
+    end
+    cleared = 0;
+    for (int k = first - 1; k >= 0 && k >= first - 2; k--) begin
+      if (fold_writes[k].clear && to_ps < fold_writes[k].start_ps + 256 * cycle_ps()) cleared = 1;
+    end
+  endfunction
+
+  // An event reaches its bank with the delay of a late event, which holds
+  // only while no event waits at a FIFO head for its window. It is surely
+  // dropped within a fold clear, and may be dropped by a full queue.
+  function automatic void refresh_fold(input longint from_ps [2]);
+    for (int b = 0; b < 2; b++) fold_dropped_count[b].counts.delete();
+    for (int lane = 0; lane < 4; lane++) begin
+      foreach (model.accepted_times[lane][k]) begin
+        longint read_ps;
+        longint reach_from_ps;
+        longint reach_to_ps;
+        bit folded_surely;
+        bit folded_possibly;
+        bit cleared;
+        read_ps = entry_read_ps(lane, model.accepted_times[lane][k]);
+        reach_from_ps = read_ps + cycle_ps();
+        reach_to_ps = read_ps + (3 + COUNT_SLACK) * cycle_ps();
+        if (reach_to_ps < from_ps[lane / 2]) continue;
+        fold_state(lane, reach_from_ps, reach_to_ps, folded_surely, folded_possibly, cleared);
+        if (!folded_possibly) continue;
+        fold_dropped_count[lane / 2].add(reach_from_ps, reach_to_ps, (folded_surely && cleared) ? 1 : 0, 1);
+      end
+    end
+  endfunction
+
+  // A window closes once every running lane has an entry past R[m+1] by
+  // MAX_AGE, and its word reaches the buffer within 16 cycles. Close times
+  // are taken with the present offsets and kept once known, so the bench
+  // stops taking them at llr_close_limit_ps before it moves the offsets far.
+  function automatic void refresh_llr(input longint from_ps);
+    longint arrive[$];
+    longint reads[$];
+    longint delivered[$];
+    longint dropped;
+    longint arrival_drops[$];
+    while (llr_close_low.size() + 1 < model.window_start.size()) begin
+      int m;
+      longint low;
+      longint high;
+      logic [3:0] lanes_running;
+      bit known;
+      m = llr_close_low.size();
+      low = 0;
+      high = 0;
+      known = 1;
+      lanes_running = model.running_at(m);
+      for (int i = 0; i < 4; i++) begin
+        longint needed;
+        longint edge_index;
+        if (!lanes_running[i]) continue;
+        needed = ((model.window_start[m + 1] - offset_value[i] - model.trim_after(i, m - 1) + 255) >>> 8) + MAX_AGE + 1;
+        edge_index = needed - true_k[i];
+        if (edge_index < 0 || edge_index + 3 >= lanes.edge_count[i]
+            || lanes.edge_time[i][edge_index + 3] > llr_close_limit_ps) begin
+          known = 0;
+          break;
+        end
+        if (entry_read_ps(i, lanes.edge_time[i][edge_index]) + cycle_ps() > low)
+          low = entry_read_ps(i, lanes.edge_time[i][edge_index]) + cycle_ps();
+        if (entry_read_ps(i, lanes.edge_time[i][edge_index + 3]) + (3 + COUNT_SLACK) * cycle_ps() > high)
+          high = entry_read_ps(i, lanes.edge_time[i][edge_index + 3]) + (3 + COUNT_SLACK) * cycle_ps();
+      end
+      if (!known) break;
+      if (m > 0 && llr_close_low[m - 1] + 16 * cycle_ps() > low) low = llr_close_low[m - 1] + 16 * cycle_ps();
+      if (m > 0 && llr_close_high[m - 1] + 16 * cycle_ps() > high) high = llr_close_high[m - 1] + 16 * cycle_ps();
+      llr_close_low.push_back(low);
+      llr_close_high.push_back(high);
+    end
+    foreach (llr_close_low[k]) arrive.push_back(llr_close_low[k]);
+    foreach (sink.times_ps[k]) reads.push_back(sink.times_ps[k]);
+    buffer_model(arrive, reads, delivered, dropped, arrival_drops);
+    llr_dropped_count.counts.delete();
+    foreach (arrival_drops[k]) begin
+      if (arrival_drops[k] == 0 || llr_close_high[k] + (16 + COUNT_SLACK) * cycle_ps() < from_ps) continue;
+      llr_dropped_count.add(llr_close_low[k], llr_close_high[k] + (16 + COUNT_SLACK) * cycle_ps(), arrival_drops[k],
+                            arrival_drops[k]);
+    end
+  endfunction
+
+  // Counters from the words sampled so far
+  task automatic refresh_counters(input string label);
+    longint late_from [4];
+    longint fold_from [2];
+    longint llr_from;
+    bit windows_needed;
+    for (int i = 0; i < 4; i++) late_from[i] = 64'h7FFF_FFFF_FFFF_FFFF;
+    for (int b = 0; b < 2; b++) fold_from[b] = 64'h7FFF_FFFF_FFFF_FFFF;
+    llr_from = 64'h7FFF_FFFF_FFFF_FFFF;
+    windows_needed = 0;
+    foreach (counter_reads[k]) begin
+      logic [11:0] word;
+      word = counter_reads[k].address & 12'hFFC;
+      if (word == REG_LLR_DROPPED) begin
+        if (llr_dropped_count.counts_from(counter_reads[k].start_ps) < llr_from)
+          llr_from = llr_dropped_count.counts_from(counter_reads[k].start_ps);
+        if (llr_close_limit_ps > counter_reads[k].start_ps) windows_needed = 1;
+      end else if (word == REG_FOLD_DROPPED) begin
+        for (int b = 0; b < 2; b++)
+          if (fold_dropped_count[b].counts_from(counter_reads[k].start_ps) < fold_from[b])
+            fold_from[b] = fold_dropped_count[b].counts_from(counter_reads[k].start_ps);
+      end else begin
+        int lane;
+        lane = (word - REG_LANE_LATE) / 32;
+        if (late_count[lane].counts_from(counter_reads[k].start_ps) < late_from[lane])
+          late_from[lane] = late_count[lane].counts_from(counter_reads[k].start_ps);
+      end
+    end
+    model.words = lanes.log_words;
+    if (windows_needed) model.compute(int'(current_window()) + 2);
+    else model.accept();
+    if (model.errors > 0) fail($sformatf("%s: model: %s", label, model.first_error));
+    refresh_late(late_from);
+    refresh_fold(fold_from);
+    refresh_llr(llr_from);
+  endtask
+
+  function automatic void counter_field(input status_counter counter, input longint value, input longint start_ps,
+                                        input longint end_ps, input string label);
+    longint low;
+    longint high;
+    counter.predict(start_ps, end_ps, low, high);
+    $display("%s: %s read %0d, model %0d to %0d", label, counter.name, value, low, high);
+    check(value >= low && value <= high,
+          $sformatf("%s: %s read %0d, model %0d to %0d", label, counter.name, value, low, high));
+  endfunction
+
+  // Reads wait for a check in a batch, because each check rebuilds the model
+  task automatic counters_read(input logic [11:0] addresses [$], input string label);
+    foreach (addresses[k]) begin
+      counter_read_t entry;
+      reg_read(addresses[k], entry.value);
+      entry.address = addresses[k];
+      entry.start_ps = ahb.last_start_ps;
+      entry.end_ps = ahb.last_end_ps;
+      entry.label = label;
+      counter_reads.push_back(entry);
+      $display("%s: 0x%03h reads 0x%08h", label, addresses[k], entry.value);
+    end
+  endtask
+
+  // Check the waiting reads
+  task automatic counters_check(input string label);
+    refresh_counters(label);
+    foreach (counter_reads[k]) begin
+      counter_read_t entry;
+      logic [11:0] word;
+      entry = counter_reads[k];
+      word = entry.address & 12'hFFC;
+      if (word == REG_LLR_DROPPED) begin
+        counter_field(llr_dropped_count, longint'(entry.value), entry.start_ps, entry.end_ps, entry.label);
+      end else if (word == REG_FOLD_DROPPED) begin
+        for (int b = 0; b < 2; b++)
+          counter_field(fold_dropped_count[b], longint'(entry.value[16 * b +: 16]), entry.start_ps, entry.end_ps,
+                        entry.label);
+      end else begin
+        int lane;
+        lane = (word - REG_LANE_LATE) / 32;
+        check(entry.value[31:16] == 0, $sformatf("%s: LANE_LATE of lane %0d reads 0x%08h", entry.label, lane,
+                                                 entry.value));
+        counter_field(late_count[lane], longint'(entry.value[15:0]), entry.start_ps, entry.end_ps, entry.label);
+      end
+    end
+    counter_reads.delete();
+  endtask
+
+  task automatic counters_expect(input logic [11:0] addresses [$], input string label);
+    counters_read(addresses, label);
+    counters_check(label);
+  endtask
+
+  function automatic addresses_t late_addresses();
+    addresses_t addresses;
+    for (int i = 0; i < 4; i++) addresses.push_back(lane_reg(REG_LANE_LATE, i));
+    return addresses;
+  endfunction
+
+  // Clearing write with random data
+  task automatic clear_counter(input logic [11:0] address, input string label);
+    logic [31:0] data;
+    data = $urandom;
+    reg_write(address, data);
+    $display("%s: wrote 0x%08h to 0x%03h from %0d to %0d ps", label, data, address, ahb.last_start_ps, ahb.last_end_ps);
+  endtask
+
+  // Increments that may meet a clear
+  function automatic longint clear_report(input status_counter counter, input int k, input string label);
+    longint meeting;
+    meeting = counter.meeting_clear(k);
+    $display("%s: %s clear from %0d to %0d ps, %0d increments may fall in its cycle", label, counter.name,
+             counter.clear_start_ps[k], counter.clear_end_ps[k], meeting);
+    return meeting;
+  endfunction
+
+  // Late event on every edge of a burst
+  task automatic late_burst(input int length, output longint first_edge [4], output longint last_edge [4]);
+    for (int i = 0; i < 4; i++) begin
+      first_edge[i] = lanes.edge_count[i] + 4;
+      last_edge[i] = first_edge[i] + length - 1;
+      for (int k = 0; k < length; k++)
+        lanes.push_forced(i, first_edge[i] + k, {2'b01, 6'(k % 64), 16'd0, 8'(37 * k)});
+    end
+  endtask
+
+  // Burst counted as late
+  function automatic void late_ranges_for(input longint first_edge [4], input longint last_edge [4]);
+    for (int i = 0; i < 4; i++) begin
+      change_t range;
+      range.lane = i;
+      range.start_ps = lanes.edge_time[i][first_edge[i]];
+      range.end_ps = lanes.edge_time[i][last_edge[i]];
+      range.value = 0;
+      model.late_ranges.push_back(range);
+    end
+  endfunction
+
+  // ECO 1: LLR_DROPPED, FOLD_DROPPED and every lane's LANE_LATE cleared by a
+  // word write in mid-traffic: with an event in the clearing cycle, at
+  // saturation, and with the core in reset
+  task automatic test_counter_clear();
+    localparam int FOLD_ROUNDS = 150;
+    localparam int LLR_CLEARS = 20;
+    localparam int BEHIND_SLOTS = 1800;
+    localparam int LATE_BURST = 64;
+    logic [11:0] every [$];
+    logic [11:0] late_all [$];
+    logic [31:0] irq_before;
+    logic [31:0] symbol_before;
+    logic [31:0] kept [4];
+    longint values [4];
+    longint first_edge [4];
+    longint last_edge [4];
+    longint low [2];
+    longint high [2];
+    longint fold_start_ps;
+    longint fold_end_ps;
+    longint phase_ps;
+    int rounds;
+    int clear_index;
+    int llr_first;
+    int llr_covered;
+    int late_clears [4];
+    watchdog_ns = 600000;
+    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.7, 2.6, 4.3, 5.8);
+    gen_signal = 3;
+    gen_background = 300;
+    gen_spread = 16;
+    late_all = late_addresses();
+    every = {REG_LLR_DROPPED, REG_FOLD_DROPPED, late_all};
+    standard_start(0, 0, 32);
+    wait_symbol(gen_next + 10);
+    counters_expect(every, "counter_clear: traffic");
+
+    // Fill the LLR buffer and saturate FOLD_DROPPED
+    sink.ready_mode = 1;
+    gen_saturate = 4'hF;
+    gen_saturate_percent = 100;
+    gen_hot_fine = 100;
+    gen_hot_width = 2;
+    rounds = 0;
+    while (rounds < 200) begin
+      reg_write(REG_FOLD_CTRL, 32'h0000_01F0);
+      while (now_ps() < ahb.last_end_ps + 258 * cycle_ps()) @(posedge clk_core);
+      rounds++;
+      if (rounds % 20 == 0)
+        counters_read('{REG_FOLD_DROPPED, REG_LLR_DROPPED}, $sformatf("counter_clear: %0d fold clears", rounds));
+      if (rounds < FOLD_ROUNDS || rounds % 10 != 0) continue;
+
+      // Saturation check
+      counters_read('{REG_FOLD_DROPPED}, "counter_clear: saturation");
+      counters_check("counter_clear: saturation");
+      for (int b = 0; b < 2; b++) fold_dropped_count[b].predict(now_ps(), now_ps(), low[b], high[b]);
+      if (low[0] == 16'hFFFF && low[1] == 16'hFFFF) break;
+    end
+    $display("counter_clear: FOLD_DROPPED surely saturated after %0d fold clears", rounds);
+    check(low[0] == 16'hFFFF && low[1] == 16'hFFFF, "counter_clear: FOLD_DROPPED never surely saturated");
+
+    // Clear at saturation in a fold clear. Lanes 2 and 3 leave the mask
+    // first, so that bank 0 drops two events a cycle and bank 1 none.
+    reg_write(REG_FOLD_CTRL, 32'h0000_0130);
+    fold_start_ps = ahb.last_start_ps;
+    fold_end_ps = ahb.last_end_ps;
+    core_wait(16);
+    clear_counter(REG_FOLD_DROPPED, "counter_clear: saturated FOLD_DROPPED");
+    clear_index = fold_dropped_count[0].clear_start_ps.size() - 1;
+    check(ahb.last_start_ps > fold_end_ps + (3 + COUNT_SLACK) * cycle_ps()
+          && ahb.last_end_ps + (3 + COUNT_SLACK) * cycle_ps() < fold_start_ps + 256 * cycle_ps(),
+          "counter_clear: the FOLD_DROPPED write does not lie within the fold clear");
+    counters_read('{REG_FOLD_DROPPED}, "counter_clear: bank 0 from zero, bank 1 at zero");
+    gen_mute = 4'b0011;
+    wait_quiet(4'b0011);
+    counters_read('{REG_FOLD_DROPPED}, "counter_clear: bank 0 quiet after the clear");
+
+    // Bank 1 counts on
+    reg_write(REG_FOLD_CTRL, 32'h0000_01F0);
+    while (now_ps() < ahb.last_end_ps + 258 * cycle_ps()) @(posedge clk_core);
+    counters_read('{REG_FOLD_DROPPED}, "counter_clear: bank 1 counts on");
+    counters_check("counter_clear: FOLD_DROPPED");
+    check(clear_report(fold_dropped_count[0], clear_index, "counter_clear: bank 0") > 0
+          && clear_report(fold_dropped_count[1], clear_index, "counter_clear: bank 1") == 0,
+          "counter_clear: bank 0 has no drop around the saturated clear, or bank 1 has one");
+
+    // LLR_DROPPED, one drop a window
+    gen_saturate = 4'h0;
+    gen_mute = 4'h0;
+    core_wait(100);
+    counters_read('{REG_LLR_DROPPED}, "counter_clear: LLR_DROPPED with the buffer full");
+    llr_first = llr_dropped_count.clear_start_ps.size();
+
+    // A write executes only in every other core cycle, fixed against hclk.
+    // The clears start in each of a window's 10 hclk cycles, then again with
+    // every offset a slot later, which moves the closes by one core cycle.
+    // Closes during the move are taken a cycle off, within COUNT_SLACK.
+    for (int k = 0; k < LLR_CLEARS; k++) begin
+      if (k % 10 == 0) begin
+        if (k > 0) begin
+          counters_check("counter_clear: LLR_DROPPED before the offsets move");
+          for (int i = 0; i < 4; i++) values[i] = offset_value[i] + 256;
+          write_offsets(4'hF, values);
+        end
+        @(posedge hclk);
+        phase_ps = now_ps();
+      end
+      do @(posedge hclk); while (((now_ps() - phase_ps) / (2 * cycle_ps())) % 10 != k % 10);
+      clear_counter(REG_LLR_DROPPED, $sformatf("counter_clear: LLR_DROPPED clear %0d", k));
+      counters_read('{REG_LLR_DROPPED}, $sformatf("counter_clear: LLR_DROPPED clear %0d", k));
+    end
+    clear_counter(REG_LLR_DROPPED, "counter_clear: LLR_DROPPED over 40 windows");
+    core_wait(40 * 20);
+    counters_read('{REG_LLR_DROPPED}, "counter_clear: LLR_DROPPED over 40 windows");
+
+    // Every lane falls BEHIND_SLOTS behind the open windows, which holds the
+    // closes, so that all its events are late. LLR_DROPPED is next cleared
+    // with the closes held, so no read needs the closes from here on.
+    counters_read(every, "counter_clear: before the lanes fall behind");
+    counters_check("counter_clear: LLR_DROPPED");
+    llr_close_limit_ps = now_ps();
+    llr_covered = 0;
+    for (int k = llr_first; k < llr_first + LLR_CLEARS; k++)
+      if (clear_report(llr_dropped_count, k, "counter_clear: LLR_DROPPED") > 0) llr_covered++;
+    $display("counter_clear: %0d of %0d LLR_DROPPED clears may meet a drop in their clearing cycle", llr_covered,
+             LLR_CLEARS);
+    gen_mute = 4'hF;
+    for (int i = 0; i < 4; i++) values[i] = offset_value[i] - 256 * BEHIND_SLOTS;
+    write_offsets(4'hF, values);
+    core_wait(40);
+    reg_read(REG_SYMBOL_COUNT, symbol_before);
+
+    // LANE_LATE clears in late bursts
+    for (int lane = 0; lane < 4; lane++) begin
+      string label;
+      longint count_low;
+      longint count_high;
+      label = $sformatf("counter_clear: LANE_LATE of lane %0d", lane);
+      late_burst(LATE_BURST, first_edge, last_edge);
+      while (lanes.edge_count[lane] <= first_edge[lane] + 16) @(posedge clk_core);
+      clear_counter(lane_reg(REG_LANE_LATE, lane), label);
+      late_clears[lane] = late_count[lane].clear_start_ps.size() - 1;
+
+      // Burst spans the clearing write
+      count_high = entry_read_ps(lane, lanes.edge_time[lane][first_edge[lane]]) + (3 + COUNT_SLACK) * cycle_ps();
+      count_low = entry_read_ps(lane, lanes.edge_time[lane][first_edge[lane]]
+                                      + longint'(real'(LATE_BURST - 1) * lanes.period_ps[lane])) + cycle_ps();
+      $display("%s: late events counted from %0d ps at the latest to %0d ps at the earliest", label, count_high,
+               count_low);
+      check(count_high < ahb.last_start_ps && count_low > ahb.last_end_ps,
+            $sformatf("%s: the burst of late events does not span the clearing write", label));
+      wait_quiet(4'hF);
+      late_ranges_for(first_edge, last_edge);
+
+      // Burst before the oldest window
+      for (int i = 0; i < 4; i++) begin
+        longint raw;
+        raw = 256 * (last_edge[i] + true_k[i] - 1) + 255 + values[i];
+        check(raw < r0 + SYMBOL_RAW * longint'(symbol_before),
+              $sformatf("%s: lane %0d event at raw %0d not before R[%0d] = %0d", label, i, raw, symbol_before,
+                        r0 + SYMBOL_RAW * longint'(symbol_before)));
+      end
+      counters_read(late_all, label);
+    end
+
+    // Quiet clears keep IRQ_STATUS
+    reg_read(REG_IRQ_STATUS, irq_before);
+    check(irq_before[0] && irq_before[2] && irq_before[3],
+          $sformatf("counter_clear: IRQ_STATUS 0x%02h lacks llr_overflow, late_event or fold_drop", irq_before));
+    foreach (every[k]) clear_counter(every[k], "counter_clear: quiet");
+    counters_read(every, "counter_clear: quiet clears");
+    reg_expect(REG_IRQ_STATUS, 32'h1F, irq_before, "counter_clear: IRQ_STATUS after the clears");
+    counters_check("counter_clear: LANE_LATE");
+    for (int lane = 0; lane < 4; lane++)
+      void'(clear_report(late_count[lane], late_clears[lane], $sformatf("counter_clear: lane %0d", lane)));
+
+    // Read-only counters ignore writes
+    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_COUNT_A, i), kept[i]);
+    reg_write(REG_SYMBOL_COUNT, $urandom);
+    reg_write(REG_SLIP_COUNT, $urandom);
+    for (int i = 0; i < 4; i++) begin
+      reg_write(lane_reg(REG_LANE_COUNT_A, i), $urandom);
+      reg_write(lane_reg(REG_LANE_COUNT_B, i), $urandom);
+    end
+    reg_expect(REG_SYMBOL_COUNT, 32'hFFFF_FFFF, symbol_before,
+               "counter_clear: SYMBOL_COUNT after a write, closes held");
+    reg_expect(REG_SLIP_COUNT, 32'hFFFF_FFFF, 0, "counter_clear: SLIP_COUNT after a write");
+    for (int i = 0; i < 4; i++)
+      reg_expect(lane_reg(REG_LANE_COUNT_A, i), 32'hFFFF_FFFF, kept[i], "counter_clear: LANE_COUNT_A after a write");
+
+    // Words taken before the hold
+    check_words("counter_clear", 0, 0);
+
+    // Clearing writes in core reset
+    #(($urandom % 7500) / 1000.0);
+    rst_n = 1'b0;
+    model.epoch_end_ps = now_ps();
+    gen_on = 0;
+    for (int i = 0; i < 4; i++) lanes.pending[i].delete();
+    foreach (every[k]) begin
+      ahb.write(every[k], $urandom);
+      check(ahb.last_error && ahb.last_error_shape,
+            $sformatf("counter_clear: write of 0x%03h during rst_n not answered by a two-cycle ERROR", every[k]));
+    end
+    $display("counter_clear: %0d clearing writes during rst_n got ERROR", every.size());
+    #(150.0 + ($urandom % 7500) / 1000.0);
+    rst_n = 1'b1;
+
+    // Write at the second edge after the release
+    ahb.write(REG_LLR_DROPPED, $urandom);
+    check(ahb.last_error && ahb.last_error_shape,
+          "counter_clear: clearing write just after rst_n not answered by ERROR");
+    hclk_wait(2);
+    counters_expect(every, "counter_clear: after rst_n");
+  endtask
+
   // Bench settings that every scenario starts from
   function automatic void bench_defaults();
     gen_on = 0;
@@ -3181,6 +3738,11 @@
     tx_symbol.delete();
     tx_lanes.delete();
     model = new();
+    llr_dropped_count = new("LLR_DROPPED", 64'hFFFF_FFFF);
+    for (int b = 0; b < 2; b++) fold_dropped_count[b] = new($sformatf("FOLD_DROPPED bank %0d", b), 64'hFFFF);
+    for (int i = 0; i < 4; i++) late_count[i] = new($sformatf("LANE_LATE of lane %0d", i), 64'hFFFF);
+    reset_counters(0);
+    forget_closes();
     watchdog_ns = 400000;
     scenario_start_ns = $realtime;
   endfunction
@@ -3217,7 +3779,7 @@
   // process's tasks into one function, and one process for all of them
   // takes many minutes to compile.
   int active = -1;
-  string known [$] = '{"workload", "drift", "slip", "slip_fast", "backpressure", "resets", "reset_min", "hreset_edge", "lane_stop", "fold", "late", "regs", "track_long", "restart", "enable_dead", "track_low_signal", "depth_stop_burst", "window_end", "test_mode"};
+  string known [$] = '{"workload", "drift", "slip", "slip_fast", "backpressure", "resets", "reset_min", "hreset_edge", "lane_stop", "fold", "late", "regs", "track_long", "restart", "enable_dead", "track_low_signal", "depth_stop_burst", "window_end", "test_mode", "counter_clear"};
 
   initial begin
     wait (active == 0);
@@ -3333,6 +3895,12 @@
     active = -1;
   end
 
+  initial begin
+    wait (active == 19);
+    test_counter_clear();
+    active = -1;
+  end
+
   // Select the run: one scenario or several in turn
   initial begin
     core_cycles = 0;
