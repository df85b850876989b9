# Cleobury-RLA block limits, from the specification.
kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; ceiling at twice that
cells = 62000

[limits]
# 2% static drop at 1.25 times the peak-workload power; drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# link FIFO pointers, data words and asynchronous resets: one core period
max_delay_ns = 8.474

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# sample input from the adjacent ADC capture block
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ramp_marker"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# host link, both streams
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports from the chip's test access port
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test_mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: every ramp fitted at one sample per cycle with 64-cycle gaps
[[goal]]
figure = "bench_fit_samples_per_kcycle"
min = 941

# outline fixed at RTL freeze: 1.6:1 die at 56% starting utilization of the frozen netlist
# (2,273.36 x 1,420.85 um)
[[goal]]
figure = "die_area_um2"
max = 3230104
