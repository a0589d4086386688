# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PORTS
# test_mode is set before a test and held through it, so it stays a constant here. Shift mode bypasses
# the reset synchronizers with it.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its tree is timed to every scan-enable pin and clock-gate test enable,
# and the functional paths that it selects between shifts get their 40 ns too.

# DESIGN RULES
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports {hreadyout hresp hrdata*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk domain, scan chains 0 to 14 and rst_n included
set core_inputs [get_ports {rst_n sol_in_valid sol_in_data* sol_in_last sol_out_ready test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {sol_in_ready sol_out_valid sol_out_data* sol_out_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# hclk domain, scan chain 15 included
set fabric_inputs [get_ports {hresetn hsel hwrite hready haddr* htrans* hsize* hwdata* scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* scan_out[15]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# scan_en, against each domain
# scan_en reaches the registers and clock gates of both clocks, and the scan_out[15] gate. Its budget is
# given against hclk too, so each domain's pins are timed against their own clock. Against the other
# clock they are bounded by one shift period, which the tester holds scan_en for, and not by the core
# period that bounds the functional crossings below.
set_input_delay {*}$fabric -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# CLOCK CROSSINGS
# hresetn is launched 10 ns after hclk, and the core reads it through a synchronizer of its own. The
# crossing bound below can't hold that delay, so this path keeps the functional bound of one fabric
# period from the launching edge. Hold is left out with the other crossings.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports hresetn] -to [get_cells {u_bridge.u_hreset_sync.sync_stage1*}]

# The tester drives clk and hclk with no fixed phase, and no chain crosses between them, so the
# functional paths between the two domains keep the bound of func and have no hold check.
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
