set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/bands.tcl

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# LAYOUT
set def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$::env(RESULTS_DIR)/3_place.def"}]
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $def
} message]} {
    result 0 layout "$def not read: $message"
    finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
result 1 layout "$def, [llength [$block getInsts]] instances"
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] utilization \
    "[format %.2f [expr {100 * $utilization}]]% of the core, target [expr {100 * $core_utilization}] +/- [expr {100 * $utilization_tolerance}]"
lassign $core_size frozen_width frozen_height
result [expr {[um [$core dx]] == [format %.3f $frozen_width] && [um [$core dy]] == [format %.3f $frozen_height]}] outline \
    "core [um [$core dx]] x [um [$core dy]] um, frozen at $frozen_width x $frozen_height"
foreach {name box} [list core $core die $die] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    result [expr {abs($aspect / $core_aspect - 1) <= $aspect_tolerance}] "aspect $name" \
        "[um [$box dx]] x [um [$box dy]] um, [format %.4f $aspect], target $core_aspect +/- [expr {100 * $aspect_tolerance}]%"
}

# MACROS
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set row_boxes [macro_row_boxes $block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set found 0
foreach {row orient west east} $macro_rows {
    set pair {}
    foreach pattern [list $west $east] {
        set match [lmap inst $macros { expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]
        if {[llength $match] != 1} {
            result 0 "macro row $row" "$pattern matches [llength $match] macros"
            continue
        }
        set inst [lindex $match 0]
        lappend pair $inst
        incr found
        set box [$inst getBBox]
        set name [string map {\\ {}} [$inst getName]]
        result [expr {[$inst getOrient] in {R0 MX} && [$inst getOrient] eq $orient}] "orientation $name" \
            "[$inst getOrient], row $row wants $orient"
        result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "grid $name" \
            "at [um [$box xMin]] [um [$box yMin]]"
    }
    if {[llength $pair] != 2} continue
    lassign $pair west_inst east_inst
    set gap [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]
    result [expr {[[$east_inst getBBox] xMax] == [$core xMax]}] "flush east $row" \
        "east edge [um [[$east_inst getBBox] xMax]], core [um [$core xMax]]"
    result [expr {$gap > 0 && $gap <= 10 * $dbu && [[$west_inst getBBox] yMin] == [[$east_inst getBBox] yMin]}] \
        "row $row" "[um $gap] um between its macros"
}
result [expr {$found == [llength $macros]}] "macro count" "$found of [llength $macros] macros in the rows"

# BLOCKED GAPS
# Nothing may be placed between back-to-back rows or between the macros of a row.
set gaps {}
foreach item $macro_stack {
    if {[llength $item] != 2} continue
    lassign $item upper lower
    set top [dict get $row_boxes $upper]
    set bottom [dict get $row_boxes $lower]
    set gap [expr {[lindex $top 1] - [lindex $bottom 3]}]
    result [expr {$gap == round($macro_gap_y * $dbu)}] "gap $upper $lower" "[um $gap] um, wants $macro_gap_y"
    dict set gaps "$upper $lower" [list [lindex $top 0] [lindex $bottom 3] [lindex $top 2] [lindex $top 1]]
}
foreach {row orient west east} $macro_rows {
    set box [dict get $row_boxes $row]
    dict set gaps $row [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
dict for {name box} $gaps {
    set rows 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[overlaps [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]] $box]} { incr rows }
    }
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set ibox [$inst getBBox]
        if {[overlaps [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]] $box]} { incr cells }
    }
    result [expr {$rows == 0 && $cells == 0}] "blocked $name" "$rows rows and $cells cells in the macro rows and their gaps"
}

# PINS
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_edge [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
set sides [list $pins_west_upper west_upper $pins_west_lower west_lower $pins_south south]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side {}
    foreach {patterns where} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $where; break }
        }
        if {$side ne ""} break
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        lappend misplaced "$name (no side or [llength $pins] pins)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        west_upper { set ok [expr {[$box xMin] == [$die xMin] && $y >= $middle && $layer in $pin_layers_west}] }
        west_lower { set ok [expr {[$box xMin] == [$die xMin] && $y <= $middle && $layer in $pin_layers_west}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $x < $spine_edge && $layer in $pin_layers_south}] }
    }
    incr counted
    if {!$ok} {
        lappend misplaced "$name ($side wanted, [um $x] [um $y] on $layer)"
    }
}
result [expr {$counted > 0 && ![llength $misplaced]}] pins \
    "$counted signal pins, [llength $misplaced] off their side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# LAYERS
