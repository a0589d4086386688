# One corner and mode a session, in sign-off's order: parasitics first, then the constraints, whose
# port budgets follow the mean clock arrival of the routed registers at this corner alone.
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set final $::env(RESULTS_DIR)/final

# DESIGN
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $final.odb
read_spef ${final}_$corner.spef
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

# REPORTS
set report [open ${final}_${mode}_$corner.rpt w]
puts $report [format "%-10s %10.3f %10.3f %10.3f %10.3f" ${mode}_$corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_${mode}_${corner}_checks.rpt
