# Scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The test mux at each clock root selects test_clk, and reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# Tester pins
# The tester drives every input, both resets among them, from 0 to 10 ns
# after the rising edge of test_clk, and strobes every output 10 ns before
# the next rising edge with 2 ns of hold. Counted from the mean arrival at
# the registers, as the functional budgets are.
set test_arrival [at_mean_arrival test_clk]
set test_inputs [get_ports {scan_in* lane_data* hsel haddr* htrans* hwrite hsize* hwdata* hready llr_ready rst_n hresetn}]
set_input_delay {*}$test_arrival -max 10.0 $test_inputs
set_input_delay {*}$test_arrival -min 0.0 $test_inputs
set_output_delay {*}$test_arrival -max 10.0 [all_outputs]
set_output_delay {*}$test_arrival -min 8.0 [all_outputs]
