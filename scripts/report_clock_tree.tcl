if {[catch {
    set corner $::env(REPORT_CORNER)
    set mode $::env(REPORT_MODE)
    set def $::env(RESULTS_DIR)/final.def
    set spef $::env(RESULTS_DIR)/final_$corner.spef
    set sdc $::env([string toupper $mode]_SDC)
    set libs $::env([string toupper $corner]_LIB_FILES)
    set report_path $::env(RESULTS_DIR)/6_clock_tree_${corner}_$mode.rpt
    file delete $report_path

    # DESIGN
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_def $def
    if {![file isfile $spef]} { error "no parasitics at $spef" }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]]
    if {![llength $clocks]} { error "no clock in $sdc" }
    foreach name $::env(REPORT_CLOCKS) {
        if {$name ni $clocks} { error "clock $name is not defined by $sdc" }
    }
    set_propagated_clock [all_clocks]
    # A full update leaves every pin with its arrivals, which are read from the timing graph below.
    worst_slack -max

    # PARASITICS
    # A clock net left without parasitics would time as an ideal wire, so every driver in the clock
    # network must be annotated from the SPEF.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]} {
        error "no annotation summary after read_spef"
    }
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "unread line of the annotation report: $name" }
        if {[llength [get_property $pin clocks]]} { error "clock network driver $name has no parasitics in $spef" }
    }

    # ARRIVALS
    # Each sink's arrival is the mean of its early and late arrival of the clock's rising edge, as the
    # port budgets are counted. The early minimum and late maximum are kept for the table.
    proc rise_arrival {pin clock} {
        set vertex [lindex [$pin vertices] 0]
        set edge_time [[sta::find_clock $clock] time rise]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\d+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> name edge kind]} continue
                if {$name ne $clock || $edge ne "^"} continue
                if {$kind ne "prop"} { error "$clock is ideal at [get_full_name $pin]" }
                set time [expr {([$path arrival] - $edge_time) * 1e9}]
                dict set times $side [expr {[dict exists $times $side] ? [tcl::mathfunc::$side $time [dict get $times $side]] : $time}]
            }
            $paths finish
        }
        if {[dict size $times] != 2} { error "no rising arrival of $clock at [get_full_name $pin]" }
        return [list [dict get $times min] [dict get $times max]]
    }

    proc summary {arrivals} {
        if {![dict size $arrivals]} { return {0 none none none none none none} }
        set means [lmap {pin times} $arrivals { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
        set early [tcl::mathfunc::min {*}[lmap {pin times} $arrivals { lindex $times 0 }]]
        set late [tcl::mathfunc::max {*}[lmap {pin times} $arrivals { lindex $times 1 }]]
        set low [tcl::mathfunc::min {*}$means]
        set high [tcl::mathfunc::max {*}$means]
        set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
        list [dict size $arrivals] $low $high [expr {$high - $low}] $mean $early $late
    }

    # earliest and latest sink by name
    proc extremes {arrivals} {
        if {![dict size $arrivals]} { return {} }
        set ranked [lsort -real -index 1 [lmap {name times} $arrivals { list $name [expr {([lindex $times 0] + [lindex $times 1]) / 2}] }]]
        list {*}[lindex $ranked 0] {*}[lindex $ranked end]
    }

    # SRAM CLOCK PINS
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams [get_cells [$inst getName]] }
    }
    if {![llength $srams]} { error "no SRAM in $def" }
    set sram_names [lmap cell $srams { get_full_name $cell }]
    set sram_pins {}
    foreach cell $srams {
        set clocked 0
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                dict lappend sram_pins [get_name $clock] $pin
                set clocked 1
            }
        }
        if {!$clocked} { error "no clock reaches SRAM [get_full_name $cell]" }
    }

    # PORTS OF EACH CLOCK
    # An input belongs to the clocks of its input delays, found from the arrivals at the port.
    set input_ports {}
    foreach port [all_inputs -no_clocks] {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            if {[regexp {^\d+ \S+ \S+ (\S+) [v^] } [[$paths next] tag] -> name] && $name in $clocks} {
                dict set input_ports $name [get_full_name $port] $port
            }
        }
        $paths finish
    }
    set output_ports {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_output_delay]} continue
        dict set output_ports [get_name [get_property $end endpoint_clock]] [get_full_name [$end pin]] [$end pin]
    }

    # SINKS BY CLOCK
    set results {}
    foreach clock $clocks {
        set registers {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set name [get_full_name [$pin instance]]
            if {$name ni $sram_names} { dict set registers $name $pin }
        }
        if {![dict size $registers]} { error "no flip-flop is clocked by $clock" }

        set register_arrivals {}
        dict for {name pin} $registers { dict set register_arrivals $name [rise_arrival $pin $clock] }
        set sram_arrivals {}
        if {[dict exists $sram_pins $clock]} {
            foreach pin [dict get $sram_pins $clock] { dict set sram_arrivals [get_full_name $pin] [rise_arrival $pin $clock] }
        }

        # registers checked from an input of the clock
        # Four paths are kept at each endpoint, so that a path under set_max_delay does not hide a checked
        # one at the same register.
        set port_registers {}
        set captured {}
        if {[dict exists $input_ports $clock]} {
            set ends [find_timing_paths -from [dict values [dict get $input_ports $clock]] -to [get_clocks $clock] \
                -path_delay max -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint]
            foreach end $ends {
                if {![$end is_check] || [$end is_path_delay]} continue
                if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
                set name [get_full_name [[$end pin] instance]]
                if {![dict exists $registers $name]} continue
                dict set port_registers $name [dict get $register_arrivals $name]
                dict set captured [$end check_role] $name 1
            }
        }

        # registers that launch to an output of the clock, each confirmed by a timed path
        set launching {}
        if {[dict exists $output_ports $clock]} {
            set outputs [dict values [dict get $output_ports $clock]]
            foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
                set name [get_full_name [$pin instance]]
                if {![dict exists $registers $name]} continue
                set end [lindex [find_timing_paths -from [dict get $registers $name] -to $outputs -path_delay max] 0]
                if {$end eq "" || ![$end is_output_delay] || [$end is_path_delay]} continue
                if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
                dict set port_registers $name [dict get $register_arrivals $name]
                dict set launching $name 1
            }
        }
        if {![dict size $port_registers]} { error "no register of $clock is on a port path" }

        dict set results $clock [list [expr {[[sta::find_clock $clock] period] * 1e9}] \
            [summary $register_arrivals] [summary $sram_arrivals] [summary $port_registers] \
            [dict map {role names} $captured { dict size $names }] [dict size $launching] \
            [list [extremes $register_arrivals] [extremes $sram_arrivals] [extremes $port_registers]]]
    }
} message]} {
    puts "report_clock_tree [expr {[info exists mode] ? "$corner $mode" : "(no corner or mode)"}]: cannot run: $message"
    exit 2
}

