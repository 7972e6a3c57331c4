# Repair constraints, both modes

# Functional constraints
source constraints/func.sdc

# Free the mode pins, so that one repair sees the functional and the shift
# paths; sign-off holds them by case analysis in each mode
unset_case_analysis [get_ports {test_mode scan_en}]

# Shift clock, as in mode shift
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks test_clk]
}

# The muxes pass one clock or the other to every root, never both
set_clock_groups -physically_exclusive -group [get_clocks test_clk] \
  -group [get_clocks {clk_core lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}]

# Tester pins, as in mode shift, added to the functional budgets
set test_arrival [at_mean_arrival test_clk]
set test_inputs [get_ports {scan_in* lane_data* hsel haddr* htrans* hwrite hsize* hwdata* hready llr_ready rst_n hresetn}]
set_input_delay {*}$test_arrival -max 10.0 -add_delay $test_inputs
set_input_delay {*}$test_arrival -min 0.0 -add_delay $test_inputs
set_output_delay {*}$test_arrival -max 10.0 -add_delay [all_outputs]
set_output_delay {*}$test_arrival -min 8.0 -add_delay [all_outputs]

# Exceptions of the merged modes
# rst_n is a tester input in mode shift. The functional bound from it is
# taken off, which leaves its single net to the reset synchronizers untimed
# here; sign-off times it in mode func.
unset_path_exceptions -from [get_ports rst_n]
# A chain changes domain only through a lockup latch, and only test_clk
# shifts it; the functional clocks never launch there.
set_false_path -from [get_clocks {clk_core lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}] \
  -through [get_pins scan_lockup_*/Q]
# Mode shift times the chains' outputs for hold, which the functional
# constraints leave out.
unset_path_exceptions -hold -to [get_ports scan_out*]
# The crossing bound to the chains' outputs would also cut mode shift's
# 10 ns budget below zero; the output budgets alone stay.
unset_path_exceptions -setup -to [get_ports scan_out*]
