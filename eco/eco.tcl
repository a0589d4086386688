set ::clock_tree_built 1
set design_db $::env(ECO_START)
source [file join [file dirname [info script]] eco_scenes.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set stage $eco_dir/$::env(ECO_STAGE)
set started [clock seconds]

proc hold_misses {scene} {
    lmap end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1] { get_property $end endpoint }
}

proc setup_slack {pin} {
    tcl::mathfunc::min {*}[lmap scene $::scenes {
        set end [find_timing_paths -path_delay max -scenes $scene -to $pin]
        expr {[llength $end] ? [get_property [lindex $end 0] slack] : 1e6}
    }]
}

proc remove_delay {cell pin feed} {
    set spare [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $feed]
    delete_instance $cell
    delete_net $spare
}

proc pin_location {pin} {
    set block [ord::get_db_block]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# STARTING TIMING
eco_parasitics
set report [open $stage.rpt w]
eco_table $report "[file tail $::env(ECO_START)], extracted"
close $report
report_check_types -max_slew -violators > ${stage}_start_transition.rpt
file delete ${stage}_start_hold.rpt ${stage}_hold.rpt
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew capacitance} >> ${stage}_start_hold.rpt
}

# CLOCK NETWORK
# The tree's nets, its buffers and gates and the registers it clocks keep their cells and places.
set clock_nets [dict create]
set clock_cells [dict create]
foreach mode {func shift} {
    set_mode $mode
    foreach pin [get_pins -hierarchical *] {
        if {![llength [get_property $pin clocks]]} continue
        set net [get_nets -of_objects $pin]
        if {$net ne ""} { dict set clock_nets [[sta::sta_to_db_net $net] getName] $net }
        set inst [get_property $pin instance]
        dict set clock_cells [get_full_name $inst] $inst
    }
}
set_dont_touch [dict values $clock_nets]
set_dont_touch [dict values $clock_cells]

# STARTING LAYOUT
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
global_route -start_incremental

# TRANSITION
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set report [open $stage.rpt a]
eco_table $report "after transition repair, changed nets estimated"
close $report
report_check_types -max_slew -violators > ${stage}_transition.rpt

# HOLD
# SRAM inputs get the flow's extra hold margin on top of the ECO's uncertainty.
sram_hold_margin [expr {$::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold repair can leave a few endpoints unmended (RSZ-0064). Each gets a delay cell right at its pin,
# which for an SRAM input is the macro's edge. A cell that would cost the endpoint its setup slack is
# taken out again, and the endpoint is reported with the ports, which get none.
set unmended [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set misses [dict create]
    foreach scene $scenes {
        foreach pin [hold_misses $scene] {
            set name [get_full_name $pin]
            if {![dict exists $unmended $name]} { dict set misses $name $pin }
        }
    }
    if {![dict size $misses]} break
    puts "hold round $round: [dict size $misses] endpoints still miss"
    if {[dict size $misses] > $::env(ECO_HOLD_MEND_LIMIT)} {
        puts "hold round $round: more than $::env(ECO_HOLD_MEND_LIMIT) endpoints, left to be looked at"
        set unmended [dict merge $unmended $misses]
        break
    }
    dict for {name pin} $misses {
        if {[get_property $pin is_port]} {
            dict set unmended $name 1
            continue
        }
        # Registers and SRAMs are dont_touch as clock sinks, which insert_buffer refuses, so the mark is lifted meanwhile.
        set sink [get_property $pin instance]
        set held [[sta::sta_to_db_inst $sink] isDoNotTouch]
        if {$held} { unset_dont_touch $sink }
        set feed [get_nets -of_objects $pin]
        set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] -location [pin_location $pin] \
            -buffer_name eco_hold -net_name eco_hold_net]
        if {[setup_slack $pin] < 0} {
            remove_delay $cell $pin $feed
            dict set unmended $name 1
        }
        if {$held} { set_dont_touch $sink }
    }
}
sram_hold_margin 0
set list_file [open ${stage}_hold_buffers.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { puts $list_file [$inst getName] }
}
close $list_file

# SETUP
# Only where hold repair took too much. Sizes and buffers alone, so that the logic stays as frozen.
set setup_wns [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
}
set report [open $stage.rpt a]
eco_table $report "after hold repair, changed nets estimated"
close $report
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew capacitance} >> ${stage}_hold.rpt
}

# LEGALIZATION
# The repairs shift neighbours aside to make room, the clock tree's cells too. Cells that kept their
# size go back to their places and are locked there, so that only new and resized cells move.
set locked {}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst isFixed]} continue
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} continue
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement

# TOUCHED NETS
# New nets, nets whose pins changed, and nets of every cell that was added, resized or moved lose
# their wires, so that the router wires them again.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    incr changed_cells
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
set clock_touched {}
set unwired 0
dict for {name net} $touched {
    if {[dict exists $clock_nets $name]} { lappend clock_touched $name }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
if {[llength $clock_touched]} { error "the ECO touched clock nets: [lrange $clock_touched 0 9]" }
global_route -end_incremental -allow_congestion

# OUTPUTS
write_db $stage.odb
set report [open $stage.rpt a]
puts $report "clock network: [dict size $clock_nets] nets and [dict size $clock_cells] cells held"
puts $report "hold endpoints left unmended: [dict size $unmended] [lrange [dict keys $unmended] 0 9]"
puts $report "cells put back after the repairs shifted them: $restored"
puts $report "cells added, resized or moved: $changed_cells"
puts $report "nets touched: [dict size $touched], wires removed: $unwired"
puts $report "step time: [expr {[clock seconds] - $started}] s"
close $report
