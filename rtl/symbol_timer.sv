// Time base and symbol windows

module symbol_timer
  import pcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_enable,
  input  logic [3:0]  lane_running,
  input  logic [3:0]  lane_passed,

  input  logic        step_valid,
  input  logic [7:0]  step,

  output logic [11:0] time_base,
  output logic [3:0][11:0] time_gray,

  output logic        windows_open,
  output logic        start,
  output logic        current_half,
  output logic [19:0] current_start,
  output logic [19:0] next_start,
  output logic [19:0] after_start,
  output logic        after_known,
  output logic [19:0] next_safe_end,

  output logic        close,
  output logic        close_half,
  output logic [19:0] rx_start
);

  logic [11:0] time_next;
  logic        start_condition;
  logic [19:0] first_start;
  logic        lanes_passed;
  logic        close_condition;
  logic [3:0]  holdoff;
  logic [19:0] safe_from_first;
  logic [19:0] safe_from_after;

  // Count core cycles and send them Gray-coded
  assign time_next = time_base + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_base <= '0;
    end else begin
      time_base <= time_next;
    end
  end

  // Give each lane a Gray register of its own, so that the layout can put
  // each one beside that lane's synchronizer and every bit of the bus
  // crosses a few microns of wire. One register for all four lanes sent
  // its bits over 600 to 1,000 um of unequal wires, and their spread at a
  // lane reached 1.765 ns against the 1.5 ns limit (seventh sign-off run).
  // keep stops synthesis from merging the equal copies.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_gray <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        time_gray[lane] <= time_next ^ (time_next >> 1);
      end
    end
  end

  // Place window 0 after the time base at enable
  assign start_condition = rx_enable && !windows_open;
  assign first_start = {time_base + START_DELAY, 8'd0};

  // Close when every running lane has passed the window end. A close that
  // meets the fall of rx_enable is not taken, since the windows are not
  // stepped in that cycle and the half to copy would be the open one.
  assign lanes_passed = (|lane_running) && (&(~lane_running | lane_passed));
  assign close_condition = rx_enable && windows_open && lanes_passed && (holdoff == 4'd0);

  // Find the earliest end that the next window can have. The loop's step is
  // at least minus half a slot, so events before this point can be placed in
  // the next window before its end is known.
  assign safe_from_first = first_start + SYMBOL_LENGTH + SAFE_LENGTH;
  assign safe_from_after = after_start + SAFE_LENGTH;

  // Step the windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_open  <= 1'b0;
      start         <= 1'b0;
      current_half  <= 1'b0;
      current_start <= '0;
      next_start    <= '0;
      after_start   <= '0;
      after_known   <= 1'b0;
      next_safe_end <= '0;
      close         <= 1'b0;
      rx_start      <= '0;
    end else begin
      start <= start_condition;
      close <= close_condition;
      if (!rx_enable) begin
        windows_open <= 1'b0;
        after_known  <= 1'b0;
      end else if (start_condition) begin
        windows_open  <= 1'b1;
        current_half  <= 1'b0;
        current_start <= first_start;
        next_start    <= first_start + SYMBOL_LENGTH;
        after_start   <= first_start + 2 * SYMBOL_LENGTH;
        after_known   <= 1'b1;
        next_safe_end <= safe_from_first;
        rx_start      <= first_start;
      end else if (close_condition) begin
        current_half  <= !current_half;
        current_start <= next_start;
        next_start    <= after_start;
        next_safe_end <= safe_from_after;
        after_known   <= 1'b0;
      end else if (step_valid && !after_known) begin
        after_start <= after_start + SYMBOL_LENGTH + {{12{step[7]}}, step};
        after_known <= 1'b1;
      end
    end
  end

  // The closed window's half is the one just left
  assign close_half = !current_half;

  // Space closes at least 16 cycles apart. The lanes' compare with the
  // window end is registered, so it also waits after the windows are placed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (close_condition || start_condition) begin
      holdoff <= 4'd15;
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // Check that the loop's step arrives within 8 cycles of a close. The
  // next window end stays known until the next close, at least 16 cycles on.
  property step_follows_close;
    @(posedge clk) disable iff (!rx_enable)
    $past(close, 8) |-> after_known;
  endproperty

  assert property (step_follows_close)
    else $error("loop step missed the 8-cycle limit after a close");

endmodule
