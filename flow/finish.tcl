set ::clock_tree_built 1
set design_db $::env(RESULTS_DIR)/$::env(FINAL_FROM).odb
source [file join [file dirname [info script]] scenes.tcl]
set final $::env(RESULTS_DIR)/final

# FINAL DATABASE
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
write_abstract_lef -bloat_occupied_layers $final.lef

# CONSTRAINTS
write_sdc -mode func $final.sdc
write_sdc -mode shift ${final}_shift.sdc
# Views are written without the SDC's drivers, which the chip's own timing supplies. A level whose
# flow constraints gather several files names the one that its views start from.
set views_source $::env(FUNC_SDC)
if {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne ""} { set views_source $::env(VIEWS_SDC) }
set source [open $views_source]
set views [open ${final}_views.sdc w]
set skip 0
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* [string trimleft $line]]} { set skip 1 }
    if {!$skip} { puts $views $line }
    if {![string match {*\\} $line]} { set skip 0 }
}
close $source
close $views

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set report [open ${final}_unrouted.rpt w]
puts $report "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
close $report
