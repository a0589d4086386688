set design_db $::env(PLACE_DB)
source [file join [file dirname [info script]] scenes.tcl]
set units [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] sram_clock.tcl]

# A repeater that lands on an SRAM is moved off it along y, to the nearer edge, so that legalization
# does not carry it far up a macro row and leave one piece of the wire far too long.
proc clear_of_macros {spot} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin 5.0
    lassign $spot x start
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set first ""
    foreach direction {nearer other} {
        set y $start
        for {set moved 1} {$moved} {} {
            set moved 0
            foreach box $boxes {
                set bottom [expr {[$box yMin] / double($units) - $margin}]
                set top [expr {[$box yMax] / double($units) + $margin}]
                if {$x < [$box xMin] / double($units) || $x > [$box xMax] / double($units) || $y <= $bottom || $y >= $top} continue
                # Once moved, it keeps going the same way, past a back-to-back neighbour too.
                if {$first eq ""} { set first [expr {$y - $bottom < $top - $y ? "down" : "up"}] }
                set way [expr {$direction eq "nearer" ? $first : ($first eq "down" ? "up" : "down")}]
                set y [expr {$way eq "down" ? $bottom : $top}]
                set moved 1
            }
        }
        if {$y > [$core yMin] / double($units) && $y < [$core yMax] / double($units)} break
    }
    list $x $y
}

# No signal layer crosses an SRAM upright, so a clock wire that has a macro row between its ends
# runs through the spine west of the rows. Its repeaters are set out along that way.
proc clock_wire_path {near far} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $near x0 y0
    lassign $far x1 y1
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set west ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] / double($units) < $low || [$box yMax] / double($units) > $high} continue
        set edge [expr {[$box xMin] / double($units)}]
        if {$west eq "" || $edge < $west} { set west $edge }
    }
    if {$west eq ""} { return [list $near $far] }
    set spine [expr {$west - 10.0}]
    list $near [list $spine $y0] [list $spine $y1] $far
}

proc point_along {path distance} {
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        set step [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
        if {$step > 0 && $distance <= $step} {
            set share [expr {$distance / $step}]
            return [list [expr {[lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0])}] \
                         [expr {[lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1])}]]
        }
        set distance [expr {$distance - $step}]
    }
    lindex $path end
}

# GATES ON ONE ENABLE
# Synthesis splits a bank into gates of at most five flops, each a leaf of the tree. With
# CTS_MERGE_GATES above 0, the inferred gates that share an enable and together clock more flops than
# that are joined into one, under which the tree builder builds leaves of its own, as under a MAC
# group's gate. Such a branch is balanced as a whole, and its leaf buffers stop with the gate.
set merged_gates 0
if {$::env(CTS_MERGE_GATES) > 0} {
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock_gate_masters || [string match *u_gate* [$inst getName]]} continue
        set enable [[$inst findITerm GATE] getNet]
        set clock [[$inst findITerm $clock_gate_clock_pin] getNet]
        if {$enable eq "NULL" || $clock eq "NULL"} continue
        dict lappend banks "[$enable getName] [$clock getName]" $inst
    }
    dict for {key gates} $banks {
        set flops 0
        foreach gate $gates {
            incr flops [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
        }
        if {[llength $gates] < 2 || $flops <= $::env(CTS_MERGE_GATES)} continue
        set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
        set kept [[[lindex $gates 0] findITerm GCLK] getNet]
        foreach gate [lrange $gates 1 end] {
            set net [[$gate findITerm GCLK] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $gate} continue
                $iterm disconnect
                $iterm connect $kept
            }
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
            incr merged_gates
        }
    }
    puts "CLOCK GATES $merged_gates inferred gates joined into the gate of their enable"
}

# CLOCK TREES
estimate_parasitics -placement
# A distance between buffers, if set, cuts the upper levels' wires into shorter pieces.
set tree_options {}
if {$::env(CTS_BUF_DISTANCE) > 0} { lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE) }
clock_tree_synthesis -sink_clustering_size $max_fanout -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW) -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -no_inverters {*}$tree_options
set ::clock_tree_built 1
estimate_parasitics -placement

