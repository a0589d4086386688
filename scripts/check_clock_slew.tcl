if {[catch {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    set limit $::env(CLOCK_SLEW_LIMIT)

    # DESIGN
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
    read_def $::env(RESULTS_DIR)/final.def
    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/final_$corner.spef

    # CLOCK NETWORK
    set checked 0
    set over {}
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {![llength [get_property $pin clocks]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
        incr checked
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
    }
    if {$checked == 0} { error "no pin of a clock network found" }
} message]} {
    puts "check_clock_slew: cannot run: $message"
    exit 2
}

puts [format "check_clock_slew %s %s: %d clock pins, worst %.3f ns at %s, limit %.3f ns" \
    $corner $mode $checked $worst $worst_pin $limit]
if {[llength $over]} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        puts [format "  over: %.3f ns at %s" {*}$entry]
    }
    puts "check_clock_slew $corner $mode: FAIL, [llength $over] pins over the limit"
    exit 1
}
puts "check_clock_slew $corner $mode: pass"
exit 0
