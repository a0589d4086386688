source [file join [file dirname [info script]] .. flow scenes.tcl]
set eco_dir $::env(ECO_DIR)

# ECO CONSTRAINTS
foreach mode {func shift} {
    read_sdc -mode $mode $::env(ECO_SDC)
}

# PARASITICS
# Both files come from the open tools' extraction of the layout that a round starts from, as at sign-off.
proc eco_parasitics {} {
    foreach scene $::scenes {
        read_spef -corner $scene $::env(ECO_[string toupper [lindex [split $scene _] 1]]_SPEF)
    }
}

# REPORTS
proc slew_misses {scene} {
    with_output_to_variable text { report_check_types -max_slew -violators -scenes $scene }
    regexp -all {VIOLATED} $text
}

proc worst_slew_miss {} {
    set worst ""
    foreach scene $::scenes {
        with_output_to_variable text { report_check_types -max_slew -scenes $scene -digits 3 }
        if {[regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit slew slack]
            && ($worst eq "" || $slack < [lindex $worst 2])} {
            set worst [list $pin $slew $slack $scene]
        }
    }
    return $worst
}

proc eco_table {channel parasitics} {
    slack_table $channel $parasitics
    puts $channel "scene        transition_misses"
    foreach scene $::scenes {
        puts $channel [format "%-10s %10d" $scene [slew_misses $scene]]
    }
    lassign [worst_slew_miss] pin slew slack scene
    puts $channel "worst transition: $slew ns at $pin in $scene, slack $slack ns"
}
