# Functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name lane_clk0 -period 7.49925 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 7.49925 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 7.49925 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 7.49925 [get_ports lane_clk3]
create_clock -name hclk -period 15.0 [get_ports hclk]

set_clock_uncertainty -setup 0.225 [get_clocks {clk_core lane_clk*}]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The test mux at each clock root selects the functional clock.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# Lanes, source synchronous at the pins
set_input_delay -clock lane_clk0 -max 3.0 [get_ports lane_data0*]
set_input_delay -clock lane_clk0 -min 0.8 [get_ports lane_data0*]
set_input_delay -clock lane_clk1 -max 3.0 [get_ports lane_data1*]
set_input_delay -clock lane_clk1 -min 0.8 [get_ports lane_data1*]
set_input_delay -clock lane_clk2 -max 3.0 [get_ports lane_data2*]
set_input_delay -clock lane_clk2 -min 0.8 [get_ports lane_data2*]
set_input_delay -clock lane_clk3 -max 3.0 [get_ports lane_data3*]
set_input_delay -clock lane_clk3 -min 0.8 [get_ports lane_data3*]

# LLR link to the decoder
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 3.75 [get_ports llr_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_arrival -max 3.75 [get_ports {llr_data* llr_valid llr_last}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {llr_data* llr_valid llr_last}]

# AHB-Lite
# hresetn is released synchronously to hclk and taken by the AHB flops
# without a synchronizer, so it is timed with the other inputs.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set ahb_arrival [at_mean_arrival hclk]
set_input_delay {*}$ahb_arrival -max 8.2 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 8.2 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0.0 $ahb_outputs

# Scan ports
# The tester holds the scan ports still in this mode. The inputs reach scan
# flops of every domain, where the crossing bound of 6 ns also applies, so
# they get a short budget; the outputs get half a core period.
set_input_delay {*}$core_arrival -max 0.5 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 3.75 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]
# A chain may end in any clock domain, so its output is held to the crossing bound instead of a core cycle.
set_max_delay 6.0 -ignore_clock_latency -to [get_ports scan_out*]
# The output is not read in this mode, so it has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]

# Asynchronous reset
# rst_n is asserted at any time and released through a reset synchronizer in each domain.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer resolves the release, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# Lane and core crossings
# Gray pointers, the time base, FIFO words and lane settings pass 2-flop synchronizers or are qualified by them.
foreach lane {lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  # Held to 6 ns so that a FIFO word is stable before the pointer that enables its read.
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks clk_core]
  # Asynchronous capture has no hold relation.
  set_false_path -hold -from [get_clocks $lane] -to [get_clocks clk_core]
  # Held to 6 ns so that the Gray time base keeps its spread within one core cycle.
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $lane]
  # Asynchronous capture has no hold relation.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $lane]
}

# AHB bridge
# The four-phase request and acknowledge pass 2-flop synchronizers, with data held while they are raised.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# The acknowledge and read data return through a 2-flop synchronizer, with data held until it is seen.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Asynchronous capture has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
