// Control and status registers

module csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_req,
  // Byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  bus_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bus_write,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         fold_rd_req,
  output logic         fold_rd_bank,
  output logic [7:0]   fold_rd_bin,
  input  logic         fold_rd_done,
  input  logic [31:0]  fold_rd_data,
  output logic         rx_enable,
  output logic         track_enable,
  output logic [3:0]   lane_enable,
  output logic [3:0]   lane_reset,
  output logic [7:0]   llr_weight,
  output logic [2:0]   dead_slots,
  output logic [8:0]   active_pixels,
  output logic         loop_enable,
  output logic [3:0]   kp_shift,
  output logic [3:0]   ki_shift,
  output logic [7:0]   track_threshold,
  output logic         fold_mode,
  output logic [3:0]   fold_lane_mask,
  output logic         fold_clear,
  output logic [79:0]  lane_offset,
  output logic [255:0] lane_mask,
  output logic [3:0]   snapshot_toggle,
  output logic [3:0]   load_toggle,
  input  logic [3:0]   lane_stopped,
  input  logic [3:0]   lane_ready,
  input  logic         fold_busy,
  input  logic [79:0]  lane_track,
  input  logic [47:0]  lane_drift,
  input  logic [47:0]  lane_head_time,
  input  logic [3:0]   late_inc,
  input  logic [15:0]  loop_phase,
  input  logic [15:0]  loop_integ,
  input  logic         slip_up,
  input  logic         slip_down,
  input  logic [19:0]  rx_start,
  input  logic         close,
  input  logic         llr_drop_add,
  input  logic [9:0]   llr_drop_count,
  input  logic         llr_overflow,
  input  logic [1:0]   fold_drop0,
  input  logic [1:0]   fold_drop1,
  input  logic [3:0]   snapshot_ack,
  input  logic [3:0]   load_ack,
  input  logic [255:0] lane_counts,
  output logic         irq_core
);

  localparam logic [31:0] BLOCK_ID = 32'h5043_5203;

  // Global register word indices (address bits 5:2)
  localparam logic [3:0] REG_ID           = 4'd0;
  localparam logic [3:0] REG_RX_CTRL      = 4'd1;
  localparam logic [3:0] REG_STATUS       = 4'd2;
  localparam logic [3:0] REG_IRQ_STATUS   = 4'd3;
  localparam logic [3:0] REG_IRQ_ENABLE   = 4'd4;
  localparam logic [3:0] REG_LLR_CTRL     = 4'd5;
  localparam logic [3:0] REG_LOOP_CTRL    = 4'd6;
  localparam logic [3:0] REG_LOOP_PHASE   = 4'd7;
  localparam logic [3:0] REG_FOLD_CTRL    = 4'd8;
  localparam logic [3:0] REG_SNAPSHOT     = 4'd9;
  localparam logic [3:0] REG_LANE_LOAD    = 4'd10;
  localparam logic [3:0] REG_RX_START     = 4'd11;
  localparam logic [3:0] REG_SYMBOL_COUNT = 4'd12;
  localparam logic [3:0] REG_LLR_DROPPED  = 4'd13;
  localparam logic [3:0] REG_FOLD_DROPPED = 4'd14;
  localparam logic [3:0] REG_SLIP_COUNT   = 4'd15;

  // Per-lane register word indices (address bits 4:2)
  localparam logic [2:0] LANE_OFFSET  = 3'd0;
  localparam logic [2:0] LANE_TRACK   = 3'd1;
  localparam logic [2:0] LANE_DRIFT   = 3'd2;
  localparam logic [2:0] LANE_MASK_LO = 3'd3;
  localparam logic [2:0] LANE_MASK_HI = 3'd4;
  localparam logic [2:0] LANE_LATE    = 3'd5;
  localparam logic [2:0] LANE_COUNT_A = 3'd6;
  localparam logic [2:0] LANE_COUNT_B = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    FOLD_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic [3:0]  lane_ready_sync;
  logic [3:0]  snapshot_ack_sync;
  logic [3:0]  load_ack_sync;
  logic [11:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic        abandoned;

  logic        global_hit;
  logic        lane_hit;
  logic        fold_hit;
  logic [1:0]  lane_select;
  logic        write_strobe;
  logic [15:0] global_write;
  logic [3:0]  offset_write;
  logic [3:0]  mask_lo_write;
  logic [3:0]  mask_hi_write;
  logic [3:0]  late_write;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [3:0]  stopped_seen;

  logic        snapshot_busy;
  logic [3:0]  snapshot_pending;
  logic [5:0]  snapshot_timer;
  logic        load_busy;
  logic [3:0]  load_pending;
  logic [5:0]  load_timer;
  logic [63:0] count_copy [4];

  logic [31:0] symbol_count;
  logic [31:0] llr_dropped;
  logic [32:0] llr_dropped_sum;
  logic [15:0] fold_dropped0;
  logic [15:0] fold_dropped1;
  logic [16:0] fold_dropped0_sum;
  logic [16:0] fold_dropped1_sum;
  logic        llr_dropped_clear;
  logic        fold_dropped_clear;
  logic [15:0] slip_up_count;
  logic [15:0] slip_down_count;
  logic [15:0] lane_late [4];

  logic [31:0] global_data;
  logic [31:0] lane_data;
  logic [31:0] read_data;

  // Synchronize the request and the lane levels
  sync_2ff u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bus_req),
    .data_out (req_sync)
  );

  sync_2ff #(.WIDTH(4)) u_lane_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (lane_ready),
    .data_out (lane_ready_sync)
  );

  sync_2ff #(.WIDTH(4)) u_snapshot_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_sync)
  );

  sync_2ff #(.WIDTH(4)) u_load_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (load_ack),
    .data_out (load_ack_sync)
  );

  // Run the bridge state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      bus_ack     <= 1'b0;
      fold_rd_req <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      fold_rd_req <= 1'b0;
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (req_sync) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (fold_hit && !write) begin
            fold_rd_req <= 1'b1;
            state       <= FOLD_WAIT;
          end else begin
            bus_ack <= 1'b1;
            state   <= ACKNOWLEDGE;
          end
        end

        // Drop a fold read whose request fell before the data came back
        FOLD_WAIT: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (fold_rd_done) begin
            if (abandoned || !req_sync) begin
              state <= IDLE;
            end else begin
              bus_ack <= 1'b1;
              state   <= ACKNOWLEDGE;
            end
          end
        end

        default: begin
          if (!req_sync) begin
            bus_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr  <= '0;
      write <= 1'b0;
      wdata <= '0;
    end else if (state == IDLE && req_sync) begin
      addr  <= bus_addr[11:2];
      write <= bus_write;
      wdata <= bus_wdata;
    end
  end

  // Decode the address
  assign fold_hit     = addr[11];
  assign global_hit   = (addr[11:6] == 6'd0);
  assign lane_hit     = (addr[11:8] == 4'd0) && (addr[7:5] >= 3'd2) && (addr[7:5] <= 3'd5);
  assign lane_select  = addr[6:5] - 2'd2;
  assign fold_rd_bank = addr[10];
  assign fold_rd_bin  = addr[9:2];

  assign write_strobe = (state == EXECUTE) && write;

  always_comb begin
    global_write  = '0;
    offset_write  = '0;
    mask_lo_write = '0;
    mask_hi_write = '0;
    late_write    = '0;
    if (write_strobe && global_hit) begin
      global_write[addr[5:2]] = 1'b1;
    end
    if (write_strobe && lane_hit) begin
      offset_write[lane_select]  = (addr[4:2] == LANE_OFFSET);
      mask_lo_write[lane_select] = (addr[4:2] == LANE_MASK_LO);
      mask_hi_write[lane_select] = (addr[4:2] == LANE_MASK_HI);
      late_write[lane_select]    = (addr[4:2] == LANE_LATE);
    end
  end

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable       <= 1'b0;
      track_enable    <= 1'b0;
      lane_enable     <= '0;
      lane_reset      <= '0;
      irq_enable      <= '0;
      llr_weight      <= 8'd64;
      dead_slots      <= 3'd3;
      active_pixels   <= 9'd256;
      loop_enable     <= 1'b0;
      kp_shift        <= 4'd4;
      ki_shift        <= 4'd8;
      track_threshold <= 8'd32;
      fold_mode       <= 1'b0;
      fold_lane_mask  <= 4'hF;
    end else begin
      if (global_write[REG_RX_CTRL]) begin
        rx_enable    <= wdata[0];
        track_enable <= wdata[1];
        lane_enable  <= wdata[7:4];
        lane_reset   <= wdata[11:8];
      end
      if (global_write[REG_IRQ_ENABLE]) begin
        irq_enable <= wdata[4:0];
      end
      if (global_write[REG_LLR_CTRL]) begin
        llr_weight    <= wdata[7:0];
        dead_slots    <= wdata[10:8];
        active_pixels <= wdata[24:16];
      end
      if (global_write[REG_LOOP_CTRL]) begin
        loop_enable     <= wdata[0];
        kp_shift        <= wdata[7:4];
        ki_shift        <= wdata[11:8];
        track_threshold <= wdata[23:16];
      end
      if (global_write[REG_FOLD_CTRL]) begin
        fold_mode      <= wdata[0];
        fold_lane_mask <= wdata[7:4];
      end
    end
  end

  // Pulse the fold clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_clear <= 1'b0;
    end else begin
      fold_clear <= global_write[REG_FOLD_CTRL] & wdata[8];
    end
  end

  // Write the lane offsets and masks
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_config
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_offset[20*lane +: 20] <= '0;
      end else if (offset_write[lane]) begin
        lane_offset[20*lane +: 20] <= wdata[19:0];
      end
    end

    // Keep a mask still while its lane may be copying it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_mask[64*lane +: 32] <= '0;
      end else if (mask_lo_write[lane] && !load_pending[lane]) begin
        lane_mask[64*lane +: 32] <= wdata;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_mask[64*lane+32 +: 32] <= '0;
      end else if (mask_hi_write[lane] && !load_pending[lane]) begin
        lane_mask[64*lane+32 +: 32] <= wdata;
      end
    end
  end

  // Collect interrupt events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_seen <= '0;
    end else begin
      stopped_seen <= lane_stopped;
    end
  end

  assign irq_set[0] = llr_overflow;
  assign irq_set[1] = |(lane_stopped & ~stopped_seen);
  assign irq_set[2] = |late_inc;
  assign irq_set[3] = |{fold_drop0, fold_drop1};
  assign irq_set[4] = slip_up | slip_down;

  // Clear status on a write of one, and let a new event win
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (global_write[REG_IRQ_STATUS]) begin
      irq_status <= (irq_status & ~wdata[4:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Request a snapshot of the lane counters
  assign snapshot_busy = |snapshot_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_toggle  <= '0;
      snapshot_pending <= '0;
      snapshot_timer   <= '0;
    end else if (!snapshot_busy) begin
      snapshot_timer <= '0;
      if (global_write[REG_SNAPSHOT] && wdata[0]) begin
        snapshot_toggle  <= ~snapshot_toggle;
        snapshot_pending <= 4'hF;
      end
    end else begin
      snapshot_timer <= snapshot_timer + 6'd1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_ready_sync[lane] && snapshot_ack_sync[lane] == snapshot_toggle[lane]) begin
          snapshot_pending[lane] <= 1'b0;
        end
      end

      // Skip lanes that have not answered in 64 cycles. A skipped lane's
      // toggle goes back to its acknowledge, so that the lane does not take
      // the request when its clock returns and the next request is not
      // read as answered at once.
      if (snapshot_timer == 6'd63) begin
        snapshot_pending <= '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (snapshot_pending[lane]) begin
            snapshot_toggle[lane] <= snapshot_ack_sync[lane];
          end
        end
      end
    end
  end

  // Copy a lane's counters once its acknowledge is seen
  for (genvar lane = 0; lane < 4; lane++) begin : g_count_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_copy[lane] <= '0;
      end else if (snapshot_pending[lane] && lane_ready_sync[lane] && snapshot_ack_sync[lane] == snapshot_toggle[lane]) begin
        count_copy[lane] <= lane_counts[64*lane +: 64];
      end
    end
  end

  // Request mask loads
  assign load_busy = |load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_toggle  <= '0;
      load_pending <= '0;
      load_timer   <= '0;
    end else if (!load_busy) begin
      load_timer <= '0;
      if (global_write[REG_LANE_LOAD]) begin
        load_toggle  <= load_toggle ^ wdata[3:0];
        load_pending <= wdata[3:0];
      end
    end else begin
      load_timer <= load_timer + 6'd1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_ready_sync[lane] && load_ack_sync[lane] == load_toggle[lane]) begin
          load_pending[lane] <= 1'b0;
        end
      end

      // Skip lanes as the snapshot does
      if (load_timer == 6'd63) begin
        load_pending <= '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (load_pending[lane]) begin
            load_toggle[lane] <= load_ack_sync[lane];
          end
        end
      end
    end
  end

  // Count closed windows since enable rose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (global_write[REG_RX_CTRL] && wdata[0] && !rx_enable) begin
      symbol_count <= '0;
    end else if (close) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // Count dropped LLR words, saturating, from zero after a write
  assign llr_dropped_clear = global_write[REG_LLR_DROPPED];
  assign llr_dropped_sum   = {1'b0, llr_dropped_clear ? 32'd0 : llr_dropped} + {23'd0, llr_drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_dropped <= '0;
    end else if (llr_drop_add) begin
      llr_dropped <= llr_dropped_sum[32] ? '1 : llr_dropped_sum[31:0];
    end else if (llr_dropped_clear) begin
      llr_dropped <= '0;
    end
  end

  // Count fold drops per bank, saturating, from zero after a write
  assign fold_dropped_clear = global_write[REG_FOLD_DROPPED];
  assign fold_dropped0_sum  = {1'b0, fold_dropped_clear ? 16'd0 : fold_dropped0} + {15'd0, fold_drop0};
  assign fold_dropped1_sum  = {1'b0, fold_dropped_clear ? 16'd0 : fold_dropped1} + {15'd0, fold_drop1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_dropped0 <= '0;
      fold_dropped1 <= '0;
    end else begin
      fold_dropped0 <= fold_dropped0_sum[16] ? '1 : fold_dropped0_sum[15:0];
      fold_dropped1 <= fold_dropped1_sum[16] ? '1 : fold_dropped1_sum[15:0];
    end
  end

  // Count slips, wrapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_up_count   <= '0;
      slip_down_count <= '0;
    end else begin
      if (slip_up) begin
        slip_up_count <= slip_up_count + 16'd1;
      end
      if (slip_down) begin
        slip_down_count <= slip_down_count + 16'd1;
      end
    end
  end

  // Count late events per lane, saturating, from zero after a write
  for (genvar lane = 0; lane < 4; lane++) begin : g_late_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_late[lane] <= '0;
      end else if (late_write[lane]) begin
        lane_late[lane] <= {15'd0, late_inc[lane]};
      end else if (late_inc[lane] && lane_late[lane] != 16'hFFFF) begin
        lane_late[lane] <= lane_late[lane] + 16'd1;
      end
    end
  end

  // Select a global register
  always_comb begin
    case (addr[5:2])
      REG_ID:           global_data = BLOCK_ID;
      REG_RX_CTRL:      global_data = {20'd0, lane_reset, lane_enable, 2'd0, track_enable, rx_enable};
      REG_STATUS:       global_data = {21'd0, load_busy, snapshot_busy, fold_busy, lane_ready_sync, lane_stopped};
      REG_IRQ_STATUS:   global_data = {27'd0, irq_status};
      REG_IRQ_ENABLE:   global_data = {27'd0, irq_enable};
      REG_LLR_CTRL:     global_data = {7'd0, active_pixels, 5'd0, dead_slots, llr_weight};
      REG_LOOP_CTRL:    global_data = {8'd0, track_threshold, 4'd0, ki_shift, kp_shift, 3'd0, loop_enable};
      REG_LOOP_PHASE:   global_data = {loop_integ, loop_phase};
      REG_FOLD_CTRL:    global_data = {24'd0, fold_lane_mask, 3'd0, fold_mode};
      REG_RX_START:     global_data = {12'd0, rx_start};
      REG_SYMBOL_COUNT: global_data = symbol_count;
      REG_LLR_DROPPED:  global_data = llr_dropped;
      REG_FOLD_DROPPED: global_data = {fold_dropped1, fold_dropped0};
      REG_SLIP_COUNT:   global_data = {slip_down_count, slip_up_count};
      default:          global_data = '0;
    endcase
  end

  // Select a lane register
  always_comb begin
    case (addr[4:2])
      LANE_OFFSET:  lane_data = {12'd0, lane_offset[20*lane_select +: 20]};
      LANE_TRACK:   lane_data = {12'd0, lane_track[20*lane_select +: 20]};
      LANE_DRIFT:   lane_data = {4'd0, lane_head_time[12*lane_select +: 12], 4'd0, lane_drift[12*lane_select +: 12]};
      LANE_MASK_LO: lane_data = lane_mask[64*lane_select +: 32];
      LANE_MASK_HI: lane_data = lane_mask[64*lane_select+32 +: 32];
      LANE_LATE:    lane_data = {16'd0, lane_late[lane_select]};
      LANE_COUNT_A: lane_data = count_copy[lane_select][31:0];
      LANE_COUNT_B: lane_data = count_copy[lane_select][63:32];
      default:      lane_data = '0;
    endcase
  end

  always_comb begin
    if (global_hit) begin
      read_data = global_data;
    end else if (lane_hit) begin
      read_data = lane_data;
    end else begin
      read_data = '0;
    end
  end

  // Register the read data until the acknowledge falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (state == EXECUTE && !write && !fold_hit) begin
      bus_rdata <= read_data;
    end else if (state == FOLD_WAIT && fold_rd_done) begin
      bus_rdata <= fold_rd_data;
    end
  end

  // Check the handshake
  property ack_data_held_p;
    @(posedge clk) disable iff (!rst_n)
      bus_ack && $past(bus_ack) |-> $stable(bus_rdata);
  endproperty

  property fold_read_ends_p;
    @(posedge clk) disable iff (!rst_n)
      fold_rd_done |-> state == FOLD_WAIT;
  endproperty

  // Count an event of the clearing cycle from zero
  property llr_clear_counts_p;
    @(posedge clk) disable iff (!rst_n)
      llr_dropped_clear |=> llr_dropped == $past(llr_drop_add ? {22'd0, llr_drop_count} : 32'd0);
  endproperty

  property fold_clear_counts_p;
    @(posedge clk) disable iff (!rst_n)
      fold_dropped_clear |=> fold_dropped0 == $past({14'd0, fold_drop0}) && fold_dropped1 == $past({14'd0, fold_drop1});
  endproperty

  assert property (ack_data_held_p);
  assert property (fold_read_ends_p);
  assert property (llr_clear_counts_p);
  assert property (fold_clear_counts_p);

  for (genvar lane = 0; lane < 4; lane++) begin : g_late_clear_check
    assert property (@(posedge clk) disable iff (!rst_n)
      late_write[lane] |=> lane_late[lane] == $past({15'd0, late_inc[lane]}));
  end

endmodule
