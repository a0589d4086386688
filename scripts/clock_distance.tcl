set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl

proc stop {message} {
    puts "clock_distance: cannot run: $message"
    exit 2
}

# LAYOUT
set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$::env(RESULTS_DIR)/final.def"}]
set ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk hclk"}]
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $def
} message]} {
    stop "$def not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$def holds no design" }
set units [expr {double([$block getDbUnitsPerMicron])}]

# CELL KINDS
# Every cell that the tree passes through must be known, so that no sink is lost behind an odd cell.
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return sram }
    if {$name in $::clock_gate_masters} { return gate }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { return buffer }
    if {[string match sg13g2_inv_* $name]} { return inverter }
    if {[regexp {^sg13g2_s?dfr} $name]} { return register }
    return unknown
}

proc spot {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / $::units}] [expr {$y / $::units}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc levels {count} {
    set levels 0
    for {set reach 1} {$reach < $count} {set reach [expr {$reach * $::max_fanout}]} { incr levels }
    return $levels
}

proc gate_label {name} {
    if {[regexp {^gen_group\[(\d+)\]\.u_group\.u_gate\.} $name -> group]} { return "group $group" }
    if {[string match *.u_gate.u_cell $name]} { return sram }
    return inferred
}

# TRACE
# Each sink is kept with its clock pin's place, the gates above it and the number of buffers on its way.
proc trace {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set box [$bterm getBBox]
    set origin [list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]]
    set sinks {}
    set seen {}
    set queue [list [list [$bterm getNet] {} 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gates buffers
        if {$net eq "NULL"} { error "port $port has no net" }
        if {[dict exists $seen [$net getName]]} { error "net [$net getName] reached twice" }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            set pin [[$iterm getMTerm] getName]
            switch [kind $inst] {
                register {
                    if {$pin ne "CLK"} { error "$port reaches $name on pin $pin" }
                    lappend sinks [list register $name [spot $iterm] $gates $buffers]
                }
                sram {
                    if {$pin ne "A_CLK"} { error "$port reaches SRAM $name on pin $pin" }
                    lappend sinks [list sram $name [spot $iterm] $gates $buffers]
                }
                gate {
                    if {$pin ne $::clock_gate_clock_pin} { error "$port reaches gate $name on pin $pin" }
                    lappend queue [list [output_net $inst] [concat $gates [list $name]] $buffers]
                }
                buffer - inverter {
                    lappend queue [list [output_net $inst] $gates [expr {$buffers + 1}]]
                }
                default {
                    error "$port reaches $name ([[$inst getMaster] getName]) on pin $pin"
                }
            }
        }
    }
    list $origin $sinks
}

proc distance {origin sink} {
    lassign $origin x0 y0
    lassign [lindex $sink 2] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc farthest {origin sinks} {
    set best ""
    set most -1
    foreach sink $sinks {
        set far [distance $origin $sink]
        if {$far > $most} { set most $far; set best $sink }
    }
    list $best $most
}

proc show_sink {label origin sinks} {
    if {![llength $sinks]} { return }
    lassign [farthest $origin $sinks] sink far
    lassign $sink kind name place gates buffers
    puts [format "  %-22s %6d sinks, farthest %7.1f um at (%.1f, %.1f) %s, gates %d, buffers %d" \
        $label [llength $sinks] $far {*}$place $name [llength $gates] $buffers]
}

# REPORT
if {[catch {
    foreach port $ports {
        lassign [trace $port] origin sinks
        set registers [lmap sink $sinks { if {[lindex $sink 0] ne "register"} continue; set sink }]
        set srams [lmap sink $sinks { if {[lindex $sink 0] ne "sram"} continue; set sink }]
        if {![llength $registers]} { error "no register on $port" }
        puts [format "clock_distance %s: pin at (%.2f, %.2f) um, %d registers, %d SRAMs" $port {*}$origin \
            [llength $registers] [llength $srams]]
        show_sink registers $origin $registers
        show_sink srams $origin $srams

        # gating depth
        set depths {}
        foreach sink $registers { dict incr depths [llength [lindex $sink 3]] }
        foreach depth [lsort -integer [dict keys $depths]] {
            puts [format "  %d gates above         %6d registers" $depth [dict get $depths $depth]]
        }

        # registers by the gate right above them
        set classes {}
        set counts {}
        foreach sink $registers {
            set gates [lindex $sink 3]
            set gate [expr {[llength $gates] ? [lindex $gates end] : ""}]
            set label [expr {$gate eq "" ? "ungated" : [gate_label $gate]}]
            dict lappend classes $label $sink
            dict incr counts "$label|$gate"
        }
        foreach label [lsort [dict keys $classes]] {
            set sizes [lmap {key count} $counts { if {[lindex [split $key |] 0] ne $label} continue; set count }]
            set members [dict get $classes $label]
            show_sink $label $origin $members
            if {$label eq "ungated"} {
                puts [format "  %-22s %d levels at fanout %d" "" [levels [llength $members]] $::max_fanout]
                continue
            }
            puts [format "  %-22s gates %d, %d to %d registers a gate, %d to %d levels at fanout %d" "" [llength $sizes] \
                [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
                [levels [tcl::mathfunc::min {*}$sizes]] [levels [tcl::mathfunc::max {*}$sizes]] $::max_fanout]
        }

        # the farthest register's way from the pin
        lassign [farthest $origin $registers] sink
        puts "  farthest register's gates: [expr {[llength [lindex $sink 3]] ? [join [lindex $sink 3] {, }] : {none}}]"
    }
} message]} {
    stop $message
}
exit 0
