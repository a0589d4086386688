# PORT REGISTER ARRIVAL
# A level that replaces another on the chip keeps the mean clock arrival of its port registers within
# PORT_ARRIVAL_LIMIT of the other's at the slow and the fast corner, so that the solver links' budgets
# carry over. A clock gate costs more than the leaf buffer that it replaces, most at the slow corner,
# so where the gated port registers come late their gates are moved, latest first, about one buffer
# stage up the tree, while the fast corner stays inside the limit.

proc reference_port_mean {folder corner clock} {
    set path $folder/6_clock_tree_${corner}_func.rpt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^$clock\\s+port_registers\\s+(\\d+)\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\[0-9.\]+)\\s" $text -> count mean]} {
        error "PORT ARRIVAL no port_registers row of $clock in $path"
    }
    if {$count == 0} { error "PORT ARRIVAL no port registers of $clock in $path" }
    return $mean
}

# clock pins of the flops whose data pin an input of the ports reaches, or that launch to an output
# of them, through logic alone
proc port_register_pins {ports} {
    set pins {}
    foreach pin [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only -flat] {
        set inst [get_property $pin instance]
        if {$inst eq "" || [get_property $inst is_macro] || [get_property $pin name] ne "D"} continue
        dict set pins [get_full_name $inst] [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output" $ports] -startpoints_only -flat] {
        set inst [get_property $pin instance]
        if {$inst eq "" || [get_property $inst is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
        if {[llength $clock_pin] == 1} { dict set pins [get_full_name $inst] $clock_pin }
    }
    dict values $pins
}

# whether a tree buffer hangs on the clock port through buffers alone
proc ungated {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]]} { return 0 }
    }
}

proc hold_port_arrival {reference clock ports limit channel} {
    set block [ord::get_db_block]
    set pins [port_register_pins $ports]
    if {![llength $pins]} { error "PORT ARRIVAL no port register of $clock" }
    set targets [dict create slow [reference_port_mean $reference slow $clock] fast [reference_port_mean $reference fast $clock]]
    set means [dict create slow [mean_arrival $pins func_slow] fast [mean_arrival $pins func_fast]]
    puts $channel [format "\nport registers of %s: %d, mean arrival slow %.3f fast %.3f ns, reference %.3f and %.3f ns" \
        $clock [llength $pins] [dict get $means slow] [dict get $means fast] [dict get $targets slow] [dict get $targets fast]]

    # gates in front of port registers, latest first
    set gates {}
    # the gate above each register, through the buffers behind it
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set gate ""
        while {$gate eq ""} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set inst [get_property $driver instance]
            if {[get_property $inst is_clock_gate]} {
                set gate $inst
            } elseif {[get_property $inst is_buffer]} {
                set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
            } else {
                break
            }
        }
        if {$gate eq ""} continue
        dict lappend gates [get_full_name $gate] [clock_arrival $pin func_slow]
    }
    # each gate's lateness, its registers' mean against the reference, weighed by their count
    set ranked {}
    dict for {name arrivals} $gates {
        set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $targets slow]}]
        if {$late > 0} { lappend ranked $name [list [expr {$late * [llength $arrivals]}] $late] }
    }
    set ranked [lsort -real -decreasing -stride 2 -index {1 0} $ranked]

    # tree nets of the ungated branch with a spare load, with their place and the clock's arrival at
    # their driver; a net behind any gate would put the moved gate in series behind it
    set units [$block getDbUnitsPerMicron]
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        if {$loads >= $::max_fanout} continue
        lassign [$inst getLocation] x y
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        dict set spares [$net getName] [list [expr {$::max_fanout - $loads}] [expr {$x / double($units)}] \
            [expr {$y / double($units)}] [clock_arrival $pin func_slow]]
    }

    # Each move takes a gate earlier by about its registers' lateness, at most PORT_ARRIVAL_STEP, to a
    # net near it whose driver's clock arrives that much before the gate's own clock pin.
    set moved 0
    foreach {name weight} $ranked {
        set step [expr {min($::env(PORT_ARRIVAL_STEP), [lindex $weight 1])}]
        set late [expr {[dict get $means slow] - [dict get $targets slow]}]
        if {$late <= $limit / 5.0} break
        if {[dict get $means fast] - [dict get $targets fast] < -$limit / 2.0} break
        set gate [$block findInst $name]
        set clock_iterm [$gate findITerm $::clock_gate_clock_pin]
        set leaf [$clock_iterm getNet]
        if {[$leaf isDoNotTouch]} continue
        set own [clock_arrival [get_pins $name/$::clock_gate_clock_pin] func_slow]
        lassign [$gate getLocation] gx gy
        set gx [expr {$gx / double($units)}]
        set gy [expr {$gy / double($units)}]
        set best ""
        dict for {candidate spare} $spares {
            lassign $spare free x y time
            if {$free <= 0 || $candidate eq [$leaf getName]} continue
            set early [expr {$own - $time}]
            if {$early < 0.5 * $step || $early > 1.25 * $step} continue
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$distance > $::env(PORT_ARRIVAL_REACH)} continue
            if {$best eq "" || $distance < $best_distance} { set best $candidate; set best_distance $distance }
        }
        if {$best eq ""} continue
        set target_net [$block findNet $best]
        if {[$target_net isDoNotTouch]} {
            dict unset spares $best
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $target_net
        dict set spares $best [lreplace [dict get $spares $best] 0 0 [expr {[lindex [dict get $spares $best] 0] - 1}]]
        if {![llength [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
            set driver [[$leaf getFirstOutput] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
        }
        incr moved
        dict set means slow [mean_arrival $pins func_slow]
        dict set means fast [mean_arrival $pins func_fast]
        puts $channel [format "  %s moved to %s, %.0f um away: mean arrival slow %.3f fast %.3f ns" $name $best \
            $best_distance [dict get $means slow] [dict get $means fast]]
    }
    puts $channel [format "port registers of %s: %d gates moved earlier, mean arrival slow %.3f fast %.3f ns" \
        $clock $moved [dict get $means slow] [dict get $means fast]]
    return $moved
}
