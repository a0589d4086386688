set ::clock_tree_built 1
set design_db $::env(RESULTS_DIR)/$::env(REPAIR_FROM).odb
source [file join [file dirname [info script]] scenes.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage $::env(RESULTS_DIR)/$::env(REPAIR_STAGE)

# EXTRACTED PARASITICS
# The same extraction and corner scaling as the final stage, so that repair sees the sign-off view.
lef_via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stage}_nominal.spef
set nominal [open ${stage}_nominal.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open ${stage}_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
}
foreach scene $scenes {
    read_spef -corner $scene ${stage}_[lindex [split $scene _] 1].spef
}
set report [open ${stage}.rpt w]
slack_table $report "extracted, before repair"
close $report

# REPAIR
# Only the last endpoints are left at this stage, so new cells go in beside the routed ones and only
# the nets whose pins changed are routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental

# SRAM CLOCK LEAD
# Routing moves the leads that the tree stage set on estimated wires by up to 0.16 ns, so each is
# trimmed again on the extracted wires.
source [file join [file dirname [info script]] sram_clock.tcl]
set ::sram_clock_estimate 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [get_cells [$inst getName]] : [continue]} }]
set report [open ${stage}.rpt a]
puts $report "\nsram                                        lead_before  lead_after  delay_cells"
foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "is_register_clock == 1"]
    set around [sram_neighbours $macro $macros]
    set lead [expr {[mean_arrival $around func_slow] - [clock_arrival $clock_pin func_slow]}]
    set delays [trim_sram_lead $macro $macros $::env(SRAM_CLOCK_TRIM_LIMIT)]
    set trimmed [expr {[mean_arrival $around func_slow] - [clock_arrival $clock_pin func_slow]}]
    puts $report [format "%-45s %10.3f %11.3f %12d" [get_full_name $macro] $lead $trimmed $delays]
}
close $report

# PORT REGISTER ARRIVAL
# A level that stands in for another holds its port registers to the other's mean clock arrival, in
# the first round of repair.
if {$::env(PORT_ARRIVAL_REFERENCE) ne "" && $::env(REPAIR_STAGE) eq "5_repair"} {
    source [file join [file dirname [info script]] port_arrival.tcl]
    set report [open ${stage}.rpt a]
    hold_port_arrival $::env(PORT_ARRIVAL_REFERENCE) $::env(PORT_ARRIVAL_CLOCK) $::env(PORT_ARRIVAL_PORTS) \
        $::env(PORT_ARRIVAL_LIMIT) $report
    close $report
}
sram_hold_margin [expr {$::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
sram_hold_margin 0
detailed_placement
global_route -end_incremental -allow_congestion
set list_file [open ${stage}_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $list_file [$inst getName] }
}
close $list_file

# ROUTE AND FILL
detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# OUTPUTS
write_db ${stage}.odb
write_def ${stage}.def
write_verilog ${stage}.v
set report [open ${stage}.rpt a]
puts $report "router violations: $violations"
puts $report "antenna violations: [check_antennas]"
puts $report "cells added: [llength [split [string trim [read [set file [open ${stage}_cells.txt]]]] \n]]"
close $file
close $report
file delete ${stage}_nominal.spef
