# Counts the timing endpoints that no constraint reaches, in one mode at the slow corner, on the routed DEF.
if {[catch {
    set mode $::env(REPORT_MODE)
    set report_path $::env(RESULTS_DIR)/final_${mode}_unconstrained.rpt
    file delete $report_path

    # DESIGN
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
    read_def $::env(RESULTS_DIR)/final.def
    set ::clock_tree_built 1
    foreach sdc $::env([string toupper $mode]_SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]

    # ENDPOINTS
    with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
    set endpoints {}
    set counted 0
    set listing 0
    foreach line [split $found "\n"] {
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
            set counted $count
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
            lappend endpoints $pin
        }
    }
    if {$counted != [llength $endpoints]} {
        error "check_setup gave $counted unconstrained endpoints and listed [llength $endpoints]"
    }
    set report [open $report_path w]
    puts $report "unconstrained endpoints $mode: [llength $endpoints]"
    foreach pin $endpoints { puts $report "  $pin" }
    close $report
    puts "report_unconstrained $mode: [llength $endpoints] unconstrained endpoints"
} message]} {
    puts "report_unconstrained: FAIL, $message"
    exit 1
}
