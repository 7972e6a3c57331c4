// Carabid-PCR top-level testbench

`timescale 1ns/1ps

module carabid_pcr_tb;
  import pcr_model_pkg::*;

  // Ports
  logic              clk_core;
  // rst_n and hresetn start at 1 so that power_up's 0 at time 0 is a falling
  // edge even when the random initial value is 0; a declaration's initial
  // value is set before the initial blocks run and makes no event
  logic              rst_n = 1'b1;
  logic [3:0]        lane_clk;
  logic [3:0][31:0]  lane_data;
  logic              hclk;
  logic              hresetn = 1'b1;
  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [31:0]       hwdata;
  logic              hready;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;
  logic              irq;
  logic [31:0]       llr_data;
  logic              llr_valid;
  logic              llr_last;
  logic              llr_ready;
  logic              test_clk;
  logic              test_mode;
  logic              scan_en;
  logic [7:0]        scan_in;
  logic [7:0]        scan_out;

  assign hready = hreadyout;

  // The bus master runs on the clock that the slave's root takes
  logic bus_clk;
  assign bus_clk = test_mode ? test_clk : hclk;

  // Take the FIFO depth of a depth sweep when its build defines one
`ifdef BENCH_FIFO_DEPTH
  carabid_pcr #(
    .FIFO_DEPTH (`BENCH_FIFO_DEPTH)
  ) dut (
`else
  carabid_pcr dut (
`endif
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .lane_clk0  (lane_clk[0]),
    .lane_data0 (lane_data[0]),
    .lane_clk1  (lane_clk[1]),
    .lane_data1 (lane_data[1]),
    .lane_clk2  (lane_clk[2]),
    .lane_data2 (lane_data[2]),
    .lane_clk3  (lane_clk[3]),
    .lane_data3 (lane_data[3]),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  pcr_lanes lanes (
    .lane_clk  (lane_clk),
    .lane_data (lane_data)
  );

  pcr_ahb_master ahb (
    .hclk      (bus_clk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  pcr_llr_sink sink (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_last  (llr_last),
    .llr_ready (llr_ready)
  );

  // Bench state
  localparam int GEN_LEAD = 60;
  localparam real LANE_FAST_PS = 7499.25;
  localparam real LANE_SLOW_PS = 7500.75;
  localparam int TRIM_TOLERANCE = 8;

  string test_name;
  string scenarios[$];
  real origin_ps;
  real scenario_start_ns;
  real core_period_ns;
  bit clocks_on;
  bit watch_okay;
  int error_count;
  longint core_cycles;
  longint release_cycle;
  longint watchdog_ns;
  longint snapshot_ps;

  longint phys_k [4];
  longint phys_off [4];
  longint true_k [4];
  longint offset_value [4];
  logic [31:0] rx_ctrl;
  logic [31:0] loop_ctrl;
  logic [31:0] llr_ctrl;
  pcr_model model;

  // Status counters and FOLD_CTRL writes
  typedef struct {
    longint start_ps;
    longint end_ps;
    logic [3:0] lane_mask;
    bit clear;
  } fold_write_t;

  status_counter llr_dropped_count;
  status_counter fold_dropped_count [2];
  status_counter late_count [4];
  fold_write_t fold_writes[$];
  longint llr_close_low[$];
  longint llr_close_high[$];
  longint llr_close_limit_ps;

  // Status counter reads awaiting a check
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    longint start_ps;
    longint end_ps;
    string label;
  } counter_read_t;

  counter_read_t counter_reads[$];
  typedef logic [11:0] addresses_t [$];

  // Generator state
  bit gen_on;
  bit gen_timed;
  longint gen_next;
  longint gen_base_j;
  real gen_base_x;
  real gen_rate;
  longint gen_window0;
  longint r0;
  int gen_signal;
  int gen_background;
  int gen_phase;
  int gen_spread;
  int gen_delay_max;
  logic [3:0] gen_lanes;
  logic [3:0] gen_mute;
  logic [3:0] gen_saturate;
  int gen_saturate_percent;
  int gen_hot_fine;
  int gen_hot_width;
  longint gen_burst_start;
  int gen_burst_dense;
  int gen_burst_slots;
  bit gen_burst_pattern [$];
  real tx_start_ps;
  real tx_period_ps;
  int plan_only [longint];
  int plan_symbol [longint];
  int tx_symbol [longint];
  logic [3:0] tx_lanes [longint];

  // Clocks
  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_on);
    #3.3;
    forever begin
      #7.5;
      hclk = ~hclk;
    end
  end

  // Test clock, 25 MHz, parked low when off
  localparam real TEST_PERIOD_NS = 40.0;
  bit test_clock_on;
  longint test_cycles;

  initial begin
    test_clock_on = 0;
    test_cycles = 0;
    forever begin
      wait (test_clock_on);
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b1;
      test_cycles++;
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  always @(posedge rst_n) release_cycle = core_cycles;

  // Checks
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Ends of the processes that run beside a transfer
  bit resets_done;
  bit core_released;
  bit bus_checked;

  // Time of the last rise of irq
  longint irq_rise_ps;
  always @(posedge irq) irq_rise_ps = now_ps();

  // Every response is OKAY while a transfer that the bench expects to succeed runs
  always @(posedge hclk) begin
    if (watch_okay && (hresp !== 1'b0 || $isunknown(hreadyout)))
      fail($sformatf("hresp %b, hreadyout %b during a transfer that expects OKAY", hresp, hreadyout));
  end

  task automatic finish_bench();
    int total;
    total = error_count + lanes.errors + ahb.errors + sink.errors;
    if (lanes.errors > 0) $display("lane generator errors %0d, first: %s", lanes.errors, lanes.first_error);
    if (ahb.errors > 0) $display("AHB master errors %0d, first: %s", ahb.errors, ahb.first_error);
    if (sink.errors > 0) $display("LLR sink errors %0d, first: %s", sink.errors, sink.first_error);
    $display("test %s: %0d core cycles, %0d failed checks", test_name, core_cycles, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  // Each scenario gets its own time limit
  initial begin
    wait (clocks_on);
    forever begin
      #1000;
      if ($realtime - scenario_start_ns > real'(watchdog_ns)) begin
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Registers
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb.read(address, data);
    if (ahb.last_abort) fail($sformatf("read of 0x%03h aborted", address));
    else if (ahb.last_error) fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb.write(address, data);
    if (ahb.last_abort) fail($sformatf("write of 0x%03h aborted", address));
    else if (ahb.last_error) fail($sformatf("write of 0x%03h got ERROR", address));
    else note_write(address, data);
    if (address == REG_RX_CTRL) rx_ctrl = data;
  endtask

  // Counter clear between two times
  function automatic void note_clear(input logic [11:0] address, input longint start_ps, input longint end_ps);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word == REG_LLR_DROPPED) llr_dropped_count.clear(start_ps, end_ps);
    else if (word == REG_FOLD_DROPPED)
      for (int b = 0; b < 2; b++) fold_dropped_count[b].clear(start_ps, end_ps);
    else if (clears_on_write(word)) late_count[(word - REG_LANE_LATE) / 32].clear(start_ps, end_ps);
  endfunction

  // Counter clears and fold settings
  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word;
    word = address & 12'hFFC;
    note_clear(address, ahb.last_start_ps, ahb.last_end_ps);
    if (word == REG_FOLD_CTRL) begin
      fold_write_t change;
      change.start_ps = ahb.last_start_ps;
      change.end_ps = ahb.last_end_ps;
      change.lane_mask = data[7:4];
      change.clear = data[8];
      fold_writes.push_back(change);
    end
  endfunction

  // Core reset of the counters
  function automatic void reset_counters(input longint time_ps);
    if (llr_dropped_count == null) return;
    llr_dropped_count.reset(time_ps);
    for (int b = 0; b < 2; b++) fold_dropped_count[b].reset(time_ps);
    for (int i = 0; i < 4; i++) late_count[i].reset(time_ps);
    fold_writes.delete();
  endfunction

  // Close times of a new epoch
  function automatic void forget_closes();
    llr_close_low.delete();
    llr_close_high.delete();
    llr_close_limit_ps = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  always @(negedge rst_n) reset_counters(now_ps());

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string label);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", label, address, data, value, mask));
  endtask

  function automatic logic [11:0] lane_reg(input logic [11:0] base, input int lane);
    return base + 12'(32 * lane);
  endfunction

  // Poll a STATUS bit until it reads value
  task automatic wait_status(input int bit_index, input bit value, input int limit, input string label);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, data);
      if (data[bit_index] == value) return;
    end
    fail($sformatf("%s: STATUS bit %0d never read %0d", label, bit_index, value));
  endtask

  // Frame mapping: the bench places photons in raw time through its own view of each lane
  function automatic longint lane_raw_now(input int lane);
    return 256 * (lanes.edge_count[lane] - 1 + phys_k[lane]) + phys_off[lane];
  endfunction

  function automatic longint current_window();
    return (lane_raw_now(0) - r0) / SYMBOL_RAW;
  endfunction

  function automatic real symbol_start_raw(input longint j);
    return gen_base_x + real'(j - gen_base_j) * gen_rate;
  endfunction

  function automatic real symbol_start_time(input longint j);
    return tx_start_ps + real'(j - gen_base_j) * 20.0 * tx_period_ps;
  endfunction

  // Emit one photon of symbol j at a raw offset from the symbol start
  function automatic void emit(input int lane, input longint j, input real relative, input int delay);
    int pixel;
    pixel = int'($urandom % 64);
    if (gen_timed) begin
      real t;
      t = symbol_start_time(j) + relative / 256.0 * tx_period_ps;
      lanes.push_timed(lane, longint'(t), pixel, delay);
    end else begin
      longint x;
      longint y;
      x = longint'(symbol_start_raw(j) + relative);
      y = x - phys_off[lane];
      lanes.push_photon(lane, (y >>> 8) - phys_k[lane], int'(y & 255), pixel, delay);
    end
  endfunction

  // Emit one photon of a lane at an exact raw time
  function automatic void emit_raw(input int lane, input longint raw);
    longint y;
    y = raw - phys_off[lane];
    lanes.push_photon(lane, (y >>> 8) - phys_k[lane], int'(y & 255), int'($urandom % 64), 0);
  endfunction

  // Whether a saturated lane sends in slot c of symbol j. A burst sends in
  // every slot for its dense part, then in the slots that its pattern marks.
  function automatic bit saturated_slot(input longint j, input int c);
    longint slot;
    if (gen_burst_slots == 0) return ($urandom % 100) < gen_saturate_percent;
    slot = 20 * (j - gen_burst_start) + c;
    if (slot < 0 || slot >= gen_burst_slots) return 0;
    if (slot < gen_burst_dense) return 1;
    return gen_burst_pattern[(slot - gen_burst_dense) % gen_burst_pattern.size()];
  endfunction

  // Make the photons of one transmitted symbol
  function automatic void make_symbol(input longint j);
    int symbol;
    logic [3:0] signal_lanes;
    bit special;
    special = plan_only.exists(j);
    symbol = plan_symbol.exists(j) ? plan_symbol[j] : int'($urandom % 16);
    if (special) signal_lanes = (plan_only[j] >= 0) ? 4'(1 << plan_only[j]) : 4'b0000;
    else signal_lanes = gen_lanes & ~gen_mute & ~gen_saturate;
    tx_symbol[j] = symbol;
    tx_lanes[j] = signal_lanes;
    for (int i = 0; i < 4; i++) begin
      if (special) begin
        if (signal_lanes[i]) for (int k = 0; k < 6; k++) emit(i, j, 256.0 * 8 + 128.0, k % 3);
        continue;
      end
      if (gen_saturate[i] && gen_lanes[i] && !gen_mute[i]) begin
        for (int c = 0; c < 20; c++) begin
          if (saturated_slot(j, c)) begin
            int fine;
            fine = (gen_hot_fine >= 0) ? gen_hot_fine + int'($urandom % gen_hot_width) : int'($urandom % 256);
            emit(i, j, 256.0 * c + fine, 0);
          end
        end
        continue;
      end
      if (!signal_lanes[i]) continue;
      for (int k = 0; k < gen_signal; k++) begin
        int phase;
        phase = gen_phase + int'($urandom % (2 * gen_spread + 1)) - gen_spread;
        emit(i, j, 256.0 * symbol + phase, int'($urandom % (gen_delay_max + 1)));
      end
      if (($urandom % 1000) < gen_background)
        emit(i, j, real'($urandom % SYMBOL_RAW), int'($urandom % (gen_delay_max + 1)));
    end
  endfunction

  // Run the transmitter ahead of the lanes
  initial begin
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      if (!gen_on) continue;
      if (gen_timed) begin
        if (real'(now_ps()) < symbol_start_time(gen_next) - GEN_LEAD * 7500.0) continue;
      end else begin
        if (real'(lane_raw_now(0)) < symbol_start_raw(gen_next) - 256.0 * GEN_LEAD) continue;
      end
      make_symbol(gen_next);
      gen_next++;
    end
  end

  // Start the transmitter three windows ahead
  task automatic start_generator();
    gen_window0 = current_window() + 3;
    gen_base_j = 0;
    gen_base_x = real'(r0 + SYMBOL_RAW * gen_window0);
    gen_rate = real'(SYMBOL_RAW);
    gen_next = 0;
    gen_timed = 0;
    gen_on = 1;
  endtask

  // Change the symbol rate from the next symbol on
  function automatic void set_rate(input real rate);
    gen_base_x = symbol_start_raw(gen_next);
    gen_base_j = gen_next;
    gen_rate = rate;
  endfunction

  // Wait until the generator has made symbol j
  task automatic wait_symbol(input longint j);
    while (gen_next <= j) @(posedge clk_core);
  endtask

  // Wait until the LLR word of window w has arrived
  task automatic wait_word(input longint w, input string label);
    longint start;
    start = core_cycles;
    while (sink.count() <= w) begin
      @(posedge clk_core);
      if (core_cycles - start > 4000) begin
        fail($sformatf("%s: LLR word of window %0d never arrived (%0d words)", label, w, sink.count()));
        return;
      end
    end
  endtask

  // Wait until the listed lanes have nothing queued and their entries have drained
  task automatic wait_quiet(input logic [3:0] lane_set);
    for (int i = 0; i < 4; i++) begin
      if (!lane_set[i]) continue;
      while (!lanes.quiet(i)) @(posedge clk_core);
    end
    core_wait(40);
  endtask

  // Reset and start every clock
  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clocks_on = 1;
    if (lanes.started) begin
      for (int i = 0; i < 4; i++) begin
        lanes.restart_ps[i] = lanes.first_edge_ps[i];
        lanes.running[i] = 1;
      end
    end
    lanes.started = 1;
    #(100.0 + ($urandom % 100));
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #(50.0 + ($urandom % 7000) / 100.0);
    rst_n = 1'b1;
    after_core_reset();
  endtask

  // Estimate lane times after the core leaves reset
  task automatic after_core_reset();
    core_wait(30);
    for (int i = 0; i < 4; i++) begin
      phys_k[i] = (core_cycles - release_cycle) - (lanes.edge_count[i] - 1);
      true_k[i] = phys_k[i];
      offset_value[i] = 0;
    end
    rx_ctrl = 0;
    loop_ctrl = 32'h0020_0840;
    llr_ctrl = 32'h0100_0340;
  endtask

  // Start an epoch: enable the receiver and learn R[0]
  task automatic enable_rx(input bit track, input bit from_disabled = 0);
    logic [31:0] data;
    longint start_ps;
    longint end_ps;
    longint start_cycle;
    longint end_cycle;
    longint expected;
    longint difference;
    model = new();
    forget_closes();
    model.weight = int'(llr_ctrl[7:0]);
    model.dead_slots = int'(llr_ctrl[10:8]);
    model.active_pixels = int'(llr_ctrl[24:16]);
    model.loop_enable = loop_ctrl[0];
    model.kp_shift = int'(loop_ctrl[7:4]);
    model.ki_shift = int'(loop_ctrl[11:8]);
    for (int i = 0; i < 4; i++) begin
      lane_time_t segment;
      segment.lane = i;
      segment.from_edge = 0;
      segment.k = true_k[i];
      model.lane_times.push_back(segment);
      model.initial_offset[i] = offset_value[i];
    end
    if (!from_disabled) reg_write(REG_RX_CTRL, 32'h0000_00F0);
    start_ps = now_ps();
    start_cycle = core_cycles - release_cycle;
    sink.clear();
    reg_write(REG_RX_CTRL, 32'h0000_00F1 | (32'(track) << 1));
    end_ps = now_ps();
    end_cycle = core_cycles - release_cycle;
    reg_read(REG_RX_START, data);
    expected = 256 * ((start_cycle + end_cycle) / 2 + 32);
    difference = (longint'(data[19:0]) - expected) & 20'hFFFFF;
    if (difference >= 524288) difference -= 1048576;
    r0 = expected + difference;
    check(r0 % 256 == 0, $sformatf("RX_START 0x%05h is not a whole slot", data[19:0]));
    check(r0 / 256 - 32 >= start_cycle - 6 && r0 / 256 - 32 <= end_cycle + 2,
          $sformatf("RX_START gives time base %0d, enable written between cycles %0d and %0d",
                    r0 / 256 - 32, start_cycle, end_cycle));
    model.enable_start_ps = start_ps;
    model.enable_end_ps = end_ps;
    model.r0 = r0;
  endtask

  // Set the model's lane time for the newest segment of a lane
  function automatic void set_lane_time(input int lane, input longint k);
    for (int i = model.lane_times.size() - 1; i >= 0; i--) begin
      if (model.lane_times[i].lane == lane) begin
        model.lane_times[i].k = k;
        return;
      end
    end
  endfunction

  // Plan one pulse symbol per lane, each between empty symbols
  task automatic plan_calibration(input logic [3:0] lane_set, output longint windows [4]);
    longint j;
    j = gen_next + 2;
    plan_only[j] = -1;
    j++;
    for (int i = 0; i < 4; i++) begin
      windows[i] = -1;
      if (!lane_set[i]) continue;
      plan_only[j] = i;
      plan_symbol[j] = 8;
      windows[i] = gen_window0 + j;
      plan_only[j + 1] = -1;
      j += 2;
    end
  endtask

  // Learn each lane's time from the slot where its pulse decoded
  task automatic finish_calibration(input logic [3:0] lane_set, input longint windows [4], output int shifts [4]);
    for (int i = 0; i < 4; i++) begin
      int symbol;
      shifts[i] = 0;
      if (!lane_set[i]) continue;
      if (sink.count() <= windows[i]) begin
        fail($sformatf("calibration word of lane %0d (window %0d) missing", i, windows[i]));
        continue;
      end
      symbol = decode_word(sink.words[windows[i]]);
      if (symbol < 0) begin
        fail($sformatf("calibration of lane %0d: window %0d word 0x%08h has an undecided bit", i, windows[i],
                       sink.words[windows[i]]));
        continue;
      end
      shifts[i] = symbol - 8;
      true_k[i] = phys_k[i] + shifts[i] - (offset_value[i] - phys_off[i]) / 256;
      set_lane_time(i, true_k[i]);
      $display("calibration: lane %0d pulse in slot %0d, lane time = edge_index + %0d", i, symbol, true_k[i]);
    end
  endtask

  task automatic calibrate(input logic [3:0] lane_set, output int shifts [4]);
    longint windows [4];
    plan_calibration(lane_set, windows);
    for (int i = 0; i < 4; i++) if (lane_set[i]) wait_word(windows[i], "calibration");
    finish_calibration(lane_set, windows, shifts);
  endtask

  // Write lane offsets while the lanes are quiet
  task automatic write_offsets(input logic [3:0] lane_set, input longint values [4]);
    logic [3:0] saved;
    saved = gen_mute;
    gen_mute = gen_mute | lane_set;
    wait_quiet(lane_set);
    for (int i = 0; i < 4; i++) begin
      change_t change;
      if (!lane_set[i]) continue;
      change.lane = i;
      change.start_ps = now_ps();
      reg_write(lane_reg(REG_LANE_OFFSET, i), 32'(values[i] & 20'hFFFFF));
      change.end_ps = now_ps();
      change.value = values[i];
      model.offsets.push_back(change);
      offset_value[i] = values[i];
    end
    core_wait(4);
    gen_mute = saved;
  endtask

  // Align lanes to the bench's frame
  task automatic align_direct(input logic [3:0] lane_set);
    longint values [4];
    for (int i = 0; i < 4; i++) values[i] = phys_off[i] - 256 * (true_k[i] - phys_k[i]);
    write_offsets(lane_set, values);
  endtask

  // Common start: reset, configure, enable, calibrate and align
  task automatic standard_start(input bit loop_on, input bit track_on, input int threshold, input bit start_data = 1);
    int shifts [4];
    power_up();
    loop_ctrl = {8'h00, 8'(threshold), 4'h0, 4'd8, 4'd4, 3'b000, loop_on};
    reg_write(REG_LOOP_CTRL, loop_ctrl);
    enable_rx(track_on);
    gen_lanes = 4'hF;
    gen_mute = 4'hF;
    start_generator();
    calibrate(4'hF, shifts);
    align_direct(4'hF);
    if (start_data) gen_mute = 4'h0;
  endtask

  // Compare every received word with the model. With open_edges set, an
  // event whose slot a trim step of open timing decides, or that lies within
  // the trim tolerance of its slot's edges, is allowed, and the words that
  // it can change (its window's, the one before and the two after) are shown
  // and counted but not failed; every other word must match.
  task automatic check_words(input string label, input int from_window, input int allowed_mismatches,
                             input bit open_edges = 0);
    int n;
    int mismatches;
    int undecided;
    n = sink.count();
    model.words = lanes.log_words;
    model.edge_margin = open_edges ? TRIM_TOLERANCE : 0;
    model.compute(n + 4);
    model.edge_margin = 0;
    if (model.errors > 0) fail($sformatf("%s: model: %s", label, model.first_error));
    if (!open_edges)
      check(model.edge_ambiguous == 0,
            $sformatf("%s: the slots of %0d events depend on when a trim step takes effect", label,
                      model.edge_ambiguous));
    mismatches = 0;
    undecided = 0;
    for (int w = from_window; w < n; w++) begin
      bit last_expected;
      last_expected = (w % CODEWORD_WORDS) == CODEWORD_WORDS - 1;
      if (open_edges && model.edge_windows.exists(w) && sink.lasts[w] == last_expected
          && sink.words[w] !== model.expected[w]) begin
        undecided++;
        $display("%s: window %0d word 0x%08h, model 0x%08h, where a trim step of open timing decides a slot", label,
                 w, sink.words[w], model.expected[w]);
      end else if (sink.words[w] !== model.expected[w] || sink.lasts[w] != last_expected) begin
        mismatches++;
        if (mismatches <= 3 || mismatches > allowed_mismatches) begin
          string counts;
          counts = "";
          for (int s = 0; s < 20; s++) counts = {counts, $sformatf(" %0d", model.slot_counts[20 * w + s])};
          $display("%s: window %0d word 0x%08h last %0d, model 0x%08h last %0d, model slots%s", label, w,
                   sink.words[w], sink.lasts[w], model.expected[w], last_expected, counts);
        end
        if (mismatches > allowed_mismatches) begin
          fail($sformatf("%s: LLR word of window %0d differs from the model", label, w));
          break;
        end
      end
    end
    $display("%s: %0d LLR words compared with the model, %0d differ (%0d allowed)", label, n - from_window,
             mismatches, allowed_mismatches);
    if (open_edges)
      $display("%s: %0d events whose slot a trim step of open timing decides, %0d windows beside them or beside slot edges, %0d words differ there",
               label, model.edge_ambiguous, model.edge_windows.size(), undecided);
  endtask

  // LANE_TRACK, read with the closes held, against the model's trims after window n-1.
  // Where the open timing of a trim step decided an early or late count, the model's
  // trim may step a close apart from the design's, so the comparison allows TRIM_TOLERANCE.
  task automatic check_trims(input string label, input logic [31:0] track [4], input int n);
    int tolerance;
    tolerance = (model.track_ambiguous == 0) ? 0 : TRIM_TOLERANCE;
    $display("%s: %0d events on the early-late boundary near a trim step, trims compared within %0d", label,
             model.track_ambiguous, tolerance);
    for (int i = 0; i < 4; i++) begin
      longint expected;
      longint difference;
      expected = model.trims[4 * (n - 1) + i];
      difference = signed20(32'(longint'(track[i][19:0]) - expected));
      $display("%s: lane %0d trim %0d, model %0d", label, i, signed20(track[i]), expected);
      check(track[i][31:20] == 0 && difference >= -tolerance && difference <= tolerance,
            $sformatf("%s: LANE_TRACK of lane %0d is 0x%05h, model %0d", label, i, track[i], expected));
    end
  endtask

  // Compare decoded symbols with the transmitted ones
  task automatic check_decoded(input string label, input longint from_j, input longint to_j, input int allowed);
    int errors;
    int compared;
    errors = 0;
    compared = 0;
    for (longint j = from_j; j <= to_j; j++) begin
      longint w;
      int symbol;
      if (!tx_lanes.exists(j) || tx_lanes[j] == 0 || plan_only.exists(j)) continue;
      w = gen_window0 + j;
      if (w >= sink.count()) break;
      symbol = decode_word(sink.words[w]);
      compared++;
      if (symbol != tx_symbol[j]) begin
        errors++;
        if (errors <= 3) $display("%s: window %0d decoded %0d, sent %0d (word 0x%08h)", label, w, symbol,
                                  tx_symbol[j], sink.words[w]);
      end
    end
    $display("%s: %0d symbols decoded, %0d wrong (%0d allowed)", label, compared, errors, allowed);
    check(errors <= allowed, $sformatf("%s: %0d symbols decoded wrong", label, errors));
    check(compared > 0, $sformatf("%s: no symbol decoded", label));
  endtask

  // Lane counters from the words sampled in a time range
  function automatic void lane_counts(input int lane, input longint from_ps, input longint to_ps,
                                      output int reserved, output int stale, output int masked);
    reserved = 0;
    stale = 0;
    masked = 0;
    foreach (lanes.log_words[i]) begin
      lane_word_t w;
      logic [63:0] mask;
      w = lanes.log_words[i];
      if (w.lane != lane || w.time_ps < from_ps || w.time_ps > to_ps || w.kind == 0) continue;
      if (w.kind >= 2) reserved++;
      else if (w.coarse > MAX_AGE) stale++;
      else begin
        mask = model.setting_at(model.masks, model.initial_mask[lane], lane, w.time_ps, "mask");
        if (mask[w.pixel]) masked++;
      end
    end
  endfunction

  // Copy the lane counters and read them
  task automatic snapshot(output logic [31:0] count_a [4], output logic [31:0] count_b [4], input int lanes_clocked = -1);
    logic [31:0] data;
    snapshot_ps = now_ps();
    reg_write(REG_SNAPSHOT, 32'h1);

    // Running lanes copy within their synchronizers; a lane without a clock holds busy for 64 cycles
    if (lanes_clocked >= 0) begin
      reg_read(REG_STATUS, data);
      check(data[9] == (lanes_clocked != 4'hF),
            $sformatf("STATUS.snapshot_busy %0d at the first read after SNAPSHOT, clocked lanes 0x%0h", data[9],
                      lanes_clocked));
    end
    wait_status(9, 0, 60, "snapshot");
    for (int i = 0; i < 4; i++) begin
      reg_read(lane_reg(REG_LANE_COUNT_A, i), count_a[i]);
      reg_read(lane_reg(REG_LANE_COUNT_B, i), count_b[i]);
    end
  endtask

  // No lane FIFO dropped an event
  task automatic check_overflow(input string label);
    logic [31:0] count_a [4];
    logic [31:0] count_b [4];
    snapshot(count_a, count_b);
    for (int i = 0; i < 4; i++)
      check(count_b[i][31:16] == 0, $sformatf("%s: lane %0d FIFO overflow count %0d", label, i, count_b[i][31:16]));
  endtask

  // Late, dropped and overflow counts are zero
  task automatic check_clean(input string label);
    for (int i = 0; i < 4; i++) reg_expect(lane_reg(REG_LANE_LATE, i), 32'hFFFF, 0, {label, ": LANE_LATE"});
    reg_expect(REG_LLR_DROPPED, 32'hFFFF_FFFF, 0, {label, ": LLR_DROPPED"});
    check_overflow(label);
  endtask

  // Throughput by a least-squares fit of word times
  function automatic real fit_rate_mbps(input int from_index, input int to_index);
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real count;
    real slope;
    sum_x = 0;
    sum_y = 0;
    sum_xx = 0;
    sum_xy = 0;
    count = 0;
    for (int k = from_index; k <= to_index; k++) begin
      real x;
      real y;
      x = real'(k - from_index);
      y = real'(sink.times_ps[k] - sink.times_ps[from_index]);
      sum_x += x;
      sum_y += y;
      sum_xx += x * x;
      sum_xy += x * y;
      count += 1.0;
    end
    slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
    return 4.0 / slope * 1.0e6;
  endfunction

  // Give every lane a period and a first edge_index
  task automatic set_lanes(input real period0, input real period1, input real period2, input real period3,
                           input real phase0_ns, input real phase1_ns, input real phase2_ns, input real phase3_ns);
    lanes.period_ps[0] = period0;
    lanes.period_ps[1] = period1;
    lanes.period_ps[2] = period2;
    lanes.period_ps[3] = period3;
    lanes.first_edge_ps[0] = origin_ps + 3750.0 + 1000.0 * phase0_ns;
    lanes.first_edge_ps[1] = origin_ps + 3750.0 + 1000.0 * phase1_ns;
    lanes.first_edge_ps[2] = origin_ps + 3750.0 + 1000.0 * phase2_ns;
    lanes.first_edge_ps[3] = origin_ps + 3750.0 + 1000.0 * phase3_ns;
  endtask

  // Sustained traffic at the link's rate, every word against the model
`ifdef LOOP_PROBE
`include "loop_probe.svh"
`endif

  task automatic test_workload();
    longint first_j;
    longint first_window;
    real rate;
    watchdog_ns = 150000;
    set_lanes(LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, 0.3, 2.1, 4.4, 6.0);
    gen_signal = 3;
    gen_background = 500;
    gen_spread = 60;
    standard_start(0, 0, 32);
    first_j = gen_next + 1;
    first_window = gen_window0 + first_j;

    // Run 400 symbols
    wait_symbol(first_j + 400);
    gen_lanes = 4'h0;
    wait_word(first_window + 404, "workload");
    check_words("workload", 0, 0);
    rate = fit_rate_mbps(int'(first_window) + 2, int'(first_window) + 398);
    $display("FIGURE throughput_mbps %0.3f", rate);
    check(rate >= 26.66, $sformatf("throughput %0.3f Mb/s below 26.66", rate));
    check_clean("workload");
    $display("FIGURE cycles %0d", core_cycles);
`ifdef LOOP_PROBE
    report_loop_latency(int'(first_window) + 2, int'(first_window) + 398);
`endif
  endtask

  // Align lanes 1 to 3 to lane 0 in absolute time, to a fraction of a slot
  task automatic align_absolute();
    longint values [4];
    real reference_ps;
    real raw_reference;
    reference_ps = real'(lanes.edge_time[0][lanes.edge_count[0] - 1]);
    raw_reference = real'(256 * (lanes.edge_count[0] - 1 + phys_k[0]) + phys_off[0]);
    for (int i = 0; i < 4; i++) begin
      longint n;
      real fraction;
      values[i] = offset_value[i];
      if (i == 0) continue;
      n = lanes.edge_count[i] - 1;
      while (real'(lanes.edge_time[i][n]) > reference_ps) n--;
      fraction = (reference_ps - real'(lanes.edge_time[i][n])) / lanes.period_ps[i];
      values[i] = longint'(raw_reference - 256.0 * (real'(n + true_k[i]) + fraction));
    end
    write_offsets(4'hE, values);
  endtask

  // Transmit in absolute time from two symbols on, with symbol starts where
  // lane 0, at its present trim and its first period, puts window starts
  task automatic start_timed(input real period_ps, input int lane0_trim);
    longint j0;
    j0 = gen_next + 2;
    gen_base_x = symbol_start_raw(j0);
    gen_base_j = j0;
    gen_rate = 5120.0;
    tx_period_ps = period_ps;
    tx_start_ps = lanes.first_edge_ps[0]
                + ((gen_base_x - real'(offset_value[0] + lane0_trim)) / 256.0 - real'(true_k[0])) * lanes.period_ps[0];
    for (longint j = gen_next; j < j0; j++) plan_only[j] = -1;
    gen_timed = 1;
  endtask

  // Raw time of the transmitter at a wall time, in the frame of the windows
  function automatic real transmitter_raw(input real time_ps);
    return gen_base_x + (time_ps - tx_start_ps) * 256.0 / tx_period_ps;
  endfunction

  // Raw time of a lane at a wall time, without its trim
  function automatic real lane_raw_at(input int lane, input real time_ps);
    longint n;
    n = lanes.edge_count[lane] - 1;
    while (n > 0 && real'(lanes.edge_time[lane][n]) > time_ps) n--;
    return 256.0 * (real'(n + model.lane_k(lane, n)) + (time_ps - real'(lanes.edge_time[lane][n])) / lanes.period_ps[lane])
         + real'(offset_value[lane]);
  endfunction

  // Change the transmitter's slot period from the next symbol on
  function automatic void set_tx_period(input real period_ps);
    gen_base_x = gen_base_x + real'(gen_next - gen_base_j) * gen_rate;
    tx_start_ps = symbol_start_time(gen_next);
    gen_base_j = gen_next;
    tx_period_ps = period_ps;
  endfunction

  // Lanes drift against clk_core and against each other, loop and lane tracking on
  task automatic test_drift();
    longint j0;
    logic [31:0] data;
    logic [31:0] drift_before [4];
    logic [31:0] drift_after [4];
    logic [31:0] track [4];
    int trim [4];
    int spread;
    int drift_change;
    watchdog_ns = 200000;

    // Lane edges start 0.3 to 2.2 ns after clk_core's and pass it within 3,000 cycles
    set_lanes(LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, 0.3, 0.9, 1.6, 2.2);
    gen_signal = 4;
    gen_background = 300;
    gen_spread = 24;
    standard_start(1, 1, 8, 0);

    align_absolute();
    start_timed(lanes.period_ps[0], 0);
    gen_mute = 4'h0;

    // Part 1: every lane at +100 ppm
    j0 = gen_base_j;
    wait_symbol(j0 + 160);
    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_DRIFT, i), drift_before[i]);

    // Part 2: lanes 2 and 3 at -100 ppm
    lanes.period_ps[2] = LANE_SLOW_PS;
    lanes.period_ps[3] = LANE_SLOW_PS;
    wait_symbol(j0 + 440);
    gen_lanes = 4'h0;
    wait_word(gen_window0 + j0 + 444, "drift");
    for (int i = 0; i < 4; i++) begin
      reg_read(lane_reg(REG_LANE_DRIFT, i), drift_after[i]);
      reg_read(lane_reg(REG_LANE_TRACK, i), track[i]);
      trim[i] = int'(signed20(track[i]));
      $display("drift: lane %0d drift %0d then %0d slots, trim %0d", i, int'(signed'(drift_before[i][11:0])),
               int'(signed'(drift_after[i][11:0])), trim[i]);
    end
    reg_read(REG_SLIP_COUNT, data);
    $display("drift: SLIP_COUNT up %0d down %0d", data[15:0], data[31:16]);
    check_decoded("drift", j0 + 12, j0 + 440, 0);

    // Lanes 2 and 3 fell 1.1 slots behind lanes 0 and 1, and tracking followed
    spread = ((trim[2] + trim[3]) - (trim[0] + trim[1])) / 2;
    $display("drift: trim spread %0d/256 slot between the pairs", spread);
    check(spread >= 140, $sformatf("lane tracking followed only %0d/256 of about 287/256 slot", spread));
    drift_change = (int'(signed'(drift_after[2][11:0])) - int'(signed'(drift_after[0][11:0])))
                 - (int'(signed'(drift_before[2][11:0])) - int'(signed'(drift_before[0][11:0])));
    check(drift_change <= 0 && drift_change >= -3,
          $sformatf("LANE_DRIFT of lane 2 against lane 0 changed by %0d, expected about -1", drift_change));
  endtask

  // Transmitter 100 ppm slow or fast, loop on, through a slot step
  task automatic test_slip(input bit fast);
    longint j0;
    longint values [4];
    logic [31:0] slip_count;
    logic [31:0] loop_phase;
    logic [31:0] symbol_count;
    int n;
    int min_spacing;
    watchdog_ns = 200000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.4, 2.0, 3.7, 5.9);
    gen_signal = 3;
    gen_background = 300;
    gen_spread = 16;
    standard_start(1, 0, 32, 0);

    // Start early or late in the slot so the phase passes half a slot soon
    gen_phase = fast ? 24 : 232;
    set_rate(fast ? 5120.0 * (1.0 - 1.0e-4) : 5120.0 * (1.0 + 1.0e-4));
    j0 = gen_next;
    gen_mute = 4'h0;

    // Stall every close for a window, then let the lanes catch up
    if (fast) begin
      for (int round = 0; round < 2; round++) begin
        wait_symbol(j0 + 30 + 40 * round);
        gen_mute[3] = 1'b1;
        for (int i = 0; i < 4; i++) values[i] = offset_value[i];
        values[3] = offset_value[3] - 6400;
        write_offsets(4'b1000, values);
        core_wait(30);
        values[3] = offset_value[3] + 6400;
        write_offsets(4'b1000, values);
        gen_mute[3] = 1'b0;
      end
    end

    wait_symbol(j0 + 130);
    gen_lanes = 4'h0;
    wait_word(gen_window0 + j0 + 134, "slip");

    // Leave every lane out so that no window closes, then read the loop state
    reg_write(REG_RX_CTRL, rx_ctrl & ~32'hF0);
    core_wait(40);
    reg_read(REG_SYMBOL_COUNT, symbol_count);
    reg_read(REG_SLIP_COUNT, slip_count);
    reg_read(REG_LOOP_PHASE, loop_phase);
    reg_expect(REG_SYMBOL_COUNT, 32'hFFFF_FFFF, symbol_count, "SYMBOL_COUNT with no running lane");
    n = int'(symbol_count);
    check(sink.count() == n, $sformatf("%0d LLR words for %0d closed windows", sink.count(), n));
    check_words(fast ? "slip_fast" : "slip", 0, 0);
    check_decoded(fast ? "slip_fast" : "slip", j0 + 10, j0 + 128, 0);

    // Slot steps and loop state against the model after the last close
    $display("%s: SLIP_COUNT up %0d down %0d, LOOP_PHASE P %0d I %0d; model after window %0d: up %0d down %0d P %0d I %0d",
             fast ? "slip_fast" : "slip", slip_count[15:0], slip_count[31:16], $signed(loop_phase[15:0]),
             $signed(loop_phase[31:16]), n - 1, model.slips_up[n - 1], model.slips_down[n - 1],
             model.phase_sum[n - 1], model.integral[n - 1]);
    check(slip_count == {16'(model.slips_down[n - 1]), 16'(model.slips_up[n - 1])}, "SLIP_COUNT differs from the model");
    check(loop_phase == {16'(model.integral[n - 1]), 16'(model.phase_sum[n - 1])}, "LOOP_PHASE differs from the model");
    if (fast) check(model.slips_down[n - 1] >= 1, "no downward slot step in the run");
    else check(model.slips_up[n - 1] >= 1, "no upward slot step in the run");

    // Closest LLR words
    min_spacing = 1000;
    for (int k = 1; k < sink.count(); k++) begin
      int spacing;
      spacing = int'((sink.valid_times_ps[k] - sink.valid_times_ps[k - 1]) / longint'(core_period_ns * 1000.0));
      if (spacing < min_spacing) min_spacing = spacing;
    end
    $display("FIGURE min_word_spacing_cycles %0d", min_spacing);

    // Events held behind a stalled close must fit in the FIFOs
    check_overflow(fast ? "slip_fast" : "slip");
    if (!fast) window_edges();
  endtask

  // Events on either side of a window start, and of the earliest end of the
  // window after it, which a step of minus half a slot makes its real end
  task automatic window_edges();
    longint m;
    longint edge_raw;
    int at_start [2];
    int at_end [2];

    // Loop with KP 0, so eight early events in one slot give the step -128
    loop_ctrl = 32'h0020_0F01;
    reg_write(REG_LOOP_CTRL, loop_ctrl);

    // Lanes 1 to 3 run 32 slots ahead of lane 0, so their events wait at the
    // FIFO head and are judged again in every cycle up to and after a close
    for (int i = 1; i < 4; i++) phys_off[i] += 32 * 256;
    align_direct(4'b1110);
    enable_rx(0);
    m = current_window() + 4;

    // Window m: the step; windows m+2 and m+3 start at R[m+2] and R[m+2] + 4992
    for (int k = 0; k < 8; k++) emit_raw(0, r0 + SYMBOL_RAW * m + 5 * 256 + 8 * k);
    edge_raw = r0 + SYMBOL_RAW * (m + 2);
    for (int i = 1; i < 4; i++) begin
      emit_raw(i, edge_raw - 1);
      emit_raw(i, edge_raw);
      emit_raw(i, edge_raw + 4991);
      emit_raw(i, edge_raw + 4992);
    end
    wait_word(m + 6, "edges");
    check_words("edges", 0, 0);

    // The scenario holds in the model: each edge event opens its window
    check(model.delta[m] == -128, $sformatf("edges: model step %0d from window %0d, expected -128", model.delta[m], m));
    check(model.window_start[m + 2] == edge_raw && model.window_start[m + 3] == edge_raw + 4992,
          "edges: model windows m+2 and m+3 not at the planned starts");
    at_start = '{0, 0};
    at_end = '{0, 0};
    foreach (model.placed[k]) begin
      if (model.placed[k].lane == 0) continue;
      if (model.placed[k].slot == 0 && model.placed[k].phase == 0) begin
        if (model.placed[k].window == m + 2) at_start[0]++;
        if (model.placed[k].window == m + 3) at_start[1]++;
      end
      if (model.placed[k].slot == 19 && model.placed[k].window == m + 1 && model.placed[k].phase == 255) at_end[0]++;
      if (model.placed[k].slot == 19 && model.placed[k].window == m + 2 && model.placed[k].phase == 127) at_end[1]++;
    end
    check(at_start[0] == 3 && at_start[1] == 3 && at_end[0] == 3 && at_end[1] == 3,
          $sformatf("edges: model places %0d, %0d events at the starts of windows m+2, m+3 and %0d, %0d at the ends of m+1, m+2, expected 3 each",
                    at_start[0], at_start[1], at_end[0], at_end[1]));
    $display("edges: lanes 1 to 3 at R[%0d] and R[%0d] = R[%0d] + 4992, words 0x%08h 0x%08h", m + 2, m + 3, m + 2,
             sink.words[m + 2], sink.words[m + 3]);
  endtask

  // Raw time of lane 0 to wall time
  function automatic longint lane0_time_of_raw(input longint raw);
    longint n;
    n = (raw - offset_value[0] + 255) / 256 - true_k[0];
    if (n < 0) return 0;
    if (n < lanes.edge_count[0]) return lanes.edge_time[0][n];
    return lanes.edge_time[0][lanes.edge_count[0] - 1]
         + longint'(real'(n - lanes.edge_count[0] + 1) * lanes.period_ps[0]);
  endfunction

  // Decoder holds llr_ready low until the buffer is full, later takes 100 words and holds again
  task automatic test_backpressure();
    longint windows [4];
    int shifts [4];
    longint arrive[$];
    longint reads[$];
    longint delivered[$];
    longint dropped;
    longint arrival_drops[$];
    logic [31:0] data;
    int n;
    int held;
    watchdog_ns = 750000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 1.1, 2.9, 4.2, 6.6);
    gen_signal = 2;
    gen_background = 300;
    sink.ready_mode = 1;
    power_up();
    enable_rx(0);
    gen_lanes = 4'hF;
    gen_mute = 4'hF;
    start_generator();
    plan_calibration(4'hF, windows);
    gen_mute = 4'h0;

    // Hold until the buffer is full, then read one word per cycle
    while (current_window() < 1024 + 8) core_wait(20);
    sink.ready_mode = 0;

    // Take 100 words of the codeword after the discarded one, then hold again
    while (current_window() < 1536 + 4) core_wait(20);
    held = sink.count() + 100;
    sink.accept_limit = held;
    while (current_window() < 1536 + 100 + 1024 + 8) core_wait(20);
    sink.accept_limit = -1;
    sink.ready_mode = 2;
    while (current_window() < 3072 + 12) core_wait(20);
    gen_lanes = 4'h0;
    core_wait(400);

    // Learn lane times from codeword 0, then the model
    finish_calibration(4'hF, windows, shifts);
    model.words = lanes.log_words;
    n = int'(current_window()) - 30;
    model.compute(n);
    for (int k = 0; k < n; k++) arrive.push_back(lane0_time_of_raw(model.window_start[k + 1]) + 40 * 7500);
    foreach (sink.times_ps[k]) reads.push_back(sink.times_ps[k]);
    buffer_model(arrive, reads, delivered, dropped, arrival_drops);

    // Only whole codewords reach the decoder
    $display("backpressure: %0d words delivered, model %0d, model dropped %0d", sink.count(), delivered.size(), dropped);
    check(sink.count() >= delivered.size() - 2, "fewer words delivered than the model says");
    for (int k = 0; k < delivered.size() && k < sink.count(); k++) begin
      bit last_expected;
      last_expected = (delivered[k] % CODEWORD_WORDS) == CODEWORD_WORDS - 1;
      if (sink.words[k] !== model.expected[delivered[k]] || sink.lasts[k] != last_expected) begin
        fail($sformatf("backpressure: word %0d is 0x%08h last %0d, model: window %0d 0x%08h last %0d", k,
                       sink.words[k], sink.lasts[k], delivered[k], model.expected[delivered[k]], last_expected));
        break;
      end
    end
    reg_read(REG_LLR_DROPPED, data);
    check(longint'(data) == dropped, $sformatf("LLR_DROPPED %0d, model %0d", data, dropped));
    check(dropped == 1024, $sformatf("model dropped %0d words, the scenario expects 1024", dropped));
    reg_read(REG_IRQ_STATUS, data);
    check(data[0], "IRQ_STATUS.llr_overflow not set");
    enable_over_partial();
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // Enable rises while the buffer holds a whole unread codeword and part of the next
  task automatic enable_over_partial();
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    logic [31:0] symbol_count;
    logic [31:0] running;
    longint first_symbol;
    int since_last;
    int taken;
    int partial;
    running = rx_ctrl;

    // Stop the decoder after the last word of the codeword on the link
    sink.ready_mode = 0;
    since_last = 0;
    for (int k = sink.count() - 1; k >= 0 && !sink.lasts[k]; k--) since_last++;
    sink.accept_limit = sink.count() + CODEWORD_WORDS - since_last;
    while (sink.count() < sink.accept_limit) core_wait(20);
    taken = sink.count();
    reg_read(REG_LLR_DROPPED, dropped);
    first_symbol = longint'(taken) + longint'(dropped);

    // Let one codeword and a quarter of the next fill, then stop the closes
    do begin
      core_wait(400);
      reg_read(REG_SYMBOL_COUNT, symbol_count);
    end while (longint'(symbol_count) < first_symbol + CODEWORD_WORDS + 128);
    reg_write(REG_RX_CTRL, 32'h0000_0001);
    core_wait(40);
    reg_read(REG_SYMBOL_COUNT, symbol_count);
    partial = int'(longint'(symbol_count) - first_symbol - CODEWORD_WORDS);
    check(partial > 0 && partial < CODEWORD_WORDS && sink.count() == taken,
          $sformatf("enable over a partial codeword: %0d words held past a whole codeword, %0d taken of %0d",
                    partial, sink.count(), taken));

    // Enable rises: the unshown words of the partial codeword are dropped and counted
    reg_write(REG_RX_CTRL, 32'h0000_0000);
    reg_write(REG_RX_CTRL, 32'h0000_0001);
    reg_expect(REG_LLR_DROPPED, 32'hFFFF_FFFF, dropped + 32'(partial), "LLR_DROPPED after enable rose over a partial codeword");

    // The buffer now holds the one whole codeword and has room for exactly
    // one more: with the decoder still held, the lanes run until codeword 0
    // after the rise is written, then the closes stop again. Words of
    // codeword 1 find the buffer full and are dropped, one count each.
    reg_write(REG_RX_CTRL, running);
    do begin
      core_wait(20);
      reg_read(REG_SYMBOL_COUNT, symbol_count);
    end while (symbol_count < CODEWORD_WORDS);
    reg_write(REG_RX_CTRL, 32'h0000_0001);
    core_wait(40);
    reg_read(REG_SYMBOL_COUNT, symbol_count);
    reg_read(REG_LLR_DROPPED, dropped_after);
    $display("backpressure: %0d symbols after the rise, LLR_DROPPED rose by %0d", symbol_count, dropped_after - dropped);
    check(sink.count() == taken, $sformatf("%0d words taken while the decoder was held", sink.count() - taken));
    check(dropped_after == dropped + 32'(partial) + (symbol_count - CODEWORD_WORDS),
          $sformatf("LLR_DROPPED rose by %0d after %0d symbols of the held buffer, expected %0d", dropped_after - dropped,
                    symbol_count, partial + int'(symbol_count) - CODEWORD_WORDS));

    // The held codeword and codeword 0 are delivered whole, each ended by llr_last
    sink.accept_limit = -1;
    core_wait(2 * CODEWORD_WORDS + 200);
    check(sink.count() == taken + 2 * CODEWORD_WORDS,
          $sformatf("%0d words delivered after enable rose over a whole codeword, expected %0d", sink.count() - taken,
                    2 * CODEWORD_WORDS));
    for (int k = taken; k < sink.count(); k++) begin
      if (sink.lasts[k] != ((k - taken) % CODEWORD_WORDS == CODEWORD_WORDS - 1)) begin
        fail($sformatf("word %0d after the rise has llr_last %0d", k - taken, sink.lasts[k]));
        break;
      end
    end
    $display("backpressure: enable rose over a whole codeword and %0d words, %0d words delivered after", partial,
             sink.count() - taken);
  endtask

  // Check the AHB outputs while hresetn is low
  task automatic watch_ahb_reset(input int cycles);
    repeat (cycles) begin
      @(posedge hclk);
      #1;
      check(hreadyout === 1'b1 && hresp === 1'b0, "AHB outputs not idle OKAY during hresetn");
      check(irq === 1'b0, "irq not 0 during hresetn");
    end
  endtask

  // A register value as a signed 20-bit number
  function automatic longint signed20(input logic [31:0] value);
    return longint'(signed'(value[19:0]));
  endfunction

  // Restart step 1: leave the lane out and reset it
  task automatic restart_reset(input int lane, input string label);
    lane_time_t segment;
    reg_write(REG_RX_CTRL, rx_ctrl & ~(32'h10 << lane));
    reg_write(REG_RX_CTRL, rx_ctrl | (32'h100 << lane));
    reg_write(REG_RX_CTRL, rx_ctrl & ~(32'h100 << lane));
    segment.lane = lane;
    segment.from_edge = lanes.edge_count[lane];
    segment.k = true_k[lane];
    model.lane_times.push_back(segment);

    // Access in the first cycle after the reset ends
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {label, ": first access after the lane reset"});
  endtask

  // Restart step 1, second half: lane_ready, and the trim cleared by the reset
  task automatic restart_ready(input int lane, input string label);
    wait_status(4 + lane, 1, 40, {label, ": lane_ready"});
    reg_expect(lane_reg(REG_LANE_TRACK, lane), 32'hFFFF_FFFF, 0, {label, ": LANE_TRACK after the lane reset"});
  endtask

  // Restart step 2: the offset from a running reference lane's offset, trim and drift
  task automatic restart_offset(input int lane, input int reference, input string label);
    logic [31:0] drift_reference;
    logic [31:0] drift_lane;
    logic [31:0] track_reference;
    longint values [4];
    reg_read(lane_reg(REG_LANE_DRIFT, reference), drift_reference);
    reg_read(lane_reg(REG_LANE_DRIFT, lane), drift_lane);
    reg_read(lane_reg(REG_LANE_TRACK, reference), track_reference);
    for (int i = 0; i < 4; i++) values[i] = offset_value[i];
    values[lane] = signed20(32'(offset_value[reference] + longint'(track_reference[19:0])
                                + 256 * (longint'(drift_reference[11:0]) - longint'(drift_lane[11:0]))));
    $display("%s: lane %0d drift %0d, reference lane %0d drift %0d and trim %0d: offset %0d", label, lane,
             $signed(drift_lane[11:0]), reference, $signed(drift_reference[11:0]), signed20(track_reference),
             values[lane]);
    write_offsets(4'(1 << lane), values);
  endtask

  // Restart one lane by steps 1 to 3 of the specification's procedure; a
  // pulse symbol on the lane then measures how far off it is
  task automatic restart_lane(input int lane, input string label);
    int shifts [4];
    restart_reset(lane, label);
    restart_ready(lane, label);
    restart_offset(lane, (lane + 1) % 4, label);
    reg_write(REG_RX_CTRL, rx_ctrl | (32'h10 << lane));

    // Step 2 leaves the lane less than 2 slots off
    calibrate(4'(1 << lane), shifts);
    $display("%s: lane %0d is %0d slots off after the restart procedure", label, lane, shifts[lane]);
    check(shifts[lane] >= -1 && shifts[lane] <= 1,
          $sformatf("%s: restart procedure left lane %0d %0d slots off", label, lane, shifts[lane]));
    align_direct(4'(1 << lane));
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] count_a [4];
    logic [31:0] count_b [4];
    longint edge_index;
    watchdog_ns = 200000;
    set_lanes(LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, 0.7, 2.3, 3.1, 5.2);
    standard_start(0, 0, 32);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    wait_symbol(gen_next + 20);

    // hresetn alone
    #($urandom % 15000 / 1000.0);
    hresetn = 1'b0;
    watch_ahb_reset(4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb.transfer(0, REG_ID, '0, 3'd2, 2'b10, 1, data);
    check(!ahb.last_error && !ahb.last_abort && data == ID_VALUE,
          $sformatf("first access after hresetn: 0x%08h error %0d", data, ahb.last_error));
    reg_expect(REG_RX_CTRL, 32'hFFFF_FFFF, rx_ctrl, "RX_CTRL after hresetn");
    wait_symbol(gen_next + 10);

    // Lane reset alone; lane 1's counters clear
    edge_index = lanes.edge_count[1] + 10;
    lanes.push_forced(1, edge_index, {2'b10, 30'h0});
    lanes.push_forced(1, edge_index + 1, {2'b11, 30'h0});
    core_wait(20);
    snapshot(count_a, count_b);
    check(count_a[1][15:0] >= 2, $sformatf("lane 1 reserved count %0d before its reset", count_a[1][15:0]));
    gen_mute[1] = 1'b1;
    wait_quiet(4'b0010);
    restart_lane(1, "resets");
    gen_mute[1] = 1'b0;
    snapshot(count_a, count_b);
    check(count_a[1][15:0] == 0, $sformatf("lane 1 reserved count %0d after its reset", count_a[1][15:0]));
    wait_symbol(gen_next + 20);

    // rst_n alone
    #($urandom % 7500 / 1000.0);
    rst_n = 1'b0;
    model.epoch_end_ps = now_ps();
    gen_on = 0;
    for (int i = 0; i < 4; i++) lanes.pending[i].delete();
    ahb.read(REG_RX_CTRL, data);
    check(ahb.last_error && ahb.last_error_shape, "register read during rst_n not answered by a two-cycle ERROR");
    ahb.read(FOLD_BANK0 + 12'h040, data);
    check(ahb.last_error && ahb.last_error_shape, "fold bin read during rst_n not answered by a two-cycle ERROR");
    check(irq === 1'b0, "irq not 0 during rst_n");
    #(200.0 + $urandom % 7500 / 1000.0);
    rst_n = 1'b1;

    // Access at the first hclk edge at which the AHB side sees the core out of reset
    hclk_wait(2);
    ahb.transfer(0, REG_ID, '0, 3'd2, 2'b10, 0, data);
    check(!ahb.last_error && !ahb.last_abort && data == ID_VALUE,
          $sformatf("first access after rst_n: 0x%08h error %0d", data, ahb.last_error));
    check_words("resets epoch 1", 0, 0);

    // The core restarts from its reset values
    after_core_reset();
    for (int a = 0; a < 'h0C0; a += 4) begin
      logic [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (a == REG_STATUS) mask = 32'hFFFF_FF0F;
      if (a >= 'h040 && (a & 'h1C) == 'h08) mask = 32'h0;
      reg_expect(12'(a), mask, reset_value(12'(a)), "register after rst_n");
    end
    enable_rx(0);
    gen_mute = 4'hF;
    start_generator();
    begin
      int shifts [4];
      calibrate(4'hF, shifts);
    end
    align_direct(4'hF);
    gen_mute = 4'h0;
    wait_symbol(gen_next + 30);
    gen_lanes = 4'h0;
    wait_word(sink.count() + 4, "resets epoch 2");
    check_words("resets epoch 2", 0, 0);
    check_clean("resets epoch 2");
  endtask

  // Resets at their minimum lengths in each cycle of a transfer, alone and together
  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] symbol_count;
    logic [31:0] track [4];
    longint values [4];
    longint track_start_ps;
    int n;
    int okay_count;
    int error_count_seen;
    watchdog_ns = 200000;
    set_lanes(LANE_FAST_PS, 7500.0, LANE_SLOW_PS, LANE_FAST_PS, 0.2, 1.9, 4.6, 6.8);
    power_up();
    okay_count = 0;
    error_count_seen = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 14; k++) begin
        written = 32'(k + 1) & 32'h1F;

        // Start a transfer and reset in its k-th cycle at a random point of the cycle.
        // The reset runs beside the transfer as a join_none process: Verilator can
        // split a long process between a fork and its join when it writes C++.
        resets_done = 0;
        fork
          begin
            hclk_wait(k + 1);
            #(($urandom % 15000) / 1000.0);
            if (kind != 1) rst_n = 1'b0;
            if (kind != 0) hresetn = 1'b0;
            core_released = (kind == 1);
            fork
              begin
                if (kind != 1) begin
                  #120;
                  rst_n = 1'b1;
                end
                core_released = 1;
              end
            join_none
            #30;
            if (kind != 0) begin
              @(posedge hclk);
              #1;
              hresetn = 1'b1;
            end
            wait (core_released);
            resets_done = 1;
          end
        join_none
        if (kind == 1) ahb.write(REG_IRQ_ENABLE, written);
        else ahb.read(REG_LLR_CTRL, data);
        wait (resets_done);

        // The transfer ended with OKAY and correct data, or ERROR, or was abandoned by hresetn
        if (kind == 0) begin
          if (ahb.last_error) error_count_seen++;
          else begin
            okay_count++;
            check(data == reset_value(REG_LLR_CTRL), $sformatf("LLR_CTRL read 0x%08h across rst_n", data));
          end
        end

        // Access in the first cycle after the reset ends, then the block works
        if (kind != 0) begin
          if (kind == 2) hclk_wait(2);
          ahb.transfer(0, REG_ID, '0, 3'd2, 2'b10, kind == 1, data);
          check(!ahb.last_error && !ahb.last_abort && data == ID_VALUE,
                $sformatf("first access after %s: 0x%08h error %0d", kind == 1 ? "hresetn" : "both resets", data,
                          ahb.last_error));
        end
        core_wait(12);
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a minimum reset");
        reg_read(REG_IRQ_ENABLE, data);
        if (kind == 1) check(data == 0 || data == written, $sformatf("IRQ_ENABLE 0x%08h after hresetn in a write", data));
        else check(data == 0, $sformatf("IRQ_ENABLE 0x%08h after rst_n", data));
        if (kind == 1) reg_write(REG_IRQ_ENABLE, 0);
      end
    end
    $display("reset_min: reads across rst_n: %0d OKAY, %0d ERROR", okay_count, error_count_seen);

    // Lane resets at their minimum, one after another
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_RX_CTRL, 32'h100 << i);
      reg_write(REG_RX_CTRL, 32'h0);
    end
    for (int i = 0; i < 4; i++) wait_status(4 + i, 1, 40, "lane_ready after a minimum lane reset");

    // The block works: enable, calibrate, traffic
    after_core_reset();
    for (int i = 0; i < 4; i++) begin
      phys_k[i] = true_k[i];
    end
    loop_ctrl = 32'h00FF_0840;
    reg_write(REG_LOOP_CTRL, loop_ctrl);
    enable_rx(0);
    gen_lanes = 4'hF;
    gen_mute = 4'hF;
    start_generator();
    begin
      int shifts [4];
      calibrate(4'hF, shifts);
    end
    align_direct(4'hF);

    // Pulses of lanes 1 and 3 late in their slots, 0 and 2 early, then lane tracking on
    for (int i = 0; i < 4; i++) values[i] = offset_value[i];
    values[1] = offset_value[1] + 128;
    values[3] = offset_value[3] + 192;
    write_offsets(4'b1010, values);
    gen_phase = 32;
    gen_spread = 0;
    gen_background = 0;
    track_start_ps = now_ps();
    reg_write(REG_RX_CTRL, rx_ctrl | 32'h2);
    gen_mute = 4'h0;
    wait_symbol(gen_next + 150);
    gen_lanes = 4'h0;
    wait_word(sink.count() + 4, "reset_min");

    // Leave every lane out so that no window closes, then compare the trims
    reg_write(REG_RX_CTRL, rx_ctrl & ~32'hF0);
    core_wait(40);
    reg_read(REG_SYMBOL_COUNT, symbol_count);
    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_TRACK, i), track[i]);
    n = int'(symbol_count);
    check(sink.count() == n, $sformatf("reset_min: %0d LLR words for %0d closed windows", sink.count(), n));
    model.track_enable = 1;
    model.track_threshold = 255;
    model.track_from_ps = track_start_ps;
    check_words("reset_min", 0, 0);
    check_decoded("reset_min", 0, gen_next - 1, 0);
    check_trims("reset_min", track, n);
    check(model.trims[4 * (n - 1) + 1] <= -4, "reset_min: lane tracking made fewer than 4 steps");
    check_clean("reset_min");
  endtask

  // One register transfer that must end in OKAY after 6 to 12 wait states
  task automatic okay_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                               input bit immediate, output logic [31:0] read_data, input string label);
    watch_okay = 1;
    ahb.transfer(write, address, write_data, 3'd2, 2'b10, immediate, read_data);
    watch_okay = 0;
    check(!ahb.last_abort && !ahb.last_error,
          $sformatf("%s: %s of 0x%03h aborted %0d, error %0d", label, write ? "write" : "read", address, ahb.last_abort,
                    ahb.last_error));
    check(ahb.last_waits >= 6 && ahb.last_waits <= 12,
          $sformatf("%s: %s of 0x%03h took %0d wait states", label, write ? "write" : "read", address, ahb.last_waits));
  endtask

  // Release hresetn a given time after an hclk edge, with a write in the first
  // address phase after it, then a read back and a read of STATUS
  task automatic hreset_release(input real release_ns, input logic [31:0] pattern, input string label);
    localparam real HCLK_NS = 15.0;
    logic [11:0] address;
    logic [11:0] ignored;
    logic [31:0] data;
    real edge_ns;
    address = lane_reg(REG_LANE_MASK_LO, 1);
    ignored = lane_reg(REG_LANE_MASK_HI, 1);

    // Assert at a random point of a cycle, with a write shown while hresetn is low
    @(posedge hclk);
    #(0.5 + ($urandom % 14000) / 1000.0);
    hresetn = 1'b0;
    ahb.hsel = 1'b1;
    ahb.haddr = ignored;
    ahb.htrans = 2'b10;
    ahb.hwrite = 1'b1;
    ahb.hsize = 3'd2;
    ahb.hwdata = ~pattern;
    watch_ahb_reset(3);

    // Release, and show the write's address phase at once
    @(posedge hclk);
    edge_ns = $realtime;
    #(release_ns);
    hresetn = 1'b1;
    $display("%s: hresetn released %0.3f ns after the hclk edge at %0.3f ns", label, $realtime - edge_ns, edge_ns);
    bus_checked = 0;
    fork
      begin
        #(HCLK_NS - release_ns - 0.2);
        check(hsel === 1'b1 && htrans === 2'b10 && hwrite === 1'b1 && haddr === address,
              $sformatf("%s: the write's address phase is not on the bus at the first edge after the release", label));
        check(hreadyout === 1'b1 && hresp === 1'b0,
              $sformatf("%s: hreadyout %b hresp %b just before the first edge after the release", label, hreadyout,
                        hresp));
        #0.4;
        check(hreadyout === 1'b0 && hresp === 1'b0,
              $sformatf("%s: no wait state after the address phase at the first edge (hreadyout %b hresp %b)", label,
                        hreadyout, hresp));
        bus_checked = 1;
      end
    join_none
    okay_transfer(1, address, pattern, 1, data, {label, ": first write"});
    wait (bus_checked);

    // Read back, then STATUS
    okay_transfer(0, address, '0, 0, data, {label, ": read back"});
    check(data === (pattern & write_mask(address)),
          $sformatf("%s: 0x%03h read 0x%08h after writing 0x%08h, expected 0x%08h", label, address, data, pattern,
                    pattern & write_mask(address)));
    okay_transfer(0, REG_STATUS, '0, 0, data, {label, ": STATUS"});
    check((data & 32'h0000_07FF) === 32'h0000_00F0,
          $sformatf("%s: STATUS 0x%08h, expected every lane ready and running, nothing busy", label, data));
    check(irq === 1'b0, $sformatf("%s: irq high with IRQ_ENABLE 0", label));
    $display("%s: write, read back and STATUS read done, STATUS 0x%08h", label, data);
  endtask

  // hresetn released at both ends of its allowed window, with the core in traffic
  task automatic test_hreset_edge();
    logic [11:0] address;
    logic [11:0] ignored;
    logic [31:0] data;
    int words_before;
    int words_during;
    watchdog_ns = 100000;
    set_lanes(LANE_FAST_PS, 7500.0, LANE_SLOW_PS, LANE_FAST_PS, 0.8, 2.5, 3.6, 5.7);
    gen_signal = 3;
    gen_background = 500;
    gen_spread = 60;
    standard_start(0, 0, 32);
    wait_symbol(gen_next + 10);
    address = lane_reg(REG_LANE_MASK_LO, 1);
    ignored = lane_reg(REG_LANE_MASK_HI, 1);
    reg_expect(address, 32'hFFFF_FFFF, reset_value(address), "hreset_edge: mask register before the resets");

    // Latest release that meets the input timing, then right after the edge
    hreset_release(8.2, 32'hA5C3_0F96, "hreset_edge latest");
    wait_symbol(gen_next + 3);
    hreset_release(0.001, 32'h3C5A_F00F, "hreset_edge earliest");

    // hresetn alone for ten symbols: words keep coming and the registers keep their values
    words_before = sink.count();
    @(posedge hclk);
    #(($urandom % 15000) / 1000.0);
    hresetn = 1'b0;
    watch_ahb_reset(100);
    words_during = sink.count() - words_before;
    $display("hreset_edge: %0d LLR words while hresetn was low for 100 hclk cycles", words_during);
    check(words_during >= 8, $sformatf("only %0d LLR words while hresetn was low for 10 symbols", words_during));
    @(posedge hclk);
    #8.2;
    hresetn = 1'b1;
    okay_transfer(0, REG_ID, '0, 1, data, "hreset_edge: ID at the first edge");
    check(data === ID_VALUE, $sformatf("hreset_edge: ID read 0x%08h at the first edge after hresetn", data));
    reg_expect(address, 32'hFFFF_FFFF, 32'h3C5A_F00F, "hreset_edge: mask register after hresetn alone");
    reg_expect(ignored, 32'hFFFF_FFFF, reset_value(ignored), "hreset_edge: write shown during hresetn");
    reg_expect(REG_RX_CTRL, 32'hFFFF_FFFF, rx_ctrl, "hreset_edge: RX_CTRL after hresetn");
    reg_expect(REG_LOOP_CTRL, 32'hFFFF_FFFF, loop_ctrl, "hreset_edge: LOOP_CTRL after hresetn");

    // Every word of the epoch against the model
    wait_symbol(gen_next + 5);
    gen_lanes = 4'h0;
    wait_word(sink.count() + 4, "hreset_edge");
    check_words("hreset_edge", 0, 0);
    check_clean("hreset_edge");
  endtask

  // A lane clock stops and restarts; the others keep working
  task automatic test_lane_stop();
    logic [31:0] data;
    logic [31:0] dropped_before;
    longint stop_ps;
    longint fold_start_ps;
    longint last_edge;
    longint grid;
    int bank [2][256];
    int words_before;
    int longest_gap;
    int fold_total;
    watchdog_ns = 200000;
    set_lanes(LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, 1.3, 2.6, 3.4, 5.5);
    standard_start(0, 0, 32);
    reg_write(REG_IRQ_ENABLE, 32'h2);

    // Fold lane 2 alone from a quiet start
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    fold_clear(32'h0000_0040);
    reg_read(REG_FOLD_DROPPED, dropped_before);
    fold_start_ps = now_ps();
    gen_mute = 4'h0;
    wait_symbol(gen_next + 20);

    // Events at the last three edges and on the pins while the clock is stopped
    #(($urandom % 7000) / 1000.0);
    @(posedge lane_clk[2]);
    last_edge = lanes.edge_count[2] + 2;
    for (int k = -2; k <= 1; k++)
      lanes.push_forced(2, last_edge + k, {2'b01, 6'(40 + k), 16'd2, 8'(16 + 64 * (k + 2) + 5 * k * k)});

    // Stop lane 2's clock after its last edge
    while (lanes.edge_count[2] <= last_edge) @(posedge lane_clk[2]);
    gen_mute[2] = 1'b1;
    lanes.running[2] = 0;
    @(negedge lane_clk[2]);
    lanes.pending[2].delete();
    stop_ps = now_ps();
    check(lanes.edge_count[2] == last_edge + 1, $sformatf("lane 2 stopped after edge %0d, planned %0d",
                                                           lanes.edge_count[2] - 1, last_edge));
    words_before = sink.count();
    wait_status(2, 1, 30, "lane_stopped");
    reg_read(REG_IRQ_STATUS, data);
    check(data[1], "IRQ_STATUS.lane_stopped not set");
    hclk_wait(6);
    check(irq === 1'b1, "irq not raised for a stopped lane");

    // Windows keep closing while the lane is stopped
    while (now_ps() < stop_ps + 1500000) @(posedge clk_core);
    check(sink.count() - words_before >= 7, $sformatf("only %0d LLR words in 1.5 us with lane 2 stopped",
                                                      sink.count() - words_before));

    // Restart on the clock's own grid
    grid = longint'((real'(now_ps()) - lanes.first_edge_ps[2]) / lanes.period_ps[2]) + 2;
    lanes.restart_ps[2] = lanes.first_edge_ps[2] + real'(grid) * lanes.period_ps[2];

    // The edges missed while stopped shift the lane's edge numbers against the bench's time
    phys_k[2] = phys_k[2] + (grid - lanes.edge_count[2]);
    lanes.running[2] = 1;
    core_wait(10);

    // The words of the last two edges before the stop, and those sampled while
    // the lane is stopped, reach the FIFO only after the restart and are discarded
    core_wait(20);
    for (int k = lanes.log_words.size() - 1; k >= 0; k--)
      if (lanes.log_words[k].lane == 2 && lanes.log_words[k].edge_index >= last_edge - 1)
        lanes.log_words.delete(k);

    // Every lane 2 event up to the one sampled two edges before the stop is in the fold bins
    model.words = lanes.log_words;
    model.compute(sink.count() + 4);
    model.fold_counts(0, 4'b0100, fold_start_ps, stop_ps, bank);
    fold_total = 0;
    for (int b = 0; b < 256; b++) begin
      reg_read(FOLD_BANK1 + 12'(4 * b), data);
      fold_total += int'(data);
      if (data != 32'(bank[1][b]))
        fail($sformatf("lane_stop: fold bin %0d of lane 2 holds %0d, model %0d", b, data, bank[1][b]));
    end
    $display("lane_stop: %0d lane 2 events folded before the restart", fold_total);
    reg_expect(REG_FOLD_DROPPED, 32'hFFFF_FFFF, dropped_before, "lane_stop: FOLD_DROPPED");

    // Restart procedure
    restart_lane(2, "lane_stop");
    reg_read(REG_STATUS, data);
    check(data[2] == 0, "STATUS.lane_stopped still set after the restart");
    reg_write(REG_IRQ_STATUS, 32'h2);
    hclk_wait(6);
    check(irq === 1'b0, "irq still high after clearing IRQ_STATUS.lane_stopped");
    gen_mute[2] = 1'b0;
    wait_symbol(gen_next + 25);
    gen_lanes = 4'h0;
    wait_word(sink.count() + 4, "lane_stop");
    check_words("lane_stop", 0, 0);
    counters_expect(late_addresses(), "lane_stop");
    check_decoded("lane_stop", 0, gen_next - 1, 0);
    longest_gap = 0;
    for (int k = 1; k < sink.count(); k++) begin
      int gap;
      gap = int'((sink.valid_times_ps[k] - sink.valid_times_ps[k - 1]) / 7500);
      if (gap > longest_gap) longest_gap = gap;
    end
    $display("lane_stop: longest gap between LLR words %0d cycles", longest_gap);
    check(longest_gap <= 60, $sformatf("LLR words stopped for %0d cycles", longest_gap));
  endtask

  // Read the symbol-mode bins at quarter 4 of every slot and find the peak
  task automatic fold_peak(input int bank, output int peak, output int total);
    logic [31:0] data;
    logic [31:0] best;
    peak = -1;
    best = 0;
    total = 0;
    for (int s = 0; s < 20; s++) begin
      reg_read((bank == 0 ? FOLD_BANK0 : FOLD_BANK1) + 12'(4 * (8 * s + 4)), data);
      total += int'(data);
      if (data > best) begin
        best = data;
        peak = s;
      end
    end
    check(peak >= 0 && int'(best) == total, $sformatf("fold bank %0d: pulses not in one slot (peak %0d, %0d of %0d)",
                                                      bank, peak, best, total));
  endtask

  task automatic fold_clear(input logic [31:0] control);
    logic [31:0] data;
    reg_write(REG_FOLD_CTRL, control | 32'h100);
    reg_read(REG_STATUS, data);
    check(data[8], "STATUS.fold_busy not set during a clear");
    wait_status(8, 0, 40, "fold clear");
  endtask

  // Sort a lane's folded events by the lane cycles since its previous one:
  // 1, 2, 3, and 4 or more
  function automatic void burst_gaps(input int lane, input longint from_ps, input longint to_ps, output int gaps [5]);
    longint last_ps;
    for (int k = 0; k < 5; k++) gaps[k] = 0;
    last_ps = -1;
    foreach (model.placed[i]) begin
      longint cycles;
      if (model.placed[i].lane != lane) continue;
      if (model.placed[i].time_ps < from_ps || model.placed[i].time_ps > to_ps) continue;
      if (last_ps >= 0) begin
        cycles = (model.placed[i].time_ps - last_ps + 3750) / 7500;
        gaps[(cycles >= 4) ? 4 : int'(cycles)]++;
      end
      last_ps = model.placed[i].time_ps;
    end
  endfunction

  // Send a burst through lanes 0 and 2 into bin 100 of each bank, one event a
  // slot for its dense part and then as gen_burst_pattern marks, and read
  // both bins against the model's count since from_ps
  task automatic fold_burst(input string label, input int dense, input int slots, input longint from_ps,
                            input int minimum, output logic [31:0] bin_value [2], output int gaps [2][5]);
    logic [31:0] base;
    logic [31:0] data;
    longint start_ps;
    longint end_ps;
    int bank [2][256];
    reg_read(REG_FOLD_DROPPED, base);
    start_ps = now_ps();
    gen_hot_fine = 100;
    gen_hot_width = 1;
    gen_burst_dense = dense;
    gen_burst_slots = slots;
    gen_burst_start = gen_next;
    gen_saturate = 4'b0101;
    gen_mute = gen_mute & 4'b1010;
    for (int part = 1; part <= 4; part++) begin
      wait_symbol(gen_burst_start + (part * slots + 79) / 80);
      $display("%s: %0d of %0d slots sent", label, part * slots / 4, slots);
    end

    // Stop once every burst event has a closed window
    wait_quiet(4'b0101);
    gen_mute = gen_mute | 4'b0101;
    gen_saturate = 4'h0;
    gen_burst_slots = 0;
    end_ps = now_ps();
    wait_word(sink.count() + 2, label);
    model.words = lanes.log_words;
    model.compute(sink.count());
    model.fold_counts(0, 4'b0101, from_ps, end_ps, bank);
    reg_read(REG_FOLD_DROPPED, data);
    check(data == base, $sformatf("%s: FOLD_DROPPED went from 0x%08h to 0x%08h", label, base, data));

    // Compare each bank's bin 100
    for (int b = 0; b < 2; b++) begin
      int expected_total;
      expected_total = 0;
      for (int i = 0; i < 256; i++) expected_total += bank[b][i];
      reg_read((b == 0 ? FOLD_BANK0 : FOLD_BANK1) + 12'(4 * 100), bin_value[b]);
      burst_gaps(2 * b, start_ps, end_ps, gaps[b]);
      $display("%s: bank %0d bin 100 reads %0d, model %0d of %0d events; gaps of 1, 2, 3, 4+ cycles: %0d, %0d, %0d, %0d",
               label, b, bin_value[b], bank[b][100], expected_total, gaps[b][1], gaps[b][2], gaps[b][3], gaps[b][4]);
      check(bin_value[b] == 32'(bank[b][100]), $sformatf("%s: bank %0d bin 100 reads %0d, model %0d", label, b,
                                                         bin_value[b], bank[b][100]));
      check(bank[b][100] == expected_total && expected_total >= minimum,
            $sformatf("model: bank %0d holds %0d events, %0d in bin 100, fewer than %0d or outside it", b,
                      expected_total, bank[b][100], minimum));
    end
  endtask

  // Folded histogram: preamble alignment, reads under saturated traffic, high counts and reads in reset
  task automatic test_fold();
    localparam int BURST_DENSE = 61824;
    localparam int BURST_SPACED = 1105;
    int misalign [4];
    int peak [4];
    int total;
    longint values [4];
    longint j0;
    logic [31:0] data;
    logic [31:0] base;
    logic [31:0] last_read [3];
    longint fold_start_ps;
    longint fold_end_ps;
    int bank [2][256];
    int longest;
    logic [31:0] hot [2];
    logic [31:0] before_reset;
    logic [31:0] burst_bin [2];
    int burst_gaps_seen [2][5];
    watchdog_ns = 800000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.9, 2.4, 4.8, 6.1);
    power_up();

    // Lanes arrive a random whole number of slots off
    for (int i = 0; i < 4; i++) begin
      misalign[i] = int'($urandom % 7) - 3;
      phys_off[i] = 256 * misalign[i];
    end
    fold_clear(32'h0000_00F0);
    reg_expect(FOLD_BANK0, 32'hFFFF_FFFF, 0, "bin 0 after clear");
    reg_expect(FOLD_BANK1 + 12'h3FC, 32'hFFFF_FFFF, 0, "bin 255 after clear");

    // Preamble of one known symbol in slot 5
    fold_clear(32'h0000_0051);
    enable_rx(0);
    gen_lanes = 4'hF;
    gen_mute = 4'hF;
    start_generator();
    for (longint j = 0; j < 400; j++) plan_symbol[j] = 5;
    gen_signal = 4;
    gen_background = 0;
    gen_spread = 0;
    gen_delay_max = 2;
    gen_mute = 4'h0;
    wait_symbol(8);
    fold_peak(0, peak[0], total);
    fold_peak(1, peak[2], total);
    fold_clear(32'h0000_00A1);
    wait_symbol(gen_next + 8);
    fold_peak(0, peak[1], total);
    fold_peak(1, peak[3], total);

    // Offsets from the bins
    for (int i = 0; i < 4; i++) begin
      values[i] = -256 * (peak[i] - 5);
      true_k[i] = phys_k[i] + (peak[i] - 5) + misalign[i];
      set_lane_time(i, true_k[i]);
      $display("fold: lane %0d sent %0d slots off, preamble in slot %0d", i, misalign[i], peak[i]);
    end
    gen_mute = 4'hF;
    write_offsets(4'hF, values);
    for (longint j = gen_next; j < 400; j++) plan_symbol.delete(j);
    gen_signal = 3;
    gen_background = 500;
    gen_spread = 60;
    gen_delay_max = 3;
    j0 = gen_next;
    gen_mute = 4'h0;
    wait_symbol(j0 + 30);
    wait_word(gen_window0 + j0 + 30, "fold");
    check_decoded("fold after alignment", j0, j0 + 29, 0);

    // Phase mode with lanes 0 and 1 at half an event per cycle on two hot bins
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    fold_clear(32'h0000_00F0);
    reg_read(REG_FOLD_DROPPED, base);
    fold_start_ps = now_ps();
    gen_saturate = 4'b0011;
    gen_saturate_percent = 50;
    gen_hot_fine = 100;
    gen_mute = 4'h0;
    wait_symbol(gen_next + 3);
    longest = 0;
    for (int k = 0; k < 3; k++) last_read[k] = 0;
    for (int r = 0; r < 40; r++) begin
      logic [11:0] address [3];
      address[0] = FOLD_BANK0 + 12'(4 * 100);
      address[1] = FOLD_BANK0 + 12'(4 * 101);
      address[2] = FOLD_BANK1 + 12'(4 * ($urandom % 256));
      for (int k = 0; k < 3; k++) begin
        reg_read(address[k], data);
        if (ahb.last_waits > longest) longest = ahb.last_waits;
        if (k < 2) begin
          check(data >= last_read[k], $sformatf("hot bin %0d went from %0d to %0d", 100 + k, last_read[k], data));
          last_read[k] = data;
        end
      end
    end
    $display("FIGURE fold_read_waits_max %0d", longest);
    check(longest <= 12, $sformatf("a fold bin read waited %0d hclk cycles under saturated traffic", longest));

    // Every event of lanes 0 and 1 is in a bin or counted as dropped
    gen_mute = 4'hF;
    gen_saturate = 4'h0;
    wait_quiet(4'hF);
    fold_end_ps = now_ps();
    core_wait(40);
    model.words = lanes.log_words;
    model.compute(sink.count());
    model.fold_counts(0, 4'hF, fold_start_ps, fold_end_ps, bank);
    reg_read(FOLD_BANK0 + 12'(4 * 100), hot[0]);
    reg_read(FOLD_BANK0 + 12'(4 * 101), hot[1]);
    reg_read(REG_FOLD_DROPPED, data);
    begin
      int expected_total;
      int dropped;
      expected_total = 0;
      for (int b = 0; b < 256; b++) expected_total += bank[0][b];
      dropped = int'(data[15:0]) - int'(base[15:0]);
      $display("fold: bank 0 hot bins %0d + %0d, dropped %0d, model events %0d (bin 100 %0d, 101 %0d)", hot[0], hot[1],
               dropped, expected_total, bank[0][100], bank[0][101]);
      check(int'(hot[0] + hot[1]) + dropped == expected_total, "bank 0: bins plus dropped differ from the events");
      check(dropped > 0, "bank 0 never dropped at one event per cycle with reads");
      check(bank[0][100] + bank[0][101] == expected_total, "model: lanes 0 and 1 outside the hot bins");
    end

    // Every event of lanes 2 and 3 is in a bin or counted as dropped
    begin
      int expected_total;
      int read_total;
      int dropped;
      expected_total = 0;
      read_total = 0;
      for (int b = 0; b < 256; b++) begin
        reg_read(FOLD_BANK1 + 12'(4 * b), data);
        read_total += int'(data);
        expected_total += bank[1][b];
      end
      reg_read(REG_FOLD_DROPPED, data);
      dropped = int'(data[31:16]) - int'(base[31:16]);
      $display("fold: bank 1 bins %0d, dropped %0d, model events %0d", read_total, dropped, expected_total);
      check(read_total + dropped == expected_total, "bank 1: bins plus dropped differ from the events");
    end
    reg_read(REG_IRQ_STATUS, data);
    check(data[3], "IRQ_STATUS.fold_drop not set");

    // Lanes a few slots apart at half rate lose nothing in their FIFOs
    check_overflow("fold");

    // Some carry terms of a bin's increment matter only at high counts. The
    // term of the carry into bit 16 that joins bits 8 to 11 with bits 12 to 15
    // first matters at 0xF0FF, then at 0xF1FF and 0xF2FF. Lanes 0 and 2 take
    // bin 100 of their banks through these counts, each by a different
    // increment: 0xF0FF at one event a cycle, from the write register, then
    // 0xF1FF after a 4-cycle gap, from the macro read, and 0xF2FF after a
    // 2-cycle gap, from an older write. A second wrong carry would flip bit 16
    // back, so each part stops short of the next such count and is read.
    gen_mute = 4'hF;
    gen_saturate = 4'h0;
    wait_quiet(4'hF);
    fold_clear(32'h0000_0050);
    fold_start_ps = now_ps();
    gen_mute = 4'b0101;
    fold_burst("fold burst at one event a cycle", BURST_DENSE, BURST_DENSE, fold_start_ps, 32'hF100, burst_bin,
               burst_gaps_seen);

    // Events 3, 4, 1, 1, 1, 2 and 1 cycles after the one before
    gen_burst_pattern = '{1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 0};
    fold_burst("fold burst with gaps", 0, BURST_SPACED, fold_start_ps, 32'hF300, burst_bin, burst_gaps_seen);
    for (int b = 0; b < 2; b++) begin
      check(burst_gaps_seen[b][1] > 0 && burst_gaps_seen[b][2] > 0 && burst_gaps_seen[b][3] > 0
            && burst_gaps_seen[b][4] > 0, $sformatf("fold burst: lane %0d lacks a gap of 1, 2, 3 or 4+ cycles", 2 * b));
    end
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    check_overflow("fold burst");

    // Bin reads during a core reset, and the bins survive it
    wait_word(sink.count() + 2, "fold");
    before_reset = burst_bin[0];
    rst_n = 1'b0;
    model.epoch_end_ps = now_ps();
    gen_on = 0;
    ahb.read(FOLD_BANK0 + 12'(4 * 100), data);
    check(ahb.last_error && ahb.last_error_shape, "fold bin read during rst_n not answered by ERROR");
    #150;
    rst_n = 1'b1;
    hclk_wait(4);
    reg_expect(FOLD_BANK0 + 12'(4 * 100), 32'hFFFF_FFFF, before_reset, "hot bin after rst_n");
    check_words("fold", 0, 0);
  endtask

  // Words at the MAX_AGE edge_index and reserved kinds on one lane
  task automatic force_edge_words(input int lane);
    longint edge_index;
    edge_index = lanes.edge_count[lane] + 6;
    lanes.push_forced(lane, edge_index, {2'b01, 6'd7, 16'd16, 8'd77});
    lanes.push_forced(lane, edge_index + 1, {2'b01, 6'd8, 16'd17, 8'd78});
    lanes.push_forced(lane, edge_index + 2, {2'b01, 6'd9, 16'hFFFF, 8'd79});
    lanes.push_forced(lane, edge_index + 3, {2'b10, 6'd10, 16'd0, 8'd80});
    lanes.push_forced(lane, edge_index + 4, {2'b11, 6'd11, 16'd0, 8'd81});
  endtask

  // MAX_AGE edges, held events at shortened symbols, late events, a saturated lane, latency
  task automatic test_late();
    longint values [4];
    longint marker_edge [4];
    longint j0;
    longint edge_index;
    longint late_start_ps;
    logic [31:0] data;
    logic [31:0] count_a [4];
    logic [31:0] count_b [4];
    int reserved;
    int stale;
    int masked;
    longint latency_max;
    int late_window;
    watchdog_ns = 200000;
    set_lanes(LANE_FAST_PS, 7500.0, 7500.0, 7500.0, 0.5, 2.2, 3.9, 5.3);
    gen_signal = 3;
    gen_background = 300;
    gen_spread = 16;
    standard_start(1, 0, 32, 0);

    // Lane 3 runs 8 slots ahead of the others, so its events wait for their window
    phys_off[3] = 2048;
    align_direct(4'b1000);

    // A marker follows an event every 4 lane cycles: lane time of the last entry read
    for (int i = 0; i < 4; i++) begin
      marker_edge[i] = lanes.edge_count[i] + 5;
      lanes.push_forced(i, marker_edge[i], {2'b01, 6'd0, 16'd0, 8'd0});
    end
    core_wait(80);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        reg_read(lane_reg(REG_LANE_DRIFT, i), data);
        check(((longint'(data[27:16]) - (marker_edge[i] + true_k[i])) & 3) == 0,
              $sformatf("LANE_DRIFT of lane %0d: lane time %0d is not a marker after the event at lane time %0d", i,
                        data[27:16], (marker_edge[i] + true_k[i]) & 12'hFFF));
      end
      core_wait(1 + round);
    end

    // Fast transmitter, pulses early in the slot: the loop shortens symbols.
    // Lanes 0 and 3 send an event every cycle. Lane 3's events reach window
    // m+2 just as m closes, and must be placed at once to keep its FIFO short.
    gen_phase = 40;
    set_rate(5120.0 * (1.0 - 1.0e-4));
    gen_saturate = 4'b1001;
    gen_saturate_percent = 100;
    gen_hot_fine = -1;
    j0 = gen_next;
    gen_mute = 4'h0;
    for (int round = 0; round < 3; round++) begin
      wait_symbol(j0 + 10 + 25 * round);
      force_edge_words(1);
    end

    // Lane 2 falls four windows behind: its next events are late
    wait_symbol(j0 + 90);
    snapshot(count_a, count_b);
    $display("late: lane 0 counters before the late events 0x%08h 0x%08h", count_a[0], count_b[0]);
    late_window = int'(gen_window0 + j0 + 88);
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    for (int i = 0; i < 4; i++) values[i] = offset_value[i];
    values[2] = offset_value[2] - 20480;
    write_offsets(4'b0100, values);
    late_start_ps = now_ps();
    edge_index = lanes.edge_count[2] + 2;
    for (int k = 0; k < 6; k++) lanes.push_forced(2, edge_index + k, {2'b01, 6'(k), 16'd16, 8'd64});
    core_wait(12);
    begin
      change_t range;
      range.lane = 2;
      range.start_ps = late_start_ps;
      range.end_ps = now_ps();
      range.value = 0;
      model.late_ranges.push_back(range);
    end
    core_wait(150);
    values[2] = offset_value[2] + 20480;
    write_offsets(4'b0100, values);

    // Let the windows catch up before the saturated lane resumes. Lane 2 held
    // every close for 80 slots, and closes 16 cycles apart win back 4 cycles a
    // symbol, so a saturated lane would wait at its head until then.
    core_wait(500);
    gen_mute = 4'h0;

    wait_symbol(j0 + 150);
    gen_lanes = 4'h0;
    gen_saturate = 4'h0;
    wait_word(gen_window0 + j0 + 154, "late");
    check_words("late", 0, 0);
    foreach (lanes.log_words[k]) begin
      if (lanes.log_words[k].lane != 1 || lanes.log_words[k].coarse != 16) continue;
      foreach (model.placed[i]) begin
        if (model.placed[i].lane == 1 && model.placed[i].time_ps == lanes.log_words[k].time_ps)
          $display("late: coarse 16 event of lane 1 placed in window %0d slot %0d phase %0d", model.placed[i].window,
                   model.placed[i].slot, model.placed[i].phase);
      end
    end

    // Counters
    counters_expect(late_addresses(), "late");
    check(model.late[2] == 6, $sformatf("model counts %0d late events, the scenario makes 6", model.late[2]));
    reg_read(REG_IRQ_STATUS, data);
    check(data[2], "IRQ_STATUS.late_event not set");
    snapshot(count_a, count_b);
    lane_counts(1, 0, now_ps(), reserved, stale, masked);
    check(count_a[1][31:16] == 16'(stale) && stale == 6, $sformatf("lane 1 stale %0d, expected %0d", count_a[1][31:16], stale));
    check(count_a[1][15:0] == 16'(reserved) && reserved == 6,
          $sformatf("lane 1 reserved %0d, expected %0d", count_a[1][15:0], reserved));
    check(count_b[0][31:16] == 0, $sformatf("saturated lane 0 overflowed %0d times", count_b[0][31:16]));
    check(count_b[3][31:16] == 0, $sformatf("saturated lane 3, 8 slots ahead, overflowed %0d times", count_b[3][31:16]));

    // Latency from the end of a symbol's last slot to its LLR word
    latency_max = 0;
    for (int w = int'(gen_window0 + j0) + 5; w < late_window; w++) begin
      longint latency;
      latency = sink.valid_times_ps[w] - lane0_time_of_raw(model.window_start[w + 1]);
      if (latency > latency_max) latency_max = latency;
    end
    $display("FIGURE llr_latency_cycles %0d", latency_max / 7500);
    check(latency_max <= 60 * 7500, $sformatf("LLR word %0d cycles after its symbol's last slot", latency_max / 7500));
    $display("late: rate %0.3f Mb/s with lane 0 saturated", fit_rate_mbps(int'(gen_window0 + j0) + 5, late_window));
  endtask

  // Registers, interrupts, counters and masks
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] count_a [4];
    logic [31:0] count_b [4];
    logic [31:0] old_a [4];
    logic [31:0] old_b [4];
    logic [11:0] unmapped [5];
    logic [63:0] masks [4];
    logic [31:0] patterns [3];
    longint load_start;
    int reserved;
    int stale;
    int masked;
    int shifts [4];
    watchdog_ns = 200000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.6, 2.8, 4.1, 6.3);
    power_up();
    core_wait(40);

    // Reset values and wait states
    for (int a = 0; a < 'h0C0; a += 4) begin
      logic [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (a == REG_STATUS) mask = 32'hFFFF_FF0F;
      if (a >= 'h040 && (a & 'h1C) == 'h08) mask = 32'h0;
      reg_expect(12'(a), mask, reset_value(12'(a)), "reset value");
      check(ahb.last_waits >= 6 && ahb.last_waits <= 12,
            $sformatf("register 0x%03h took %0d wait states", a, ahb.last_waits));
    end
    reg_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_00F0, "lane_ready after reset");
    unmapped[0] = 12'h0C0;
    unmapped[1] = 12'h0FC;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'h400;
    unmapped[4] = 12'h7FC;
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 32'hFFFF_FFFF, 0, "unmapped address");
    end
    reg_expect(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");

    // Read-write registers keep their fields only
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5A5A_A5A5;
    patterns[2] = 32'h0000_0000;
    for (int p = 0; p < 3; p++) begin
      logic [11:0] address [6];
      address[0] = REG_IRQ_ENABLE;
      address[1] = REG_LLR_CTRL;
      address[2] = REG_LOOP_CTRL;
      address[3] = lane_reg(REG_LANE_OFFSET, p);
      address[4] = lane_reg(REG_LANE_MASK_LO, p + 1);
      address[5] = lane_reg(REG_LANE_MASK_HI, 3 - p);
      foreach (address[k]) begin
        reg_write(address[k], patterns[p]);
        reg_expect(address[k], 32'hFFFF_FFFF, patterns[p] & write_mask(address[k]), "read-write register");
      end
      reg_write(REG_FOLD_CTRL, patterns[p] & ~32'h100);
      reg_expect(REG_FOLD_CTRL, 32'hFFFF_FFFF, patterns[p] & 32'hF1, "FOLD_CTRL");
      reg_write(REG_RX_CTRL, patterns[p] & 32'hF2);
      reg_expect(REG_RX_CTRL, 32'hFFFF_FFFF, patterns[p] & 32'hF2, "RX_CTRL");
    end
    reg_write(REG_LLR_CTRL, 32'h0100_0340);
    reg_write(REG_LOOP_CTRL, 32'h0020_0840);
    reg_write(REG_FOLD_CTRL, 32'h0000_00F0);
    for (int i = 0; i < 4; i++) begin
      reg_write(lane_reg(REG_LANE_OFFSET, i), 0);
      reg_write(lane_reg(REG_LANE_MASK_LO, i), 0);
      reg_write(lane_reg(REG_LANE_MASK_HI, i), 0);
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SYMBOL_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_LOOP_PHASE, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_SYMBOL_COUNT, 32'hFFFF_FFFF, 0, "SYMBOL_COUNT after a write");
    reg_expect(REG_LOOP_PHASE, 32'hFFFF_FFFF, 0, "LOOP_PHASE after a write");

    // Sizes other than a word get ERROR; IDLE and BUSY get a zero-wait OKAY
    ahb.transfer(0, REG_ID, '0, 3'd0, 2'b10, 0, data);
    check(ahb.last_error && ahb.last_error_shape, "byte read not answered by a two-cycle ERROR");
    ahb.transfer(1, REG_IRQ_ENABLE, 32'h1F, 3'd1, 2'b10, 0, data);
    check(ahb.last_error && ahb.last_error_shape, "halfword write not answered by a two-cycle ERROR");
    ahb.transfer(0, REG_ID, '0, 3'd3, 2'b11, 0, data);
    check(ahb.last_error && ahb.last_error_shape, "doubleword read not answered by a two-cycle ERROR");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 0, "IRQ_ENABLE after a halfword write");
    for (int t = 0; t < 2; t++) begin
      ahb.transfer(0, REG_ID, '0, 3'd2, 2'(t), 0, data);
      check(!ahb.last_error && ahb.last_waits == 0, $sformatf("htrans %0d not a zero-wait OKAY", t));
    end

    // Traffic with the receiver enabled
    loop_ctrl = 32'h0020_0840;
    enable_rx(0);
    gen_lanes = 4'hF;
    gen_mute = 4'hF;
    start_generator();
    calibrate(4'hF, shifts);
    align_direct(4'hF);
    gen_mute = 4'h0;
    wait_symbol(gen_next + 10);

    // Masks are written, then taken by the lanes on LANE_LOAD
    masks[0] = 64'h20;
    masks[1] = 64'h100 << 32;
    masks[2] = 64'hFFFF_0000 << 32;
    masks[3] = 64'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) begin
      reg_write(lane_reg(REG_LANE_MASK_LO, i), masks[i][31:0]);
      reg_write(lane_reg(REG_LANE_MASK_HI, i), masks[i][63:32]);
    end
    wait_symbol(gen_next + 5);
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    load_start = now_ps();
    reg_write(REG_LANE_LOAD, 32'hF);

    // Running lanes copy within their synchronizers, long before the 64-cycle skip
    reg_read(REG_STATUS, data);
    check(data[10] == 1'b0, "STATUS.load_busy still set at the first read after LANE_LOAD with every lane running");
    wait_status(10, 0, 40, "LANE_LOAD");
    for (int i = 0; i < 4; i++) begin
      change_t change;
      change.start_ps = load_start;
      change.end_ps = now_ps();
      change.lane = i;
      change.value = masks[i];
      model.masks.push_back(change);
    end
    gen_mute = 4'h0;
    for (int k = 0; k < 4; k++) lanes.push_forced(0, lanes.edge_count[0] + 8 + k, {2'b01, 6'd5, 16'd1, 8'(40 * k)});
    force_edge_words(2);
    wait_symbol(gen_next + 20);

    // Counters against the words sent
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    snapshot(count_a, count_b, 4'hF);
    gen_mute = 4'h0;
    for (int i = 0; i < 4; i++) begin
      lane_counts(i, 0, snapshot_ps, reserved, stale, masked);
      check(count_a[i] == {16'(stale), 16'(reserved)} && count_b[i][15:0] == 16'(masked) && count_b[i][31:16] == 0,
            $sformatf("lane %0d counters 0x%08h 0x%08h, expected stale %0d reserved %0d masked %0d", i, count_a[i],
                      count_b[i], stale, reserved, masked));
    end

    // A stopped lane raises its status; irq follows the enable mask
    gen_mute[3] = 1'b1;
    wait_quiet(4'b1000);
    lanes.running[3] = 0;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_status(3, 1, 30, "lane_stopped");
    reg_read(REG_IRQ_STATUS, data);
    check(data[1], "IRQ_STATUS.lane_stopped not set");
    hclk_wait(8);
    check(irq === 1'b0, "irq high with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    hclk_wait(8);
    check(irq === 1'b1, "irq low with lane_stopped enabled");

    // A snapshot skips the lane without a clock, which keeps its old copy
    old_a = count_a;
    old_b = count_b;
    lanes.push_forced(2, lanes.edge_count[2] + 4, {2'b10, 30'h0});
    core_wait(20);
    snapshot(count_a, count_b, 4'h7);
    check(count_a[3] == old_a[3] && count_b[3] == old_b[3], "stopped lane 3 changed its snapshot");
    check(count_a[2][15:0] == old_a[2][15:0] + 1, "lane 2 snapshot did not update");

    // Write one to clear
    reg_write(REG_RX_CTRL, rx_ctrl & ~32'h80);
    reg_expect(REG_STATUS, 32'h8, 32'h0, "lane_stopped after lane_enable cleared");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS after writing 1");
    hclk_wait(8);
    check(irq === 1'b0, "irq still high after the clear");

    // A fold clear under traffic drops events, flagged with its enable bit only
    fold_clear(32'h0000_00F0);
    reg_read(REG_IRQ_STATUS, data);
    check(data[3], "IRQ_STATUS.fold_drop not set by a clear under traffic");
    hclk_wait(8);
    check(irq === 1'b0, "irq high for fold_drop while only lane_stopped is enabled");
    reg_write(REG_IRQ_ENABLE, 32'h8);
    hclk_wait(8);
    check(irq === 1'b1, "irq low with fold_drop enabled");
    reg_write(REG_IRQ_STATUS, 32'h8);
    hclk_wait(8);
    check(irq === 1'b0, "irq high after clearing fold_drop");

    gen_lanes = 4'h0;
    wait_word(sink.count() + 4, "regs");
    check_words("regs", 0, 0);
  endtask

  // First window whose close comes after a wall time, judged from the LLR
  // words, each of which the link shows about 20 cycles after its close
  function automatic longint close_after(input longint time_ps);
    for (int w = 0; w < sink.count(); w++)
      if (sink.valid_times_ps[w] - 20 * 7500 > time_ps) return w;
    return sink.count();
  endfunction

  // Lane tracking on with the lanes quiet; the events sampled from here on count
  task automatic track_on(input int threshold);
    wait_quiet(4'hF);
    reg_write(REG_RX_CTRL, rx_ctrl | 32'h2);
    model.track_enable = 1;
    model.track_threshold = threshold;
    model.track_from_ps = now_ps();
  endtask

  // Each lane sits within a quarter slot of the mean of the lanes, at its
  // present trim (checked with aligned set, shown only otherwise). The
  // mean's own place against the transmitter is shown: lane tracking leaves
  // it to the shared loop.
  task automatic check_alignment(input string label, input bit aligned = 1);
    logic [31:0] track;
    real error [4];
    real mean;
    string line;
    line = "";
    mean = 0.0;
    for (int i = 0; i < 4; i++) begin
      reg_read(lane_reg(REG_LANE_TRACK, i), track);
      error[i] = lane_raw_at(i, real'(now_ps())) + real'(signed20(track)) - transmitter_raw(real'(now_ps()));
      mean += error[i] / 4.0;
      line = {line, $sformatf("  lane %0d trim %0d", i, signed20(track))};
    end
    for (int i = 0; i < 4; i++) begin
      line = {line, $sformatf("  lane %0d %0.0f", i, error[i] - mean)};
      if (aligned)
        check(error[i] - mean >= -64.0 && error[i] - mean <= 64.0,
              $sformatf("%s: lane %0d lies %0.0f/256 slot from the mean of the lanes", label, i, error[i] - mean));
    end
    $display("%s: cycle %0d%s, mean %0.0f from the transmitter", label, core_cycles, line, mean);
  endtask

  // Let traffic run, reading the trims and the alignment at every step; the
  // lanes' lock is checked with aligned set
  task automatic follow(input string label, input int cycles, input int step, input bit aligned = 1);
    for (int c = 0; c < cycles; c += step) begin
      core_wait(step);
      check_alignment(label, aligned);
    end
  endtask

  // Clear every lane_enable so that no window closes, then read the count and the trims
  task automatic hold_closes(output int n, output logic [31:0] track [4], input string label);
    logic [31:0] symbol_count;
    reg_write(REG_RX_CTRL, rx_ctrl & ~32'hF0);
    core_wait(40);
    reg_read(REG_SYMBOL_COUNT, symbol_count);
    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_TRACK, i), track[i]);
    n = int'(symbol_count);
    check(sink.count() == n, $sformatf("%s: %0d LLR words for %0d closed windows", label, sink.count(), n));
  endtask

  // Lanes at +100, +100, -100 and -100 ppm for 90,000 cycles: the trims pass
  // the old end stop of 2,047 and keep every lane in its slot, across a
  // fall and rise of RX_CTRL.enable
  task automatic test_track_long();
    logic [31:0] track [4];
    logic [31:0] kept [4];
    int accumulator [4];
    int n;
    watchdog_ns = 1000000;
    set_lanes(LANE_FAST_PS, LANE_FAST_PS, LANE_SLOW_PS, LANE_SLOW_PS, 0.4, 1.7, 2.9, 5.1);
    gen_signal = 4;
    gen_background = 0;
    gen_spread = 24;

    // Four photons a symbol on four lanes allow a threshold of 15
    standard_start(0, 0, 15, 0);
    align_absolute();
    track_on(15);
    start_timed(7500.0, 0);
    gen_mute = 4'h0;
    follow("track_long", 45000, 9000);

    // Drain the link, then let enable fall
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    reg_write(REG_RX_CTRL, rx_ctrl & ~32'h1);
    model.epoch_end_ps = now_ps();
    core_wait(40);
    begin
      logic [31:0] symbol_count;
      reg_read(REG_SYMBOL_COUNT, symbol_count);
      n = int'(symbol_count);
    end
    check(sink.count() == n, $sformatf("track_long: %0d LLR words for %0d closed windows", sink.count(), n));
    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_TRACK, i), track[i]);
    check_words("track_long first half", 0, 0);
    check_trims("track_long first half", track, n);
    check_decoded("track_long first half", gen_base_j + 2, gen_next - 1, 0);
    for (int i = 0; i < 4; i++) accumulator[i] = model.accumulators[4 * (n - 1) + i];

    // Enable rises again: every lane keeps its trim
    plan_only.delete();
    tx_symbol.delete();
    tx_lanes.delete();
    enable_rx(1);
    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_TRACK, i), kept[i]);
    for (int i = 0; i < 4; i++) begin
      check(kept[i] == track[i], $sformatf("track_long: lane %0d trim %0d before enable fell, %0d after it rose", i,
                                           signed20(track[i]), signed20(kept[i])));
      model.trim_start[i] = int'(signed20(track[i]));
      model.accumulator_start[i] = accumulator[i];
    end
    model.track_enable = 1;
    model.track_threshold = 15;
    $display("track_long: enable fell and rose after %0d windows, trims kept: %0d %0d %0d %0d", n, signed20(kept[0]),
             signed20(kept[1]), signed20(kept[2]), signed20(kept[3]));

    // Symbols start on the new windows
    start_generator();
    gen_mute = 4'hF;
    start_timed(7500.0, int'(signed20(track[0])));
    gen_mute = 4'h0;
    follow("track_long", 45000, 9000);

    // Every word and trim of the second half against the model
    gen_lanes = 4'h0;
    wait_quiet(4'hF);
    wait_word(sink.count() + 4, "track_long");
    hold_closes(n, track, "track_long");
    check_words("track_long second half", 0, 0);
    check_trims("track_long second half", track, n);
    check_decoded("track_long second half", gen_base_j + 2, gen_next - 1, 0);

    // Past the old end stop of 2,047 in both directions
    check(signed20(track[0]) < -2047 && signed20(track[1]) < -2047 && signed20(track[2]) > 2047
          && signed20(track[3]) > 2047, "track_long: a trim did not pass 2,047");
    check_clean("track_long");
  endtask

  // Where four consecutive slots, modulo 20, hold the fewest counts
  function automatic int guard_start(input int slots [20]);
    int best;
    int best_sum;
    best = 0;
    best_sum = -1;
    for (int s = 0; s < 20; s++) begin
      int sum;
      sum = 0;
      for (int k = 0; k < 4; k++) sum += slots[(s + k) % 20];
      if (best_sum < 0 || sum < best_sum) begin
        best = s;
        best_sum = sum;
      end
    end
    return best;
  endfunction

  // Read a lane's symbol-mode fold bins as 20 slot sums
  task automatic fold_slots(input int lane, output int slots [20]);
    logic [31:0] data;
    for (int s = 0; s < 20; s++) begin
      slots[s] = 0;
      for (int q = 0; q < 8; q++) begin
        reg_read((lane < 2 ? FOLD_BANK0 : FOLD_BANK1) + 12'(4 * (8 * s + q)), data);
        slots[s] += int'(data);
      end
    end
  endtask

  // The model's symbol-mode slot sums of one lane over a time range
  task automatic model_slots(input int lane, input longint from_ps, input longint to_ps, output int slots [20]);
    int bank [2][256];
    model.words = lanes.log_words;
    model.compute(sink.count() + 4);
    model.fold_counts(1, 4'(1 << lane), from_ps, to_ps, bank);
    for (int s = 0; s < 20; s++) begin
      slots[s] = 0;
      for (int q = 0; q < 8; q++) slots[s] += bank[lane / 2][8 * s + q];
    end
  endtask

  function automatic bit same_slots(input int a [20], input int b [20]);
    for (int s = 0; s < 20; s++) if (a[s] != b[s]) return 0;
    return 1;
  endfunction

  function automatic string slot_text(input int slots [20]);
    string text;
    text = "";
    for (int s = 0; s < 20; s++) text = {text, $sformatf(" %0d", slots[s])};
    return text;
  endfunction

  // Lanes at +100, +100, -100 and -100 ppm; lane 2's clock stops after 30,000
  // cycles and the lane is restarted by the specification's procedure, its
  // last step on data traffic with the fold histogram in symbol mode
  task automatic test_restart();
    localparam int LANE = 2;
    logic [31:0] data;
    logic [31:0] track [4];
    longint last_edge;
    longint grid;
    longint stop_ps;
    longint reset_ps;
    longint enable_ps;
    longint fold_start_ps;
    longint fold_end_ps;
    longint estimate;
    longint values [4];
    longint aligned_j;
    int rtl_slots [20];
    int expected_slots [20];
    int late_slots;
    int shift;
    int words_before;
    int n;
    lane_window_t clear;
    watchdog_ns = 700000;
    set_lanes(LANE_FAST_PS, LANE_FAST_PS, LANE_SLOW_PS, LANE_SLOW_PS, 0.6, 2.2, 3.3, 4.9);
    gen_signal = 4;
    gen_background = 0;
    gen_spread = 24;
    standard_start(0, 0, 15, 0);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    align_absolute();
    track_on(15);
    start_timed(7500.0, 0);
    gen_mute = 4'h0;
    follow("restart", 30000, 10000);

    // Lane 2's clock stops; the words of its last two edges are lost
    @(posedge lane_clk[LANE]);
    last_edge = lanes.edge_count[LANE] + 1;
    while (lanes.edge_count[LANE] <= last_edge) @(posedge lane_clk[LANE]);
    lanes.running[LANE] = 0;
    gen_mute[LANE] = 1'b1;
    @(negedge lane_clk[LANE]);
    lanes.pending[LANE].delete();
    lanes.timed[LANE].delete();
    stop_ps = now_ps();
    check(lanes.edge_count[LANE] == last_edge + 1, "restart: lane 2 stopped after the wrong edge");
    words_before = sink.count();
    wait_status(LANE, 1, 30, "restart: lane_stopped");
    reg_read(REG_IRQ_STATUS, data);
    check(data[1], "restart: IRQ_STATUS.lane_stopped not set");
    core_wait(1500);
    check(sink.count() - words_before >= 50, $sformatf("restart: only %0d LLR words in 1,500 cycles with lane 2 stopped",
                                                       sink.count() - words_before));

    // The clock returns on its own grid
    grid = longint'((real'(now_ps()) - lanes.first_edge_ps[LANE]) / lanes.period_ps[LANE]) + 2;
    lanes.restart_ps[LANE] = lanes.first_edge_ps[LANE] + real'(grid) * lanes.period_ps[LANE];
    lanes.running[LANE] = 1;
    core_wait(30);
    for (int k = lanes.log_words.size() - 1; k >= 0; k--)
      if (lanes.log_words[k].lane == LANE && lanes.log_words[k].edge_index >= last_edge - 1) lanes.log_words.delete(k);

    // Steps 1 to 3 with lane 0 as the reference
    $display("restart: lane 2 stopped at cycle %0d, restart procedure from cycle %0d", core_cycles - (now_ps() - stop_ps) / 7500,
             core_cycles);
    reset_ps = now_ps();
    restart_reset(LANE, "restart");
    restart_ready(LANE, "restart");
    // Lane 0 was loaded with the time base plus 3 at power-up, which dates the time base
    estimate = core_cycles - release_cycle + (true_k[0] - phys_k[0]) - (lanes.edge_count[LANE] - 1);
    restart_offset(LANE, 0, "restart");
    reg_write(REG_RX_CTRL, rx_ctrl | (32'h10 << LANE));
    enable_ps = now_ps();

    // Step 4: lane 2 alone in symbol mode for 200 symbols of data
    fold_clear(32'h0000_0041);
    fold_start_ps = now_ps();
    gen_mute[LANE] = 1'b0;
    wait_symbol(gen_next + 200);
    gen_mute[LANE] = 1'b1;
    wait_quiet(4'(1 << LANE));
    fold_end_ps = now_ps();
    fold_slots(LANE, rtl_slots);
    late_slots = guard_start(rtl_slots) - 16;
    if (late_slots < -10) late_slots += 20;
    if (late_slots > 9) late_slots -= 20;
    $display("restart: step 4 slot sums%s, guard from slot %0d, lane 2 lands %0d slots late", slot_text(rtl_slots),
             (16 + late_slots + 20) % 20, late_slots);
    for (int i = 0; i < 4; i++) values[i] = offset_value[i];
    values[LANE] = signed20(32'(offset_value[LANE] - 256 * late_slots));
    write_offsets(4'(1 << LANE), values);

    // The model: lane 2 out of the closes from its stop to its enable, trim cleared by its reset
    model.running_from[close_after(stop_ps)] = 4'b1011;
    model.running_from[close_after(enable_ps)] = 4'hF;
    clear.lane = LANE;
    clear.window = close_after(reset_ps);
    model.trim_clears.push_back(clear);

    // Lane 2's reloaded time: the reload rule, then the step 4 bins
    set_lane_time(LANE, estimate);
    model_slots(LANE, fold_start_ps, fold_end_ps, expected_slots);
    shift = guard_start(rtl_slots) - guard_start(expected_slots);
    if (shift < -10) shift += 20;
    if (shift > 9) shift -= 20;
    true_k[LANE] = estimate + shift;
    set_lane_time(LANE, true_k[LANE]);
    model_slots(LANE, fold_start_ps, fold_end_ps, expected_slots);
    $display("restart: reloaded lane time %0d slots from the reload rule's estimate", shift);
    check(shift >= -3 && shift <= 3, $sformatf("restart: lane 2 reloaded %0d slots from the time base plus 3", shift));
    check(same_slots(expected_slots, rtl_slots), $sformatf("restart: step 4 slot sums%s, model%s", slot_text(rtl_slots),
                                                 slot_text(expected_slots)));

    // After step 4 the guard slots of lane 2 stay empty
    fold_clear(32'h0000_0041);
    fold_start_ps = now_ps();
    aligned_j = gen_next + 1;
    gen_mute[LANE] = 1'b0;
    wait_symbol(gen_next + 100);
    gen_mute[LANE] = 1'b1;
    wait_quiet(4'(1 << LANE));
    fold_end_ps = now_ps();
    fold_slots(LANE, rtl_slots);
    model_slots(LANE, fold_start_ps, fold_end_ps, expected_slots);
    $display("restart: slot sums after step 4%s", slot_text(rtl_slots));
    check(rtl_slots[16] + rtl_slots[17] + rtl_slots[18] + rtl_slots[19] == 0,
          "restart: lane 2 events in the guard slots after the restart");
    check(rtl_slots[0] + rtl_slots[15] > 0, "restart: no lane 2 events in slots 0 and 15 after the restart");
    check(same_slots(expected_slots, rtl_slots), $sformatf("restart: slot sums after step 4%s, model%s", slot_text(rtl_slots),
                                                 slot_text(expected_slots)));

    // Tracking takes the restarted lane along with the others
    gen_mute[LANE] = 1'b0;
    follow("restart", 10000, 5000);
    gen_lanes = 4'h0;
    wait_quiet(4'hF);
    wait_word(sink.count() + 4, "restart");
    hold_closes(n, track, "restart");
    check_words("restart", 0, 0);
    check_trims("restart", track, n);
    check_decoded("restart", aligned_j, gen_next - 1, 0);
    check_clean("restart");
  endtask

  // A lane whose clock stops again between lane_ready and its enable is
  // marked stopped 16 cycles after the enable, and the closes go on
  task automatic test_enable_dead();
    localparam int LANE = 2;
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint grid;
    longint enable_start_ps;
    longint enable_end_ps;
    longint rise_cycles;
    int words_before;
    watchdog_ns = 200000;
    set_lanes(LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, LANE_FAST_PS, 1.1, 2.7, 3.5, 6.2);
    standard_start(0, 0, 32);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    wait_symbol(gen_next + 20);

    // Lane 2's clock stops, quiet, and the lane is marked stopped
    gen_mute[LANE] = 1'b1;
    wait_quiet(4'(1 << LANE));
    lanes.running[LANE] = 0;
    wait_status(LANE, 1, 30, "enable_dead: lane_stopped");
    reg_write(REG_IRQ_STATUS, 32'h2);
    hclk_wait(8);
    check(irq === 1'b0, "enable_dead: irq still high after clearing IRQ_STATUS.lane_stopped");

    // Step 1 with the clock back
    restart_reset(LANE, "enable_dead");
    grid = longint'((real'(now_ps()) - lanes.first_edge_ps[LANE]) / lanes.period_ps[LANE]) + 2;
    lanes.restart_ps[LANE] = lanes.first_edge_ps[LANE] + real'(grid) * lanes.period_ps[LANE];
    lanes.running[LANE] = 1;
    restart_ready(LANE, "enable_dead");

    // The clock stops again before step 2
    core_wait(10);
    lanes.running[LANE] = 0;
    $display("enable_dead: lane 2 ready, its clock stopped again at cycle %0d", core_cycles);
    restart_offset(LANE, 0, "enable_dead");
    reg_read(REG_SYMBOL_COUNT, count_before);
    words_before = sink.count();

    // Step 3: the enable, then the stop within 16 cycles and its interrupt
    irq_rise_ps = 0;
    reg_write(REG_RX_CTRL, rx_ctrl | (32'h10 << LANE));
    enable_start_ps = ahb.last_start_ps;
    enable_end_ps = ahb.last_end_ps;
    wait_status(LANE, 1, 3, "enable_dead: lane_stopped after the enable");
    reg_read(REG_IRQ_STATUS, data);
    check(data[1], "enable_dead: IRQ_STATUS.lane_stopped not set after the enable");
    core_wait(300);
    rise_cycles = (irq_rise_ps - enable_end_ps) / 7500;
    $display("enable_dead: enable written from %0d to %0d ps, irq rose at %0d ps", enable_start_ps, enable_end_ps,
             irq_rise_ps);

    // 16 empty cycles from the enable, the status bit, and the interrupt's synchronizer of 2 to 3 hclk cycles
    check(irq_rise_ps >= enable_start_ps + 16 * 7500,
          $sformatf("enable_dead: irq rose %0d ps after the enable write began", irq_rise_ps - enable_start_ps));
    check(irq_rise_ps > 0 && irq_rise_ps <= enable_end_ps + 24 * 7500,
          $sformatf("enable_dead: irq rose %0d cycles after the enable write ended", rise_cycles));

    // The closes go on
    reg_read(REG_SYMBOL_COUNT, count_after);
    $display("enable_dead: SYMBOL_COUNT %0d before the enable, %0d after; %0d LLR words", count_before, count_after,
             sink.count() - words_before);
    check(count_after - count_before >= 12, "enable_dead: closes stopped after the enable of the dead lane");
    check(sink.count() - words_before >= 12, "enable_dead: LLR words stopped after the enable of the dead lane");

    // Every word against the model
    wait_symbol(gen_next + 20);
    gen_lanes = 4'h0;
    wait_word(sink.count() + 4, "enable_dead");
    check_words("enable_dead", 0, 0);
    reg_expect(lane_reg(REG_LANE_LATE, 0), 32'hFFFF, 0, "enable_dead: LANE_LATE");
    reg_expect(REG_LLR_DROPPED, 32'hFFFF_FFFF, 0, "enable_dead: LLR_DROPPED");
    check_overflow("enable_dead");
  endtask

  // Phase bins of one lane in fold phase mode against the model: the same
  // events, spread over the model's phases within the given tolerance, and,
  // with centre set, all within a quarter slot of the slot centre
  task automatic check_phase_bins(input string label, input int lane, input longint from_ps, input longint to_ps,
                                  input bit centre = 1, input int tolerance = TRIM_TOLERANCE);
    logic [31:0] data;
    int bank [2][256];
    int total;
    int expected_total;
    int low;
    int high;
    int expected_low;
    int expected_high;
    model.words = lanes.log_words;
    model.compute(sink.count() + 4);
    model.fold_counts(0, 4'(1 << lane), from_ps, to_ps, bank);
    total = 0;
    expected_total = 0;
    low = 256;
    high = -1;
    expected_low = 256;
    expected_high = -1;
    for (int b = 0; b < 256; b++) begin
      reg_read((lane < 2 ? FOLD_BANK0 : FOLD_BANK1) + 12'(4 * b), data);
      total += int'(data);
      expected_total += bank[lane / 2][b];
      if (data != 0 && b < low) low = b;
      if (data != 0) high = b;
      if (bank[lane / 2][b] != 0 && b < expected_low) expected_low = b;
      if (bank[lane / 2][b] != 0) expected_high = b;
    end
    $display("%s: lane %0d phases %0d to %0d in %0d events, model %0d to %0d in %0d", label, lane, low, high, total,
             expected_low, expected_high, expected_total);
    check(total == expected_total && total > 0, $sformatf("%s: %0d events in the phase bins, model %0d", label, total,
                                                           expected_total));
    check(low >= expected_low - tolerance && high <= expected_high + tolerance,
          $sformatf("%s: phases %0d to %0d, model %0d to %0d", label, low, high, expected_low, expected_high));
    if (centre)
      check(low >= 64 && high < 192, $sformatf("%s: lane %0d left the centre quarters of its slot", label, lane));
  endtask

  // Two photons a lane a symbol, lanes at +100, -100, 0 and 0 ppm, then with
  // lanes 2 and 3 at -100 ppm, so that lane 0 is 150 ppm from the mean.
  // With the shared loop on (the case that the threshold rule is for), every
  // word, trim and decoded symbol against the model, and lane 0's phases in
  // the centre quarters of its slot. With the loop off, the words, trims
  // and phase bins against the model only: lanes that count early or late
  // together show no difference in d, so no lock is expected there, and a
  // lane that leaves its slot puts events on slot edges, whose slots the
  // open timing of a trim step decides; the words beside them are shown.
  // With the loop on, an early or late count that a trim step of open timing
  // decides also moves the loop's error, so the model's R[w] may differ from
  // the design's as its trims may: LOOP_PHASE is compared within the trim
  // tolerance, and the phases, which take both, within twice that.
  task automatic test_track_low_signal(input bit loop_on);
    localparam int THRESHOLD = 7;
    logic [31:0] track [4];
    logic [31:0] loop_phase;
    int tolerance;
    longint fold_start_ps;
    longint fold_end_ps [2];
    longint phase_start_ps [2];
    real mean_frequency;
    string label;
    int n;
    label = loop_on ? "track_low_signal" : "track_low_signal_loop_off";
    tolerance = loop_on ? 2 * TRIM_TOLERANCE : TRIM_TOLERANCE;
    watchdog_ns = 600000;
    set_lanes(LANE_FAST_PS, LANE_SLOW_PS, 7500.0, 7500.0, 0.8, 2.0, 3.2, 4.4);
    gen_signal = 2;
    gen_background = 0;
    gen_spread = 2;

    // The specification's rule for 4 lanes and 2 photons: 1.30 * 3 * 2 = 7.8
    standard_start(loop_on, 0, THRESHOLD, 0);
    align_absolute();
    track_on(THRESHOLD);
    start_timed(7500.0, 0);
    fold_clear(32'h0000_0010);
    phase_start_ps[0] = now_ps();
    gen_mute = 4'h0;
    follow(label, 15000, 5000, loop_on);

    // Stop folding lane 0 while it is quiet
    gen_mute[0] = 1'b1;
    wait_quiet(4'b0001);
    reg_write(REG_FOLD_CTRL, 32'h0000_0000);
    fold_end_ps[0] = now_ps();
    gen_mute[0] = 1'b0;
    check_phase_bins({label, " at +100, -100, 0, 0 ppm"}, 0, phase_start_ps[0], fold_end_ps[0], loop_on,
                     tolerance);

    // Lanes 2 and 3 at -100 ppm, the transmitter at the lanes' mean rate
    lanes.period_ps[2] = LANE_SLOW_PS;
    lanes.period_ps[3] = LANE_SLOW_PS;
    mean_frequency = (1.0 / LANE_FAST_PS + 3.0 / LANE_SLOW_PS) / 4.0;
    set_tx_period(1.0 / mean_frequency);
    gen_mute[0] = 1'b1;
    wait_quiet(4'b0001);
    fold_clear(32'h0000_0010);
    phase_start_ps[1] = now_ps();
    gen_mute[0] = 1'b0;
    follow(label, 20000, 5000, loop_on);
    gen_mute[0] = 1'b1;
    wait_quiet(4'b0001);
    fold_end_ps[1] = now_ps();
    reg_write(REG_FOLD_CTRL, 32'h0000_0000);

    // Every word and trim against the model
    gen_lanes = 4'h0;
    wait_quiet(4'hF);
    wait_word(sink.count() + 4, label);
    hold_closes(n, track, label);
    check_words(label, 0, 0, !loop_on);
    check_trims(label, track, n);
    if (loop_on) begin
      longint difference;
      reg_read(REG_LOOP_PHASE, loop_phase);
      difference = longint'(signed'(16'(loop_phase[15:0] - 16'(model.phase_sum[n - 1]))));
      $display("%s: LOOP_PHASE P %0d, model %0d", label, signed'(loop_phase[15:0]), model.phase_sum[n - 1]);
      check(difference >= -TRIM_TOLERANCE && difference <= TRIM_TOLERANCE,
            $sformatf("%s: LOOP_PHASE P %0d, model %0d", label, signed'(loop_phase[15:0]), model.phase_sum[n - 1]));
      check_decoded(label, gen_base_j + 2, gen_next - 1, 0);
    end
    check_phase_bins({label, " at +100, -100, -100, -100 ppm"}, 0, phase_start_ps[1], fold_end_ps[1], loop_on,
                     tolerance);
    check_clean(label);
  endtask

  // Lane 3, sending an event in every cycle, stops two edges before its
  // entry would complete the close of window m, while lanes 0 to 2 start a
  // burst of one event a cycle with 17 events for slot 0 of window m+2,
  // which wait at their FIFO heads until lane 3 is marked stopped
  task automatic test_depth_stop_burst();
    localparam int LANE = 3;
    logic [31:0] data;
    logic [31:0] count_a [4];
    logic [31:0] count_b [4];
    longint m;
    longint closing_time;
    longint last_edge;
    longint stop_ps;
    longint burst_raw;
    watchdog_ns = 200000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.5, 2.1, 3.8, 5.6);
    gen_signal = 3;
    gen_background = 300;
    gen_spread = 16;
    standard_start(0, 0, 32);
    wait_symbol(gen_next + 20);

    // Lane 3 alone, an event in every cycle
    gen_mute = 4'b0111;
    gen_saturate = 4'b1000;
    gen_saturate_percent = 100;
    wait_quiet(4'b0111);
    m = current_window() + 6;

    // The entry that would close window m carries lane time R[m+1]/256 + MAX_AGE + 1
    closing_time = (r0 + SYMBOL_RAW * (m + 1) - offset_value[LANE]) / 256 + MAX_AGE + 1;
    last_edge = closing_time - true_k[LANE] + 1;

    // Lanes 0 to 2: 17 photons at the start of window m+2 and one in each of
    // the next 23 slots, reported one a cycle for 40 cycles
    burst_raw = r0 + SYMBOL_RAW * (m + 2);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 17; k++)
        emit_raw(i, burst_raw + 64 * (k % 4) + 8 * i + 4);
      for (int k = 1; k <= 23; k++)
        emit_raw(i, burst_raw + 256 * k + 128 + 8 * i);
    end
    $display("depth_stop_burst: window %0d, lane 3 stops after its edge at lane time %0d, burst at raw %0d", m,
             (last_edge + true_k[LANE]) & 12'hFFF, burst_raw);

    // Stop lane 3 after that edge
    while (lanes.edge_count[LANE] <= last_edge) @(posedge lane_clk[LANE]);
    lanes.running[LANE] = 0;
    @(negedge lane_clk[LANE]);
    stop_ps = now_ps();
    gen_saturate = 4'h0;
    gen_mute[LANE] = 1'b1;
    lanes.pending[LANE].delete();
    check(lanes.edge_count[LANE] == last_edge + 1, "depth_stop_burst: lane 3 stopped after the wrong edge");
    for (int k = lanes.log_words.size() - 1; k >= 0; k--)
      if (lanes.log_words[k].lane == LANE && lanes.log_words[k].edge_index >= last_edge - 1) lanes.log_words.delete(k);

    // The close of m waits for lane 3 to be marked stopped
    wait_word(m + 6, "depth_stop_burst");
    $display("depth_stop_burst: LLR word of window %0d %0d cycles after lane 3's clock stopped, word %0d %0d cycles before",
             m, (sink.valid_times_ps[m] - stop_ps) / 7500, m - 1, (stop_ps - sink.valid_times_ps[m - 1]) / 7500);
    check(sink.valid_times_ps[m] >= stop_ps + 8 * 7500, "depth_stop_burst: window m closed before lane 3 was stopped");
    reg_read(REG_STATUS, data);
    check(data[LANE], "depth_stop_burst: lane 3 not marked stopped");

    // Every event kept: overflow counts and the words of the burst
    snapshot(count_a, count_b);
    $display("depth_stop_burst: FIFO overflow counts of lanes 0 to 2: %0d %0d %0d", count_b[0][31:16], count_b[1][31:16],
             count_b[2][31:16]);
    for (int i = 0; i < 3; i++)
      check(count_b[i][31:16] == 0, $sformatf("depth_stop_burst: lane %0d FIFO overflow count %0d", i, count_b[i][31:16]));
    gen_mute = 4'b1000;
    wait_symbol(gen_next + 10);
    gen_lanes = 4'h0;
    wait_word(sink.count() + 4, "depth_stop_burst");
    check_words("depth_stop_burst", 0, 0);
    $display("depth_stop_burst: window %0d slot 0 holds %0d events in the model, word 0x%08h, model 0x%08h", m + 2,
             model.slot_counts[20 * (m + 2)], sink.words[m + 2], model.expected[m + 2]);
    check(model.slot_counts[20 * (m + 2)] == 51, "depth_stop_burst: the model does not place the 51 burst events");
    for (int i = 0; i < 4; i++) reg_expect(lane_reg(REG_LANE_LATE, i), 32'hFFFF, 0, "depth_stop_burst: LANE_LATE");
  endtask

  // Address of a fold bin
  function automatic logic [11:0] fold_bin(input int bank, input int bin);
    return (bank == 0 ? FOLD_BANK0 : FOLD_BANK1) + 12'(4 * bin);
  endfunction

  // Events at the last unit of window 1 and at the start of window 2, while
  // one lane's offset puts it far behind and holds every close
  task automatic test_window_end();
    localparam int LAG_SLOTS = 600;
    int lagging [2];
    watchdog_ns = 100000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.9, 2.4, 3.7, 5.9);
    standard_start(0, 0, 32, 0);
    gen_lanes = 4'h0;
    lagging = '{0, 3};
    foreach (lagging[p]) begin
      longint values [4];
      longint end_raw;
      int behind;
      int expected [2];
      string label;
      behind = lagging[p];
      label = $sformatf("window_end, lane %0d behind", behind);

      // Clear the fold banks with the receiver off
      reg_write(REG_RX_CTRL, 32'h0000_00F0);
      fold_clear(32'h0000_00F0);

      // Put one lane far behind, then start an epoch
      for (int i = 0; i < 4; i++) values[i] = offset_value[i];
      values[behind] = offset_value[behind] - 256 * LAG_SLOTS;
      write_offsets(4'(1 << behind), values);
      enable_rx(0);
      end_raw = r0 + 2 * SYMBOL_RAW;

      // Send one event at R[2] - 1 and one at R[2] on each other lane
      expected = '{0, 0};
      for (int i = 0; i < 4; i++) begin
        if (i == behind) continue;
        emit_raw(i, end_raw - 1);
        emit_raw(i, end_raw);
        expected[i / 2]++;
      end
      $display("%s: events at R[2] - 1 and R[2] = 0x%05h, windows 0 and 1 held open", label, end_raw & 20'hFFFFF);

      // Wait until every other lane has sampled both
      for (int i = 0; i < 4; i++) begin
        if (i == behind) continue;
        while (lane_raw_now(i) < end_raw + 256 * 24) @(posedge clk_core);
      end

      // Check placement with the closes held
      reg_expect(REG_SYMBOL_COUNT, 32'hFFFF_FFFF, 0, {label, ": SYMBOL_COUNT while the lane is behind"});
      for (int b = 0; b < 2; b++) begin
        reg_expect(fold_bin(b, 255), 32'hFFFF_FFFF, 32'(expected[b]),
                   $sformatf("%s: bank %0d phase 255 with window 1 open", label, b));
        reg_expect(fold_bin(b, 0), 32'hFFFF_FFFF, 0, $sformatf("%s: bank %0d phase 0 before window 2 opens", label, b));
      end

      // Bring the lane back and let the windows close
      values[behind] = offset_value[behind] + 256 * LAG_SLOTS;
      write_offsets(4'(1 << behind), values);
      wait_word(3, label);

      // Check that window 2 took the held events
      for (int b = 0; b < 2; b++) begin
        reg_expect(fold_bin(b, 255), 32'hFFFF_FFFF, 32'(expected[b]),
                   $sformatf("%s: bank %0d phase 255 after the closes", label, b));
        reg_expect(fold_bin(b, 0), 32'hFFFF_FFFF, 32'(expected[b]),
                   $sformatf("%s: bank %0d phase 0 after the closes", label, b));
      end
      for (int i = 0; i < 4; i++) reg_expect(lane_reg(REG_LANE_LATE, i), 32'hFFFF, 0, {label, ": LANE_LATE"});
      check_words(label, 0, 0);
      check(model.slot_counts[20 * 1 + 19] == 3 && model.slot_counts[20 * 2] == 3,
            $sformatf("%s: the model places %0d events in window 1 slot 19 and %0d in window 2 slot 0, expected 3 each",
                      label, model.slot_counts[20 * 1 + 19], model.slot_counts[20 * 2]));
    end
  endtask

  // Read every lane's LANE_DRIFT twice and check that its entries were read in
  // between. With test_clk at every root, each entry is read the same number of
  // cycles after its edge, so the drift must not change.
  task automatic drift_follows(input string label);
    logic [31:0] first [4];
    logic [31:0] second [4];
    longint first_cycle [4];
    for (int i = 0; i < 4; i++) begin
      reg_read(lane_reg(REG_LANE_DRIFT, i), first[i]);
      first_cycle[i] = test_cycles;
    end
    for (int i = 0; i < 4; i++) begin
      longint cycles;
      longint advance;
      reg_read(lane_reg(REG_LANE_DRIFT, i), second[i]);
      cycles = test_cycles - first_cycle[i];
      advance = longint'(12'(second[i][27:16] - first[i][27:16]));
      $display("%s: lane %0d time 0x%03h then 0x%03h in %0d cycles, drift %0d then %0d", label, i, first[i][27:16],
               second[i][27:16], cycles, $signed(first[i][11:0]), $signed(second[i][11:0]));
      check(advance >= cycles - 8 && advance <= cycles + 4,
            $sformatf("%s: lane %0d time moved %0d in %0d cycles of test_clk", label, i, advance, cycles));
      check(second[i][11:0] == first[i][11:0],
            $sformatf("%s: lane %0d drift %0d then %0d with every root on test_clk", label, i, $signed(first[i][11:0]),
                      $signed(second[i][11:0])));
    end
  endtask

  // Test mode with every functional clock ignored: registers, lane loads and lane resets on test_clk
  task automatic test_test_mode();
    logic [31:0] held [4];
    logic [31:0] data;
    watchdog_ns = 60000;
    clocks_on = 1;

    // Enter test mode with both resets held and the lane clocks parked.
    // scan_en stays 0, so that a netlist with stitched chains captures
    // instead of shifting.
    rst_n = 1'b0;
    hresetn = 1'b0;
    for (int i = 0; i < 4; i++) lanes.running[i] = 0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b0;
    test_clock_on = 1;
    repeat (4) @(posedge test_clk);

    // Release both resets within the tester's input window
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (12) @(posedge test_clk);

    // Check registers and lane loads on test_clk
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "test_mode: ID");
    check(ahb.last_waits >= 6 && ahb.last_waits <= 12,
          $sformatf("test_mode: ID read took %0d wait states", ahb.last_waits));
    reg_expect(REG_STATUS, 32'h0000_07FF, 32'h0000_00F0, "test_mode: STATUS after rst_n");
    drift_follows("test_mode");

    // Reset every lane and check that none is read meanwhile
    reg_write(REG_RX_CTRL, 32'h0000_0F00);
    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_DRIFT, i), held[i]);
    repeat (8) @(posedge test_clk);
    for (int i = 0; i < 4; i++) begin
      reg_read(lane_reg(REG_LANE_DRIFT, i), data);
      check(data == held[i], $sformatf("test_mode: lane %0d LANE_DRIFT went from 0x%08h to 0x%08h during its reset", i,
                                       held[i], data));
    end

    // Check that the receivers stay loaded while every lane_reset is set
    reg_read(REG_STATUS, data);
    $display("test_mode: STATUS 0x%08h with every lane_reset set", data);
    check(data[7:4] === 4'hF,
          $sformatf("test_mode: STATUS.lane_ready read 0x%h with every lane_reset set, expected 0xf", data[7:4]));

    // Check that every lane delivers again after its reset
    reg_write(REG_RX_CTRL, 32'h0000_0000);
    repeat (16) @(posedge test_clk);
    reg_expect(REG_STATUS, 32'h0000_07FF, 32'h0000_00F0, "test_mode: STATUS after the lane resets");
    drift_follows("test_mode after the lane resets");

    // Leave test mode with both resets held
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(negedge test_clk);
    test_clock_on = 0;
    test_mode = 1'b0;
    $display("test_mode: %0d cycles of test_clk", test_cycles);
  endtask

  // A lane's entry is written 2 lane cycles after the edge that sampled its
  // word and reaches the read side 1 to 3 core cycles later. The
  // specification gives no delay from that read to LANE_LATE, to a fold
  // bank's count or to a close, nor from an LLR word to LLR_DROPPED, so the
  // bench allows COUNT_SLACK cycles for each of these steps.
  localparam int COUNT_SLACK = 8;

  function automatic longint cycle_ps();
    return longint'(core_period_ns * 1000.0);
  endfunction

  function automatic longint entry_read_ps(input int lane, input longint edge_ps);
    return edge_ps + longint'(2.0 * lanes.period_ps[lane]);
  endfunction

  // Late events of the epoch
  function automatic void refresh_late(input longint from_ps [4]);
    for (int i = 0; i < 4; i++) begin
      late_count[i].counts.delete();
      foreach (model.late_times[i][k]) begin
        longint read_ps;
        read_ps = entry_read_ps(i, model.late_times[i][k]);
        if (read_ps + (3 + COUNT_SLACK) * cycle_ps() < from_ps[i]) continue;
        late_count[i].add(read_ps + cycle_ps(), read_ps + (3 + COUNT_SLACK) * cycle_ps(), 1, 1);
      end
    end
  endfunction

  // First FOLD_CTRL write ending after a time
  function automatic int fold_write_after(input longint time_ps);
    int low;
    int high;
    low = 0;
    high = fold_writes.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (fold_writes[middle].end_ps < time_ps) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // Fold mask and clear seen by an arriving event
  function automatic void fold_state(input int lane, input longint from_ps, input longint to_ps,
                                     output bit folded_surely, output bit folded_possibly, output bit cleared);
    int first;
    bit mask_bit;
    first = fold_write_after(from_ps);
    mask_bit = (first == 0) ? 1'b1 : fold_writes[first - 1].lane_mask[lane];
    folded_surely = mask_bit;
    folded_possibly = mask_bit;
    for (int k = first; k < fold_writes.size() && fold_writes[k].start_ps <= to_ps; k++) begin
      folded_surely &= fold_writes[k].lane_mask[lane];
      folded_possibly |= fold_writes[k].lane_mask[lane];
    end
    cleared = 0;
    for (int k = first - 1; k >= 0 && k >= first - 2; k--) begin
      if (fold_writes[k].clear && to_ps < fold_writes[k].start_ps + 256 * cycle_ps()) cleared = 1;
    end
  endfunction

  // An event reaches its bank with the delay of a late event, which holds
  // only while no event waits at a FIFO head for its window. It is surely
  // dropped within a fold clear, and may be dropped by a full queue.
  function automatic void refresh_fold(input longint from_ps [2]);
    for (int b = 0; b < 2; b++) fold_dropped_count[b].counts.delete();
    for (int lane = 0; lane < 4; lane++) begin
      foreach (model.accepted_times[lane][k]) begin
        longint read_ps;
        longint reach_from_ps;
        longint reach_to_ps;
        bit folded_surely;
        bit folded_possibly;
        bit cleared;
        read_ps = entry_read_ps(lane, model.accepted_times[lane][k]);
        reach_from_ps = read_ps + cycle_ps();
        reach_to_ps = read_ps + (3 + COUNT_SLACK) * cycle_ps();
        if (reach_to_ps < from_ps[lane / 2]) continue;
        fold_state(lane, reach_from_ps, reach_to_ps, folded_surely, folded_possibly, cleared);
        if (!folded_possibly) continue;
        fold_dropped_count[lane / 2].add(reach_from_ps, reach_to_ps, (folded_surely && cleared) ? 1 : 0, 1);
      end
    end
  endfunction

  // A window closes once every running lane has an entry past R[m+1] by
  // MAX_AGE, and its word reaches the buffer within 16 cycles. Close times
  // are taken with the present offsets and kept once known, so the bench
  // stops taking them at llr_close_limit_ps before it moves the offsets far.
  function automatic void refresh_llr(input longint from_ps);
    longint arrive[$];
    longint reads[$];
    longint delivered[$];
    longint dropped;
    longint arrival_drops[$];
    while (llr_close_low.size() + 1 < model.window_start.size()) begin
      int m;
      longint low;
      longint high;
      logic [3:0] lanes_running;
      bit known;
      m = llr_close_low.size();
      low = 0;
      high = 0;
      known = 1;
      lanes_running = model.running_at(m);
      for (int i = 0; i < 4; i++) begin
        longint needed;
        longint edge_index;
        if (!lanes_running[i]) continue;
        needed = ((model.window_start[m + 1] - offset_value[i] - model.trim_after(i, m - 1) + 255) >>> 8) + MAX_AGE + 1;
        edge_index = needed - true_k[i];
        if (edge_index < 0 || edge_index + 3 >= lanes.edge_count[i]
            || lanes.edge_time[i][edge_index + 3] > llr_close_limit_ps) begin
          known = 0;
          break;
        end
        if (entry_read_ps(i, lanes.edge_time[i][edge_index]) + cycle_ps() > low)
          low = entry_read_ps(i, lanes.edge_time[i][edge_index]) + cycle_ps();
        if (entry_read_ps(i, lanes.edge_time[i][edge_index + 3]) + (3 + COUNT_SLACK) * cycle_ps() > high)
          high = entry_read_ps(i, lanes.edge_time[i][edge_index + 3]) + (3 + COUNT_SLACK) * cycle_ps();
      end
      if (!known) break;
      if (m > 0 && llr_close_low[m - 1] + 16 * cycle_ps() > low) low = llr_close_low[m - 1] + 16 * cycle_ps();
      if (m > 0 && llr_close_high[m - 1] + 16 * cycle_ps() > high) high = llr_close_high[m - 1] + 16 * cycle_ps();
      llr_close_low.push_back(low);
      llr_close_high.push_back(high);
    end
    foreach (llr_close_low[k]) arrive.push_back(llr_close_low[k]);
    foreach (sink.times_ps[k]) reads.push_back(sink.times_ps[k]);
    buffer_model(arrive, reads, delivered, dropped, arrival_drops);
    llr_dropped_count.counts.delete();
    foreach (arrival_drops[k]) begin
      if (arrival_drops[k] == 0 || llr_close_high[k] + (16 + COUNT_SLACK) * cycle_ps() < from_ps) continue;
      llr_dropped_count.add(llr_close_low[k], llr_close_high[k] + (16 + COUNT_SLACK) * cycle_ps(), arrival_drops[k],
                            arrival_drops[k]);
    end
  endfunction

  // Counters from the words sampled so far
  task automatic refresh_counters(input string label);
    longint late_from [4];
    longint fold_from [2];
    longint llr_from;
    bit windows_needed;
    for (int i = 0; i < 4; i++) late_from[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int b = 0; b < 2; b++) fold_from[b] = 64'h7FFF_FFFF_FFFF_FFFF;
    llr_from = 64'h7FFF_FFFF_FFFF_FFFF;
    windows_needed = 0;
    foreach (counter_reads[k]) begin
      logic [11:0] word;
      word = counter_reads[k].address & 12'hFFC;
      if (word == REG_LLR_DROPPED) begin
        if (llr_dropped_count.counts_from(counter_reads[k].start_ps) < llr_from)
          llr_from = llr_dropped_count.counts_from(counter_reads[k].start_ps);
        if (llr_close_limit_ps > counter_reads[k].start_ps) windows_needed = 1;
      end else if (word == REG_FOLD_DROPPED) begin
        for (int b = 0; b < 2; b++)
          if (fold_dropped_count[b].counts_from(counter_reads[k].start_ps) < fold_from[b])
            fold_from[b] = fold_dropped_count[b].counts_from(counter_reads[k].start_ps);
      end else begin
        int lane;
        lane = (word - REG_LANE_LATE) / 32;
        if (late_count[lane].counts_from(counter_reads[k].start_ps) < late_from[lane])
          late_from[lane] = late_count[lane].counts_from(counter_reads[k].start_ps);
      end
    end
    model.words = lanes.log_words;
    if (windows_needed) model.compute(int'(current_window()) + 2);
    else model.accept();
    if (model.errors > 0) fail($sformatf("%s: model: %s", label, model.first_error));
    refresh_late(late_from);
    refresh_fold(fold_from);
    refresh_llr(llr_from);
  endtask

  function automatic void counter_field(input status_counter counter, input longint value, input longint start_ps,
                                        input longint end_ps, input string label);
    longint low;
    longint high;
    counter.predict(start_ps, end_ps, low, high);
    $display("%s: %s read %0d, model %0d to %0d", label, counter.name, value, low, high);
    check(value >= low && value <= high,
          $sformatf("%s: %s read %0d, model %0d to %0d", label, counter.name, value, low, high));
  endfunction

  // Reads wait for a check in a batch, because each check rebuilds the model
  task automatic counters_read(input logic [11:0] addresses [$], input string label);
    foreach (addresses[k]) begin
      counter_read_t entry;
      reg_read(addresses[k], entry.value);
      entry.address = addresses[k];
      entry.start_ps = ahb.last_start_ps;
      entry.end_ps = ahb.last_end_ps;
      entry.label = label;
      counter_reads.push_back(entry);
      $display("%s: 0x%03h reads 0x%08h", label, addresses[k], entry.value);
    end
  endtask

  // Check the waiting reads
  task automatic counters_check(input string label);
    refresh_counters(label);
    foreach (counter_reads[k]) begin
      counter_read_t entry;
      logic [11:0] word;
      entry = counter_reads[k];
      word = entry.address & 12'hFFC;
      if (word == REG_LLR_DROPPED) begin
        counter_field(llr_dropped_count, longint'(entry.value), entry.start_ps, entry.end_ps, entry.label);
      end else if (word == REG_FOLD_DROPPED) begin
        for (int b = 0; b < 2; b++)
          counter_field(fold_dropped_count[b], longint'(entry.value[16 * b +: 16]), entry.start_ps, entry.end_ps,
                        entry.label);
      end else begin
        int lane;
        lane = (word - REG_LANE_LATE) / 32;
        check(entry.value[31:16] == 0, $sformatf("%s: LANE_LATE of lane %0d reads 0x%08h", entry.label, lane,
                                                 entry.value));
        counter_field(late_count[lane], longint'(entry.value[15:0]), entry.start_ps, entry.end_ps, entry.label);
      end
    end
    counter_reads.delete();
  endtask

  task automatic counters_expect(input logic [11:0] addresses [$], input string label);
    counters_read(addresses, label);
    counters_check(label);
  endtask

  function automatic addresses_t late_addresses();
    addresses_t addresses;
    for (int i = 0; i < 4; i++) addresses.push_back(lane_reg(REG_LANE_LATE, i));
    return addresses;
  endfunction

  // Clearing write with random data
  task automatic clear_counter(input logic [11:0] address, input string label);
    logic [31:0] data;
    data = $urandom;
    reg_write(address, data);
    $display("%s: wrote 0x%08h to 0x%03h from %0d to %0d ps", label, data, address, ahb.last_start_ps, ahb.last_end_ps);
  endtask

  // Increments that may meet a clear
  function automatic longint clear_report(input status_counter counter, input int k, input string label);
    longint meeting;
    meeting = counter.meeting_clear(k);
    $display("%s: %s clear from %0d to %0d ps, %0d increments may fall in its cycle", label, counter.name,
             counter.clear_start_ps[k], counter.clear_end_ps[k], meeting);
    return meeting;
  endfunction

  // Late event on every edge of a burst
  task automatic late_burst(input int length, output longint first_edge [4], output longint last_edge [4]);
    for (int i = 0; i < 4; i++) begin
      first_edge[i] = lanes.edge_count[i] + 4;
      last_edge[i] = first_edge[i] + length - 1;
      for (int k = 0; k < length; k++)
        lanes.push_forced(i, first_edge[i] + k, {2'b01, 6'(k % 64), 16'd0, 8'(37 * k)});
    end
  endtask

  // Burst counted as late
  function automatic void late_ranges_for(input longint first_edge [4], input longint last_edge [4]);
    for (int i = 0; i < 4; i++) begin
      change_t range;
      range.lane = i;
      range.start_ps = lanes.edge_time[i][first_edge[i]];
      range.end_ps = lanes.edge_time[i][last_edge[i]];
      range.value = 0;
      model.late_ranges.push_back(range);
    end
  endfunction

  // ECO 1: LLR_DROPPED, FOLD_DROPPED and every lane's LANE_LATE cleared by a
  // word write in mid-traffic: with an event in the clearing cycle, at
  // saturation, and with the core in reset
  task automatic test_counter_clear();
    localparam int FOLD_ROUNDS = 150;
    localparam int LLR_CLEARS = 20;
    localparam int BEHIND_SLOTS = 1800;
    localparam int LATE_BURST = 64;
    logic [11:0] every [$];
    logic [11:0] late_all [$];
    logic [31:0] irq_before;
    logic [31:0] symbol_before;
    logic [31:0] kept [4];
    longint values [4];
    longint first_edge [4];
    longint last_edge [4];
    longint low [2];
    longint high [2];
    longint fold_start_ps;
    longint fold_end_ps;
    longint phase_ps;
    int rounds;
    int clear_index;
    int llr_first;
    int llr_covered;
    int late_clears [4];
    watchdog_ns = 600000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.7, 2.6, 4.3, 5.8);
    gen_signal = 3;
    gen_background = 300;
    gen_spread = 16;
    late_all = late_addresses();
    every = {REG_LLR_DROPPED, REG_FOLD_DROPPED, late_all};
    standard_start(0, 0, 32);
    wait_symbol(gen_next + 10);
    counters_expect(every, "counter_clear: traffic");

    // Fill the LLR buffer and saturate FOLD_DROPPED
    sink.ready_mode = 1;
    gen_saturate = 4'hF;
    gen_saturate_percent = 100;
    gen_hot_fine = 100;
    gen_hot_width = 2;
    rounds = 0;
    while (rounds < 200) begin
      reg_write(REG_FOLD_CTRL, 32'h0000_01F0);
      while (now_ps() < ahb.last_end_ps + 258 * cycle_ps()) @(posedge clk_core);
      rounds++;
      if (rounds % 20 == 0)
        counters_read('{REG_FOLD_DROPPED, REG_LLR_DROPPED}, $sformatf("counter_clear: %0d fold clears", rounds));
      if (rounds < FOLD_ROUNDS || rounds % 10 != 0) continue;

      // Saturation check
      counters_read('{REG_FOLD_DROPPED}, "counter_clear: saturation");
      counters_check("counter_clear: saturation");
      for (int b = 0; b < 2; b++) fold_dropped_count[b].predict(now_ps(), now_ps(), low[b], high[b]);
      if (low[0] == 16'hFFFF && low[1] == 16'hFFFF) break;
    end
    $display("counter_clear: FOLD_DROPPED surely saturated after %0d fold clears", rounds);
    check(low[0] == 16'hFFFF && low[1] == 16'hFFFF, "counter_clear: FOLD_DROPPED never surely saturated");

    // Clear at saturation in a fold clear. Lanes 2 and 3 leave the mask
    // first, so that bank 0 drops two events a cycle and bank 1 none.
    reg_write(REG_FOLD_CTRL, 32'h0000_0130);
    fold_start_ps = ahb.last_start_ps;
    fold_end_ps = ahb.last_end_ps;
    core_wait(16);
    clear_counter(REG_FOLD_DROPPED, "counter_clear: saturated FOLD_DROPPED");
    clear_index = fold_dropped_count[0].clear_start_ps.size() - 1;
    check(ahb.last_start_ps > fold_end_ps + (3 + COUNT_SLACK) * cycle_ps()
          && ahb.last_end_ps + (3 + COUNT_SLACK) * cycle_ps() < fold_start_ps + 256 * cycle_ps(),
          "counter_clear: the FOLD_DROPPED write does not lie within the fold clear");
    counters_read('{REG_FOLD_DROPPED}, "counter_clear: bank 0 from zero, bank 1 at zero");
    gen_mute = 4'b0011;
    wait_quiet(4'b0011);
    counters_read('{REG_FOLD_DROPPED}, "counter_clear: bank 0 quiet after the clear");

    // Bank 1 counts on
    reg_write(REG_FOLD_CTRL, 32'h0000_01F0);
    while (now_ps() < ahb.last_end_ps + 258 * cycle_ps()) @(posedge clk_core);
    counters_read('{REG_FOLD_DROPPED}, "counter_clear: bank 1 counts on");
    counters_check("counter_clear: FOLD_DROPPED");
    check(clear_report(fold_dropped_count[0], clear_index, "counter_clear: bank 0") > 0
          && clear_report(fold_dropped_count[1], clear_index, "counter_clear: bank 1") == 0,
          "counter_clear: bank 0 has no drop around the saturated clear, or bank 1 has one");

    // LLR_DROPPED, one drop a window
    gen_saturate = 4'h0;
    gen_mute = 4'h0;
    core_wait(100);
    counters_read('{REG_LLR_DROPPED}, "counter_clear: LLR_DROPPED with the buffer full");
    llr_first = llr_dropped_count.clear_start_ps.size();

    // A write executes only in every other core cycle, fixed against hclk.
    // The clears start in each of a window's 10 hclk cycles, then again with
    // every offset a slot later, which moves the closes by one core cycle.
    // Closes during the move are taken a cycle off, within COUNT_SLACK.
    for (int k = 0; k < LLR_CLEARS; k++) begin
      if (k % 10 == 0) begin
        if (k > 0) begin
          counters_check("counter_clear: LLR_DROPPED before the offsets move");
          for (int i = 0; i < 4; i++) values[i] = offset_value[i] + 256;
          write_offsets(4'hF, values);
        end
        @(posedge hclk);
        phase_ps = now_ps();
      end
      do @(posedge hclk); while (((now_ps() - phase_ps) / (2 * cycle_ps())) % 10 != k % 10);
      clear_counter(REG_LLR_DROPPED, $sformatf("counter_clear: LLR_DROPPED clear %0d", k));
      counters_read('{REG_LLR_DROPPED}, $sformatf("counter_clear: LLR_DROPPED clear %0d", k));
    end
    clear_counter(REG_LLR_DROPPED, "counter_clear: LLR_DROPPED over 40 windows");
    core_wait(40 * 20);
    counters_read('{REG_LLR_DROPPED}, "counter_clear: LLR_DROPPED over 40 windows");

    // Every lane falls BEHIND_SLOTS behind the open windows, which holds the
    // closes, so that all its events are late. LLR_DROPPED is next cleared
    // with the closes held, so no read needs the closes from here on.
    counters_read(every, "counter_clear: before the lanes fall behind");
    counters_check("counter_clear: LLR_DROPPED");
    llr_close_limit_ps = now_ps();
    llr_covered = 0;
    for (int k = llr_first; k < llr_first + LLR_CLEARS; k++)
      if (clear_report(llr_dropped_count, k, "counter_clear: LLR_DROPPED") > 0) llr_covered++;
    $display("counter_clear: %0d of %0d LLR_DROPPED clears may meet a drop in their clearing cycle", llr_covered,
             LLR_CLEARS);
    gen_mute = 4'hF;
    for (int i = 0; i < 4; i++) values[i] = offset_value[i] - 256 * BEHIND_SLOTS;
    write_offsets(4'hF, values);
    core_wait(40);
    reg_read(REG_SYMBOL_COUNT, symbol_before);

    // LANE_LATE clears in late bursts
    for (int lane = 0; lane < 4; lane++) begin
      string label;
      longint count_low;
      longint count_high;
      label = $sformatf("counter_clear: LANE_LATE of lane %0d", lane);
      late_burst(LATE_BURST, first_edge, last_edge);
      while (lanes.edge_count[lane] <= first_edge[lane] + 16) @(posedge clk_core);
      clear_counter(lane_reg(REG_LANE_LATE, lane), label);
      late_clears[lane] = late_count[lane].clear_start_ps.size() - 1;

      // Burst spans the clearing write
      count_high = entry_read_ps(lane, lanes.edge_time[lane][first_edge[lane]]) + (3 + COUNT_SLACK) * cycle_ps();
      count_low = entry_read_ps(lane, lanes.edge_time[lane][first_edge[lane]]
                                      + longint'(real'(LATE_BURST - 1) * lanes.period_ps[lane])) + cycle_ps();
      $display("%s: late events counted from %0d ps at the latest to %0d ps at the earliest", label, count_high,
               count_low);
      check(count_high < ahb.last_start_ps && count_low > ahb.last_end_ps,
            $sformatf("%s: the burst of late events does not span the clearing write", label));
      wait_quiet(4'hF);
      late_ranges_for(first_edge, last_edge);

      // Burst before the oldest window
      for (int i = 0; i < 4; i++) begin
        longint raw;
        raw = 256 * (last_edge[i] + true_k[i] - 1) + 255 + values[i];
        check(raw < r0 + SYMBOL_RAW * longint'(symbol_before),
              $sformatf("%s: lane %0d event at raw %0d not before R[%0d] = %0d", label, i, raw, symbol_before,
                        r0 + SYMBOL_RAW * longint'(symbol_before)));
      end
      counters_read(late_all, label);
    end

    // Quiet clears keep IRQ_STATUS
    reg_read(REG_IRQ_STATUS, irq_before);
    check(irq_before[0] && irq_before[2] && irq_before[3],
          $sformatf("counter_clear: IRQ_STATUS 0x%02h lacks llr_overflow, late_event or fold_drop", irq_before));
    foreach (every[k]) clear_counter(every[k], "counter_clear: quiet");
    counters_read(every, "counter_clear: quiet clears");
    reg_expect(REG_IRQ_STATUS, 32'h1F, irq_before, "counter_clear: IRQ_STATUS after the clears");
    counters_check("counter_clear: LANE_LATE");
    for (int lane = 0; lane < 4; lane++)
      void'(clear_report(late_count[lane], late_clears[lane], $sformatf("counter_clear: lane %0d", lane)));

    // Read-only counters ignore writes
    for (int i = 0; i < 4; i++) reg_read(lane_reg(REG_LANE_COUNT_A, i), kept[i]);
    reg_write(REG_SYMBOL_COUNT, $urandom);
    reg_write(REG_SLIP_COUNT, $urandom);
    for (int i = 0; i < 4; i++) begin
      reg_write(lane_reg(REG_LANE_COUNT_A, i), $urandom);
      reg_write(lane_reg(REG_LANE_COUNT_B, i), $urandom);
    end
    reg_expect(REG_SYMBOL_COUNT, 32'hFFFF_FFFF, symbol_before,
               "counter_clear: SYMBOL_COUNT after a write, closes held");
    reg_expect(REG_SLIP_COUNT, 32'hFFFF_FFFF, 0, "counter_clear: SLIP_COUNT after a write");
    for (int i = 0; i < 4; i++)
      reg_expect(lane_reg(REG_LANE_COUNT_A, i), 32'hFFFF_FFFF, kept[i], "counter_clear: LANE_COUNT_A after a write");

    // Words taken before the hold
    check_words("counter_clear", 0, 0);

    // Clearing writes in core reset
    #(($urandom % 7500) / 1000.0);
    rst_n = 1'b0;
    model.epoch_end_ps = now_ps();
    gen_on = 0;
    for (int i = 0; i < 4; i++) lanes.pending[i].delete();
    foreach (every[k]) begin
      ahb.write(every[k], $urandom);
      check(ahb.last_error && ahb.last_error_shape,
            $sformatf("counter_clear: write of 0x%03h during rst_n not answered by a two-cycle ERROR", every[k]));
    end
    $display("counter_clear: %0d clearing writes during rst_n got ERROR", every.size());
    #(150.0 + ($urandom % 7500) / 1000.0);
    rst_n = 1'b1;

    // Write at the second edge after the release
    ahb.write(REG_LLR_DROPPED, $urandom);
    check(ahb.last_error && ahb.last_error_shape,
          "counter_clear: clearing write just after rst_n not answered by ERROR");
    hclk_wait(2);
    counters_expect(every, "counter_clear: after rst_n");
  endtask

  // Read status counters for a batch check, keeping the values
  task automatic counters_take(input logic [11:0] addresses [$], input string label, output logic [31:0] values [$]);
    int first;
    first = counter_reads.size();
    counters_read(addresses, label);
    values.delete();
    foreach (addresses[k]) values.push_back(counter_reads[first + k].value);
  endtask

  // Read status counters for a batch check, expecting given values
  task automatic counters_equal(input logic [11:0] addresses [$], input logic [31:0] expected [$], input string label);
    logic [31:0] values [$];
    counters_take(addresses, label, values);
    foreach (addresses[k])
      check(values[k] === expected[k], $sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", label, addresses[k],
                                                  values[k], expected[k]));
  endtask

  // Keep every lane about a given number of slots behind the open windows,
  // which holds the closes. A lane gains a slot a cycle on windows that do
  // not move, so each later call moves the offsets back by the slots gained
  // since the call before.
  task automatic keep_behind(input int behind_slots, inout longint last_ps);
    longint offsets [4];
    longint slots;
    slots = (last_ps < 0) ? behind_slots : (now_ps() - last_ps) / cycle_ps();
    last_ps = now_ps();
    for (int i = 0; i < 4; i++) offsets[i] = offset_value[i] - 256 * slots;
    write_offsets(4'hF, offsets);
  endtask

  // Late burst on every lane, counted in LANE_LATE
  task automatic late_fill(input int length);
    longint first_edge [4];
    longint last_edge [4];
    late_burst(length, first_edge, last_edge);
    wait_quiet(4'hF);
    late_ranges_for(first_edge, last_edge);
  endtask

  // AHB outputs while hresetn is asserted
  function automatic void hreset_outputs_check(input string label);
    check(hreadyout === 1'b1 && hresp === 1'b0 && hrdata === 32'h0 && irq === 1'b0,
          $sformatf("%s: hreadyout %b hresp %b hrdata 0x%08h irq %b with hresetn asserted", label, hreadyout, hresp,
                    hrdata, irq));
  endfunction

  // Show a word write or read to each address during hresetn, one address
  // phase a cycle, expecting the idle OKAY with zero read data in every cycle
  task automatic accesses_in_hreset(input logic [11:0] addresses [$], input bit write, input string label);
    string kind;
    string check_label;
    kind = write ? "clearing writes" : "reads";
    check_label = {label, ", ", kind};
    foreach (addresses[k]) begin
      @(posedge hclk);
      #1;
      hreset_outputs_check(check_label);
      ahb.hsel = 1'b1;
      ahb.haddr = addresses[k];
      ahb.htrans = 2'b10;
      ahb.hwrite = write;
      ahb.hsize = 3'd2;
      ahb.hwdata = $urandom;
    end

    // Check the last data phase and two idle cycles
    @(posedge hclk);
    #1;
    hreset_outputs_check(check_label);
    ahb.go_idle();
    ahb.hwdata = $urandom;
    repeat (2) begin
      @(posedge hclk);
      #1;
      hreset_outputs_check(check_label);
    end
    $display("%s: %0d %s shown with hresetn asserted", label, addresses.size(), kind);
  endtask

  // Clearing write to a counter that no event changes, cut short by hresetn
  // in a given hclk cycle of the transfer. The clear may take effect or not,
  // but the first access after the release already sees it if it does, so
  // that read and every later one agree. In cycle 0 hresetn is asserted
  // before the edge that samples the address phase, so the write never
  // starts and the count stays.
  task automatic clear_under_hreset(input logic [11:0] address, input int cycle, input string label,
                                    output bit cleared);
    counter_read_t first_read;
    logic [31:0] count_before;
    logic [31:0] data;
    logic [31:0] later [$];
    longint write_start_ps;
    bit completed;

    // Read the count
    reg_read(address, count_before);
    check(count_before != 0, $sformatf("%s: 0x%03h reads 0 before the write", label, address));

    // Write, asserting hresetn within the given cycle
    resets_done = 0;
    fork
      begin
        hclk_wait(cycle + 1);
        #(($urandom % 15000) / 1000.0);
        hresetn = 1'b0;
        #(30.0 + ($urandom % 15000) / 1000.0);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        resets_done = 1;
      end
    join_none
    ahb.write(address, $urandom);
    write_start_ps = ahb.last_start_ps;
    completed = !ahb.last_abort && !ahb.last_error;
    if (completed) note_write(address, 0);
    wait (resets_done);

    // Read in the first access after the release
    okay_transfer(0, address, '0, 1, data, {label, ": first access after hresetn"});
    cleared = (data === 32'h0);
    check(data === count_before || cleared,
          $sformatf("%s: first read after hresetn 0x%08h, neither the count 0x%08h nor 0", label, data, count_before));
    check(!completed || cleared,
          $sformatf("%s: write ended with OKAY before hresetn, yet 0x%03h reads 0x%08h", label, address, data));
    check(cycle > 0 || data === count_before,
          $sformatf("%s: hresetn met the address phase, yet 0x%03h reads 0x%08h", label, address, data));
    if (cleared && !completed) note_clear(address, write_start_ps, ahb.last_start_ps);
    first_read.address = address;
    first_read.value = data;
    first_read.start_ps = ahb.last_start_ps;
    first_read.end_ps = ahb.last_end_ps;
    first_read.label = {label, ": first access after hresetn"};
    counter_reads.push_back(first_read);
    $display("%s: write %s, first read 0x%08h, count before 0x%08h", label,
             completed ? "completed" : "abandoned", data, count_before);

    // Read again at once and 20 cycles on
    counters_take('{address}, {label, ": next access"}, later);
    check(later[0] === data, $sformatf("%s: next read 0x%08h after first read 0x%08h", label, later[0], data));
    hclk_wait(20);
    counters_take('{address}, {label, ": 20 cycles on"}, later);
    check(later[0] === data, $sformatf("%s: read 0x%08h 20 cycles on, first read 0x%08h", label, later[0], data));
    counters_check(label);
  endtask

  // Discards in the model's LLR buffer, each of a whole codeword
  function automatic int model_discards(input string label);
    foreach (llr_dropped_count.counts[k])
      check(llr_dropped_count.counts[k].low == CODEWORD_WORDS && llr_dropped_count.counts[k].high == CODEWORD_WORDS,
            $sformatf("%s: the model drops %0d to %0d words at once, not a whole codeword", label,
                      llr_dropped_count.counts[k].low, llr_dropped_count.counts[k].high));
    return llr_dropped_count.counts.size();
  endfunction

  // LLR_DROPPED across the discard at window w's word, with no clear between
  task automatic discard_step(input longint w, input int discards, input string label);
    logic [31:0] values [$];
    logic [31:0] count_before;
    longint expected;
    while (current_window() < w - 4) core_wait(20);
    counters_take('{REG_LLR_DROPPED}, {label, ": before"}, values);
    count_before = values[0];
    while (current_window() < w + 4) core_wait(20);
    counters_take('{REG_LLR_DROPPED}, {label, ": after"}, values);
    counters_check(label);
    expected = longint'(count_before) + CODEWORD_WORDS;
    if (expected > 64'hFFFF_FFFF) expected = 64'hFFFF_FFFF;
    check(longint'(values[0]) == expected,
          $sformatf("%s: LLR_DROPPED %0d after the discard, %0d before", label, values[0], count_before));
    check(model_discards(label) == discards,
          $sformatf("%s: the model has %0d discards, the scenario expects %0d", label, llr_dropped_count.counts.size(),
                    discards));
  endtask

  // LLR_DROPPED across discards of a whole codeword, 512 words in one cycle,
  // one of them met by a clear; then the status counters against the AHB
  // reset: clearing writes on the bus during hresetn alone and during both
  // resets, and a clearing write cut short by hresetn in each cycle of its
  // transfer
  task automatic test_counter_clear_reset();
    localparam int BEHIND_SLOTS = 1800;
    localparam int LATE_BURST = 64;
    localparam int WRITE_CYCLES = 14;
    logic [11:0] every [$];
    logic [11:0] reads [$];
    logic [31:0] counts [$];
    logic [31:0] values [$];
    logic [31:0] zeros [$];
    logic [31:0] data;
    logic [31:0] symbol_count;
    longint hold_ps;
    longint discard_window;
    longint codeword_ps;
    longint discard_from_ps;
    longint discard_to_ps;
    int stall;
    int clear_index;
    int cleared_count;
    bit cleared;
    watchdog_ns = 700000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.9, 2.2, 3.7, 6.1);
    gen_signal = 3;
    gen_background = 300;
    gen_spread = 16;
    every = {REG_LLR_DROPPED, REG_FOLD_DROPPED, late_addresses()};
    reads = {REG_ID, REG_LLR_DROPPED, lane_reg(REG_LANE_DRIFT, 2)};
    standard_start(0, 0, 32);
    wait_symbol(gen_next + 10);

    // Drop fold events with a fold clear under traffic
    reg_write(REG_FOLD_CTRL, 32'h0000_01F0);
    while (now_ps() < ahb.last_end_ps + 258 * cycle_ps()) @(posedge clk_core);
    gen_mute = 4'hF;
    wait_quiet(4'hF);
    counters_take('{REG_FOLD_DROPPED}, "counter_clear_reset: fold clear under traffic", values);
    counters_check("counter_clear_reset: FOLD_DROPPED");
    check(values[0][15:0] != 0 && values[0][31:16] != 0,
          $sformatf("counter_clear_reset: FOLD_DROPPED 0x%08h, a bank dropped nothing in the fold clear", values[0]));

    // Stall the decoder with all but the last word of a codeword taken. The
    // buffer is then full when the codeword after next holds 511 words, and
    // its last word discards it whole, 512 words in one cycle.
    stall = ((sink.count() + 4) / CODEWORD_WORDS) * CODEWORD_WORDS + CODEWORD_WORDS - 1;
    sink.accept_limit = stall;
    discard_window = longint'(stall) + BUFFER_WORDS;
    $display("counter_clear_reset: the decoder stops after %0d words, window %0d discards its codeword", stall,
             discard_window);
    discard_step(discard_window, 1, "counter_clear_reset: first discard");

    // Aim a clear at the next discard. Lanes and core share one period, so
    // the closes come every 20 cycles and the discard lies 512 windows on.
    if (llr_close_low.size() <= discard_window) begin
      fail("counter_clear_reset: no close time for the discarding window");
      finish_bench();
    end
    codeword_ps = 20 * CODEWORD_WORDS * cycle_ps();
    discard_from_ps = llr_close_low[discard_window] + codeword_ps;
    discard_to_ps = llr_close_high[discard_window] + (16 + COUNT_SLACK) * cycle_ps() + codeword_ps;
    while (now_ps() < (discard_from_ps + discard_to_ps) / 2 - 10 * cycle_ps()) @(posedge clk_core);
    clear_counter(REG_LLR_DROPPED, "counter_clear_reset: clear at the second discard");
    clear_index = llr_dropped_count.clear_start_ps.size() - 1;
    counters_take('{REG_LLR_DROPPED}, "counter_clear_reset: just after the clear", values);
    counts = values;
    while (current_window() < discard_window + CODEWORD_WORDS + 4) core_wait(20);
    counters_take('{REG_LLR_DROPPED}, "counter_clear_reset: after the second discard", values);
    counters_check("counter_clear_reset: clear at the second discard");
    check((counts[0] == 0 || counts[0] == CODEWORD_WORDS) && (values[0] == 0 || values[0] == CODEWORD_WORDS)
          && counts[0] <= values[0],
          $sformatf("counter_clear_reset: LLR_DROPPED %0d then %0d around a clear at a discard", counts[0], values[0]));
    check(clear_report(llr_dropped_count, clear_index, "counter_clear_reset: clear at the second discard") > 0,
          "counter_clear_reset: the clear does not meet the discard's window");

    // Count the third discard
    discard_step(discard_window + 2 * CODEWORD_WORDS, 2, "counter_clear_reset: third discard");

    // Hold the closes with every lane behind the open windows, so that no
    // count changes but by the bench's late bursts
    llr_close_limit_ps = now_ps();
    hold_ps = -1;
    keep_behind(BEHIND_SLOTS, hold_ps);
    core_wait(40);
    reg_read(REG_SYMBOL_COUNT, symbol_count);
    late_fill(LATE_BURST);
    counters_take(every, "counter_clear_reset: before hresetn", counts);
    counters_check("counter_clear_reset: before hresetn");
    foreach (every[k])
      check(counts[k] != 0, $sformatf("counter_clear_reset: 0x%03h reads 0 before hresetn", every[k]));

    // Show clearing writes and reads during hresetn alone
    @(posedge hclk);
    #(0.5 + ($urandom % 14000) / 1000.0);
    hresetn = 1'b0;
    accesses_in_hreset(every, 1, "counter_clear_reset: hresetn alone");
    accesses_in_hreset(reads, 0, "counter_clear_reset: hresetn alone");
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    okay_transfer(0, every[0], '0, 1, data, "counter_clear_reset: first access after hresetn alone");
    check(data === counts[0],
          $sformatf("counter_clear_reset: LLR_DROPPED 0x%08h at the first access after hresetn, 0x%08h before", data,
                    counts[0]));
    counters_equal(every, counts, "counter_clear_reset: after hresetn alone");
    counters_check("counter_clear_reset: after hresetn alone");

    // Cut clearing writes short by hresetn
    cleared_count = 0;
    for (int k = 0; k < WRITE_CYCLES; k++) begin
      if (k % 4 == 0) begin
        keep_behind(BEHIND_SLOTS, hold_ps);
        late_fill(LATE_BURST);
      end
      clear_under_hreset(lane_reg(REG_LANE_LATE, k % 4), k,
                         $sformatf("counter_clear_reset: LANE_LATE of lane %0d, hresetn in cycle %0d", k % 4, k),
                         cleared);
      cleared_count += int'(cleared);
    end
    clear_under_hreset(REG_FOLD_DROPPED, 3 + int'($urandom % 4), "counter_clear_reset: FOLD_DROPPED under hresetn",
                       cleared);
    cleared_count += int'(cleared);
    clear_under_hreset(REG_LLR_DROPPED, 3 + int'($urandom % 4), "counter_clear_reset: LLR_DROPPED under hresetn",
                       cleared);
    cleared_count += int'(cleared);
    $display("counter_clear_reset: %0d of %0d writes cut short by hresetn cleared their counter", cleared_count,
             WRITE_CYCLES + 2);
    reg_expect(REG_SYMBOL_COUNT, 32'hFFFF_FFFF, symbol_count, "counter_clear_reset: SYMBOL_COUNT, closes held");

    // Show clearing writes and reads during both resets, then during hresetn alone
    @(posedge hclk);
    #(0.5 + ($urandom % 14000) / 1000.0);
    hresetn = 1'b0;
    #(($urandom % 7500) / 1000.0);
    rst_n = 1'b0;
    model.epoch_end_ps = now_ps();
    gen_on = 0;
    for (int i = 0; i < 4; i++) lanes.pending[i].delete();
    accesses_in_hreset(every, 1, "counter_clear_reset: both resets");
    accesses_in_hreset(reads, 0, "counter_clear_reset: both resets");
    #(150.0 + ($urandom % 7500) / 1000.0);
    rst_n = 1'b1;
    accesses_in_hreset(every, 1, "counter_clear_reset: hresetn after rst_n");
    accesses_in_hreset(reads, 0, "counter_clear_reset: hresetn after rst_n");
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // Expect zero counts after both resets
    okay_transfer(0, every[0], '0, 1, data, "counter_clear_reset: first access after both resets");
    check(data === 32'h0, $sformatf("counter_clear_reset: LLR_DROPPED 0x%08h after both resets", data));
    foreach (every[k]) zeros.push_back(32'h0);
    counters_equal(every, zeros, "counter_clear_reset: after both resets");
    counters_check("counter_clear_reset: after both resets");
  endtask

  // Drive a word transfer's address phase by hand, leaving hwdata as it is
  function automatic void show_address(input logic [11:0] address, input bit write);
    ahb.hsel = 1'b1;
    ahb.haddr = address;
    ahb.htrans = 2'b10;
    ahb.hwrite = write;
    ahb.hsize = 3'd2;
  endfunction

  // A write to an unmapped address, abandoned by hresetn fall_ns after the
  // edge that takes its address phase, while a write address phase to
  // LANE_OFFSET[0] is shown from the first or second falling edge of hclk
  // in the reset. hresetn is released at the fourth rising edge after its
  // fall.
  task automatic abandoned_write(input real fall_ns, input int reset_cycle, input logic [31:0] write_data,
                                 input string label);
    int idle_edge;

    // Address phase, taken at the next edge
    @(posedge hclk);
    #1;
    show_address(12'h0C0, 1);
    @(posedge hclk);
    #1;
    ahb.go_idle();
    ahb.hwdata = write_data;
    check(hreadyout === 1'b0, $sformatf("%s: no wait state in the first data-phase cycle", label));

    // hresetn falls within the data phase
    #(fall_ns - 1.0);
    hresetn = 1'b0;

    // Write address phase to LANE_OFFSET[0] from a falling edge of hclk
    repeat (reset_cycle + 1) @(negedge hclk);
    show_address(lane_reg(REG_LANE_OFFSET, 0), 1);
    @(posedge hclk);
    #1;
    hreset_outputs_check(label);
    ahb.go_idle();

    // Release at the fourth edge after the fall
    idle_edge = 1 + int'(fall_ns - 15.0 * $floor(fall_ns / 15.0) >= 7.5) + reset_cycle;
    repeat (3 - idle_edge) begin
      @(posedge hclk);
      #1;
      hreset_outputs_check(label);
    end
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // A read of ID abandoned by hresetn fall_ns after the edge that takes its
  // address phase, with a write address phase to RX_CTRL at the next edge
  // and hwdata left at the last write's data
  task automatic abandoned_read(input real fall_ns, input string label);
    @(posedge hclk);
    #1;
    show_address(REG_ID, 0);
    @(posedge hclk);
    if (fall_ns > 1.0) begin
      #1;
      ahb.go_idle();
      #(fall_ns - 1.0);
    end else begin
      #(fall_ns);
      ahb.go_idle();
    end
    hresetn = 1'b0;
    show_address(REG_RX_CTRL, 1);
    @(posedge hclk);
    #1;
    hreset_outputs_check(label);
    ahb.go_idle();

    // Release at the third edge after the fall
    @(posedge hclk);
    #1;
    hreset_outputs_check(label);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Accesses abandoned by hresetn with a transfer shown during the reset,
  // hresetn falling at 40 points over the first six cycles of the data
  // phase. Part A: a write to an unmapped address, with a write address
  // phase to LANE_OFFSET[0] in the first or second cycle of the reset.
  // Part B: a read of ID, with a write address phase to RX_CTRL at the edge
  // after the fall. Every access during hresetn is ignored, so the registers
  // keep their values.
  task automatic test_hreset_abandon();
    localparam int FALLS = 40;
    localparam real DATA_PHASE_NS = 90.0;
    localparam logic [31:0] OFFSET_KEPT = 32'h0000_0500;
    localparam logic [31:0] ABANDONED_DATA = 32'h0001_2345;
    localparam logic [31:0] LEFT_DATA = 32'h0000_0F11;
    logic [11:0] offset_address;
    logic [31:0] data;
    int wrong [2];
    int wrong_control;
    watchdog_ns = 200000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.6, 1.8, 3.4, 5.7);
    power_up();
    offset_address = lane_reg(REG_LANE_OFFSET, 0);

    // Part A with the receiver running
    reg_write(REG_RX_CTRL, 32'h0000_00F1);
    wrong = '{0, 0};
    data = ~OFFSET_KEPT;
    for (int cycle = 0; cycle < 2; cycle++) begin
      for (int p = 0; p < FALLS; p++) begin
        real fall_ns;
        string label;
        fall_ns = 1.0 + (DATA_PHASE_NS - 1.0) * (real'(p) + 0.5) / real'(FALLS);
        label = $sformatf("hreset_abandon: write, fall at %0.3f ns, transfer in reset cycle %0d", fall_ns, cycle + 1);

        // Write the offset and read it back
        if (data !== OFFSET_KEPT) begin
          reg_write(offset_address, OFFSET_KEPT);
          reg_expect(offset_address, 32'hFFFF_FFFF, OFFSET_KEPT, {label, ": LANE_OFFSET[0] read back"});
        end

        abandoned_write(fall_ns, cycle, ABANDONED_DATA, label);
        reg_read(offset_address, data);
        if (data !== OFFSET_KEPT) begin
          wrong[cycle]++;
          fail($sformatf("%s: LANE_OFFSET[0] reads 0x%08h after the release, expected 0x%08h", label, data,
                         OFFSET_KEPT));
        end
      end
      $display("hreset_abandon: transfer in reset cycle %0d: LANE_OFFSET[0] changed after %0d of %0d falls", cycle + 1,
               wrong[cycle], FALLS);
    end
    reg_expect(12'h0C0, 32'hFFFF_FFFF, 0, "hreset_abandon: unmapped address after the abandoned writes");

    // Part B with the receiver off
    reg_write(REG_RX_CTRL, 32'h0);
    reg_expect(REG_RX_CTRL, 32'hFFFF_FFFF, 0, "hreset_abandon: RX_CTRL before the abandoned reads");
    wrong_control = 0;
    for (int p = 0; p < FALLS; p++) begin
      real fall_ns;
      string label;
      fall_ns = DATA_PHASE_NS * (real'(p) + 0.5) / real'(FALLS);
      label = $sformatf("hreset_abandon: ID read, fall at %0.3f ns", fall_ns);
      reg_write(offset_address, LEFT_DATA);
      abandoned_read(fall_ns, label);
      reg_read(REG_RX_CTRL, data);
      if (data !== 32'h0) begin
        wrong_control++;
        fail($sformatf("%s: RX_CTRL reads 0x%08h after the release, expected 0", label, data));
        reg_write(REG_RX_CTRL, 32'h0);
      end
    end
    $display("hreset_abandon: RX_CTRL changed after %0d of %0d falls in an ID read", wrong_control, FALLS);
    reg_expect(offset_address, 32'hFFFF_FFFF, LEFT_DATA, "hreset_abandon: LANE_OFFSET[0] after the abandoned reads");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "hreset_abandon: ID after the abandoned reads");
  endtask

  // Step lane 0's offset ahead by lead slots under traffic and back to its
  // aligned value after hold cycles, then read SYMBOL_COUNT and lane 0's
  // LANE_DRIFT twice, settle and settle + watch cycles after the step back.
  // Returns whether the closes stood still.
  task automatic offset_excursion(input longint aligned, input int lead, input int hold, input int settle,
                                  input int watch, input string label, inout logic [31:0] last_count,
                                  output bit stuck);
    logic [11:0] address;
    logic [31:0] count [2];
    logic [31:0] drift [2];
    longint back_ps;
    address = lane_reg(REG_LANE_OFFSET, 0);
    reg_write(address, 32'((aligned + 256 * lead) & 20'hFFFFF));
    core_wait(hold);
    reg_write(address, 32'(aligned & 20'hFFFFF));
    back_ps = ahb.last_end_ps;

    // Closes and lane 0's progress after the step back
    for (int k = 0; k < 2; k++) begin
      while (now_ps() < back_ps + (settle + watch * k) * cycle_ps()) @(posedge clk_core);
      reg_read(REG_SYMBOL_COUNT, count[k]);
      reg_read(lane_reg(REG_LANE_DRIFT, 0), drift[k]);
    end
    stuck = (count[1] == count[0]);
    check(count[0] != last_count,
          $sformatf("%s: SYMBOL_COUNT stayed at %0d from the last repetition to %0d cycles after the step back", label,
                    count[0], settle));
    check(!stuck, $sformatf("%s: SYMBOL_COUNT stayed at %0d from %0d to %0d cycles after the step back", label,
                            count[0], settle, settle + watch));
    check(drift[1][27:16] != drift[0][27:16],
          $sformatf("%s: lane 0's lane time stood at 0x%03h from %0d to %0d cycles after the step back", label,
                    drift[0][27:16], settle, settle + watch));
    $display("%s: %0d slots ahead for %0d cycles, SYMBOL_COUNT %0d then %0d", label, lead, hold, count[0], count[1]);
    last_count = count[1];
  endtask

  // Lane 0's offset steps ahead and back under random traffic on four lanes
  // at +10 ppm, so that the step back often finds an event waiting at lane
  // 0's FIFO head for its window: 19 slots three times, 11 slots at 0.25
  // events a cycle, 8 to 16 slots at 0.2 to 0.4 and 19 slots twice more,
  // then 300 slots with lane 0 sending in every cycle.
  // The closes go on, and every lane 0 event is placed, counted late or
  // counted as overflow. Lane 0 alone is folded in symbol mode, so its
  // placed events are the sum of the fold bins.
  task automatic test_offset_step();
    localparam real LANE_PLUS10_PS = 7499.925;
    localparam int REPEATS = 10;
    int leads [REPEATS] = '{19, 19, 19, 11, 8, 12, 10, 16, 19, 19};
    int rates [REPEATS] = '{250, 300, 250, 250, 200, 400, 300, 300, 400, 250};
    logic [31:0] count_a [2][4];
    logic [31:0] count_b [2][4];
    logic [31:0] late [2];
    logic [31:0] dropped [2];
    logic [31:0] last_count;
    logic [31:0] data;
    logic [31:0] track [4];
    longint aligned;
    longint start_ps;
    int sent;
    int placed;
    int overflow;
    int counted_late;
    int repeats_done;
    int n;
    bit stuck;
    watchdog_ns = 200000;
    set_lanes(LANE_PLUS10_PS, LANE_PLUS10_PS, LANE_PLUS10_PS, LANE_PLUS10_PS, 0.5, 1.9, 3.1, 4.7);
    standard_start(0, 0, 32, 0);
    gen_lanes = 4'h0;
    wait_quiet(4'hF);
    aligned = offset_value[0];

    // Fold lane 0 alone, and take the counters before the traffic
    fold_clear(32'h0000_0011);
    reg_read(REG_FOLD_DROPPED, dropped[0]);
    reg_read(lane_reg(REG_LANE_LATE, 0), late[0]);
    snapshot(count_a[0], count_b[0]);
    reg_read(REG_SYMBOL_COUNT, last_count);
    start_ps = now_ps();

    // Steps of 8 to 19 slots
    stuck = 0;
    repeats_done = 0;
    for (int r = 0; r < REPEATS && !stuck; r++) begin
      for (int i = 0; i < 4; i++) lanes.random_permille[i] = rates[r];
      offset_excursion(aligned, leads[r], 100 + int'($urandom % 301), 100, 200,
                       $sformatf("offset_step: repetition %0d at %0.2f events a cycle", r, real'(rates[r]) / 1000.0),
                       last_count, stuck);
      repeats_done++;
    end

    // 300 slots ahead with lane 0 sending in every cycle
    if (!stuck) begin
      lanes.random_permille[0] = 1000;
      offset_excursion(aligned, 300, 600, 200, 400, "offset_step: every cycle on lane 0", last_count, stuck);
    end
    if (stuck) $display("offset_step: the closes stopped in repetition %0d", repeats_done - 1);
    else $display("offset_step: the closes went on through %0d repetitions and the step of 300 slots", repeats_done);

    // Let every held event drain
    for (int i = 0; i < 4; i++) lanes.random_permille[i] = 0;
    wait_quiet(4'hF);
    core_wait(200);

    // Account for every lane 0 event
    snapshot(count_a[1], count_b[1]);
    reg_read(lane_reg(REG_LANE_LATE, 0), late[1]);
    reg_read(REG_FOLD_DROPPED, dropped[1]);
    placed = int'(dropped[1][15:0]) - int'(dropped[0][15:0]);
    for (int b = 0; b < 160; b++) begin
      reg_read(fold_bin(0, b), data);
      placed += int'(data);
    end
    sent = 0;
    foreach (lanes.log_words[k])
      if (lanes.log_words[k].lane == 0 && lanes.log_words[k].kind == 1 && lanes.log_words[k].time_ps >= start_ps) sent++;
    overflow = int'(count_b[1][0][31:16]) - int'(count_b[0][0][31:16]);
    counted_late = int'(late[1][15:0]) - int'(late[0][15:0]);
    $display("offset_step: lane 0 sent %0d events: %0d placed, %0d late, %0d overflow", sent, placed, counted_late,
             overflow);
    check(placed + counted_late + overflow == sent,
          $sformatf("offset_step: lane 0 sent %0d events, but %0d placed, %0d late and %0d overflow account for %0d",
                    sent, placed, counted_late, overflow, placed + counted_late + overflow));
    check(count_a[1][0] == count_a[0][0] && count_b[1][0][15:0] == count_b[0][0][15:0],
          $sformatf("offset_step: lane 0 counted reserved, stale or masked words (0x%08h 0x%08h)", count_a[1][0],
                    count_b[1][0]));

    // One LLR word for every close
    hold_closes(n, track, "offset_step");
    $display("offset_step: %0d windows closed, %0d LLR words", n, sink.count());
  endtask

  // A LANE_LOAD or SNAPSHOT request that skips a lane without a clock. It
  // is busy at once and stays busy for 64 core cycles from the write.
  task automatic skipped_request(input logic [11:0] address, input logic [31:0] value, input int busy_bit,
                                 input string label);
    logic [31:0] data;
    longint write_start_ps;
    longint write_end_ps;
    int reads;
    reg_write(address, value);
    write_start_ps = ahb.last_start_ps;
    write_end_ps = ahb.last_end_ps;
    reg_read(REG_STATUS, data);
    check(data[busy_bit] === 1'b1, $sformatf("%s: STATUS bit %0d reads 0 at once after the write", label, busy_bit));
    $display("%s: STATUS bit %0d reads %0d at once after the write", label, busy_bit, data[busy_bit]);

    // Poll until the skip
    reads = 0;
    while (data[busy_bit] === 1'b1 && reads < 16) begin
      reg_read(REG_STATUS, data);
      reads++;
    end
    check(data[busy_bit] === 1'b0, $sformatf("%s: STATUS bit %0d still set after %0d reads", label, busy_bit, reads));
    check(ahb.last_end_ps >= write_start_ps + 64 * cycle_ps(),
          $sformatf("%s: STATUS bit %0d clear %0d cycles after the write began", label, busy_bit,
                    (ahb.last_end_ps - write_start_ps) / cycle_ps()));
    check(ahb.last_start_ps <= write_end_ps + 100 * cycle_ps(),
          $sformatf("%s: STATUS bit %0d still set %0d cycles after the write ended", label, busy_bit,
                    (ahb.last_start_ps - write_end_ps) / cycle_ps()));
    $display("%s: STATUS bit %0d read clear %0d cycles after the write began", label, busy_bit,
             (ahb.last_end_ps - write_start_ps) / cycle_ps());
  endtask

  // Stop a lane's clock after its next falling edge
  task automatic stop_lane_clock(input int lane);
    lanes.running[lane] = 0;
    @(negedge lane_clk[lane]);
  endtask

  // Restart a lane's clock on its own grid. Its lane time stood while the
  // clock was stopped, so its offset, 0 at power-up, moves it on by every
  // lane cycle missed so far.
  task automatic restart_lane_clock(input int lane);
    longint grid;
    grid = longint'((real'(now_ps()) - lanes.first_edge_ps[lane]) / lanes.period_ps[lane]) + 2;
    lanes.restart_ps[lane] = lanes.first_edge_ps[lane] + real'(grid) * lanes.period_ps[lane];
    offset_value[lane] = 256 * (grid - lanes.edge_count[lane]);
    lanes.running[lane] = 1;
    core_wait(10);
    reg_write(lane_reg(REG_LANE_OFFSET, lane), 32'(offset_value[lane] & 20'hFFFFF));
  endtask

  // Every lane's masked count, after one event of every pixel on each listed
  // lane when asked
  task automatic masked_counts(input logic [3:0] lane_set, input bit send, output int masked [4]);
    logic [31:0] count_a [4];
    logic [31:0] count_b [4];
    longint edge_index;
    if (send) begin
      for (int i = 0; i < 4; i++) begin
        if (!lane_set[i]) continue;
        edge_index = lanes.edge_count[i] + 4;
        for (int p = 0; p < 64; p++) lanes.push_forced(i, edge_index + p, {2'b01, 6'(p), 16'd0, 8'd128});
      end
      wait_quiet(lane_set);
    end
    snapshot(count_a, count_b, 4'hF);
    for (int i = 0; i < 4; i++) masked[i] = int'(count_b[i][15:0]);
  endtask

  // Stop or restart the clocks of the listed lanes
  task automatic stop_lane_clocks(input logic [3:0] lane_set);
    for (int i = 0; i < 4; i++)
      if (lane_set[i]) stop_lane_clock(i);
  endtask

  task automatic restart_lane_clocks(input logic [3:0] lane_set);
    for (int i = 0; i < 4; i++)
      if (lane_set[i]) restart_lane_clock(i);
  endtask

  // LANE_LOAD requests that skip the listed lanes, then their clocks return
  // and they run again without a reset. Each lane must mask as many events
  // as before the requests.
  task automatic skipped_loads(input logic [3:0] lane_set, input int requests, input logic [63:0] mask,
                               input string label, output int masked_after [4]);
    int masked_before [4];
    masked_counts(lane_set, 0, masked_before);
    stop_lane_clocks(lane_set);
    core_wait(100);
    for (int i = 0; i < 4; i++) begin
      if (!lane_set[i]) continue;
      reg_write(lane_reg(REG_LANE_MASK_LO, i), mask[31:0]);
      reg_write(lane_reg(REG_LANE_MASK_HI, i), mask[63:32]);
    end
    for (int k = 0; k < requests; k++)
      skipped_request(REG_LANE_LOAD, 32'(lane_set), 10, $sformatf("%s, LANE_LOAD %0d of %0d", label, k + 1, requests));
    restart_lane_clocks(lane_set);
    reg_write(REG_RX_CTRL, rx_ctrl & ~(32'(lane_set) << 4));
    reg_write(REG_RX_CTRL, rx_ctrl | (32'(lane_set) << 4));
    masked_counts(lane_set, 1, masked_after);
    for (int i = 0; i < 4; i++) begin
      if (!lane_set[i]) continue;
      check(masked_after[i] == masked_before[i],
            $sformatf("%s: lane %0d masked %0d events after %0d skipped loads", label, i,
                      masked_after[i] - masked_before[i], requests));
      $display("%s: lane %0d masked %0d of 64 pixels after its clock returned", label, i,
               masked_after[i] - masked_before[i]);
    end
  endtask

  // SNAPSHOT requests that skip the listed lanes after their counters moved
  // since their last snapshot, then their clocks return. Each skipped lane
  // must keep its snapshot.
  task automatic skipped_snapshots(input logic [3:0] lane_set, input int requests, input logic [31:0] kept_a [4],
                                   input logic [31:0] kept_b [4], input string label);
    logic [31:0] data [2];
    longint edge_index;
    for (int i = 0; i < 4; i++) begin
      if (!lane_set[i]) continue;
      edge_index = lanes.edge_count[i] + 4;
      for (int k = 0; k < requests; k++) lanes.push_forced(i, edge_index + k, {2'b10, 30'h0});
    end
    wait_quiet(lane_set);
    stop_lane_clocks(lane_set);
    core_wait(100);
    for (int k = 0; k < requests; k++) begin
      skipped_request(REG_SNAPSHOT, 32'h1, 9, $sformatf("%s, SNAPSHOT %0d of %0d", label, k + 1, requests));
      for (int i = 0; i < 4; i++)
        if (lane_set[i])
          reg_expect(lane_reg(REG_LANE_COUNT_A, i), 32'hFFFF_FFFF, kept_a[i],
                     $sformatf("%s: LANE_COUNT_A of skipped lane %0d", label, i));
    end
    restart_lane_clocks(lane_set);
    core_wait(100);
    for (int i = 0; i < 4; i++) begin
      if (!lane_set[i]) continue;
      reg_read(lane_reg(REG_LANE_COUNT_A, i), data[0]);
      reg_read(lane_reg(REG_LANE_COUNT_B, i), data[1]);
      check(data[0] == kept_a[i] && data[1] == kept_b[i],
            $sformatf("%s: lane %0d snapshot 0x%08h 0x%08h after its clock returned, kept 0x%08h 0x%08h", label, i,
                      data[0], data[1], kept_a[i], kept_b[i]));
      $display("%s: lane %0d kept its snapshot 0x%08h 0x%08h through %0d skips", label, i, data[0], data[1],
               requests);
    end
  endtask

  // The clocks of lane 1 alone, and then of lanes 0 and 3 together, stop
  // under LANE_LOAD and SNAPSHOT requests, odd and even numbers of them in
  // a row. Every request is busy until it skips the stopped lanes, each of
  // them keeps its zero mask and its old snapshot when its clock returns,
  // and a request with the clocks running then takes effect.
  task automatic test_skip_pending();
    localparam logic [63:0] PATTERN = 64'hFFFF_0000_0000_FFFF;
    logic [3:0] stopped [2] = '{4'b0010, 4'b1001};
    logic [31:0] count_a [4];
    logic [31:0] count_b [4];
    int masked [4];
    int loaded [4];
    string label;
    watchdog_ns = 200000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.7, 2.4, 3.9, 5.6);
    power_up();
    reg_write(REG_RX_CTRL, 32'h0000_00F1);

    foreach (stopped[g]) begin
      label = $sformatf("skip_pending: lane set 0x%0h", stopped[g]);

      // Zero mask, loaded with the clocks running
      for (int i = 0; i < 4; i++) begin
        if (!stopped[g][i]) continue;
        reg_write(lane_reg(REG_LANE_MASK_LO, i), 32'h0);
        reg_write(lane_reg(REG_LANE_MASK_HI, i), 32'h0);
      end
      reg_write(REG_LANE_LOAD, 32'(stopped[g]));
      wait_status(10, 0, 10, {label, ", first LANE_LOAD"});

      // Five loads, then four: the lanes keep their zero mask
      skipped_loads(stopped[g], 5, 64'hFFFF_FFFF_FFFF_FFFF, {label, ", five loads"}, masked);
      skipped_loads(stopped[g], 4, PATTERN, {label, ", four loads"}, masked);

      // A load with the clocks running takes the new mask
      reg_write(REG_LANE_LOAD, 32'(stopped[g]));
      wait_status(10, 0, 10, {label, ", LANE_LOAD with the clocks running"});
      masked_counts(stopped[g], 1, loaded);
      for (int i = 0; i < 4; i++)
        if (stopped[g][i])
          check(loaded[i] - masked[i] == 32, $sformatf("%s: lane %0d masked %0d of 64 pixels after a load of 32", label,
                                                       i, loaded[i] - masked[i]));

      // Three snapshots, then two: the lanes keep their old snapshot
      snapshot(count_a, count_b, 4'hF);
      skipped_snapshots(stopped[g], 3, count_a, count_b, {label, ", three snapshots"});
      skipped_snapshots(stopped[g], 2, count_a, count_b, {label, ", two snapshots"});

      // A snapshot with the clocks running takes the five reserved words
      snapshot(count_a, count_b, 4'hF);
      for (int i = 0; i < 4; i++) begin
        if (!stopped[g][i]) continue;
        check(count_a[i][15:0] == 16'd5, $sformatf("%s: lane %0d reserved count %0d, expected 5", label, i,
                                                   count_a[i][15:0]));
        check(count_b[i][15:0] == 16'(loaded[i]), $sformatf("%s: lane %0d masked count %0d, expected %0d", label,
                                                            i, count_b[i][15:0], loaded[i]));
      end
    end
  endtask

  // One epoch of random traffic whose enable falls lead core cycles after
  // the time base of its start, near its first close. The epoch starts with
  // the lanes quiet and RX_CTRL at 0xF0. Returns the windows closed.
  task automatic enable_fall(input int lead, input string label, output int closed);
    logic [31:0] data;
    longint target;
    longint fall_start_ps;
    longint fall_end_ps;
    int fewest;
    int most;

    // Enable rises, then traffic with an event at each lane's first close threshold
    lanes.log_words.delete();
    enable_rx(0, 1);
    for (int i = 0; i < 4; i++) begin
      longint threshold;
      threshold = ((r0 + SYMBOL_RAW - offset_value[i] + 255) >>> 8) + MAX_AGE + 1;
      lanes.push_forced(i, threshold - true_k[i], {2'b01, 6'($urandom % 64), 16'($urandom % (MAX_AGE + 1)),
                                                   8'($urandom % 256)});
      lanes.random_permille[i] = 300;
    end

    // Enable falls
    target = release_cycle + r0 / 256 - 32 + lead;
    while (core_cycles < target) @(posedge clk_core);
    reg_write(REG_RX_CTRL, 32'h0000_00F0);
    fall_start_ps = ahb.last_start_ps;
    fall_end_ps = ahb.last_end_ps;
    model.epoch_end_ps = fall_end_ps;
    for (int i = 0; i < 4; i++) lanes.random_permille[i] = 0;

    // One word for every close, each from its own window's events
    core_wait(24);
    reg_read(REG_SYMBOL_COUNT, data);
    closed = int'(data);
    check(sink.count() == closed, $sformatf("%s: %0d LLR words for %0d closed windows", label, sink.count(), closed));
    check_words(label, 0, 0);
    refresh_llr(now_ps());
    closes_before_fall(llr_close_low, llr_close_high, fall_start_ps, fall_end_ps, fewest, most);
    check(closed >= fewest && closed <= most,
          $sformatf("%s: %0d windows closed, the model gives %0d to %0d before enable fell", label, closed, fewest, most));
    $display("%s: %0d windows closed, model %0d to %0d", label, closed, fewest, most);
  endtask

  // RX_CTRL.enable falls at every other core cycle around the first close
  // of an epoch, under random traffic on four lanes with llr_ready high.
  // Every lane sends an event at the edge whose entry first meets the close
  // condition, which fixes the close's cycle. An AHB write lands in core
  // cycles of one parity against the enable's rise, so the sweep runs with
  // the lanes as aligned and again one slot later, which moves the close by
  // one cycle. A close decided in the cycle in which enable falls is not
  // taken, so every word is its own window's and SYMBOL_COUNT equals the
  // words.
  task automatic test_enable_close();
    localparam int SWEEP = 11;
    longint values [4];
    int closed;
    int first_lead [2];
    watchdog_ns = 200000;
    set_lanes(7500.0, 7500.0, 7500.0, 7500.0, 0.4, 2.3, 3.6, 5.5);
    standard_start(0, 0, 32, 0);
    gen_lanes = 4'h0;
    wait_quiet(4'hF);
    reg_write(REG_RX_CTRL, 32'h0000_00F0);

    // Sweep the fall over 22 core cycles, then with every lane a slot later
    for (int shift = 0; shift < 2; shift++) begin
      if (shift > 0) begin
        for (int i = 0; i < 4; i++) values[i] = offset_value[i] + 256;
        write_offsets(4'hF, values);
      end
      first_lead[shift] = -1;
      for (int k = 0; k < SWEEP; k++) begin
        int lead;
        lead = 58 + 2 * k;
        enable_fall(lead, $sformatf("enable_close: lanes %0d slot later, fall at lead %0d", shift, lead), closed);
        if (closed > 0 && first_lead[shift] < 0) first_lead[shift] = lead;
      end
      check(first_lead[shift] > 58,
            $sformatf("enable_close: lanes %0d slot later, the sweep did not straddle the first close (first taken at lead %0d)",
                      shift, first_lead[shift]));
      $display("enable_close: lanes %0d slot later, the first close taken from lead %0d", shift, first_lead[shift]);
    end
  endtask

  // Bench settings that every scenario starts from
  function automatic void bench_defaults();
    gen_on = 0;
    gen_timed = 0;
    gen_next = 0;
    gen_base_j = 0;
    gen_base_x = 0.0;
    gen_rate = 5120.0;
    gen_window0 = 0;
    r0 = 0;
    gen_signal = 3;
    gen_background = 500;
    gen_phase = 128;
    gen_spread = 60;
    gen_delay_max = 3;
    gen_lanes = 4'h0;
    gen_mute = 4'hF;
    gen_saturate = 4'h0;
    gen_saturate_percent = 0;
    gen_hot_fine = -1;
    gen_hot_width = 2;
    gen_burst_start = 0;
    gen_burst_dense = 0;
    gen_burst_slots = 0;
    gen_burst_pattern.delete();
    tx_start_ps = 0.0;
    tx_period_ps = 7500.0;
    rx_ctrl = 0;
    loop_ctrl = 32'h0020_0840;
    llr_ctrl = 32'h0100_0340;
    for (int i = 0; i < 4; i++) begin
      phys_k[i] = 0;
      phys_off[i] = 0;
      true_k[i] = 0;
      offset_value[i] = 0;
    end
    plan_only.delete();
    plan_symbol.delete();
    tx_symbol.delete();
    tx_lanes.delete();
    model = new();
    llr_dropped_count = new("LLR_DROPPED", 64'hFFFF_FFFF);
    for (int b = 0; b < 2; b++) fold_dropped_count[b] = new($sformatf("FOLD_DROPPED bank %0d", b), 64'hFFFF);
    for (int i = 0; i < 4; i++) late_count[i] = new($sformatf("LANE_LATE of lane %0d", i), 64'hFFFF);
    reset_counters(0);
    forget_closes();
    watchdog_ns = 400000;
    scenario_start_ns = $realtime;
  endfunction

  // Park the lane clocks, hold both resets and forget the last scenario.
  // The next scenario's lane edges start on a clk_core edge, as at time 0.
  task automatic next_scenario();
    gen_on = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    for (int i = 0; i < 4; i++) lanes.running[i] = 0;
    #20;
    lanes.clear();
    sink.clear();
    sink.ready_mode = 0;
    sink.accept_limit = -1;
    bench_defaults();
    origin_ps = 7500.0 * real'(longint'($realtime * 1000.0 / 7500.0) + 2);
  endtask

  // Split a comma-separated list of scenarios
  function automatic void split_scenarios(input string list);
    int first;
    first = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > first) scenarios.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
    end
  endfunction

  // Every scenario waits in a process of its own. Verilator inlines a
  // process's tasks into one function, and one process for all of them
  // takes many minutes to compile.
  int active = -1;
  string known [$] = '{"workload", "drift", "slip", "slip_fast", "backpressure", "resets", "reset_min", "hreset_edge", "lane_stop", "fold", "late", "regs", "track_long", "restart", "enable_dead", "track_low_signal", "depth_stop_burst", "window_end", "test_mode", "counter_clear",
                     "counter_clear_reset", "hreset_abandon", "offset_step", "skip_pending", "enable_close", "track_low_signal_loop_off"};

  initial begin
    wait (active == 0);
    test_workload();
    active = -1;
  end

  initial begin
    wait (active == 1);
    test_drift();
    active = -1;
  end

  initial begin
    wait (active == 2);
    test_slip(0);
    active = -1;
  end

  initial begin
    wait (active == 3);
    test_slip(1);
    active = -1;
  end

  initial begin
    wait (active == 4);
    test_backpressure();
    active = -1;
  end

  initial begin
    wait (active == 5);
    test_resets();
    active = -1;
  end

  initial begin
    wait (active == 6);
    test_reset_min();
    active = -1;
  end

  initial begin
    wait (active == 7);
    test_hreset_edge();
    active = -1;
  end

  initial begin
    wait (active == 8);
    test_lane_stop();
    active = -1;
  end

  initial begin
    wait (active == 9);
    test_fold();
    active = -1;
  end

  initial begin
    wait (active == 10);
    test_late();
    active = -1;
  end

  initial begin
    wait (active == 11);
    test_regs();
    active = -1;
  end

  initial begin
    wait (active == 12);
    test_track_long();
    active = -1;
  end

  initial begin
    wait (active == 13);
    test_restart();
    active = -1;
  end

  initial begin
    wait (active == 14);
    test_enable_dead();
    active = -1;
  end

  initial begin
    wait (active == 15);
    test_track_low_signal(1);
    active = -1;
  end

  initial begin
    wait (active == 16);
    test_depth_stop_burst();
    active = -1;
  end

  initial begin
    wait (active == 17);
    test_window_end();
    active = -1;
  end

  initial begin
    wait (active == 18);
    test_test_mode();
    active = -1;
  end

  initial begin
    wait (active == 19);
    test_counter_clear();
    active = -1;
  end

  initial begin
    wait (active == 20);
    test_counter_clear_reset();
    active = -1;
  end

  initial begin
    wait (active == 21);
    test_hreset_abandon();
    active = -1;
  end

  initial begin
    wait (active == 22);
    test_offset_step();
    active = -1;
  end

  initial begin
    wait (active == 23);
    test_skip_pending();
    active = -1;
  end

  initial begin
    wait (active == 24);
    test_enable_close();
    active = -1;
  end

  initial begin
    wait (active == 25);
    test_track_low_signal(0);
    active = -1;
  end

  // Select the run: one scenario or several in turn
  initial begin
    core_cycles = 0;
    release_cycle = 0;
    error_count = 0;
    clocks_on = 0;
    watch_okay = 0;
    origin_ps = 0.0;
    active = -1;
    bench_defaults();
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_scenarios(test_name);
    foreach (scenarios[k]) begin
      int found[$];
      if (k > 0) next_scenario();
      $display("test %s, clk_core period %0.3f ns", scenarios[k], core_period_ns);
      found = known.find_index(name) with (name == scenarios[k]);
      if (found.size() == 0) begin
        fail($sformatf("unknown test %s", scenarios[k]));
        continue;
      end
      active = found[0];
      wait (active < 0);
      $display("test %s: done at %0d core cycles, %0d failed checks so far", scenarios[k], core_cycles,
               error_count + lanes.errors + ahb.errors + sink.errors);
    end
    finish_bench();
  end

endmodule
