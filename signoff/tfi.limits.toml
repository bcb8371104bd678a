kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 instances

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.695           # crossings and asynchronous inputs: one clk_core period at most

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_host*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_ch*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["clk_reg*"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["clk_test*"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["*"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# ports: clock pins first, then scan shift, then each interface in func
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [1.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan pins in func: half the period of whichever clock times them
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# resets are asynchronous: bounded by max_delay_ns, not by a budget
[[timing.port]]
name = ["rst_*"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_frame_channel_cycles"   # FIGURE frame_channel_cycles, workload run
max = 4864

# outline at RTL freeze: the frozen netlist at 52% starting utilization, die 1533.60 x 2294.46 um
[[goal]]
figure = "die_area_um2"
min = 3518000
max = 3519000
