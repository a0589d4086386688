set ::clock_tree_built 1
set design_db $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [info script]] scenes.tcl]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# TRACKS
# The cells' pins sit on the site and row grid, so every signal layer gets tracks on that grid.
lassign $track_pitch pitch_x pitch_y
set step_x [expr {round($pitch_x * $units)}]
set step_y [expr {round($pitch_y * $units)}]
foreach layer $track_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    if {[lindex $xs 1] - [lindex $xs 0] != $step_x || [lindex $ys 1] - [lindex $ys 0] != $step_y
        || [lindex $xs 0] % $step_x || [lindex $ys 0] % $step_y} {
        odb::dbTrackGrid_destroy $grid
        make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset 0 -y_offset 0
        puts "Tracks of $layer set to $pitch_x by $pitch_y um"
    }
}

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments $::env(ROUTE_LAYER_ADJUSTMENTS)
dict for {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
# The routed clock wires are slower than the tree's estimate and shift the registers apart, so hold and
# setup are repaired again with the routes' parasitics.
estimate_parasitics -global_routing
sram_hold_margin [expr {$::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set list_file [open $::env(RESULTS_DIR)/5_hold_buffers.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $list_file [$inst getName] }
}
close $list_file
detailed_placement
check_placement
set congestion_file $::env(RESULTS_DIR)/5_congestion.rpt
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
sram_hold_margin 0
write_db $::env(RESULTS_DIR)/5_global_route.odb

# OVERFLOW
# The report gives each edge over its adjusted capacity. The adjustment is only a reserve for the
# detailed router, so an edge overflows when its usage is above the capacity that its tracks have
# even at the smallest adjustment, and the excess over the adjusted capacity is reported beside it.
set least_adjustment [tcl::mathfunc::min {*}[dict values $adjustments]]
set excess 0
set excess_edges 0
set overflow 0
set overflow_edges 0
if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
        incr excess [expr {$usage - $capacity}]
        incr excess_edges
        set tracks [expr {int($capacity / (1.0 - $least_adjustment))}]
        if {$usage > $tracks} {
            incr overflow [expr {$usage - $tracks}]
            incr overflow_edges
        }
    }
    close $file
}

# CONGESTION AT THE BAND MOUTHS
# Bands are the gaps between rows of macros, and their mouths the west ends, where the spine's wires
# enter. Each horizontal layer is cut at the mouth, and the nets whose guides cross the cut are set
# against the tracks there that the grid leaves free, less the layer's adjustment.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set rows {}
foreach box [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $macro_boxes] {
    if {[llength $rows] && abs([$box yMin] - [lindex $rows end 0]) < $units} {
        lset rows end 1 [expr {max([lindex $rows end 1], [$box yMax])}]
        lset rows end 2 [expr {min([lindex $rows end 2], [$box xMin])}]
    } else {
        lappend rows [list [$box yMin] [$box yMax] [$box xMin]]
    }
}
set core [$block getCoreArea]
set bands {}
set below [list [$core yMin] [$core yMin] [$core xMax]]
foreach row [concat $rows [list [list [$core yMax] [$core yMax] [$core xMax]]]] {
    set gap [expr {[lindex $row 0] - [lindex $below 1]}]
    if {$gap > 20 * $units} {
        lappend bands [list [lindex $below 1] [lindex $row 0] [expr {min([lindex $below 2], [lindex $row 2])}]]
    }
    set below $row
}

# The cut runs along the gcell line next to the mouth, so that a guide of one gcell, which holds a
# via and no crossing, never counts.
set gcell_xs [[$block getGCellGrid] getGridX]
set cuts {}
foreach band $bands {
    set mouth [lindex $band 2]
    set x [lindex $gcell_xs 0]
    foreach line $gcell_xs {
        if {abs($line - $mouth) < abs($x - $mouth)} { set x $line }
    }
    lset band 2 $x
    foreach layer {Metal3 Metal5} {
        lappend cuts [list {*}$band [$tech findLayer $layer]]
    }
}
set free {}
set blocked {}
set crossing {}
foreach cut $cuts {
    lassign $cut low high x layer
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y > $low && $y < $high} { incr tracks }
    }
    lappend free $tracks
    lappend blocked 0
    lappend crossing 0
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set index 0
                foreach cut $cuts {
                    lassign $cut low high x layer
                    set overlap [expr {min([$wire yMax], $high) - max([$wire yMin], $low)}]
                    if {[$wire getTechLayer] eq $layer && [$wire xMin] <= $x && [$wire xMax] >= $x && $overlap > 0} {
                        lset blocked $index [expr {[lindex $blocked $index] + $overlap / $step_y + 1}]
                    }
                    incr index
                }
            }
        }
        continue
    }
    set seen {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set index 0
        foreach cut $cuts {
            lassign $cut low high x layer
            if {[$guide getLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x
                && [$box yMax] > $low && [$box yMin] < $high && ![dict exists $seen $index,[$box yMin]]} {
                dict set seen $index,[$box yMin] 1
                lset crossing $index [expr {[lindex $crossing $index] + 1}]
            }
            incr index
        }
    }
}
set mouth_report {}
foreach cut $cuts tracks $free lost $blocked nets $crossing {
    lassign $cut low high x layer
    set capacity [expr {int(($tracks - $lost) * (1 - [dict get $adjustments [$layer getName]]))}]
    lappend mouth_report [format "band %7.1f-%7.1f um, cut at x %7.1f um, %-7s %5d nets / %5d tracks (%3.0f%%)" \
        [expr {double($low) / $units}] [expr {double($high) / $units}] [expr {double($x) / $units}] [$layer getName] \
        $nets $capacity [expr {$capacity > 0 ? 100.0 * $nets / $capacity : 999}]]
}

set report [open $::env(RESULTS_DIR)/5_global_route.rpt w]
puts $report "overflow: $overflow tracks on $overflow_edges gcell edges"
puts $report "over the adjusted capacity: $excess tracks on $excess_edges gcell edges"
puts $report [join $mouth_report \n]
close $report
puts [join $mouth_report \n]

estimate_parasitics -global_routing
set report [open $::env(RESULTS_DIR)/5_global_route.rpt a]
puts $report ""
slack_table $report "global route estimate"
close $report
