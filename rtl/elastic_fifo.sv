// Elastic FIFO

module elastic_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 26
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_entry,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_soft_reset,
  input  logic             rd_pop,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_entry,
  output logic             rd_ready
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = $clog2(2 * DEPTH);

  // The pointers step through the middle 2*DEPTH codes of the reflected Gray
  // sequence, whose first and last codes differ in the top bit only, so the
  // wrap also changes one bit when 2*DEPTH is not a power of two.
  localparam int CODE_OFFSET = ((1 << POINTER_BITS) - 2 * DEPTH) / 2;

  // Check the depth
  if (DEPTH < 8 || DEPTH > 24 || DEPTH % 2 != 0) begin : g_depth_check
    $fatal(1, "elastic_fifo: DEPTH must be even and from 8 to 24");
  end

  // Encode a pointer so that the reset position is code 0
  function automatic logic [POINTER_BITS-1:0] pointer_code(
    input logic                    lap,
    input logic [ADDRESS_BITS-1:0] address
  );
    logic [POINTER_BITS-1:0] position;
    logic [POINTER_BITS-1:0] base;
    position = POINTER_BITS'(address) + POINTER_BITS'(CODE_OFFSET);
    if (lap) begin
      position = position + POINTER_BITS'(DEPTH);
    end
    base = POINTER_BITS'(CODE_OFFSET);
    return (position ^ (position >> 1)) ^ (base ^ (base >> 1));
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [WIDTH-1:0] head_entry;

  logic unit_rst_n;

  logic                    write_alive;
  logic                    write_stop;
  logic                    write_enabled;
  logic                    write_take;
  logic                    write_lap;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    write_next_lap;
  logic [ADDRESS_BITS-1:0] write_next_address;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_full_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic                    write_stop_sync;

  logic                    read_alive;
  logic                    read_stop;
  logic                    read_running;
  logic                    read_take;
  logic                    read_lap;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_next_lap;
  logic [ADDRESS_BITS-1:0] read_next_address;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic                    read_stop_sync;

  // Reset both sides while either side is in reset. Each side leaves reset
  // through its own alive synchronizer, and every register that this reset
  // clears holds its reset value until then, so the release is safe in both
  // clock domains.
  assign unit_rst_n = wr_rst_n & rd_rst_n;

  // Write side

  sync_2ff u_write_alive_sync (
    .clk      (wr_clk),
    .rst_n    (unit_rst_n),
    .data_in  (1'b1),
    .data_out (write_alive)
  );

  sync_2ff u_read_stop_sync (
    .clk      (wr_clk),
    .rst_n    (unit_rst_n),
    .data_in  (read_stop),
    .data_out (read_stop_sync)
  );

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (wr_clk),
    .rst_n    (unit_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign write_enabled = write_alive & ~read_stop_sync;
  assign wr_full = ~write_enabled | (read_gray_sync == write_full_gray);
  assign write_take = wr_valid & ~wr_full;

  // Step the write pointer
  always_comb begin
    write_next_lap = write_lap;
    write_next_address = write_address + 1'b1;
    if (write_address == ADDRESS_BITS'(DEPTH - 1)) begin
      write_next_lap = ~write_lap;
      write_next_address = '0;
    end
  end

  // Acknowledge a stop request from the read side
  always_ff @(posedge wr_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      write_stop <= 1'b0;
    end else begin
      write_stop <= read_stop_sync;
    end
  end

  // Return the write pointer to the start while the write side is stopped
  always_ff @(posedge wr_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      write_lap <= 1'b0;
      write_address <= '0;
      write_gray <= '0;
      write_full_gray <= pointer_code(1'b1, '0);
    end else if (!write_enabled) begin
      write_lap <= 1'b0;
      write_address <= '0;
      write_gray <= '0;
      write_full_gray <= pointer_code(1'b1, '0);
    end else if (write_take) begin
      write_lap <= write_next_lap;
      write_address <= write_next_address;
      write_gray <= pointer_code(write_next_lap, write_next_address);
      write_full_gray <= pointer_code(~write_next_lap, write_next_address);
    end
  end

  // Store the entry
  always_ff @(posedge wr_clk) begin
    if (write_take) begin
      storage[write_address] <= wr_entry;
    end
  end

  // Read side

  sync_2ff u_read_alive_sync (
    .clk      (rd_clk),
    .rst_n    (unit_rst_n),
    .data_in  (1'b1),
    .data_out (read_alive)
  );

  sync_2ff u_write_stop_sync (
    .clk      (rd_clk),
    .rst_n    (unit_rst_n),
    .data_in  (write_stop),
    .data_out (write_stop_sync)
  );

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (unit_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  // A soft reset is a four-phase handshake: the read side raises its stop,
  // waits for the write side to stop and clear its pointer, then drops the
  // stop and runs again once the write side has restarted. A soft reset that
  // arrives while the read side waits for the restart is held until the
  // restart is seen, so that every stop gets a fresh acknowledge.
  always_ff @(posedge rd_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      read_stop <= 1'b0;
      read_running <= 1'b1;
    end else if (read_alive) begin
      if (read_running) begin
        if (rd_soft_reset) begin
          read_stop <= 1'b1;
          read_running <= 1'b0;
        end
      end else if (read_stop) begin
        if (write_stop_sync && !rd_soft_reset) begin
          read_stop <= 1'b0;
        end
      end else if (!write_stop_sync) begin
        if (rd_soft_reset) begin
          read_stop <= 1'b1;
        end else begin
          read_running <= 1'b1;
        end
      end
    end
  end

  assign rd_ready = read_alive & read_running & ~rd_soft_reset;
  assign rd_empty = ~rd_ready | (read_gray == write_gray_sync);
  assign read_take = rd_pop & ~rd_empty;

  // Step the read pointer
  always_comb begin
    read_next_lap = read_lap;
    read_next_address = read_address + 1'b1;
    if (read_address == ADDRESS_BITS'(DEPTH - 1)) begin
      read_next_lap = ~read_lap;
      read_next_address = '0;
    end
  end

  // Return the read pointer to the start while the read side is not ready
  always_ff @(posedge rd_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      read_lap <= 1'b0;
      read_address <= '0;
      read_gray <= '0;
    end else if (!rd_ready) begin
      read_lap <= 1'b0;
      read_address <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_lap <= read_next_lap;
      read_address <= read_next_address;
      read_gray <= pointer_code(read_next_lap, read_next_address);
    end
  end

  // Hold the head entry in a register, loaded with the entry at the read
  // address that the next cycle will have. A word is shown by the
  // synchronized write pointer one cycle after it has settled, so the
  // register already holds it when rd_empty falls. The crossing then ends at
  // this register, and the read multiplexer is off the deskew stage's paths.
  always_ff @(posedge rd_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      head_entry <= '0;
    end else if (read_take) begin
      head_entry <= storage[read_next_address];
    end else begin
      head_entry <= storage[read_address];
    end
  end

  assign rd_entry = head_entry;

  // Check the neighbours
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && wr_valid) begin
      assert (!wr_full)
      else $error("elastic_fifo: write while full");
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n && rd_pop) begin
      assert (!rd_empty)
      else $error("elastic_fifo: pop while empty");
    end
  end

endmodule
