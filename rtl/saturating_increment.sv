// Saturating increment

module saturating_increment #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Carry into each bit: the AND of every bit below it, as a Kogge-Stone
  // prefix. Each level is kept, so that synthesis cannot fold the tree back
  // into a ripple chain, which the fold banks' counters spread along their
  // SRAM channel cannot afford.
  (* keep *) logic [WIDTH:0] carry [LEVELS+1];

  assign carry[0] = {value, 1'b1};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index <= WIDTH; index++) begin : g_bit
      if (index >= (1 << level)) begin : g_and
        assign carry[level+1][index] = carry[level][index] & carry[level][index - (1 << level)];
      end else begin : g_pass
        assign carry[level+1][index] = carry[level][index];
      end
    end
  end

  // Flip each bit whose lower bits are all ones, unless every bit is one
  for (genvar index = 0; index < WIDTH; index++) begin : g_result
    assign result[index] = (value[index] ^ carry[LEVELS][index]) | carry[LEVELS][WIDTH];
  end

endmodule
