kind = "block"
kit = "ihp-sg13g2"
cells = 200000                 # ceiling: twice the estimate of 100,000

[limits]
size_ratio = 1.0
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 is the chip's

[timing]
max_slew_ns = 1.2              # data nets; clock nets 0.5 ns are measured by the project

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.25]

[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["sol_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_max_step_cycles"
max = 600

[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# outline fixed at RTL freeze: die 2389.44 x 1912.68 um, 5:4 at 66% utilization
[[goal]]
figure = "die_area_um2"
min = 4569000
max = 4571500