# TREE NETS ACROSS MACRO ROWS
# No signal layer crosses an SRAM upright, so a tree net with loads beyond a macro row from its driver
# is routed round through the spine, several times longer than the tree builder reckons. With
# CTS_SPINE_BRANCHES set, the loads beyond each row get a buffer of their own near them, fed along the
# spine by repeaters.
proc driver_spot {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {$x / double($units)}] [expr {$y / double($units)}]
}
# A net feeds leaves when every load is a register, a gate or a buffer that drives only such pins.
proc feeds_leaves {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match clkbuf_* [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} { return 0 }
            }
        }
    }
    return 1
}
set spine_branches {}
if {$::env(CTS_SPINE_BRANCHES)} {
    set tree_nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf_* [$inst getName]] && $master ni $clock_gate_masters} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tree_nets [$iterm getNet] }
        }
    }
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set near [driver_spot $driver]
        set groups {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set far [driver_spot $iterm]
            if {[llength [clock_wire_path $near $far]] == 2} continue
            dict lappend groups [expr {[lindex $far 1] < [lindex $near 1] ? "south" : "north"}] $iterm
        }
        dict for {side iterms} $groups {
            set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            set spots [lmap iterm $iterms { driver_spot $iterm }]
            set centre [list [expr {[tcl::mathop::+ {*}[lmap spot $spots { lindex $spot 0 }]] / [llength $spots]}] \
                [expr {[tcl::mathop::+ {*}[lmap spot $spots { lindex $spot 1 }]] / [llength $spots]}]]
            set centre [clear_of_macros $centre]
            set path [clock_wire_path $near $centre]
            set length 0.0
            foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
                set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
            }
            # Each branch adds its buffers to every register below it, so only a way that the driver
            # cannot take at its slew gets one. A gate drives it badly, so a repeater stands by the gate.
            set gate_driven [expr {[[[$driver getInst] getMaster] getName] in $clock_gate_masters}]
            set reach [expr {$gate_driven ? $::env(CTS_SPINE_GATE_REACH) : \
                ([feeds_leaves $net] ? $::env(CTS_SPINE_LEAF_REACH) : $::env(CTS_SPINE_REACH))}]
            if {$length < $reach} continue
            set branch [insert_buffer -buffer_cell $::env(CTS_SPINE_CELL) -load_pins $pins \
                -buffer_name clock_spine_branch -net_name clock_spine_branch_net -location $centre]
            set pieces [expr {max(1, int(ceil($length / $::env(CTS_SPINE_PIECE))))}]
            set load [get_pins -of_objects $branch -filter "direction == input"]
            set first [expr {$gate_driven ? 0 : 1}]
            for {set piece [expr {$pieces - 1}]} {$piece >= $first} {incr piece -1} {
                set spot [clear_of_macros [point_along $path [expr {$length * $piece / $pieces}]]]
                set repeater [insert_buffer -buffer_cell $::env(CTS_SPINE_CELL) -load_pins [list $load] \
                    -buffer_name clock_spine_repeater -net_name clock_spine_repeater_net -location $spot]
                set load [get_pins -of_objects $repeater -filter "direction == input"]
            }
            puts "CLOCK SPINE [$net getName]: [llength $pins] loads $side of a macro row, [format %.0f $length] um, [expr {$pieces - $first}] repeaters"
            lappend spine_branches [list [$net getName] [llength $pins] $length [expr {$pieces - $first}]]
        }
    }
    estimate_parasitics -placement
}

# SRAM CLOCK LEAD
# The tree builder balances each SRAM gate with the registers and ignores pin latencies, so the SRAM
# gates are taken off the tree and fed from the clock pin by branches of their own. Two root buffers
# stand by the pin, one for the west and one for the east SRAMs. Each gate hangs on its root through a
# tap by the root, so that its long wire loads the tap alone, and the wire is repeated on its way up the
# spine. Delay cells in front of the gate then take up what is too early.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_spot [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}] \
    [expr {[$core yMin] / double($units) + 10.0}]]
# The SRAM gates are split by the core's middle, or with SRAM_CLOCK_SIDES = column by the column of
# macros that their SRAM stands in, where a core's middle leaves every gate on one root.
set sram_clock_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
if {$::env(SRAM_CLOCK_SIDES) eq "column"} {
    set centres [lmap macro $macros { set box [[$block findInst [get_full_name $macro]] getBBox]
        expr {([$box xMin] + [$box xMax]) / 2.0 / $units} }]
    set sram_clock_middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
}
set sides {}
set gates {}
set leaves {}
foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "is_register_clock == 1"]
    set gate [get_property [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] instance]
    if {![get_property $gate is_clock_gate]} { error "[get_full_name $macro] is not clocked through a clock gate" }
    set gate_clock [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
    set leaf [get_nets -of_objects $gate_clock]
    set iterm [[$block findInst [get_full_name $gate]] findITerm [get_property $gate_clock name]]
    $iterm disconnect
    $iterm connect $port_net
    lappend gates $macro $gate_clock
    lappend leaves [get_full_name $leaf]
    if {$::env(SRAM_CLOCK_SIDES) eq "column"} {
        set box [[$block findInst [get_full_name $macro]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    } else {
        set x [lindex [get_location $gate_clock] 0]
    }
    dict lappend sides [expr {$x < $sram_clock_middle ? "west" : "east"}] $gate_clock
}

# leaf buffers left without loads
foreach name [lsort -unique $leaves] {
    while {[set net [get_nets -quiet $name]] ne "" && ![llength [get_pins -of_objects $net -filter "direction == input"]]} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq "" || ![get_property [get_property $driver instance] is_buffer]} break
        set buffer [get_property $driver instance]
        set name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]]
        delete_instance $buffer
        delete_net $net
    }
}

