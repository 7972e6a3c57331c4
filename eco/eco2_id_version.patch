ECO 2: ID version 2

Made with diff -u against ECO 1's patched files, and applied by make
(flow/eco2.mk) to a copy of them in build/eco2/source. The RTL gives ID the
version 2; the model and bench expect it, and the bench's reset run adds a
scenario for accesses under hresetn, clearing writes that hresetn cuts
short, and 512-word LLR drops.

--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=drift,track_low_signal",
       "+test=slip,slip_fast,window_end",
       "+test=backpressure",
-      "+test=resets,hreset_edge,test_mode",
+      "+test=resets,hreset_edge,test_mode,counter_clear_reset",
       "+test=reset_min",
       "+test=lane_stop,enable_dead",
       "+test=fold",
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -59,7 +59,7 @@
   output logic         irq_core
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5043_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h5043_5202;
 
   // Global register word indices (address bits 5:2)
   localparam logic [3:0] REG_ID           = 4'd0;
--- a/tb/pcr_model.sv
+++ b/tb/pcr_model.sv
@@ -34,7 +34,7 @@
   localparam logic [11:0] REG_LANE_COUNT_B = 12'h05C;
   localparam logic [11:0] FOLD_BANK0 = 12'h800;
   localparam logic [11:0] FOLD_BANK1 = 12'hC00;
-  localparam logic [31:0] ID_VALUE = 32'h5043_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5043_5202;
 
   // Reset value of a register address
   function automatic logic [31:0] reset_value(input logic [11:0] address);
--- a/tb/carabid_pcr_tb.sv
+++ b/tb/carabid_pcr_tb.sv
@@ -317,14 +317,21 @@
     if (address == REG_RX_CTRL) rx_ctrl = data;
   endtask
 
+  // Counter clear between two times
+  function automatic void note_clear(input logic [11:0] address, input longint start_ps, input longint end_ps);
+    logic [11:0] word;
+    word = address & 12'hFFC;
+    if (word == REG_LLR_DROPPED) llr_dropped_count.clear(start_ps, end_ps);
+    else if (word == REG_FOLD_DROPPED)
+      for (int b = 0; b < 2; b++) fold_dropped_count[b].clear(start_ps, end_ps);
+    else if (clears_on_write(word)) late_count[(word - REG_LANE_LATE) / 32].clear(start_ps, end_ps);
+  endfunction
+
   // Counter clears and fold settings
   function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
     logic [11:0] word;
     word = address & 12'hFFC;
-    if (word == REG_LLR_DROPPED) llr_dropped_count.clear(ahb.last_start_ps, ahb.last_end_ps);
-    else if (word == REG_FOLD_DROPPED)
-      for (int b = 0; b < 2; b++) fold_dropped_count[b].clear(ahb.last_start_ps, ahb.last_end_ps);
-    else if (clears_on_write(word)) late_count[(word - REG_LANE_LATE) / 32].clear(ahb.last_start_ps, ahb.last_end_ps);
+    note_clear(address, ahb.last_start_ps, ahb.last_end_ps);
     if (word == REG_FOLD_CTRL) begin
       fold_write_t change;
       change.start_ps = ahb.last_start_ps;
@@ -3697,6 +3704,341 @@
     counters_expect(every, "counter_clear: after rst_n");
   endtask
 
