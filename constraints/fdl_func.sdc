# CLOCKS
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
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
# Functional mode runs with scan and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode runs with every clock gate on its own enable and no shift.
set_case_analysis 0 [get_ports scan_en]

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

# solver links
set solver_inputs [get_ports {sol_in_valid sol_in_data* sol_in_last sol_out_ready}]
set solver_outputs [get_ports {sol_in_ready sol_out_valid sol_out_data* sol_out_last}]
set_input_delay {*}$core -max 3.1 $solver_inputs
set_input_delay {*}$core -min 0.0 $solver_inputs
set_output_delay {*}$core -max 3.1 $solver_outputs
set_output_delay {*}$core -min 0.0 $solver_outputs

# AHB slave, hresetn included
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 11.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 11.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan chains
# The chain inputs are held low outside scan test. With scan_en low they reach no register anyway,
# and scan_out is gated low by scan_en, so neither carries a functional path.
set_case_analysis 0 [get_ports {scan_in*}]

# static test inputs, held by the case analysis above
set_input_delay -clock clk 0.0 [get_ports {test_mode scan_en}]

# RESETS
set_input_delay -clock clk 0.0 [get_ports rst_n]
set core_reset_stage1 [get_cells {u_core_reset.*sync_stage1*}]
# rst_n is asynchronous to clk and reaches the core only through the data side of its synchronizer.
# Its route is bounded to one core period, so that an edge reaches the core registers within three cycles.
set_max_delay -ignore_clock_latency 7.8125 -from [get_ports rst_n] -to $core_reset_stage1
# The synchronizer takes rst_n at any time, so there is no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage1

# hresetn is launched by the fabric 11 ns after hclk, and the core reads it through a synchronizer of
# its own. The crossing bound below can't hold that delay, so this path gets one fabric period from the
# launching edge. Hold is left out with the other crossings.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports hresetn] -to [get_cells {u_bridge.u_hreset_sync.sync_stage1*}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends at a synchronizer first stage or at data
# that a synchronized handshake holds still, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