set keep {}
dict for {side pins} $sides {
    set root [insert_buffer -buffer_cell $::env(SRAM_CLOCK_ROOT_CELL) -load_pins $pins \
        -buffer_name sram_clock_root -net_name sram_clock_root_net -location $root_spot]
    lappend keep $root [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
}

set lead_table {}
foreach {macro gate_clock} $gates {
    # tap by the root, and repeaters along the way to the gate
    set tap [insert_buffer -buffer_cell $::env(SRAM_CLOCK_TAP_CELL) -load_pins [list $gate_clock] \
        -buffer_name sram_clock_tap -net_name sram_clock_tap_net -location $root_spot]
    lappend keep $tap [get_nets -of_objects $gate_clock]
    set far [get_location $gate_clock]
    set path [clock_wire_path $root_spot $far]
    set length 0.0
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    set pieces [expr {int(ceil($length / $::env(SRAM_CLOCK_PIECE)))}]
    set load $gate_clock
    for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
        set spot [clear_of_macros [point_along $path [expr {$length * $piece / $pieces}]]]
        set repeater [insert_buffer -buffer_cell $::env(SRAM_CLOCK_TAP_CELL) -load_pins [list $load] \
            -buffer_name sram_clock_repeater -net_name sram_clock_repeater_net -location $spot]
        lappend keep $repeater [get_nets -of_objects $load]
        set load [get_pins -of_objects $repeater -filter "direction == input"]
    }
    estimate_parasitics -placement

    set delays [trim_sram_lead $macro $macros $::env(SRAM_CLOCK_DELAY_LIMIT)]
    puts "SRAM clock of [get_full_name $macro]: [expr {$pieces - 1}] repeaters, $delays delay cells"
    lappend lead_table [list $macro [expr {$pieces - 1}] $delays]
}

# Repairs leave the moved gates and their buffers as they are.
foreach object $keep {
    set_dont_touch $object
}

# PORT BUDGETS
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE HOLD
# scan_en fans out through its own tree to every scan flop and clock gate. A hold miss on it in shift is
# mended once, by delay cells at the root behind the port buffer, and not by the later repair at each
# of its thousands of leaves.
proc scan_enable_hold {} {
    with_output_to_variable text {report_checks -path_delay min -from [get_ports $::scan_enable_port] \
        -scene shift_fast -digits 4}
    if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} { error "no hold path from $::scan_enable_port in shift_fast" }
    return $slack
}
set enable_root [get_nets -of_objects [get_pins -of_objects \
    [get_cells -of_objects [get_nets -of_objects [get_ports $scan_enable_port]]] -filter "direction == output"]]
set enable_delays 0
while {[set enable_slack [scan_enable_hold]] < $::env(HOLD_SLACK_MARGIN) && $enable_delays < 4} {
    set delay [insert_buffer -buffer_cell $::env(SCAN_ENABLE_DELAY_CELL) -net [get_full_name $enable_root] \
        -buffer_name scan_enable_delay -net_name scan_enable_delay_net]
    set_dont_touch $delay
    incr enable_delays
    estimate_parasitics -placement
}
puts "SCAN ENABLE hold slack [format %.3f $enable_slack] ns in shift_fast, $enable_delays delay cells at the root"

# TIMING REPAIR
set extra_margin [expr {$::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
sram_hold_margin $extra_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend hold_cells $inst }
}

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement
sram_hold_margin 0

# OUTPUTS
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
set list_file [open $::env(RESULTS_DIR)/4_hold_buffers.txt w]
foreach inst $hold_cells { puts $list_file [$inst getName] }
close $list_file

# REPORTS
set report [open $::env(RESULTS_DIR)/4_cts.rpt w]
slack_table $report "placement estimate"
puts $report "\nsram                                        repeat  delays  lead_slow  lead_fast  registers  hold_slack"
foreach entry $lead_table {
    lassign $entry macro repeaters delays
    set clock_pin [get_pins -of_objects $macro -filter "is_register_clock == 1"]
    set around [sram_neighbours $macro $macros]
    set row [list [get_full_name $macro] $repeaters $delays \
        [expr {[mean_arrival $around func_slow] - [clock_arrival $clock_pin func_slow]}] \
        [expr {[mean_arrival $around func_fast] - [clock_arrival $clock_pin func_fast]}] [llength $around]]
    set worst ""
    foreach pin [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    puts $report [format "%-45s %5d %7d %10.3f %10.3f %10d  %10.3f" {*}$row $worst]
}
puts $report "(lead: mean clock arrival at the registers around the SRAM less that at its clock pin;\
    hold slack: worst over the scenes into its data pins, repaired to $::env(SRAM_HOLD_MARGIN) ns)"
set hold_area 0.0
foreach inst $hold_cells {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts $report [format "\nhold buffers %d, area %.1f um2" [llength $hold_cells] $hold_area]
close $report
foreach scene {func_slow func_fast} {
    report_clock_skew -scenes $scene >> $::env(RESULTS_DIR)/4_cts.rpt
    report_clock_skew -hold -scenes $scene >> $::env(RESULTS_DIR)/4_cts.rpt
    report_clock_latency -scenes $scene >> $::env(RESULTS_DIR)/4_cts.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(RESULTS_DIR)/4_cts.rpt
