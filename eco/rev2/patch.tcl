set ::clock_tree_built 1
set design_db $::env(REV2_START)
source [file join [file dirname [info script]] .. eco_scenes.tcl]
set stage $eco_dir/1_patch
set started [clock seconds]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set file [open $::env(REV2_PATCH)]
set patch [lindex [read $file] 0]
close $file

proc plain {name} { string map {\\ {}} $name }
proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# START DATABASE
# Registers by their RTL name, which is the instance name up to the suffix that synthesis adds.
set registers [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set start_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        set register [lindex [split $name \$] 0]
        if {[dict exists $registers $register]} { error "two registers named $register" }
        dict set registers $register $inst
    }
}
proc start_register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the start database" }
    dict get $::registers $name
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[plain [$inst getName]]/$pin is not connected" }
    $iterm getNet
}

# The ECO revision's repair left its clock nets and sinks dont_touch, which blocks every edit on them.
# The marks are lifted for the patch and set again at its end.
set held_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach object [concat $held_insts $held_nets] { $object setDoNotTouch 0 }

global_route -start_incremental
remove_fillers

# NEW REGISTERS
# Registers that the start lacks are built as scan flops under the new netlist's names.
set new_registers [dict create]
foreach entry [dict get $patch registers] {
    set register [dict get $entry register]
    if {[dict exists $registers $register]} continue
    set master [dict get $entry master]
    if {![dict exists $scan_twins $master]} { error "$register: $master has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [escaped [dict get $entry instance]]]
    if {$inst eq "NULL"} { error "cannot create $register" }
    dict set new_registers $register $inst
}

# NETS
# Every net of the new logic is found in the start database by what drives it, or made anew.
set touched [dict create]
set nets [dict create]
set made 0
dict for {name entry} [dict get $patch nets] {
    switch [dict get $entry kind] {
        new {
            set net [odb::dbNet_create $block rev2_net_[incr made]]
        }
        register {
            set net [pin_net [start_register [dict get $entry register]] [dict get $entry pin]]
        }
        new_register {
            set register [dict get $entry register]
            if {[dict exists $new_registers $register]} {
                set net [odb::dbNet_create $block [escaped $register]]
            } else {
                set net [pin_net [start_register $register] [dict get $entry pin]]
            }
        }
        next_state {
            set net [pin_net [start_register [dict get $entry register]] D]
        }
        port {
            set bterm [$block findBTerm [dict get $entry port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port [dict get $entry port]" }
            set net [$bterm getNet]
            # A port with an input buffer is read behind it. Antenna diodes on the port net are no loads.
            set loads [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] && ![string match *_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
            }]
            if {[llength $loads] == 1 && [string match *_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [pin_net [[lindex $loads 0] getInst] X]
            }
        }
        macro {
            set inst [$block findInst [dict get $entry instance]]
            if {$inst eq "NULL"} { error "no macro [dict get $entry instance]" }
            set net [pin_net $inst [dict get $entry pin]]
        }
        default {
            error "net $name: cannot take a [dict get $entry kind] into the start database"
        }
    }
    dict set nets $name $net
    if {[dict get $entry kind] ne "new"} { dict set touched [$net getName] $net }
}

# LOGIC
set new_cells [dict values $new_registers]
set count 0
foreach entry [dict get $patch cells] {
    set master [$db findMaster [dict get $entry master]]
    if {$master eq "NULL"} { error "no master [dict get $entry master]" }
    set inst [odb::dbInst_create $block $master rev2_[incr count]]
    dict for {pin name} [dict get $entry pins] {
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
    lappend new_cells $inst
}

# REGISTER INPUTS
# Changed registers take their next state from the new logic; new ones also get their output and the
# reset of a start register that shares their reset net in the new netlist.
foreach entry [dict get $patch registers] {
    set register [dict get $entry register]
    set next [dict get $nets [dict get $entry next_state]]
    if {[dict exists $new_registers $register]} {
        set inst [dict get $new_registers $register]
        [$inst findITerm Q] connect [dict get $nets [dict get $entry q]]
        set like [lmap name [dict get $entry reset_like] { expr {[dict exists $registers $name] ? $name : [continue]} }]
        if {![llength $like]} { error "$register: no start register shares its reset" }
        [$inst findITerm RESET_B] connect [pin_net [start_register [lindex $like 0]] RESET_B]
    } else {
        set inst [start_register $register]
        dict set touched [[pin_net $inst D] getName] [pin_net $inst D]
        [$inst findITerm D] disconnect
    }
    [$inst findITerm D] connect $next
}

# CLOCK LEAVES
# Every leaf that clocks the core registers already has its full fanout, and the tree keeps its buffers.
# Each new register therefore takes the nearest leaf of the ungated clk tree that has a sink to spare. A
# leaf behind a clock gate is never taken, since a MAC group's clock stops while beats are accepted.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![string match *_buf_* [[$inst getMaster] getName]]} { return "" }
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [$input getNet]
    }
    return ""
}
set leaves [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_root $net] ne $::env(REV2_CLOCK)} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    set registers_only 1
    foreach sink $sinks { if {[$sink findITerm D] eq "NULL"} { set registers_only 0 } }
    if {!$registers_only} continue
    set xs [lmap sink $sinks { lindex [location $sink] 0 }]
    set ys [lmap sink $sinks { lindex [location $sink] 1 }]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set leaves [$net getName] [list $net $middle [expr {$::env(REV2_LEAF_SINKS) - [llength $sinks]}]]
}

