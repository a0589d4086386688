set ::clock_tree_built 1
set design_db $::env(RESULTS_DIR)/5_global_route.odb
source [file join [file dirname [info script]] scenes.tcl]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set filled_report $::env(RESULTS_DIR)/5_route_drc_filled.rpt
drt::check_drc -output_file $filled_report
set file [open $filled_report]
set filled_violations [regexp -all {violation type} [read $file]]
close $file

# OUTPUTS
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
write_verilog $::env(RESULTS_DIR)/5_route.v

# REPORTS
set length 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr length [[$net getWire] getLength]
}
set antennas [check_antennas]
estimate_parasitics -global_routing
set report [open $::env(RESULTS_DIR)/5_route.rpt w]
puts $report "router violations: $violations, after fill: $filled_violations"
puts $report "antenna violations: $antennas"
puts $report [format "signal wire length: %.0f um" [expr {double($length) / $units}]]
puts $report ""
slack_table $report "global route estimate"
close $report
