// Per-symbol slot histogram

module symbol_hist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   ev_half_hit,
  input  logic [79:0]  ev_slot_hit,
  input  logic [15:0]  ev_quarter_hit,

  input  logic         start,
  input  logic         close,
  input  logic         close_half,

  output logic [399:0] snap_bins,
  output logic         snap_valid
);

  localparam int LANES = 4;
  localparam int SLOTS = 20;
  localparam int BINS = 80;

  logic [1:0]   clear;
  logic [1:0]   half_enable;
  logic [1:0]   half_clk;
  logic [1:0]   any_hit;
  logic [1:0][399:0] half_bins;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [LANES-1:0] lane_hit;

    // Clear a half at its close and at enable
    assign clear[h] = start || (close && close_half == 1'(h));

    // Clock the half only when an event or a clear can change it
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_hit
      assign lane_hit[lane] = ev_half_hit[2 * lane + h];
    end

    assign any_hit[h] = |lane_hit;
    assign half_enable[h] = clear[h] || any_hit[h];

    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      localparam int SLOT = bin / 4;
      localparam int QUARTER = bin % 4;

      logic [LANES-1:0] bin_hit;
      logic [2:0]       increment;
      logic [5:0]       sum;
      logic [4:0]       count;

      // Count this cycle's events in the bin
      for (genvar lane = 0; lane < LANES; lane++) begin : g_bin_hit
        assign bin_hit[lane] = ev_half_hit[2 * lane + h]
                            && ev_slot_hit[SLOTS * lane + SLOT]
                            && ev_quarter_hit[4 * lane + QUARTER];
      end

      assign increment = {2'd0, bin_hit[0]} + {2'd0, bin_hit[1]} + {2'd0, bin_hit[2]} + {2'd0, bin_hit[3]};
      assign sum = {1'b0, count} + {3'd0, increment};

      // Add with saturation at 31
      always_ff @(posedge half_clk[h] or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear[h]) begin
          count <= '0;
        end else if (sum[5]) begin
          count <= 5'd31;
        end else begin
          count <= sum[4:0];
        end
      end

      assign half_bins[h][5 * bin +: 5] = count;
    end
  end

  // Gate each half's clock
  clock_gate u_half_gate0 (
    .clk         (clk),
    .enable      (half_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (half_clk[0])
  );

  clock_gate u_half_gate1 (
    .clk         (clk),
    .enable      (half_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (half_clk[1])
  );

  // Copy the closing half for the loop and the LLR unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_bins  <= '0;
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= close;
      if (close) begin
        snap_bins <= close_half ? half_bins[1] : half_bins[0];
      end
    end
  end

  // Check that no event lands in a half that is being cleared
  property no_event_in_clear;
    @(posedge clk) disable iff (!rst_n)
    close |-> !any_hit[close_half];
  endproperty

  assert property (no_event_in_clear)
    else $error("event placed in a half at its close");

endmodule
