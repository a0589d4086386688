set ::clock_tree_built 1
set design_db $::env(ECO_START)
source [file join [file dirname [info script]] .. eco_scenes.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage $eco_dir/$::env(ECO_STAGE)
set started [clock seconds]

# STARTING TIMING
eco_parasitics
set report [open $stage.rpt w]
eco_table $report "[file tail $::env(ECO_START)], extracted"
close $report
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew capacitance} >> ${stage}_start_hold.rpt
}

# CLOCK NETWORK
# The tree's nets and cells and the registers it clocks keep their cells and places.
set clock_nets [dict create]
foreach mode {func shift} {
    set_mode $mode
    foreach pin [get_pins -hierarchical *] {
        if {![llength [get_property $pin clocks]]} continue
        set net [get_nets -of_objects $pin]
        if {$net ne ""} { dict set clock_nets [[sta::sta_to_db_net $net] getName] $net }
        set_dont_touch [get_property $pin instance]
    }
}
set_dont_touch [dict values $clock_nets]

# FROZEN CELLS
# The cells of the revision's start, as the patch step listed them, keep their places. One that a repair
# resizes stays where it was, or gets its old size back if the new one does not fit there.
remove_fillers
set frozen [dict create]
set file [open $eco_dir/start_cells.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name master x y orient
    dict set frozen $name [list $master $x $y $orient]
}
close $file
set current [dict create]
foreach inst [$block getInsts] {
    dict set current [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}
global_route -start_incremental

# TRANSITION
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# HOLD
sram_hold_margin [expr {$::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
sram_hold_margin 0
set list_file [open ${stage}_hold_buffers.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { puts $list_file [$inst getName] }
}
close $list_file

# SETUP
# The new logic is repaired to a margin that the start's own paths already have, so that only its paths
# and those it slowed are touched.
set setup_wns [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
if {$setup_wns < $::env(REV2_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(REV2_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
}
set report [open $stage.rpt a]
eco_table $report "after repair, changed nets estimated"
close $report
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew capacitance} >> ${stage}_hold.rpt
}

# SIZES IN PLACE
# The repairs shift neighbours aside to make room for a larger cell. Every start cell goes back to its
# place first, and each resized one then keeps its new size only where that fits there.
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name]} continue
    lassign [dict get $frozen $name] master x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
}
set rows [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]] && ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set core [$block getCoreArea]
set kept_sizes {}
set reverted {}
foreach inst $resized {
    set name [$inst getName]
    set box [$inst getBBox]
    set clash [expr {[$box xMax] > [$core xMax]}]
    foreach entry [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
        lassign $entry left right other
        if {$other ne $name && $left < [$box xMax] && $right > [$box xMin]} { set clash 1 }
    }
    if {$clash} {
        set master [lindex [dict get $frozen $name] 0]
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} { error "cannot give $name its size $master back" }
        lappend reverted $name
    } else {
        lappend kept_sizes $name
    }
}
puts "sizes in place: kept $kept_sizes, given back $reverted"

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]] || [$inst isFixed]} continue
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
if {[catch check_placement]} {
    write_db ${stage}_illegal.odb
    error "placement is illegal after the repair, see ${stage}_illegal.odb"
}

# TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $current $name]
        && [dict get $current $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set clock_touched [lmap name [dict keys $touched] { expr {[dict exists $clock_nets $name] ? $name : [continue]} }]
if {[llength $clock_touched]} { error "the repair touched clock nets: [lrange $clock_touched 0 9]" }
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion

# OUTPUTS
write_db $stage.odb
set report [open $stage.rpt a]
puts $report "start cells resized in place: [llength $kept_sizes], given their size back: [llength $reverted] [lrange $reverted 0 9]"
puts $report "nets touched: [dict size $touched]"
puts $report "step time: [expr {[clock seconds] - $started}] s"
close $report
