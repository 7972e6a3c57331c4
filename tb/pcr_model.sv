// Carabid-PCR reference model

package pcr_model_pkg;

  localparam int MAX_AGE = 16;
  localparam int SYMBOL_RAW = 5120;
  localparam int CODEWORD_WORDS = 512;
  localparam int BUFFER_WORDS = 1024;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RX_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_LLR_CTRL = 12'h014;
  localparam logic [11:0] REG_LOOP_CTRL = 12'h018;
  localparam logic [11:0] REG_LOOP_PHASE = 12'h01C;
  localparam logic [11:0] REG_FOLD_CTRL = 12'h020;
  localparam logic [11:0] REG_SNAPSHOT = 12'h024;
  localparam logic [11:0] REG_LANE_LOAD = 12'h028;
  localparam logic [11:0] REG_RX_START = 12'h02C;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h030;
  localparam logic [11:0] REG_LLR_DROPPED = 12'h034;
  localparam logic [11:0] REG_FOLD_DROPPED = 12'h038;
  localparam logic [11:0] REG_SLIP_COUNT = 12'h03C;
  localparam logic [11:0] REG_LANE_OFFSET = 12'h040;
  localparam logic [11:0] REG_LANE_TRACK = 12'h044;
  localparam logic [11:0] REG_LANE_DRIFT = 12'h048;
  localparam logic [11:0] REG_LANE_MASK_LO = 12'h04C;
  localparam logic [11:0] REG_LANE_MASK_HI = 12'h050;
  localparam logic [11:0] REG_LANE_LATE = 12'h054;
  localparam logic [11:0] REG_LANE_COUNT_A = 12'h058;
  localparam logic [11:0] REG_LANE_COUNT_B = 12'h05C;
  localparam logic [11:0] FOLD_BANK0 = 12'h800;
  localparam logic [11:0] FOLD_BANK1 = 12'hC00;
  localparam logic [31:0] ID_VALUE = 32'h5043_5203;

  // Reset value of a register address
  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address & 12'hFFC)
      REG_ID: return ID_VALUE;
      REG_LLR_CTRL: return 32'h0100_0340;
      REG_LOOP_CTRL: return 32'h0020_0840;
      REG_FOLD_CTRL: return 32'h0000_00F0;
      default: return 32'h0;
    endcase
  endfunction

  // Writable bits of a register address, 0 for read-only and unmapped
  function automatic logic [31:0] write_mask(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word >= 12'h040 && word < 12'h0C0) begin
      case (word & 12'h01C)
        12'h000: return 32'h000F_FFFF;
        12'h00C: return 32'hFFFF_FFFF;
        12'h010: return 32'hFFFF_FFFF;
        default: return 32'h0;
      endcase
    end
    case (word)
      REG_RX_CTRL: return 32'h0000_0FF3;
      REG_IRQ_ENABLE: return 32'h0000_001F;
      REG_LLR_CTRL: return 32'h01FF_07FF;
      REG_LOOP_CTRL: return 32'h00FF_0FF1;
      REG_FOLD_CTRL: return 32'h0000_00F1;
      default: return 32'h0;
    endcase
  endfunction

  // Registers cleared by a write
  function automatic bit clears_on_write(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word == REG_LLR_DROPPED || word == REG_FOLD_DROPPED) return 1;
    return word >= 12'h040 && word < 12'h0C0 && (word & 12'h01C) == (REG_LANE_LATE & 12'h01C);
  endfunction

  // Sampled lane word
  typedef struct {
    int lane;
    longint edge_index;
    longint time_ps;
    int kind;
    int pixel;
    int coarse;
    int fine;
  } lane_word_t;

  // Register change seen by the model, ambiguous between start and end
  typedef struct {
    int lane;
    longint start_ps;
    longint end_ps;
    longint value;
  } change_t;

  // Lane time segment: lane time at bench edge_index n is n + k from edge_index from_edge on
  typedef struct {
    int lane;
    longint from_edge;
    longint k;
  } lane_time_t;

  // Placed event
  typedef struct {
    int lane;
    longint time_ps;
    longint window;
    int slot;
    int phase;
  } placed_t;

  // Counter increment in one cycle between two times, with low 0 when it may not happen at all
  typedef struct {
    longint start_ps;
    longint end_ps;
    longint low;
    longint high;
  } count_t;

  // Saturating status counter that rst_n and, from ECO 1, a word write clear.
  // The clear takes effect in one core cycle between the write's address
  // phase and its OKAY, and a read samples in one core cycle between its own,
  // so a read is predicted as the range of values that those two windows and
  // the increments' own windows allow.
  class status_counter;
    string name;
    longint limit;
    count_t counts[$];
    longint clear_start_ps[$];
    longint clear_end_ps[$];

    function new(string name, longint limit);
      this.name = name;
      this.limit = limit;
    endfunction

    // Core reset as a clear
    function void reset(longint time_ps);
      clear(time_ps, time_ps);
    endfunction

    function void clear(longint start_ps, longint end_ps);
      clear_start_ps.push_back(start_ps);
      clear_end_ps.push_back(end_ps);
    endfunction

    function void add(longint start_ps, longint end_ps, longint low, longint high);
      count_t count;
      count.start_ps = start_ps;
      count.end_ps = end_ps;
      count.low = low;
      count.high = high;
      counts.push_back(count);
    endfunction

    // Last clear before a read, -1 for none
    function int clear_before(longint read_start_ps);
      for (int k = clear_end_ps.size() - 1; k >= 0; k--) if (clear_end_ps[k] <= read_start_ps) return k;
      return -1;
    endfunction

    // Start of a read's clear
    function longint counts_from(longint read_start_ps);
      int k;
      k = clear_before(read_start_ps);
      return (k < 0) ? 0 : clear_start_ps[k];
    endfunction

    // An increment in the clearing cycle counts from zero, so an increment
    // counts when its cycle is at or after the clear's and before the read's
    function void predict(input longint read_start_ps, input longint read_end_ps, output longint low,
                          output longint high);
      int k;
      longint from_start_ps;
      longint from_end_ps;
      k = clear_before(read_start_ps);
      from_start_ps = (k < 0) ? 0 : clear_start_ps[k];
      from_end_ps = (k < 0) ? 0 : clear_end_ps[k];
      low = 0;
      high = 0;
      foreach (counts[i]) begin
        if (counts[i].start_ps >= from_end_ps && counts[i].end_ps < read_start_ps) low += counts[i].low;
        if (counts[i].end_ps >= from_start_ps && counts[i].start_ps <= read_end_ps) high += counts[i].high;
      end
      if (low > limit) low = limit;
      if (high > limit) high = limit;
    endfunction

    // Increments that may fall in the cycle of clear k
    function longint meeting_clear(int k);
      longint total;
      total = 0;
      foreach (counts[i])
        if (counts[i].start_ps <= clear_end_ps[k] && counts[i].end_ps >= clear_start_ps[k]) total += counts[i].high;
      return total;
    endfunction
  endclass

  // Saturating add
  function automatic int add_saturate(input int value, input int increment, input int limit);
    return (value + increment > limit) ? limit : value + increment;
  endfunction

  // Compute one LLR word from slot counts
  function automatic logic [31:0] llr_word(input int counts[20], input int previous[20], input int dead_slots,
                                           input int active_pixels, input int weight);
    longint active;
    longint scaled[16];
    logic [31:0] word;
    active = (active_pixels > 256) ? 256 : ((active_pixels == 0) ? 1 : active_pixels);

    // Scale each data slot by its live share
    for (int s = 0; s < 16; s++) begin
      longint dead;
      longint live;
      longint reciprocal;
      dead = 0;
      for (int d = 1; d <= dead_slots; d++) begin
        if (s - d >= 0) dead += counts[s - d];
        else dead += previous[20 + s - d];
      end
      live = active - dead;
      if (live < 1) live = 1;
      reciprocal = 65536 / live;
      scaled[s] = (longint'(counts[s]) * active * reciprocal) / 65536;
    end

    // Form the four bit LLRs
    word = '0;
    for (int b = 0; b < 4; b++) begin
      longint max0;
      longint max1;
      longint value;
      max0 = 0;
      max1 = 0;
      for (int s = 0; s < 16; s++) begin
        if (((s >> b) & 1) == 0) begin
          if (scaled[s] > max0) max0 = scaled[s];
        end else begin
          if (scaled[s] > max1) max1 = scaled[s];
        end
      end
      value = (longint'(weight) * (max0 - max1)) >>> 6;
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      word[8*b +: 8] = value[7:0];
    end
    return word;
  endfunction

  // Decode the symbol from the signs of an LLR word, -1 when a bit is undecided
  function automatic int decode_word(input logic [31:0] word);
    int symbol;
    symbol = 0;
    for (int b = 0; b < 4; b++) begin
      if (word[8*b +: 8] == 8'h00) return -1;
      if (word[8*b + 7]) symbol |= (1 << b);
    end
    return symbol;
  endfunction

  // Floor of a division by a power of two
  function automatic longint floor_shift(input longint value, input int shift);
    return value >>> shift;
  endfunction

  // Lane and window for a change that takes effect at that window's close
  typedef struct {
    int lane;
    longint window;
  } lane_window_t;

  // Saturate to a signed 16-bit value
  function automatic int saturate16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Untimed receiver model for one enable epoch
  class pcr_model;
    // A close's trim step reaches a lane's entries some cycles after the lane
    // passes the close's threshold, a delay that the specification leaves
    // open. The model applies the step from TRACK_LATENCY slots past the
    // threshold, and flags the events that lie within TRACK_LATENCY_MAX slots
    // of it and whose slot or early-late count the step would change.
    localparam int TRACK_LATENCY = 8;
    localparam int TRACK_LATENCY_MAX = 16;

    // Settings
    int weight;
    int dead_slots;
    int active_pixels;
    bit loop_enable;
    int kp_shift;
    int ki_shift;

    // Lane tracking
    bit track_enable;
    int track_threshold;
    longint track_from_ps;
    int trim_start[4];
    int accumulator_start[4];
    logic [3:0] running_default;
    logic [3:0] running_from[longint];
    lane_window_t trim_clears[$];

    // Epoch
    longint enable_start_ps;
    longint enable_end_ps;
    longint epoch_end_ps;
    longint r0;

    // Inputs
    lane_word_t words[$];
    lane_time_t lane_times[$];
    change_t offsets[$];
    change_t masks[$];
    change_t late_ranges[$];
    longint initial_offset[4];
    logic [63:0] initial_mask[4];

    // Results
    longint window_start[$];
    logic [31:0] expected[$];
    int delta[$];
    longint phase_sum[$];
    int integral[$];
    int slips_up[$];
    int slips_down[$];
    int slot_counts[$];
    int trims[$];
    int accumulators[$];
    placed_t placed[$];
    int reserved[4];
    int stale[4];
    int masked[4];
    int late[4];
    longint late_times[4][$];
    longint accepted_times[4][$];
    longint raw_base[];
    longint progress_base[];
    longint lane_keys[4][$];
    int edge_ambiguous;
    int edge_margin;
    bit edge_windows[longint];
    int track_ambiguous;
    int errors;
    string first_error;

    function new();
      weight = 64;
      dead_slots = 3;
      active_pixels = 256;
      loop_enable = 0;
      edge_margin = 0;
      kp_shift = 4;
      ki_shift = 8;
      track_enable = 0;
      track_threshold = 32;
      track_from_ps = 0;
      running_default = 4'hF;
      enable_start_ps = 0;
      enable_end_ps = 0;
      epoch_end_ps = 64'h7FFF_FFFF_FFFF_FFFF;
      r0 = 0;
      errors = 0;
      first_error = "";
      for (int i = 0; i < 4; i++) begin
        trim_start[i] = 0;
        accumulator_start[i] = 0;
        initial_offset[i] = 0;
        initial_mask[i] = '0;
        reserved[i] = 0;
        stale[i] = 0;
        masked[i] = 0;
        late[i] = 0;
      end
    endfunction

    function void note_error(string message);
      errors++;
      if (errors == 1) first_error = message;
    endfunction

    // Lane time constant for an edge_index
    function longint lane_k(int lane, longint edge_index);
      longint k;
      bit found;
      found = 0;
      k = 0;
      foreach (lane_times[i]) begin
        if (lane_times[i].lane == lane && lane_times[i].from_edge <= edge_index) begin
          k = lane_times[i].k;
          found = 1;
        end
      end
      if (!found) note_error($sformatf("no lane time for lane %0d edge_index %0d", lane, edge_index));
      return k;
    endfunction

    // Value of a timed setting for a sample time
    function longint setting_at(ref change_t changes[$], input longint initial_value, input int lane,
                                input longint time_ps, input string name);
      longint value;
      value = initial_value;
      foreach (changes[i]) begin
        if (changes[i].lane != lane) continue;
        if (time_ps > changes[i].start_ps && time_ps < changes[i].end_ps)
          note_error($sformatf("lane %0d event at %0d ps during a %s change", lane, time_ps, name));
        if (time_ps >= changes[i].end_ps) value = changes[i].value;
      end
      return value;
    endfunction

    function bit in_late_range(int lane, longint time_ps);
      foreach (late_ranges[i]) begin
        if (late_ranges[i].lane == lane && time_ps >= late_ranges[i].start_ps && time_ps <= late_ranges[i].end_ps)
          return 1;
      end
      return 0;
    endfunction

    // Lanes that run at the close of a window
    function logic [3:0] running_at(longint window);
      logic [3:0] lanes_running;
      longint best;
      lanes_running = running_default;
      best = -1;
      foreach (running_from[w]) begin
        if (w <= window && w > best) begin
          best = w;
          lanes_running = running_from[w];
        end
      end
      return lanes_running;
    endfunction

    // Trim of a lane after close c, or at the start of the epoch for c < 0
    function int trim_after(int lane, longint c);
      if (c < 0) return trim_start[lane];
      return trims[4 * c + lane];
    endfunction

    // Last close before window w whose trim an entry takes, given how far
    // past that close's threshold the entry's lane progress must lie
    function longint trim_close(int lane, longint progress, longint w, int latency);
      longint c;
      c = w - 1;
      while (c >= 0 && progress + trim_after(lane, c - 1) < window_start[c + 1] + 256 * latency) c--;
      return c;
    endfunction

    // Trim of the last close, or of the start
    function int trim_now(int lane);
      return trim_after(lane, trims.size() / 4 - 1);
    endfunction

    // Lane checks and late test
    function void accept();
      raw_base = new[words.size()];
      progress_base = new[words.size()];
      for (int i = 0; i < 4; i++) begin
        reserved[i] = 0;
        stale[i] = 0;
        masked[i] = 0;
        late[i] = 0;
        late_times[i].delete();
        accepted_times[i].delete();
        lane_keys[i].delete();
      end

      // Filter words in lane order of checks
      foreach (words[i]) begin
        lane_word_t w;
        longint lane_time;
        longint offset;
        logic [63:0] mask;
        w = words[i];
        if (w.time_ps < enable_start_ps || w.time_ps >= epoch_end_ps) continue;
        if (w.kind == 0) continue;
        if (w.time_ps < enable_end_ps) begin
          note_error($sformatf("lane %0d word at %0d ps during the enable write", w.lane, w.time_ps));
          continue;
        end
        if (w.kind >= 2) begin
          reserved[w.lane]++;
          continue;
        end
        if (w.coarse > MAX_AGE) begin
          stale[w.lane]++;
          continue;
        end
        mask = setting_at(masks, initial_mask[w.lane], w.lane, w.time_ps, "mask");
        if (mask[w.pixel]) begin
          masked[w.lane]++;
          continue;
        end
        offset = setting_at(offsets, initial_offset[w.lane], w.lane, w.time_ps, "offset");
        lane_time = w.edge_index + lane_k(w.lane, w.edge_index);
        raw_base[i] = 256 * (lane_time - w.coarse - 1) + w.fine + offset;
        progress_base[i] = 256 * (lane_time - MAX_AGE - 1) + offset;
        if (in_late_range(w.lane, w.time_ps) || raw_base[i] + trim_start[w.lane] < r0) begin
          late[w.lane]++;
          late_times[w.lane].push_back(w.time_ps);
          continue;
        end
        accepted_times[w.lane].push_back(w.time_ps);
        lane_keys[w.lane].push_back(raw_base[i] * 1048576 + i);
      end
      for (int i = 0; i < 4; i++) lane_keys[i].sort();
    endfunction

    // Place every event and compute the LLR words of windows 0 to window_count-1
    function void compute(int window_count);
      int position[4];
      int counts[20];
      int previous[20];
      int bin_count[80];
      int lane_error[4];
      int trim_value[4];
      int accumulator_value[4];
      longint phase_total;
      int integral_value;
      int up;
      int down;
      longint rounded;

      placed.delete();
      window_start.delete();
      expected.delete();
      delta.delete();
      phase_sum.delete();
      integral.delete();
      slips_up.delete();
      slips_down.delete();
      slot_counts.delete();
      trims.delete();
      accumulators.delete();
      edge_ambiguous = 0;
      edge_windows.delete();
      track_ambiguous = 0;
      for (int i = 0; i < 4; i++) begin
        position[i] = 0;
        trim_value[i] = trim_start[i];
        accumulator_value[i] = accumulator_start[i];
      end
      accept();

      // Walk the windows in order
      for (int s = 0; s < 20; s++) previous[s] = 0;
      window_start.push_back(r0);
      phase_total = 0;
      integral_value = 0;
      up = 0;
      down = 0;
      for (int w = 0; w < window_count; w++) begin
        longint start;
        longint finish;
        int peak;
        int error_value;
        int step;
        start = window_start[w];
        finish = start + SYMBOL_RAW + ((w >= 2) ? delta[w - 2] : 0);
        window_start.push_back(finish);
        for (int b = 0; b < 80; b++) bin_count[b] = 0;
        for (int i = 0; i < 4; i++) lane_error[i] = 0;

        // Place this window's events, each with the trim in force when it is read
        for (int lane = 0; lane < 4; lane++) begin
          while (position[lane] < lane_keys[lane].size()) begin
            int word_index;
            longint chosen;
            longint raw;
            longint relative;
            longint sure;
            longint possible;
            int slot;
            int quarter;
            int phase;
            placed_t p;
            word_index = int'(lane_keys[lane][position[lane]] & 20'hFFFFF);
            chosen = trim_close(lane, progress_base[word_index], w, TRACK_LATENCY);
            raw = raw_base[word_index] + trim_after(lane, chosen);
            if (raw >= finish) break;
            relative = raw - start;
            if (relative < 0) begin
              edge_ambiguous++;
              for (longint k = w - 1; k <= w + 2; k++) edge_windows[k] = 1;
              relative = 0;
            end
            if (relative >= SYMBOL_RAW) begin
              slot = 19;
              quarter = 3;
              phase = 255;
            end else begin
              slot = int'(relative / 256);
              phase = int'(relative % 256);
              quarter = phase / 64;
            end

            // Flag the windows beside an event within edge_margin of its slot's edges,
            // whose slot a trim that differs by that much would change
            if (edge_margin > 0 && (phase < edge_margin || phase >= 256 - edge_margin
                                    || relative >= finish - start - edge_margin))
              for (longint k = w - 1; k <= w + 2; k++) edge_windows[k] = 1;

            // Flag an event whose slot or early-late count a trim step of open timing decides
            sure = trim_close(lane, progress_base[word_index], w, TRACK_LATENCY_MAX);
            possible = trim_close(lane, progress_base[word_index], w, 0);
            for (longint c = sure; c <= possible; c++) begin
              longint other;
              other = raw_base[word_index] + trim_after(lane, c) - start;
              if (other == raw - start) continue;
              if (other < 0 || other >= finish - start || (other < SYMBOL_RAW && int'(other / 256) != slot)
                  || (other >= SYMBOL_RAW && slot != 19)) begin
                edge_ambiguous++;
                for (longint k = w - 1; k <= w + 2; k++) edge_windows[k] = 1;
              end
              else if (slot < 16 && ((other % 256) >= 128) != (phase >= 128)) track_ambiguous++;
            end

            bin_count[4 * slot + quarter] = add_saturate(bin_count[4 * slot + quarter], 1, 31);
            if (slot < 16 && words[word_index].time_ps >= track_from_ps) lane_error[lane] += (phase >= 128) ? 1 : -1;
            p.lane = lane;
            p.time_ps = words[word_index].time_ps;
            p.window = w;
            p.slot = slot;
            p.phase = phase;
            placed.push_back(p);
            position[lane]++;
          end
        end

        // Close: LLR word
        for (int s = 0; s < 20; s++) begin
          counts[s] = bin_count[4 * s] + bin_count[4 * s + 1] + bin_count[4 * s + 2] + bin_count[4 * s + 3];
          slot_counts.push_back(counts[s]);
        end
        expected.push_back(llr_word(counts, previous, dead_slots, active_pixels, weight));
        previous = counts;

        // Close: loop update
        peak = 0;
        for (int s = 1; s < 16; s++) if (counts[s] > counts[peak]) peak = s;
        error_value = (bin_count[4 * peak + 2] + bin_count[4 * peak + 3]) - (bin_count[4 * peak] + bin_count[4 * peak + 1]);
        if (loop_enable) begin
          longint sum;
          integral_value = integral_value + error_value;
          if (integral_value > 32767) integral_value = 32767;
          if (integral_value < -32768) integral_value = -32768;
          sum = floor_shift(16 * error_value, kp_shift) + floor_shift(integral_value, ki_shift);
          if (sum > 127) sum = 127;
          if (sum < -128) sum = -128;
          step = int'(sum);
        end else begin
          integral_value = 0;
          step = 0;
        end
        delta.push_back(step);
        rounded = floor_shift(phase_total + 128, 8);
        phase_total += step;
        if (floor_shift(phase_total + 128, 8) > rounded) up += int'(floor_shift(phase_total + 128, 8) - rounded);
        if (floor_shift(phase_total + 128, 8) < rounded) down += int'(rounded - floor_shift(phase_total + 128, 8));
        phase_sum.push_back(phase_total);
        integral.push_back(integral_value);
        slips_up.push_back(up);
        slips_down.push_back(down);

        // Close: lane tracking, after the lane resets that came before this close
        foreach (trim_clears[k]) begin
          if (trim_clears[k].window == w) begin
            trim_value[trim_clears[k].lane] = 0;
            accumulator_value[trim_clears[k].lane] = 0;
          end
        end
        if (track_enable) begin
          logic [3:0] lanes_running;
          int lane_count;
          int error_sum;
          lanes_running = running_at(w);
          lane_count = 0;
          error_sum = 0;
          for (int i = 0; i < 4; i++) begin
            if (!lanes_running[i]) lane_error[i] = 0;
            lane_count += int'(lanes_running[i]);
            error_sum += lane_error[i];
          end
          for (int i = 0; i < 4; i++) begin
            int sum;
            if (!lanes_running[i]) continue;
            sum = saturate16(accumulator_value[i] + lane_count * lane_error[i] - error_sum);
            if (sum >= track_threshold) begin
              trim_value[i]--;
              accumulator_value[i] = sum - track_threshold;
            end else if (sum <= -track_threshold) begin
              trim_value[i]++;
              accumulator_value[i] = sum + track_threshold;
            end else begin
              accumulator_value[i] = sum;
            end
          end
        end
        for (int i = 0; i < 4; i++) begin
          trims.push_back(trim_value[i]);
          accumulators.push_back(accumulator_value[i]);
        end
      end
    endfunction

    // Folded histogram of placed events sampled in a time range
    function void fold_counts(input bit symbol_mode, input logic [3:0] lane_mask, input longint from_ps,
                              input longint to_ps, output int bank[2][256]);
      for (int b = 0; b < 2; b++) for (int i = 0; i < 256; i++) bank[b][i] = 0;
      foreach (placed[i]) begin
        int bin;
        if (placed[i].time_ps < from_ps || placed[i].time_ps > to_ps) continue;
        if (!lane_mask[placed[i].lane]) continue;
        bin = symbol_mode ? (8 * placed[i].slot + (placed[i].phase >> 5)) : placed[i].phase;
        bank[placed[i].lane / 2][bin]++;
      end
    endfunction
  endclass

  // Windows of an epoch that close before RX_CTRL.enable falls, from each
  // close's earliest and latest time. A close decided in the cycle in which
  // the write clears enable is not taken, so a close counts surely when it
  // comes before the write's address phase and possibly when it comes
  // before its OKAY.
  function automatic void closes_before_fall(input longint close_low[$], input longint close_high[$],
                                             input longint fall_start_ps, input longint fall_end_ps,
                                             output int fewest, output int most);
    fewest = 0;
    most = 0;
    foreach (close_low[k]) begin
      if (close_high[k] < fall_start_ps && fewest == k) fewest++;
      if (close_low[k] < fall_end_ps && most == k) most++;
    end
  endfunction

  // LLR buffer: which windows reach the decoder, how many words are dropped,
  // and how many of them the arrival of each window's word drops
  function automatic void buffer_model(input longint arrive_ps[$], input longint read_ps[$],
                                       output longint delivered[$], output longint dropped,
                                       output longint arrival_drops[$]);
    longint stored[$];
    int read_index;
    longint discard_codeword;
    delivered.delete();
    arrival_drops.delete();
    dropped = 0;
    read_index = 0;
    discard_codeword = -1;
    foreach (arrive_ps[k]) begin
      longint codeword;

      // Apply the reads that came before this word
      while (read_index < read_ps.size() && read_ps[read_index] < arrive_ps[k] && stored.size() > 0) begin
        delivered.push_back(stored.pop_front());
        read_index++;
      end

      // Drop, discard or store the word
      codeword = k / CODEWORD_WORDS;
      if (codeword == discard_codeword) begin
        dropped++;
        arrival_drops.push_back(1);
        continue;
      end
      if (stored.size() >= BUFFER_WORDS) begin
        longint discarded;
        discarded = 1;
        while (stored.size() > 0 && stored[$] / CODEWORD_WORDS == codeword) begin
          void'(stored.pop_back());
          discarded++;
        end
        dropped += discarded;
        arrival_drops.push_back(discarded);
        discard_codeword = codeword;
        continue;
      end
      stored.push_back(k);
      arrival_drops.push_back(0);
    end
    while (read_index < read_ps.size() && stored.size() > 0) begin
      delivered.push_back(stored.pop_front());
      read_index++;
    end
  endfunction

endpackage
