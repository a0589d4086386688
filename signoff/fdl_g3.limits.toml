# Derivative fdl_g3: revision 2's function at three MAC groups for 4 us steps, twelve SRAMs, under
# the ECO revision's hold uncertainty (60 ps) and data-net transition (0.8 ns).
kind = "block"
kit = "ihp-sg13g2"
cells = 232000                 # ceiling: twice the estimate of 116,000 at GROUPS = 3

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

# a 4 us step is 512 cycles; the same 40 cycles as under the 640-cycle step are kept
[[goal]]
figure = "bench_max_step_cycles"
max = 472

[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# outline fixed at RTL freeze: die 2707.20 x 2169.72 um, 5:4 at 66% utilization
[[goal]]
figure = "die_area_um2"
min = 5872500
max = 5875000

# the power run: the workload run of the bench at the 512-cycle pace, on its steady window, at the typical corner
[power]
workload = "test=workload,pace=512"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
mode = "func"
corner = "typ_1p20V_25C"