set tech [[ord::get_db] getTech]
set signal_range [lmap layer $signal_layers { [$tech findLayer $layer] getRoutingLevel }]
result [expr {$signal_layers eq {Metal1 Metal5}}] "signal layers" "[join $signal_layers -] in the settings"
set above {}
set reserved {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            # Via stacks from the rails land on every layer between, so only their ends are judged.
            if {[$sbox isVia]} {
                set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    if {[$layer getName] in $reserved_layers} { dict incr reserved "[$net getName] [$layer getName]" }
                }
                continue
            }
            set name [[$sbox getTechLayer] getName]
            if {$name in $reserved_layers} { dict incr reserved "[$net getName] $name" }
            if {$name ni $supply_layers} { dict incr above "[$net getName] $name" }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set name [[$box getTechLayer] getName]
                if {$name in $reserved_layers} { dict incr reserved "[$bterm getName] $name" }
                set level [[$box getTechLayer] getRoutingLevel]
                if {[$net getSigType] ni {POWER GROUND} && ($level < [lindex $signal_range 0] || $level > [lindex $signal_range 1])} {
                    dict incr above "[$bterm getName] $name"
                }
            }
        }
    }
}
set file [open $def r]
set text [read $file]
close $file
set nets_section [expr {[regexp {\nNETS .*?\nEND NETS} $text nets] ? $nets : ""}]
foreach layer $reserved_layers {
    if {[regexp "\\m$layer\\M" $nets_section]} { dict incr reserved "NETS $layer" }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= [lindex $signal_range 1]} continue
    if {[regexp "\\m[$layer getName]\\M" $nets_section]} { dict incr above "NETS [$layer getName]" }
}
result [expr {![dict size $reserved]}] "no [join $reserved_layers]" "[dict size $reserved] nets or pins on it[expr {[dict size $reserved] ? ": [lrange [dict keys $reserved] 0 3]" : ""}]"
result [expr {![dict size $above]}] "layer ranges" "signals on [join $signal_layers -], supplies on [join $supply_layers {, }]: [dict size $above] outside[expr {[dict size $above] ? ": [lrange [dict keys $above] 0 3]" : ""}]"
set supply_ports 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    incr supply_ports
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr supply_pin_layers [[$box getTechLayer] getName]
        }
    }
}
result [expr {$supply_ports == 2 && [dict keys $supply_pin_layers] eq "TopMetal1"}] "supply pins" \
    "$supply_ports supply ports, pins on [join [dict keys $supply_pin_layers] {, }]"

# SCAN
# Chains are traced from each scan input through scan data pins, buffers, delay cells and inverter pairs
# to the scan output. On a routed layout hold repair has put delay cells on the chains and repairs may
# have resized the scan_out gates.
proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
        if {[$pin isOutputSignal]} { incr outputs }
    }
    set master [[$inst getMaster] getName]
    if {$inputs != 1 || $outputs != 1} { return "" }
    if {[string match {*_buf_*} $master] || [string match {*_dlygate*} $master]} { return 0 }
    if {[string match {*_inv_*} $master]} { return 1 }
    return ""
}
proc repeater_input {inst} {
    lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0
}
proc reached {net} {
    global scan_data_pin scan_out_port scan_out_gate
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq $scan_data_pin} {
                lappend found [list flop $inst $parity]
            } elseif {[set kind [repeater $inst]] ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet] [expr {$parity ^ $kind}]
                    }
                }
            } elseif {[regsub {_[0-9]+$} [[$inst getMaster] getName] ""] eq [regsub {_[0-9]+$} $scan_out_gate ""]
                      && [[$pin getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm X] getNet] $parity
            }
        }
    }
    return $found
}
# The clock port and inversion that a pin reaches through clock gates, buffers and inverters.
proc clock_port {pin} {
    global clock_gate_masters
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return {} }
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $parity] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $clock_gate_masters} {
            set pin [$inst findITerm CLK]
        } elseif {[set kind [repeater $inst]] ne ""} {
            set parity [expr {$parity ^ $kind}]
            set pin [repeater_input $inst]
        } else {
            return {}
        }
    }
    return {}
}

