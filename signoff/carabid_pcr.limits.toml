# Carabid-PCR limits, from the requirements' targets
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Gray buses and every other crossing
[timing]
max_delay_ns = 6.0

# Functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# 133.33 MHz plus 100 ppm
[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 7.49925
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

# Scan shift at 25 MHz
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Source-synchronous lanes, clock to data at the pins
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.8, 3.0]
against = "pin"

# LDPC decoder across the die
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# AHB-Lite fabric, 8.2 ns of the 15 ns period
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.2]
output_ns = [0.0, 8.2]

# One 16-PPM symbol of 4 bits every 20 slots of 7.5 ns
[[goal]]
figure = "bench_throughput_mbps"
min = 26.66

# Frozen outline: the L at 53% starting utilization on the RTL at freeze,
# 2,396.16 by 1,496.88 um with a 798.72 by 748.44 um notch (bounding box)
[[goal]]
figure = "die_area_um2"
max = 3586764
