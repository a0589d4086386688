set ::clock_tree_built 1
set design_db $::env(ECO_DIR)/$::env(ECO_FROM).odb
source [file join [file dirname [info script]] eco_scenes.tcl]
set final $eco_dir/final

# FINAL DATABASE
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
write_abstract_lef -bloat_occupied_layers $final.lef
write_sdc -mode func $final.sdc
write_sdc -mode shift ${final}_shift.sdc

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set report [open ${final}_unrouted.rpt w]
puts $report "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
set file [open $eco_dir/$::env(ECO_FROM).rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^(router|antenna) violations:} $line]} { puts $report $line }
}
close $file
close $report