# REPORT
proc figure {value} {
    if {$value eq "none"} { return none }
    format %.3f $value
}

if {[catch {
    set report [open $report_path w]
    puts $report "Clock tree of [[ord::get_db_block] getName] at corner $corner in mode $mode, generated by scripts/report_clock_tree.tcl"
    puts $report ""
    puts $report "layout       $def"
    puts $report "parasitics   $spef ($unannotated_count drivers unannotated, none in a clock network)"
    puts $report "liberty      [join $libs "\n             "]"
    puts $report "constraints  $sdc, clocks propagated"
    puts $report ""
    puts $report "Arrivals are in ns from the rising edge at the clock port to the sink's clock pin, each the mean of"
    puts $report "its early and late arrival under the constraints' derates. The early and late columns give the"
    puts $report "extremes of the set. Port registers are the flip-flops with a setup or recovery check from an input,"
    puts $report "or a path to an output, whose delay is set against the same clock. Paths under set_max_delay"
    puts $report "-ignore_clock_latency and false paths are left out. SRAMs are counted apart from the flip-flops."
    puts $report "The typical corner and sign-off's own extraction were not read, and no limit is applied here."
    puts $report ""
    puts $report [format "%-6s %-15s %6s %8s %8s %8s %8s %8s %8s" clock sinks count min max spread mean early late]
    dict for {clock figures} $results {
        lassign $figures period registers srams ports
        foreach kind {registers srams port_registers} set [list $registers $srams $ports] {
            lassign $set count low high spread mean early late
            puts $report [format "%-6s %-15s %6d %8s %8s %8s %8s %8s %8s" $clock $kind $count \
                [figure $low] [figure $high] [figure $spread] [figure $mean] [figure $early] [figure $late]]
        }
    }
    puts $report ""
    dict for {clock figures} $results {
        lassign $figures period registers srams ports captured launching extremes
        set checks [join [lmap {role count} $captured { format "%d by %s" $count $role }] ", "]
        if {$checks eq ""} { set checks none }
        puts $report [format "%s port registers: checked from inputs %s, launching to outputs %d" $clock $checks $launching]
        foreach kind {registers srams port_registers} ends $extremes {
            if {![llength $ends]} continue
            lassign $ends first first_time last last_time
            puts $report [format "  %-15s earliest %.3f ns at %s" $kind $first_time $first]
            puts $report [format "  %-15s latest   %.3f ns at %s" $kind $last_time $last]
        }
    }
    puts $report ""
    set summary {}
    dict for {clock figures} $results {
        lassign $figures period registers srams ports
        lassign $registers register_count register_min register_max
        lassign $srams sram_count sram_min sram_max
        lassign $ports port_count port_min port_max port_spread
        puts $report [format "clock_tree corner=%s mode=%s clock=%s period_ns=%.4f registers=%d register_min_ns=%s register_max_ns=%s srams=%d sram_min_ns=%s sram_max_ns=%s port_registers=%d port_min_ns=%s port_max_ns=%s port_spread_ns=%s" \
            $corner $mode $clock $period $register_count [figure $register_min] [figure $register_max] \
            $sram_count [figure $sram_min] [figure $sram_max] $port_count [figure $port_min] [figure $port_max] [figure $port_spread]]
        set line [format "%s registers %d at %s to %s ns" $clock $register_count [figure $register_min] [figure $register_max]]
        if {$sram_count} { append line [format ", SRAMs %d at %s to %s ns" $sram_count [figure $sram_min] [figure $sram_max]] }
        append line [format ", port registers %d spread %s ns" $port_count [figure $port_spread]]
        lappend summary $line
    }
    close $report
} message]} {
    puts "report_clock_tree $corner $mode: cannot write $report_path: $message"
    exit 2
}

puts "report_clock_tree $corner $mode: [join $summary {; }]"
puts "report_clock_tree $corner $mode: report in $report_path"
exit 0
