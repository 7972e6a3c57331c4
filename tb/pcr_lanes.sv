// Lane clock and event generator

`timescale 1ns/1ps

module pcr_lanes
  import pcr_model_pkg::*;
(
  output logic [3:0]       lane_clk,
  output logic [3:0][31:0] lane_data
);

  // Photon waiting for its word, in lane cycles of the bench's edge_index count
  typedef struct {
    longint cycle;
    int fine;
    int pixel;
    int delay;
  } photon_t;

  // Photon in absolute time
  typedef struct {
    longint time_ps;
    int pixel;
    int delay;
  } timed_photon_t;

  // Word forced at one edge_index
  typedef struct {
    longint edge_index;
    logic [31:0] word;
  } forced_t;

  // Clock settings
  real period_ps [4];
  real first_edge_ps [4];
  real next_edge_ps [4];
  real restart_ps [4];
  bit running [4];
  bit started;
  real drive_delay_ns;

  // Edge record and queues
  longint edge_count [4];
  longint edge_time [4][$];
  photon_t pending [4][$];
  timed_photon_t timed [4][$];
  forced_t forced [4][$];
  lane_word_t log_words[$];
  bit stale_allowed [4];
  int random_permille [4];
  bit idle_noise;
  int errors;
  string first_error;

  initial begin
    started = 0;
    drive_delay_ns = 1.5;
    idle_noise = 0;
    errors = 0;
    first_error = "";
    for (int i = 0; i < 4; i++) begin
      period_ps[i] = 7500.0;
      first_edge_ps[i] = 1000.0;
      next_edge_ps[i] = 0.0;
      restart_ps[i] = 0.0;
      running[i] = 1;
      edge_count[i] = 0;
      stale_allowed[i] = 0;
      random_permille[i] = 0;
    end
  end

  function automatic void note_error(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 5) $display("CHECK FAILED at %0.3f ns: lane generator: %s", $realtime, message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Queue a photon by lane cycle, kept in cycle order
  function automatic void push_photon(int lane, longint cycle, int fine, int pixel, int delay);
    photon_t p;
    int position;
    p.cycle = cycle;
    p.fine = fine;
    p.pixel = pixel;
    p.delay = delay;
    if (cycle < edge_count[lane] - 2)
      note_error($sformatf("lane %0d photon for cycle %0d queued at edge_index %0d", lane, cycle, edge_count[lane]));
    position = pending[lane].size();
    while (position > 0 && pending[lane][position - 1].cycle > cycle) position--;
    pending[lane].insert(position, p);
  endfunction

  // Queue a photon by absolute time, kept in time order
  function automatic void push_timed(int lane, longint time_ps, int pixel, int delay);
    timed_photon_t p;
    int position;
    p.time_ps = time_ps;
    p.pixel = pixel;
    p.delay = delay;
    position = timed[lane].size();
    while (position > 0 && timed[lane][position - 1].time_ps > time_ps) position--;
    timed[lane].insert(position, p);
  endfunction

  // Queue a word for one edge_index
  function automatic void push_forced(int lane, longint edge_index, logic [31:0] word);
    forced_t f;
    int position;
    f.edge_index = edge_index;
    f.word = word;
    position = forced[lane].size();
    while (position > 0 && forced[lane][position - 1].edge_index > edge_index) position--;
    forced[lane].insert(position, f);
  endfunction

  // Forget every edge, word and queued photon while the clocks are parked
  function automatic void clear();
    log_words.delete();
    idle_noise = 0;
    for (int i = 0; i < 4; i++) begin
      edge_count[i] = 0;
      edge_time[i].delete();
      pending[i].delete();
      timed[i].delete();
      forced[i].delete();
      stale_allowed[i] = 0;
      random_permille[i] = 0;
      period_ps[i] = 7500.0;
      lane_data[i] = '0;
    end
  endfunction

  function automatic bit quiet(int lane);
    return pending[lane].size() == 0 && timed[lane].size() == 0 && forced[lane].size() == 0
        && random_permille[lane] == 0;
  endfunction

  // Record the sampled word and convert timed photons that have passed
  function automatic void on_edge(int lane);
    longint n;
    longint t;
    n = edge_count[lane];
    t = now_ps();
    edge_time[lane].push_back(t);
    edge_count[lane] = n + 1;
    if (lane_data[lane][31:30] != 2'b00) begin
      lane_word_t w;
      w.lane = lane;
      w.edge_index = n;
      w.time_ps = t;
      w.kind = int'(lane_data[lane][31:30]);
      w.pixel = int'(lane_data[lane][29:24]);
      w.coarse = int'(lane_data[lane][23:8]);
      w.fine = int'(lane_data[lane][7:0]);
      log_words.push_back(w);
    end
    while (timed[lane].size() > 0 && timed[lane][0].time_ps < t) begin
      timed_photon_t p;
      longint cycle;
      longint start;
      longint finish;
      p = timed[lane].pop_front();
      cycle = n - 1;
      while (cycle > 0 && edge_time[lane][cycle] > p.time_ps) cycle--;
      if (cycle < 0 || edge_time[lane][cycle] > p.time_ps) begin
        note_error($sformatf("lane %0d photon at %0d ps before the first edge_index", lane, p.time_ps));
        continue;
      end
      if (cycle < n - 1) note_error($sformatf("lane %0d photon at %0d ps queued late", lane, p.time_ps));
      start = edge_time[lane][cycle];
      finish = edge_time[lane][cycle + 1];
      push_photon(lane, cycle, int'((256 * (p.time_ps - start)) / (finish - start)), p.pixel, p.delay);
    end
  endfunction

  // Choose the word that the next edge_index samples
  function automatic logic [31:0] next_word(int lane);
    longint next_edge;
    next_edge = edge_count[lane];
    while (forced[lane].size() > 0 && forced[lane][0].edge_index < next_edge) begin
      note_error($sformatf("lane %0d forced word for edge_index %0d missed", lane, forced[lane][0].edge_index));
      void'(forced[lane].pop_front());
    end
    if (forced[lane].size() > 0 && forced[lane][0].edge_index == next_edge) return forced[lane].pop_front().word;
    if (pending[lane].size() > 0 && pending[lane][0].cycle + 1 + pending[lane][0].delay <= next_edge) begin
      photon_t p;
      longint coarse;
      p = pending[lane].pop_front();
      coarse = next_edge - p.cycle - 1;
      if (coarse > MAX_AGE && !stale_allowed[lane])
        note_error($sformatf("lane %0d backlog: coarse %0d at edge_index %0d", lane, coarse, next_edge));
      return {2'b01, 6'(p.pixel), 16'(coarse), 8'(p.fine)};
    end

    // Random traffic: any pixel, coarse 0 to MAX_AGE, any fine code
    if (random_permille[lane] > 0 && int'($urandom % 1000) < random_permille[lane])
      return {2'b01, 6'($urandom % 64), 16'($urandom % (MAX_AGE + 1)), 8'($urandom % 256)};
    if (idle_noise) return {2'b00, 30'($urandom)};
    return '0;
  endfunction

  // Run each lane clock
  for (genvar i = 0; i < 4; i++) begin : g_lane
    initial begin
      lane_clk[i] = 1'b0;
      lane_data[i] = '0;
      wait (started);
      next_edge_ps[i] = first_edge_ps[i];
      forever begin
        if (!running[i]) begin
          wait (running[i]);
          next_edge_ps[i] = restart_ps[i];
        end
        if (next_edge_ps[i] > $realtime * 1000.0) #((next_edge_ps[i] - $realtime * 1000.0) / 1000.0);
        lane_clk[i] = 1'b1;
        on_edge(i);
        #(drive_delay_ns);
        lane_data[i] = next_word(i);
        #(period_ps[i] / 2000.0 - drive_delay_ns);
        lane_clk[i] = 1'b0;
        next_edge_ps[i] = next_edge_ps[i] + period_ps[i];
      end
    end
  end

endmodule