+  // Read status counters for a batch check, keeping the values
+  task automatic counters_take(input logic [11:0] addresses [$], input string label, output logic [31:0] values [$]);
+    int first;
+    first = counter_reads.size();
+    counters_read(addresses, label);
+    values.delete();
+    foreach (addresses[k]) values.push_back(counter_reads[first + k].value);
+  endtask
+
+  // Read status counters for a batch check, expecting given values
+  task automatic counters_equal(input logic [11:0] addresses [$], input logic [31:0] expected [$], input string label);
+    logic [31:0] values [$];
+    counters_take(addresses, label, values);
+    foreach (addresses[k])
+      check(values[k] === expected[k], $sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", label, addresses[k],
+                                                  values[k], expected[k]));
+  endtask
+
+  // Keep every lane about a given number of slots behind the open windows,
+  // which holds the closes. A lane gains a slot a cycle on windows that do
+  // not move, so each later call moves the offsets back by the slots gained
+  // since the call before.
+  task automatic keep_behind(input int behind_slots, inout longint last_ps);
+    longint offsets [4];
+    longint slots;
+    slots = (last_ps < 0) ? behind_slots : (now_ps() - last_ps) / cycle_ps();
+    last_ps = now_ps();
+    for (int i = 0; i < 4; i++) offsets[i] = offset_value[i] - 256 * slots;
+    write_offsets(4'hF, offsets);
+  endtask
+
+  // Late burst on every lane, counted in LANE_LATE
+  task automatic late_fill(input int length);
+    longint first_edge [4];
+    longint last_edge [4];
+    late_burst(length, first_edge, last_edge);
+    wait_quiet(4'hF);
+    late_ranges_for(first_edge, last_edge);
+  endtask
+
+  // AHB outputs while hresetn is asserted
+  function automatic void hreset_outputs_check(input string label);
+    check(hreadyout === 1'b1 && hresp === 1'b0 && hrdata === 32'h0 && irq === 1'b0,
+          $sformatf("%s: hreadyout %b hresp %b hrdata 0x%08h irq %b with hresetn asserted", label, hreadyout, hresp,
+                    hrdata, irq));
+  endfunction
+
+  // Show a word write or read to each address during hresetn, one address
+  // phase a cycle, expecting the idle OKAY with zero read data in every cycle
+  task automatic accesses_in_hreset(input logic [11:0] addresses [$], input bit write, input string label);
+    string kind;
+    string check_label;
+    kind = write ? "clearing writes" : "reads";
+    check_label = {label, ", ", kind};
+    foreach (addresses[k]) begin
+      @(posedge hclk);
+      #1;
+      hreset_outputs_check(check_label);
+      ahb.hsel = 1'b1;
+      ahb.haddr = addresses[k];
+      ahb.htrans = 2'b10;
+      ahb.hwrite = write;
+      ahb.hsize = 3'd2;
+      ahb.hwdata = $urandom;
+    end
+
+    // Check the last data phase and two idle cycles
+    @(posedge hclk);
+    #1;
+    hreset_outputs_check(check_label);
+    ahb.go_idle();
+    ahb.hwdata = $urandom;
+    repeat (2) begin
+      @(posedge hclk);
+      #1;
+      hreset_outputs_check(check_label);
+    end
+    $display("%s: %0d %s shown with hresetn asserted", label, addresses.size(), kind);
+  endtask
+
+  // Clearing write to a counter that no event changes, cut short by hresetn
+  // in a given hclk cycle of the transfer. The clear may take effect or not,
+  // but the first access after the release already sees it if it does, so
+  // that read and every later one agree. In cycle 0 hresetn is asserted
+  // before the edge that samples the address phase, so the write never
+  // starts and the count stays.
+  task automatic clear_under_hreset(input logic [11:0] address, input int cycle, input string label,
+                                    output bit cleared);
+    counter_read_t first_read;
+    logic [31:0] count_before;
+    logic [31:0] data;
+    logic [31:0] later [$];
+    longint write_start_ps;
+    bit completed;
+
+    // Read the count
+    reg_read(address, count_before);
+    check(count_before != 0, $sformatf("%s: 0x%03h reads 0 before the write", label, address));
+
+    // Write, asserting hresetn within the given cycle
+    resets_done = 0;
+    fork
+      begin
+        hclk_wait(cycle + 1);
+        #(($urandom % 15000) / 1000.0);
+        hresetn = 1'b0;
+        #(30.0 + ($urandom % 15000) / 1000.0);
+        @(posedge hclk);
+        #1;
+        hresetn = 1'b1;
+        resets_done = 1;
+      end
+    join_none
+    ahb.write(address, $urandom);
+    write_start_ps = ahb.last_start_ps;
+    completed = !ahb.last_abort && !ahb.last_error;
+    if (completed) note_write(address, 0);
+    wait (resets_done);
+
+    // Read in the first access after the release
+    okay_transfer(0, address, '0, 1, data, {label, ": first access after hresetn"});
+    cleared = (data === 32'h0);
+    check(data === count_before || cleared,
+          $sformatf("%s: first read after hresetn 0x%08h, neither the count 0x%08h nor 0", label, data, count_before));
+    check(!completed || cleared,
+          $sformatf("%s: write ended with OKAY before hresetn, yet 0x%03h reads 0x%08h", label, address, data));
+    check(cycle > 0 || data === count_before,
+          $sformatf("%s: hresetn met the address phase, yet 0x%03h reads 0x%08h", label, address, data));
+    if (cleared && !completed) note_clear(address, write_start_ps, ahb.last_start_ps);
+    first_read.address = address;
+    first_read.value = data;
+    first_read.start_ps = ahb.last_start_ps;
+    first_read.end_ps = ahb.last_end_ps;
+    first_read.label = {label, ": first access after hresetn"};
+    counter_reads.push_back(first_read);
+    $display("%s: write %s, first read 0x%08h, count before 0x%08h", label,
+             completed ? "completed" : "abandoned", data, count_before);
+
+    // Read again at once and 20 cycles on
+    counters_take('{address}, {label, ": next access"}, later);
+    check(later[0] === data, $sformatf("%s: next read 0x%08h after first read 0x%08h", label, later[0], data));
+    hclk_wait(20);
+    counters_take('{address}, {label, ": 20 cycles on"}, later);
+    check(later[0] === data, $sformatf("%s: read 0x%08h 20 cycles on, first read 0x%08h", label, later[0], data));
+    counters_check(label);
+  endtask
+
+  // Discards in the model's LLR buffer, each of a whole codeword
+  function automatic int model_discards(input string label);
+    foreach (llr_dropped_count.counts[k])
+      check(llr_dropped_count.counts[k].low == CODEWORD_WORDS && llr_dropped_count.counts[k].high == CODEWORD_WORDS,
+            $sformatf("%s: the model drops %0d to %0d words at once, not a whole codeword", label,
+                      llr_dropped_count.counts[k].low, llr_dropped_count.counts[k].high));
+    return llr_dropped_count.counts.size();
+  endfunction
+
+  // LLR_DROPPED across the discard at window w's word, with no clear between
+  task automatic discard_step(input longint w, input int discards, input string label);
+    logic [31:0] values [$];
+    logic [31:0] count_before;
+    longint expected;
+    while (current_window() < w - 4) core_wait(20);
+    counters_take('{REG_LLR_DROPPED}, {label, ": before"}, values);
+    count_before = values[0];
+    while (current_window() < w + 4) core_wait(20);
+    counters_take('{REG_LLR_DROPPED}, {label, ": after"}, values);
+    counters_check(label);
+    expected = longint'(count_before) + CODEWORD_WORDS;
+    if (expected > 64'hFFFF_FFFF) expected = 64'hFFFF_FFFF;
+    check(longint'(values[0]) == expected,
+          $sformatf("%s: LLR_DROPPED %0d after the discard, %0d before", label, values[0], count_before));
+    check(model_discards(label) == discards,
+          $sformatf("%s: the model has %0d discards, the scenario expects %0d", label, llr_dropped_count.counts.size(),
+                    discards));
+  endtask
+
+  // LLR_DROPPED across discards of a whole codeword, 512 words in one cycle,
+  // one of them met by a clear; then the status counters against the AHB
+  // reset: clearing writes on the bus during hresetn alone and during both
+  // resets, and a clearing write cut short by hresetn in each cycle of its
+  // transfer
+  task automatic test_counter_clear_reset();
+    localparam int BEHIND_SLOTS = 1800;
+    localparam int LATE_BURST = 64;
+    localparam int WRITE_CYCLES = 14;
+    logic [11:0] every [$];
+    logic [11:0] reads [$];
+    logic [31:0] counts [$];
+    logic [31:0] values [$];
+    logic [31:0] zeros [$];
+    logic [31:0] data;
+    logic [31:0] symbol_count;
+    longint hold_ps;
+    longint discard_window;
+    longint codeword_ps;
+    longint discard_from_ps;
+    longint discard_to_ps;
+    int stall;
+    int clear_index;
+    int cleared_count;
+    bit cleared;
+    watchdog_ns = 700000;
+    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.9, 2.2, 3.7, 6.1);
+    gen_signal = 3;
+    gen_background = 300;
+    gen_spread = 16;
+    every = {REG_LLR_DROPPED, REG_FOLD_DROPPED, late_addresses()};
+    reads = {REG_ID, REG_LLR_DROPPED, lane_reg(REG_LANE_DRIFT, 2)};
+    standard_start(0, 0, 32);
+    wait_symbol(gen_next + 10);
+
+    // Drop fold events with a fold clear under traffic
+    reg_write(REG_FOLD_CTRL, 32'h0000_01F0);
+    while (now_ps() < ahb.last_end_ps + 258 * cycle_ps()) @(posedge clk_core);
+    gen_mute = 4'hF;
+    wait_quiet(4'hF);
+    counters_take('{REG_FOLD_DROPPED}, "counter_clear_reset: fold clear under traffic", values);
+    counters_check("counter_clear_reset: FOLD_DROPPED");
+    check(values[0][15:0] != 0 && values[0][31:16] != 0,
+          $sformatf("counter_clear_reset: FOLD_DROPPED 0x%08h, a bank dropped nothing in the fold clear", values[0]));
+
+    // Stall the decoder with all but the last word of a codeword taken. The
+    // buffer is then full when the codeword after next holds 511 words, and
+    // its last word discards it whole, 512 words in one cycle.
+    stall = ((sink.count() + 4) / CODEWORD_WORDS) * CODEWORD_WORDS + CODEWORD_WORDS - 1;
+    sink.accept_limit = stall;
+    discard_window = longint'(stall) + BUFFER_WORDS;
+    $display("counter_clear_reset: the decoder stops after %0d words, window %0d discards its codeword", stall,
+             discard_window);
+    discard_step(discard_window, 1, "counter_clear_reset: first discard");
+
+    // Aim a clear at the next discard. Lanes and core share one period, so
+    // the closes come every 20 cycles and the discard lies 512 windows on.
+    if (llr_close_low.size() <= discard_window) begin
+      fail("counter_clear_reset: no close time for the discarding window");
+      finish_bench();
+    end
+    codeword_ps = 20 * CODEWORD_WORDS * cycle_ps();
+    discard_from_ps = llr_close_low[discard_window] + codeword_ps;
+    discard_to_ps = llr_close_high[discard_window] + (16 + COUNT_SLACK) * cycle_ps() + codeword_ps;
+    while (now_ps() < (discard_from_ps + discard_to_ps) / 2 - 10 * cycle_ps()) @(posedge clk_core);
+    clear_counter(REG_LLR_DROPPED, "counter_clear_reset: clear at the second discard");
+    clear_index = llr_dropped_count.clear_start_ps.size() - 1;
+    counters_take('{REG_LLR_DROPPED}, "counter_clear_reset: just after the clear", values);
+    counts = values;
+    while (current_window() < discard_window + CODEWORD_WORDS + 4) core_wait(20);
+    counters_take('{REG_LLR_DROPPED}, "counter_clear_reset: after the second discard", values);
+    counters_check("counter_clear_reset: clear at the second discard");
+    check((counts[0] == 0 || counts[0] == CODEWORD_WORDS) && (values[0] == 0 || values[0] == CODEWORD_WORDS)
+          && counts[0] <= values[0],
+          $sformatf("counter_clear_reset: LLR_DROPPED %0d then %0d around a clear at a discard", counts[0], values[0]));
+    check(clear_report(llr_dropped_count, clear_index, "counter_clear_reset: clear at the second discard") > 0,
+          "counter_clear_reset: the clear does not meet the discard's window");
+
+    // Count the third discard
+    discard_step(discard_window + 2 * CODEWORD_WORDS, 2, "counter_clear_reset: third discard");
+
+    // Hold the closes with every lane behind the open windows, so that no
+    // count changes but by the bench's late bursts
+    llr_close_limit_ps = now_ps();
+    hold_ps = -1;
+    keep_behind(BEHIND_SLOTS, hold_ps);
+    core_wait(40);
+    reg_read(REG_SYMBOL_COUNT, symbol_count);
+    late_fill(LATE_BURST);
+    counters_take(every, "counter_clear_reset: before hresetn", counts);
+    counters_check("counter_clear_reset: before hresetn");
+    foreach (every[k])
+      check(counts[k] != 0, $sformatf("counter_clear_reset: 0x%03h reads 0 before hresetn", every[k]));
+
+    // Show clearing writes and reads during hresetn alone
+    @(posedge hclk);
+    #(0.5 + ($urandom % 14000) / 1000.0);
+    hresetn = 1'b0;
+    accesses_in_hreset(every, 1, "counter_clear_reset: hresetn alone");
+    accesses_in_hreset(reads, 0, "counter_clear_reset: hresetn alone");
+    @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+    okay_transfer(0, every[0], '0, 1, data, "counter_clear_reset: first access after hresetn alone");
+    check(data === counts[0],
+          $sformatf("counter_clear_reset: LLR_DROPPED 0x%08h at the first access after hresetn, 0x%08h before", data,
+                    counts[0]));
+    counters_equal(every, counts, "counter_clear_reset: after hresetn alone");
+    counters_check("counter_clear_reset: after hresetn alone");
+
+    // Cut clearing writes short by hresetn
+    cleared_count = 0;
+    for (int k = 0; k < WRITE_CYCLES; k++) begin
+      if (k % 4 == 0) begin
+        keep_behind(BEHIND_SLOTS, hold_ps);
+        late_fill(LATE_BURST);
+      end
+      clear_under_hreset(lane_reg(REG_LANE_LATE, k % 4), k,
+                         $sformatf("counter_clear_reset: LANE_LATE of lane %0d, hresetn in cycle %0d", k % 4, k),
+                         cleared);
+      cleared_count += int'(cleared);
+    end
+    clear_under_hreset(REG_FOLD_DROPPED, 3 + int'($urandom % 4), "counter_clear_reset: FOLD_DROPPED under hresetn",
+                       cleared);
+    cleared_count += int'(cleared);
+    clear_under_hreset(REG_LLR_DROPPED, 3 + int'($urandom % 4), "counter_clear_reset: LLR_DROPPED under hresetn",
+                       cleared);
+    cleared_count += int'(cleared);
+    $display("counter_clear_reset: %0d of %0d writes cut short by hresetn cleared their counter", cleared_count,
+             WRITE_CYCLES + 2);
+    reg_expect(REG_SYMBOL_COUNT, 32'hFFFF_FFFF, symbol_count, "counter_clear_reset: SYMBOL_COUNT, closes held");
+
+    // Show clearing writes and reads during both resets, then during hresetn alone
+    @(posedge hclk);
+    #(0.5 + ($urandom % 14000) / 1000.0);
+    hresetn = 1'b0;
+    #(($urandom % 7500) / 1000.0);
+    rst_n = 1'b0;
+    model.epoch_end_ps = now_ps();
+    gen_on = 0;
+    for (int i = 0; i < 4; i++) lanes.pending[i].delete();
+    accesses_in_hreset(every, 1, "counter_clear_reset: both resets");
+    accesses_in_hreset(reads, 0, "counter_clear_reset: both resets");
+    #(150.0 + ($urandom % 7500) / 1000.0);
+    rst_n = 1'b1;
+    accesses_in_hreset(every, 1, "counter_clear_reset: hresetn after rst_n");
+    accesses_in_hreset(reads, 0, "counter_clear_reset: hresetn after rst_n");
+    @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+
+    // Expect zero counts after both resets
+    okay_transfer(0, every[0], '0, 1, data, "counter_clear_reset: first access after both resets");
+    check(data === 32'h0, $sformatf("counter_clear_reset: LLR_DROPPED 0x%08h after both resets", data));
+    foreach (every[k]) zeros.push_back(32'h0);
+    counters_equal(every, zeros, "counter_clear_reset: after both resets");
+    counters_check("counter_clear_reset: after both resets");
+  endtask
+
   // Bench settings that every scenario starts from
   function automatic void bench_defaults();
     gen_on = 0;
@@ -3779,7 +4121,8 @@
   // process's tasks into one function, and one process for all of them
   // takes many minutes to compile.
   int active = -1;
-  string known [$] = '{"workload", "drift", "slip", "slip_fast", "backpressure", "resets", "reset_min", "hreset_edge", "lane_stop", "fold", "late", "regs", "track_long", "restart", "enable_dead", "track_low_signal", "depth_stop_burst", "window_end", "test_mode", "counter_clear"};
+  string known [$] = '{"workload", "drift", "slip", "slip_fast", "backpressure", "resets", "reset_min", "hreset_edge", "lane_stop", "fold", "late", "regs", "track_long", "restart", "enable_dead", "track_low_signal", "depth_stop_burst", "window_end", "test_mode", "counter_clear",
+                     "counter_clear_reset"};
 
   initial begin
     wait (active == 0);
@@ -3901,6 +4244,12 @@
     active = -1;
   end
 
+  initial begin
+    wait (active == 20);
+    test_counter_clear_reset();
+    active = -1;
+  end
+
   // Select the run: one scenario or several in turn
   initial begin
     core_cycles = 0;
