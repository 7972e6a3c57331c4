// Carabid-PCR photon-counting receiver

module carabid_pcr
  import pcr_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        lane_clk0,
  input  logic [31:0] lane_data0,
  input  logic        lane_clk1,
  input  logic [31:0] lane_data1,
  input  logic        lane_clk2,
  input  logic [31:0] lane_data2,
  input  logic        lane_clk3,
  input  logic [31:0] lane_data3,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic [31:0] llr_data,
  output logic        llr_valid,
  output logic        llr_last,
  input  logic        llr_ready,

  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LANES = 4;

  // Clocks and resets
  logic             core_clk;
  logic             ahb_clk;
  logic [LANES-1:0] lane_clk;
  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;

  // Bridge
  logic        bus_req;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        irq_core;

  // Configuration
  logic         rx_enable;
  logic         track_enable;
  logic [3:0]   lane_enable;
  logic [3:0]   lane_reset;
  logic [3:0]   lane_rst_n_in;
  logic [7:0]   llr_weight;
  logic [2:0]   dead_slots;
  logic [8:0]   active_pixels;
  logic         loop_enable;
  logic [3:0]   kp_shift;
  logic [3:0]   ki_shift;
  logic [7:0]   track_threshold;
  logic         fold_mode;
  logic [3:0]   fold_lane_mask;
  logic         fold_clear;
  logic [79:0]  lane_offset;
  logic [255:0] lane_mask;
  logic [3:0]   snapshot_toggle;
  logic [3:0]   load_toggle;

  // Lanes
  logic [LANES-1:0]   wr_valid;
  logic [25:0]        wr_entry [LANES];
  logic [LANES-1:0]   wr_full;
  logic [LANES-1:0]   load_ack;
  logic [LANES-1:0]   snapshot_ack;
  logic [255:0]       lane_counts;
  logic [LANES-1:0]   lane_ready;
  logic [LANES-1:0]   fifo_pop;
  logic [LANES-1:0]   fifo_empty;
  logic [25:0]        fifo_entry [LANES];
  logic [LANES-1:0]   fifo_ready;

  // Time base and windows
  logic [11:0] time_base;
  logic [LANES-1:0][11:0] time_gray;
  logic        windows_open;
  logic        start;
  logic        current_half;
  logic [19:0] current_start;
  logic [19:0] next_start;
  logic [19:0] after_start;
  logic        after_known;
  logic [19:0] next_safe_end;
  logic        close;
  logic        close_half;
  logic [19:0] rx_start;

  // Placed events and lane status
  logic [LANES-1:0] ev_valid;
  logic [19:0]      ev_slot;
  logic [31:0]      ev_phase;
  logic [7:0]       ev_half_hit;
  logic [79:0]      ev_slot_hit;
  logic [15:0]      ev_quarter_hit;
  logic [LANES-1:0] late_inc;
  logic [47:0]      lane_drift;
  logic [47:0]      lane_head_time;
  logic [LANES-1:0] lane_stopped;
  logic [LANES-1:0] lane_running;
  logic [LANES-1:0] lane_passed;
  logic [31:0]      lane_error;

  // Histogram, loop and LLRs
  logic [399:0] snap_bins;
  logic         snap_valid;
  logic         step_valid;
  logic [7:0]   step;
  logic [15:0]  loop_phase;
  logic [15:0]  loop_integ;
  logic         slip_up;
  logic         slip_down;
  logic [79:0]  lane_track;
  logic         fold_busy;
  logic         fold_rd_req;
  logic         fold_rd_bank;
  logic [7:0]   fold_rd_bin;
  logic         fold_rd_done;
  logic [31:0]  fold_rd_data;
  logic [1:0]   fold_drop0;
  logic [1:0]   fold_drop1;
  logic         word_valid;
  logic [31:0]  word;
  logic         llr_drop_add;
  logic [9:0]   llr_drop_count;
  logic         llr_overflow;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Select the test clock at each root
  clock_mux u_clk_mux_core (
    .functional_clk (clk_core),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_clk_mux_hclk (
    .functional_clk (hclk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (ahb_clk)
  );

  // Synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Lane 0
  clock_mux u_clk_mux_lane0 (
    .functional_clk (lane_clk0),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (lane_clk[0])
  );

  // Mask the register-driven lane resets in test mode. The lane_reset flops
  // are on the scan chains, so their shifting must not reset the lanes.
  assign lane_rst_n_in = {4{rst_n}} & ~(lane_reset & {4{!test_mode}});

  reset_sync u_lane_reset_sync0 (
    .clk       (lane_clk[0]),
    .rst_n_in  (lane_rst_n_in[0]),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[0])
  );

  lane_rx u_lane_rx0 (
    .clk             (lane_clk[0]),
    .rst_n           (lane_rst_n[0]),
    .lane_data       (lane_data0),
    .time_gray       (time_gray[0]),
    .wr_valid        (wr_valid[0]),
    .wr_entry        (wr_entry[0]),
    .wr_full         (wr_full[0]),
    .mask            (lane_mask[63:0]),
    .load_toggle     (load_toggle[0]),
    .load_ack        (load_ack[0]),
    .snapshot_toggle (snapshot_toggle[0]),
    .snapshot_ack    (snapshot_ack[0]),
    .counts          (lane_counts[63:0]),
    .ready           (lane_ready[0])
  );

  elastic_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_fifo0 (
    .wr_clk        (lane_clk[0]),
    .wr_rst_n      (lane_rst_n[0]),
    .wr_valid      (wr_valid[0]),
    .wr_entry      (wr_entry[0]),
    .wr_full       (wr_full[0]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_soft_reset (lane_reset[0]),
    .rd_pop        (fifo_pop[0]),
    .rd_empty      (fifo_empty[0]),
    .rd_entry      (fifo_entry[0]),
    .rd_ready      (fifo_ready[0])
  );

  deskew u_deskew0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fifo_ready     (fifo_ready[0]),
    .fifo_empty     (fifo_empty[0]),
    .fifo_entry     (fifo_entry[0]),
    .fifo_pop       (fifo_pop[0]),
    .lane_enable    (lane_enable[0]),
    .track_enable   (track_enable),
    .lane_offset    (lane_offset[19:0]),
    .lane_trim      (lane_track[19:0]),
    .time_base      (time_base),
    .windows_open   (windows_open),
    .current_half   (current_half),
    .current_start  (current_start),
    .next_start     (next_start),
    .after_start    (after_start),
    .after_known    (after_known),
    .next_safe_end  (next_safe_end),
    .close          (close),
    .close_half     (close_half),
    .ev_valid       (ev_valid[0]),
    .ev_slot        (ev_slot[4:0]),
    .ev_phase       (ev_phase[7:0]),
    .ev_half_hit    (ev_half_hit[1:0]),
    .ev_slot_hit    (ev_slot_hit[19:0]),
    .ev_quarter_hit (ev_quarter_hit[3:0]),
    .late_inc       (late_inc[0]),
    .drift          (lane_drift[11:0]),
    .head_time      (lane_head_time[11:0]),
    .stopped        (lane_stopped[0]),
    .running        (lane_running[0]),
    .passed         (lane_passed[0]),
    .track_error    (lane_error[7:0])
  );

  // Lane 1
  clock_mux u_clk_mux_lane1 (
    .functional_clk (lane_clk1),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (lane_clk[1])
  );

  reset_sync u_lane_reset_sync1 (
    .clk       (lane_clk[1]),
    .rst_n_in  (lane_rst_n_in[1]),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[1])
  );

  lane_rx u_lane_rx1 (
    .clk             (lane_clk[1]),
    .rst_n           (lane_rst_n[1]),
    .lane_data       (lane_data1),
    .time_gray       (time_gray[1]),
    .wr_valid        (wr_valid[1]),
    .wr_entry        (wr_entry[1]),
    .wr_full         (wr_full[1]),
    .mask            (lane_mask[127:64]),
    .load_toggle     (load_toggle[1]),
    .load_ack        (load_ack[1]),
    .snapshot_toggle (snapshot_toggle[1]),
    .snapshot_ack    (snapshot_ack[1]),
    .counts          (lane_counts[127:64]),
    .ready           (lane_ready[1])
  );

  elastic_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_fifo1 (
    .wr_clk        (lane_clk[1]),
    .wr_rst_n      (lane_rst_n[1]),
    .wr_valid      (wr_valid[1]),
    .wr_entry      (wr_entry[1]),
    .wr_full       (wr_full[1]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_soft_reset (lane_reset[1]),
    .rd_pop        (fifo_pop[1]),
    .rd_empty      (fifo_empty[1]),
    .rd_entry      (fifo_entry[1]),
    .rd_ready      (fifo_ready[1])
  );

  deskew u_deskew1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fifo_ready     (fifo_ready[1]),
    .fifo_empty     (fifo_empty[1]),
    .fifo_entry     (fifo_entry[1]),
    .fifo_pop       (fifo_pop[1]),
    .lane_enable    (lane_enable[1]),
    .track_enable   (track_enable),
    .lane_offset    (lane_offset[39:20]),
    .lane_trim      (lane_track[39:20]),
    .time_base      (time_base),
    .windows_open   (windows_open),
    .current_half   (current_half),
    .current_start  (current_start),
    .next_start     (next_start),
    .after_start    (after_start),
    .after_known    (after_known),
    .next_safe_end  (next_safe_end),
    .close          (close),
    .close_half     (close_half),
    .ev_valid       (ev_valid[1]),
    .ev_slot        (ev_slot[9:5]),
    .ev_phase       (ev_phase[15:8]),
    .ev_half_hit    (ev_half_hit[3:2]),
    .ev_slot_hit    (ev_slot_hit[39:20]),
    .ev_quarter_hit (ev_quarter_hit[7:4]),
    .late_inc       (late_inc[1]),
    .drift          (lane_drift[23:12]),
    .head_time      (lane_head_time[23:12]),
    .stopped        (lane_stopped[1]),
    .running        (lane_running[1]),
    .passed         (lane_passed[1]),
    .track_error    (lane_error[15:8])
  );

  // Lane 2
  clock_mux u_clk_mux_lane2 (
    .functional_clk (lane_clk2),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (lane_clk[2])
  );

  reset_sync u_lane_reset_sync2 (
    .clk       (lane_clk[2]),
    .rst_n_in  (lane_rst_n_in[2]),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[2])
  );

  lane_rx u_lane_rx2 (
    .clk             (lane_clk[2]),
    .rst_n           (lane_rst_n[2]),
    .lane_data       (lane_data2),
    .time_gray       (time_gray[2]),
    .wr_valid        (wr_valid[2]),
    .wr_entry        (wr_entry[2]),
    .wr_full         (wr_full[2]),
    .mask            (lane_mask[191:128]),
    .load_toggle     (load_toggle[2]),
    .load_ack        (load_ack[2]),
    .snapshot_toggle (snapshot_toggle[2]),
    .snapshot_ack    (snapshot_ack[2]),
    .counts          (lane_counts[191:128]),
    .ready           (lane_ready[2])
  );

  elastic_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_fifo2 (
    .wr_clk        (lane_clk[2]),
    .wr_rst_n      (lane_rst_n[2]),
    .wr_valid      (wr_valid[2]),
    .wr_entry      (wr_entry[2]),
    .wr_full       (wr_full[2]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_soft_reset (lane_reset[2]),
    .rd_pop        (fifo_pop[2]),
    .rd_empty      (fifo_empty[2]),
    .rd_entry      (fifo_entry[2]),
    .rd_ready      (fifo_ready[2])
  );

  deskew u_deskew2 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fifo_ready     (fifo_ready[2]),
    .fifo_empty     (fifo_empty[2]),
    .fifo_entry     (fifo_entry[2]),
    .fifo_pop       (fifo_pop[2]),
    .lane_enable    (lane_enable[2]),
    .track_enable   (track_enable),
    .lane_offset    (lane_offset[59:40]),
    .lane_trim      (lane_track[59:40]),
    .time_base      (time_base),
    .windows_open   (windows_open),
    .current_half   (current_half),
    .current_start  (current_start),
    .next_start     (next_start),
    .after_start    (after_start),
    .after_known    (after_known),
    .next_safe_end  (next_safe_end),
    .close          (close),
    .close_half     (close_half),
    .ev_valid       (ev_valid[2]),
    .ev_slot        (ev_slot[14:10]),
    .ev_phase       (ev_phase[23:16]),
    .ev_half_hit    (ev_half_hit[5:4]),
    .ev_slot_hit    (ev_slot_hit[59:40]),
    .ev_quarter_hit (ev_quarter_hit[11:8]),
    .late_inc       (late_inc[2]),
    .drift          (lane_drift[35:24]),
    .head_time      (lane_head_time[35:24]),
    .stopped        (lane_stopped[2]),
    .running        (lane_running[2]),
    .passed         (lane_passed[2]),
    .track_error    (lane_error[23:16])
  );

  // Lane 3
  clock_mux u_clk_mux_lane3 (
    .functional_clk (lane_clk3),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (lane_clk[3])
  );

  reset_sync u_lane_reset_sync3 (
    .clk       (lane_clk[3]),
    .rst_n_in  (lane_rst_n_in[3]),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[3])
  );

  lane_rx u_lane_rx3 (
    .clk             (lane_clk[3]),
    .rst_n           (lane_rst_n[3]),
    .lane_data       (lane_data3),
    .time_gray       (time_gray[3]),
    .wr_valid        (wr_valid[3]),
    .wr_entry        (wr_entry[3]),
    .wr_full         (wr_full[3]),
    .mask            (lane_mask[255:192]),
    .load_toggle     (load_toggle[3]),
    .load_ack        (load_ack[3]),
    .snapshot_toggle (snapshot_toggle[3]),
    .snapshot_ack    (snapshot_ack[3]),
    .counts          (lane_counts[255:192]),
    .ready           (lane_ready[3])
  );

  elastic_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_fifo3 (
    .wr_clk        (lane_clk[3]),
    .wr_rst_n      (lane_rst_n[3]),
    .wr_valid      (wr_valid[3]),
    .wr_entry      (wr_entry[3]),
    .wr_full       (wr_full[3]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_soft_reset (lane_reset[3]),
    .rd_pop        (fifo_pop[3]),
    .rd_empty      (fifo_empty[3]),
    .rd_entry      (fifo_entry[3]),
    .rd_ready      (fifo_ready[3])
  );

  deskew u_deskew3 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fifo_ready     (fifo_ready[3]),
    .fifo_empty     (fifo_empty[3]),
    .fifo_entry     (fifo_entry[3]),
    .fifo_pop       (fifo_pop[3]),
    .lane_enable    (lane_enable[3]),
    .track_enable   (track_enable),
    .lane_offset    (lane_offset[79:60]),
    .lane_trim      (lane_track[79:60]),
    .time_base      (time_base),
    .windows_open   (windows_open),
    .current_half   (current_half),
    .current_start  (current_start),
    .next_start     (next_start),
    .after_start    (after_start),
    .after_known    (after_known),
    .next_safe_end  (next_safe_end),
    .close          (close),
    .close_half     (close_half),
    .ev_valid       (ev_valid[3]),
    .ev_slot        (ev_slot[19:15]),
    .ev_phase       (ev_phase[31:24]),
    .ev_half_hit    (ev_half_hit[7:6]),
    .ev_slot_hit    (ev_slot_hit[79:60]),
    .ev_quarter_hit (ev_quarter_hit[15:12]),
    .late_inc       (late_inc[3]),
    .drift          (lane_drift[47:36]),
    .head_time      (lane_head_time[47:36]),
    .stopped        (lane_stopped[3]),
    .running        (lane_running[3]),
    .passed         (lane_passed[3]),
    .track_error    (lane_error[31:24])
  );

  // Time base, windows and closes
  symbol_timer u_symbol_timer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rx_enable     (rx_enable),
    .lane_running  (lane_running),
    .lane_passed   (lane_passed),
    .step_valid    (step_valid),
    .step          (step),
    .time_base     (time_base),
    .time_gray     (time_gray),
    .windows_open  (windows_open),
    .start         (start),
    .current_half  (current_half),
    .current_start (current_start),
    .next_start    (next_start),
    .after_start   (after_start),
    .after_known   (after_known),
    .next_safe_end (next_safe_end),
    .close         (close),
    .close_half    (close_half),
    .rx_start      (rx_start)
  );

  // Slot histogram
  symbol_hist u_symbol_hist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ev_half_hit    (ev_half_hit),
    .ev_slot_hit    (ev_slot_hit),
    .ev_quarter_hit (ev_quarter_hit),
    .start          (start),
    .close          (close),
    .close_half     (close_half),
    .snap_bins      (snap_bins),
    .snap_valid     (snap_valid)
  );

  // Slot synchronization and lane tracking
  sync_loop u_sync_loop (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rx_enable       (rx_enable),
    .loop_enable     (loop_enable),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .snap_valid      (snap_valid),
    .data_bins       (snap_bins[319:0]),
    .step_valid      (step_valid),
    .step            (step),
    .loop_phase      (loop_phase),
    .loop_integ      (loop_integ),
    .slip_up         (slip_up),
    .slip_down       (slip_down),
    .track_enable    (track_enable),
    .track_threshold (track_threshold),
    .close           (close),
    .lane_running    (lane_running),
    .fifo_ready      (fifo_ready),
    .lane_error      (lane_error),
    .lane_track      (lane_track)
  );

  // Folded histogram
  fold_hist u_fold_hist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ev_valid    (ev_valid),
    .ev_slot     (ev_slot),
    .ev_phase    (ev_phase),
    .mode        (fold_mode),
    .lane_mask   (fold_lane_mask),
    .clear_start (fold_clear),
    .busy        (fold_busy),
    .rd_req      (fold_rd_req),
    .rd_bank     (fold_rd_bank),
    .rd_bin      (fold_rd_bin),
    .rd_done     (fold_rd_done),
    .rd_data     (fold_rd_data),
    .drop0       (fold_drop0),
    .drop1       (fold_drop1)
  );

  // LLRs and the decoder link
  llr_unit u_llr_unit (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .rx_enable_rise (start),
    .snap_valid     (snap_valid),
    .snap_bins      (snap_bins),
    .weight         (llr_weight),
    .dead_slots     (dead_slots),
    .active_pixels  (active_pixels),
    .word_valid     (word_valid),
    .word           (word)
  );

  llr_buffer u_llr_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word           (word),
    .rx_enable_rise (start),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .drop_add       (llr_drop_add),
    .drop_count     (llr_drop_count),
    .overflow       (llr_overflow)
  );

  // AHB slave and registers
  ahb_slave u_ahb_slave (
    .hclk       (ahb_clk),
    .hresetn    (hresetn),
    .core_rst_n (rst_n),
    .test_mode  (test_mode),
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
    .bus_req    (bus_req),
    .bus_addr   (bus_addr),
    .bus_write  (bus_write),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .irq_core   (irq_core),
    .irq        (irq)
  );

  csr u_csr (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bus_req         (bus_req),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .fold_rd_req     (fold_rd_req),
    .fold_rd_bank    (fold_rd_bank),
    .fold_rd_bin     (fold_rd_bin),
    .fold_rd_done    (fold_rd_done),
    .fold_rd_data    (fold_rd_data),
    .rx_enable       (rx_enable),
    .track_enable    (track_enable),
    .lane_enable     (lane_enable),
    .lane_reset      (lane_reset),
    .llr_weight      (llr_weight),
    .dead_slots      (dead_slots),
    .active_pixels   (active_pixels),
    .loop_enable     (loop_enable),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .track_threshold (track_threshold),
    .fold_mode       (fold_mode),
    .fold_lane_mask  (fold_lane_mask),
    .fold_clear      (fold_clear),
    .lane_offset     (lane_offset),
    .lane_mask       (lane_mask),
    .snapshot_toggle (snapshot_toggle),
    .load_toggle     (load_toggle),
    .lane_stopped    (lane_stopped),
    .lane_ready      (lane_ready),
    .fold_busy       (fold_busy),
    .lane_track      (lane_track),
    .lane_drift      (lane_drift),
    .lane_head_time  (lane_head_time),
    .late_inc        (late_inc),
    .loop_phase      (loop_phase),
    .loop_integ      (loop_integ),
    .slip_up         (slip_up),
    .slip_down       (slip_down),
    .rx_start        (rx_start),
    .close           (close),
    .llr_drop_add    (llr_drop_add),
    .llr_drop_count  (llr_drop_count),
    .llr_overflow    (llr_overflow),
    .fold_drop0      (fold_drop0),
    .fold_drop1      (fold_drop1),
    .snapshot_ack    (snapshot_ack),
    .load_ack        (load_ack),
    .lane_counts     (lane_counts),
    .irq_core        (irq_core)
  );

endmodule