set flops [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in [concat {*}$scan_twins] ? $inst : [continue]} }]
set plain [lmap inst $flops { expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? [string map {\\ {}} [$inst getName]] : [continue]} }]
result [expr {[llength $flops] > 0 && ![llength $plain]}] "scan flops" "[llength $flops] flops, [llength $plain] without scan[expr {[llength $plain] ? ": [lrange $plain 0 3]" : ""}]"

set on_chain {}
set chains 0
dict for {clock span} $scan_chain_clocks {
    lassign $span first last
    for {set index $first} {$index <= $last} {incr index} {
        set port [$block findBTerm "$scan_in_port\[$index\]"]
        set problem {}
        set length 0
        set clocks {}
        set inst {}
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            set problem "no $scan_in_port\[$index\]"
        } else {
            set net [$port getNet]
            while {$problem eq ""} {
                set next [reached $net]
                if {[llength $next] != 1} {
                    set problem "[llength $next] scan loads after [expr {$inst eq "" ? "the input" : [string map {\\ {}} [$inst getName]]}]"
                    break
                }
                lassign [lindex $next 0] kind target parity
                if {$parity} {
                    set problem "inverted before [expr {$kind eq "port" ? $target : [string map {\\ {}} [$target getName]]}]"
                    break
                }
                if {$kind eq "port"} {
                    if {$target ne "$scan_out_port\[$index\]"} { set problem "ends at $target" }
                    break
                }
                set inst $target
                if {[dict exists $on_chain $inst]} {
                    set problem "[string map {\\ {}} [$inst getName]] is on chain [dict get $on_chain $inst] too"
                    break
                }
                dict set on_chain $inst $index
                incr length
                dict incr clocks [join [clock_port [$inst findITerm CLK]] :]
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} { set problem "[string map {\\ {}} [$inst getName]] drives nothing" }
            }
        }
        if {$problem eq "" && $inst ne "" && [string match $sync_first_stage [string map {\\ {}} [$inst getName]]]} {
            set problem "ends on the synchronizer stage [string map {\\ {}} [$inst getName]]"
        }
        if {$problem eq "" && [dict keys $clocks] ne [list $clock:0]} {
            set problem "clocks [dict keys $clocks], wants $clock only"
        }
        if {$problem eq "" && $length == 0} { set problem "holds no flop" }
        result [expr {$problem eq ""}] "scan chain $index" \
            "[expr {$problem eq "" ? "$length flops on $clock" : $problem}]"
        incr chains
    }
}
result [expr {$chains == $scan_chain_count}] "scan chain count" "$chains chains, wants $scan_chain_count"
set off [expr {[llength $flops] - [dict size $on_chain]}]
result [expr {[llength $flops] > 0 && $off == 0}] "scan coverage" "[dict size $on_chain] of [llength $flops] flops on a chain"

set enable [[$block findBTerm $scan_enable_port] getNet]
set unreached 0
foreach inst $flops {
    set net [[$inst findITerm $scan_enable_pin] getNet]
    set parity 0
    for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $enable} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [set kind [repeater [$driver getInst]]] eq ""} {
            set net "NULL"
            break
        }
        set parity [expr {$parity ^ $kind}]
        set net [[repeater_input [$driver getInst]] getNet]
    }
    if {$net ne $enable || $parity} { incr unreached }
}
set fanout [llength [lmap pin [$enable getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]
result [expr {$unreached == 0 && $fanout <= $scan_fanout}] "scan enable" \
    "[expr {[llength $flops] - $unreached}] of [llength $flops] flops reach $scan_enable_port through buffers and inverter pairs, $fanout loads on the port"

finish