# PLACEMENT
# Each new cell goes to the mean place of what it connects to, and is legalized into free sites with
# every start cell locked where it is.
set fixed [dict create]
foreach inst $new_cells { dict set fixed [$inst getName] 0 }
set position [dict create]
proc net_members {net} {
    set members {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend members [$iterm getInst]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend members [list port [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return $members
}
proc member_place {member} {
    if {[lindex $member 0] eq "port"} { return [lrange $member 1 2] }
    if {[dict exists $::position [$member getName]]} { return [dict get $::position [$member getName]] }
    location $member
}
proc spread {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
                foreach member [net_members $net] {
                    if {[lindex $member 0] ne "port" && $member eq $inst} continue
                    lassign [member_place $member] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set ::position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}
set anchors {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach member [net_members $net] {
            if {[lindex $member 0] eq "port" || ![dict exists $fixed [$member getName]]} { lappend anchors [member_place $member] }
        }
    }
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 0 }]] / [llength $anchors]}] \
    [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 1 }]] / [llength $anchors]}]]
foreach inst $new_cells { dict set position [$inst getName] $middle }
spread $new_cells 40

foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $fixed [$inst getName]] || [$inst isFixed]} continue
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement
set clocked {}
dict for {register inst} $new_registers {
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net place spare
        if {$spare < 1} continue
        set driver [[$net getFirstOutput] getInst]
        set reach [distance [location $driver] [location $inst]]
        if {$best eq "" || $reach < [lindex $best 1]} { set best [list $name $reach] }
    }
    if {$best eq ""} { error "no leaf of the $::env(REV2_CLOCK) tree has a sink to spare for $register" }
    lassign $best name reach
    lassign [dict get $leaves $name] net place spare
    [$inst findITerm CLK] connect $net
    dict set leaves $name [list $net $place [expr {$spare - 1}]]
    dict set touched $name $net
    lappend clocked [format "%-24s %-22s %6.1f um from the leaf buffer" $register $name [expr {$reach / $units}]]
}

