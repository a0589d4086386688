# Low-power stepping fdl_lp: revision 2's function on fdl_rev2's outline and pins, under the
# ECO revision's hold uncertainty (60 ps) and data-net transition (0.8 ns), with a power goal.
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
max_slew_ns = 0.8              # data nets; clock nets 0.5 ns are measured by the project

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.25]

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

# the outline of fdl_rev2, for which this stepping is a drop-in: die 2389.44 x 1912.68 um
[[goal]]
figure = "die_area_um2"
min = 4569000
max = 4571500

# typical corner, steady workload of the locked bench: 10% under fdl_rev2's 99.90 mW
[[goal]]
figure = "power_mw"
max = 89.9

# the power run: the workload run of the bench, on its steady window, at the typical corner
[power]
workload = "test=workload"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
mode = "func"
corner = "typ_1p20V_25C"
