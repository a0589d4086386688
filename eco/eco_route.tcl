set ::clock_tree_built 1
set design_db $::env(ECO_DIR)/$::env(ECO_FROM).odb
source [file join [file dirname [info script]] eco_scenes.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage $eco_dir/$::env(ECO_STAGE)
set started [clock seconds]

# DETAILED ROUTE
detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]

# ANTENNAS
# Rerouted nets can break the antenna rules again, so repair and route are repeated until they hold.
set antennas [check_antennas]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    puts "antenna round $round: $antennas violations"
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
    detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas]
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file ${stage}_drc_filled.rpt
set file [open ${stage}_drc_filled.rpt]
set filled_violations [regexp -all {violation type} [read $file]]
close $file

# OUTPUTS
write_db $stage.odb
write_def $stage.def
set report [open $stage.rpt w]
puts $report "router violations: $violations, after fill: $filled_violations"
puts $report "antenna violations: $antennas"
puts $report "step time: [expr {[clock seconds] - $started}] s"
close $report