# SCAN
# The chains are traced from their inputs through scan data pins and repeaters. Each new register takes
# the place of the nearest flop of a chain of its own clock, which leaves out hclk's chain, and that flop
# moves one down the chain: the register's scan data pin takes the net that fed the flop's, and the
# flop's now comes from the register.
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {![string match *_buf_* $master] && ![string match *_dlygate* $master] && ![string match *_inv_* $master]} {
        return ""
    }
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return ""
}
proc next_on_chain {net} {
    # The scan data pin or scan output gate that a net leads to, through repeaters.
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq $::scan_data_pin} { return [list $iterm [$iterm getInst]] }
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        set out [repeater_output $inst]
        if {$out ne "" && [llength [set found [next_on_chain $out]]]} { return $found }
        if {[regsub {_[0-9]+$} [[$inst getMaster] getName] ""] eq [regsub {_[0-9]+$} $::scan_out_gate ""]
            && [[$iterm getMTerm] getName] eq "A"} {
            foreach port [[[$inst findITerm X] getNet] getBTerms] {
                if {[string match "$::scan_out_port\\\[*" [$port getName]]} { return [list $iterm $inst] }
            }
        }
    }
    return {}
}
proc trace_chains {first last} {
    set members [dict create]
    set lengths [dict create]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set net [[[ord::get_db_block] findBTerm "$::scan_in_port\[$chain\]"] getNet]
        set length 0
        while {[llength [set found [next_on_chain $net]]]} {
            set inst [lindex $found 1]
            if {[$inst findITerm Q] eq "NULL"} break
            dict set members [$inst getName] [list $inst $chain]
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        dict set lengths $chain $length
    }
    list $members $lengths
}
lassign [dict get $scan_chain_clocks $::env(REV2_CLOCK)] first last
lassign [trace_chains $first $last] members lengths_before
set stitched {}
dict for {register inst} $new_registers {
    set best ""
    dict for {name member} $members {
        lassign $member flop chain
        if {[dict exists $new_registers [lindex [split [plain $name] \$] 0]]} continue
        set reach [distance [location $flop] [location $inst]]
        if {$best eq "" || $reach < [lindex $best 1]} { set best [list $name $reach] }
    }
    lassign $best name reach
    lassign [dict get $members $name] flop chain
    set data [$flop findITerm $scan_data_pin]
    set feed [$data getNet]
    $data disconnect
    $data connect [[$inst findITerm Q] getNet]
    [$inst findITerm $scan_data_pin] connect $feed
    [$inst findITerm $scan_enable_pin] connect [pin_net $flop $scan_enable_pin]
    dict set touched [$feed getName] $feed
    dict set touched [[pin_net $flop $scan_enable_pin] getName] [pin_net $flop $scan_enable_pin]
    dict set members [$inst getName] [list $inst $chain]
    lappend stitched [format "%-28s chain %2d before %s" $register $chain [plain [$flop getName]]]
}
lassign [trace_chains $first $last] members lengths

# RESET
foreach inst [dict values $new_registers] {
    set net [pin_net $inst RESET_B]
    dict set touched [$net getName] $net
}

# TOUCHED NETS
set unwired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
global_route -end_incremental -allow_congestion
foreach object [concat $held_insts $held_nets] { $object setDoNotTouch 1 }

# OUTPUTS
write_db $stage.odb
set list_file [open $eco_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [plain [$inst getName]]]} {
        puts $list_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $list_file
set report [open $stage.rpt w]
puts $report "start: $::env(REV2_START) ([dict size $start_cells] instances)"
puts $report "new logic: [dict get $patch netlist], [llength [dict get $patch cells]] cells"
puts $report "new registers: [dict size $new_registers], changed registers: [expr {[llength [dict get $patch registers]] - [dict size $new_registers]}]"
puts $report "nets made: $made, start nets touched: [dict size $touched], wires removed: $unwired"
puts $report "\nclock leaves\n[join $clocked \n]"
puts $report "\nscan\n[join $stitched \n]"
puts $report "\nchain      before  after"
dict for {chain length} $lengths {
    set before [expr {[dict exists $lengths_before $chain] ? [dict get $lengths_before $chain] : "-"}]
    puts $report [format "chain %2d %8s %6d" $chain $before $length]
}
puts $report "\nstep time: [expr {[clock seconds] - $started}] s"
close $report
