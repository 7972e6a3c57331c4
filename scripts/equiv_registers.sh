#!/bin/bash
# Combinational equivalence of one RTL module against its version at a
# commit, where both have the same registers: every register becomes a
# pair of ports, and a SAT miter compares every output and every register's
# next state for all inputs and register values. The macros and clock
# gates are replaced by combinational models of their inputs.
# Usage: scripts/equiv_registers.sh COMMIT MODULE [WORK]
set -euo pipefail
commit=$1
module=$2
work=${3:-build/equiv_$module}
mkdir -p "$work"
git show "$commit:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.sv"
sed "s/^module $module\b/module ${module}_gate/" "rtl/$module.sv" > "$work/gate.sv"
cat > "$work/models.sv" <<'MODELS'
module sram_2p_256x32(input logic write_clk, input logic write_enable, input logic [7:0] write_address,
                      input logic [31:0] write_data, input logic read_clk, input logic read_enable,
                      input logic [7:0] read_address, output logic [31:0] read_data);
  assign read_data = write_data ^ {read_address, write_address, 14'd0, write_enable, read_enable};
endmodule
module clock_gate(input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk & (enable | test_enable);
endmodule
MODELS
cat > "$work/equiv.ys" <<SCRIPT
read_slang --ignore-assertions $work/models.sv rtl/pcr_pkg.sv $work/gold.sv $work/gate.sv --top ${module}_gold --top ${module}_gate
proc; opt_clean; opt_dff -nodffe -nosdff
expose -evert-dff -shared ${module}_gold ${module}_gate
async2sync
opt_clean
miter -equiv -flatten -make_outputs ${module}_gold ${module}_gate miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-ports miter
SCRIPT
if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 && grep -q "SUCCESS" "$work/equiv.log"; then
  echo "equiv: PASS $module equals its version at $commit (outputs and register next states, $work/equiv.log)"
else
  echo "equiv: FAIL $module differs from its version at $commit or the proof did not run ($work/equiv.log)"
  exit 1
fi
