# One corner and mode a session, in sign-off's order: parasitics first, then the constraints, whose
# port budgets follow the mean clock arrival of the routed registers at this corner alone.
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set final $::env(RESULTS_DIR)/final
set scene ${mode}_$corner

# DESIGN
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $final.odb
read_spef ${final}_$corner.spef
foreach sdc [concat $::env([string toupper $mode]_SDC) $::env(REPORT_EXTRA_SDC)] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REPORTS
with_output_to_variable misses { report_check_types -max_slew -violators }
with_output_to_variable worst { report_check_types -max_slew -digits 3 }
if {![regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $worst -> pin limit slew slack]} {
    error "no transition found in $scene"
}
set report [open ${final}_$scene.rpt w]
puts $report [format "%-10s %10.3f %10.3f %10.3f %10.3f" $scene \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $report "transition misses $scene: [regexp -all {VIOLATED} $misses], worst $slew ns at $pin (limit $limit ns)"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_${scene}_checks.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} > ${final}_${scene}_paths.rpt
report_checks -path_delay max -group_path_count 5 >> ${final}_${scene}_paths.rpt
