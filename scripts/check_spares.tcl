set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl

set failures {}
proc fail {reason} {
    lappend ::failures $reason
}
proc finish {summary} {
    if {[llength $::failures]} {
        puts "check_spares: FAIL $summary, problems: [llength $::failures]"
        foreach reason [lrange $::failures 0 19] {
            puts "check_spares: FAIL $reason"
        }
        if {[llength $::failures] > 20} {
            puts "check_spares: FAIL ... [expr {[llength $::failures] - 20}] more"
        }
        exit 1
    }
    puts "check_spares: PASS $summary"
    exit 0
}

# LAYOUT
set def [expr {[info exists ::env(SPARES_DEF)] ? $::env(SPARES_DEF) : "$::env(RESULTS_DIR)/final.def"}]
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $def
} message]} {
    fail "$def not read: $message"
    finish "no layout"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$def holds no design"
    finish "no layout"
}
set dbu [$block getDbUnitsPerMicron]

# EXPECTED KINDS
# Names follow the layout flow: spare_<island>_<kind>, the kind being the cell name without its
# library prefix and drive, numbered from 2 when it repeats.
set expected {}
set counts {}
foreach name $spare_cells {
    set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} $name ""] ""]
    dict incr counts $kind
    if {[dict get $counts $kind] > 1} {
        append kind [dict get $counts $kind]
    }
    dict set expected $kind $name
}
set flop_kinds [dict keys [dict filter $expected script {kind name} { dict exists $scan_twins $name }]]
set tie_value {sg13g2_tielo 0 sg13g2_tiehi 1}

# CELLS
set islands {}
set masters {}
set spare_area 0.0
set cell_area 0.0
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> island kind]} continue
    # The placement names a tie of its own for a spare load after that load.
    if {![dict exists $expected $kind] && ![regexp {^tie(lo|hi)[0-9]*$} $kind]} {
        set kind "added [incr added]"
    }
    dict set islands $island $kind $inst
    dict incr masters "[lindex $kind 0] [$master getName]"
    set spare_area [expr {$spare_area + $area}]
}
if {![dict size $islands]} {
    fail "no spare_* cells in $def"
    finish "no islands"
}

# TRACING
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "open" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "undriven" }
    return "cell [$driver getInst]"
}
proc describe {driver} {
    expr {[lindex $driver 0] eq "cell" ? [[[lindex $driver 1] getMaster] getName] : $driver}
}
proc tie_of {iterm} {
    set driver [driver_of $iterm]
    if {[lindex $driver 0] ne "cell"} { return "" }
    set master [[[lindex $driver 1] getMaster] getName]
    expr {[dict exists $::tie_value $master] ? [dict get $::tie_value $master] : ""}
}
# The clock reaches the flop from the port through buffers alone, never through a clock gate.
proc clock_source {iterm} {
    set port [lindex $::scan_chain_clocks 0]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $iterm]
        switch [lindex $driver 0] {
            port { return [expr {[lindex $driver 1] eq $port ? "" : "port [lindex $driver 1]"}] }
            cell {
                set inst [lindex $driver 1]
                set master [[$inst getMaster] getName]
                if {$master in $::clock_gate_masters} { return "clock gate [$inst getName]" }
                if {![string match {*_buf_*} $master]} { return "$master [$inst getName]" }
                set iterm [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
            }
            default { return $driver }
        }
    }
    return "no port within 64 stages"
}

# ISLANDS
set complete 0
foreach island [lsort -integer [dict keys $islands]] {
    set cells [dict get $islands $island]
    set label "spare_$island"
    set missing [lmap kind [dict keys $expected] { expr {[dict exists $cells $kind] ? [continue] : $kind} }]
    if {[llength $missing]} {
        fail "$label lacks [join $missing {, }]"
    } else {
        incr complete
    }

    # placement
    set rows {}
    set left {}
    set right {}
    set width 0
    dict for {kind inst} $cells {
        if {![dict exists $expected $kind]} continue
        set box [$inst getBBox]
        dict set rows [$box yMin] 1
        lappend left [$box xMin]
        lappend right [$box xMax]
        incr width [$box getDX]
    }
    if {[llength $left]} {
        set span [expr {[tcl::mathfunc::max {*}$right] - [tcl::mathfunc::min {*}$left]}]
        if {[dict size $rows] > 1 || $span > 2 * $width} {
            fail "$label spread over [dict size $rows] rows and [format %.1f [expr {$span / double($dbu)}]] um"
        }
    }

    # logic inputs
    dict for {kind inst} $cells {
        if {![dict exists $expected $kind] || $kind in $flop_kinds} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[tie_of $iterm] eq ""} {
                fail "$label $kind [[$iterm getMTerm] getName] driven by [describe [driver_of $iterm]], not a tie"
            }
        }
    }

    # flop
    foreach kind $flop_kinds {
        if {![dict exists $cells $kind]} continue
        set inst [dict get $cells $kind]
        set master [[$inst getMaster] getName]
        if {$master ni [dict values $scan_twins]} {
            fail "$label $kind is $master, not a scan flop"
            continue
        }
        set pins {}
        foreach pin {D RESET_B CLK SCE} {
            lappend pins $pin [$inst findITerm $pin]
        }
        lappend pins SCD [$inst findITerm $scan_data_pin]
        if {[tie_of [dict get $pins D]] ne "0"} {
            fail "$label $kind D driven by [describe [driver_of [dict get $pins D]]], not tied low"
        }
        if {[tie_of [dict get $pins RESET_B]] ne "1"} {
            fail "$label $kind RESET_B driven by [describe [driver_of [dict get $pins RESET_B]]], not tied high"
        }
        if {[set source [clock_source [dict get $pins CLK]]] ne ""} {
            fail "$label $kind CLK from $source"
        }
        set scan_driver [driver_of [dict get $pins SCD]]
        if {[lindex $scan_driver 0] ni {cell port} || [tie_of [dict get $pins SCD]] ne ""} {
            fail "$label $kind SCD [expr {[tie_of [dict get $pins SCD]] ne "" ? "tied" : [lindex $scan_driver 0]}], not on a chain"
        }
        if {[lindex [driver_of [dict get $pins SCE]] 0] ni {cell port} || [tie_of [dict get $pins SCE]] ne ""} {
            fail "$label $kind SCE not on the scan enable"
        }
    }
}

# SHARE
set share [expr {100 * $spare_area / $cell_area}]
if {$share < 0.3 || $share > 0.8} {
    fail "spare cells take [format %.2f $share]% of the cell area, outside 0.3 to 0.8%"
}

foreach {pair count} $masters {
    puts "check_spares: [format %5d $count] [join $pair { as }]"
}
finish "[dict size $islands] islands, $complete complete, [expr {[dict size $masters] ? [tcl::mathop::+ {*}[dict values $masters]] : 0}] cells,\
    [format %.0f [expr {$spare_area / $dbu / $dbu}]] um2, [format %.2f $share]% of [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2 of cells in $def"
