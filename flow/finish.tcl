set ::clock_tree_built 1
set design_db $::env(RESULTS_DIR)/5_repair.odb
source [file join [file dirname [info script]] scenes.tcl]
set final $::env(RESULTS_DIR)/final

# FINAL DATABASE
# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
write_abstract_lef -bloat_occupied_layers $final.lef

# CONSTRAINTS
write_sdc -mode func $final.sdc
write_sdc -mode shift ${final}_shift.sdc
# Views are written without the SDC's drivers, which the chip's own timing supplies.
set source [open $::env(FUNC_SDC)]
set views [open ${final}_views.sdc w]
set skip 0
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* [string trimleft $line]]} { set skip 1 }
    if {!$skip} { puts $views $line }
    if {![string match {*\\} $line]} { set skip 0 }
}
close $source
close $views

# PARASITICS
# The kit's rules are nominal. The slow and fast files scale capacitance by the spread of its other rule sets.
lef_via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${final}_nominal.spef
set nominal [open ${final}_nominal.spef]
set text [read $nominal]
close $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "${final}_nominal.spef has no capacitance unit of 1 PF" }
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open ${final}_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
}
file delete ${final}_nominal.spef

# REPORTS
foreach scene $scenes {
    read_spef -corner $scene ${final}_[lindex [split $scene _] 1].spef
}
set report [open $final.rpt w]
slack_table $report "extracted"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final.rpt

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set report [open $final.rpt a]
puts $report "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
close $report
