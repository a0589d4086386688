# ISLAND CONTENTS
# Each island holds the cells of spare_cells in that order, then its ties. The flop gets the width of
# its scan twin, which the scan swap puts in its place.
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set contents {}
set counts {}
foreach name $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "SPARES no cell $name in the libraries"
    }
    set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} $name ""] ""]
    dict incr counts $kind
    if {[dict get $counts $kind] > 1} {
        append kind [dict get $counts $kind]
    }
    lappend contents $kind $master
}

# The placement gives no tie of its own to a load of a fixed tie or of a dont-touch cell, so the
# island's low loads are shared out over enough ties to keep each within max_fanout.
set low_loads 0
foreach {kind master} $contents {
    if {[dict exists $scan_twins [$master getName]]} {
        incr low_loads
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr low_loads }
    }
}
set low_ties [expr {int(ceil($low_loads / double($max_fanout)))}]
for {set tie 1} {$tie <= $low_ties} {incr tie} {
    lappend contents [expr {$tie > 1 ? "tielo$tie" : "tielo"}] $tie_low
}
lappend contents tiehi $tie_high

set island_width 0
set flop_count 0
foreach {kind master} $contents {
    set width [$master getWidth]
    if {[dict exists $scan_twins [$master getName]]} {
        set width [[$db findMaster [dict get $scan_twins [$master getName]]] getWidth]
        incr flop_count
    }
    incr island_width $width
}
if {$flop_count != 1} {
    error "SPARES spare_cells holds $flop_count flops, wants one"
}

# KEEP-OUT BOXES
# Islands keep spare_margin from the core edge and from every macro with its halo.
set margin [expr {round($spare_margin * $dbu)}]
set core [$block getCoreArea]
set inner [list [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
    [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keep_out {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_x - $margin}] [expr {[$box yMin] - $halo_y - $margin}] \
        [expr {[$box xMax] + $halo_x + $margin}] [expr {[$box yMax] + $halo_y + $margin}]]
}

# Nor at the west ends of the macro rows, where the placement keeps cells sparse by a blockage that a
# fixed cell may not stand under.
set end_width [expr {round($row_end_width * $dbu)}]
set end_margin [expr {round($row_end_margin * $dbu)}]
dict for {row insts} $row_insts {
    set west [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]]
    set bottom [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] yMin }]]
    set top [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] yMax }]]
    lappend keep_out [list [expr {$west - $end_width - $margin}] [expr {$bottom - $end_margin - $margin}] \
        $west [expr {$top + $end_margin + $margin}]]
}

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# GRID
# Grid points sit at the centres of pitch-sized cells over the core. An island is centred on its
# point, on the row that holds the point, and snapped to that row's sites.
lassign $spare_pitch pitch_x pitch_y
set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($pitch_y * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
        lappend points [list $x $y]
    }
}

set tie_pin_low [[lindex [lmap pin [$tie_low getMTerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0] getName]
set tie_pin_high [[lindex [lmap pin [$tie_high getMTerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0] getName]
set clock_port [lindex $scan_chain_clocks 0]
set clock_net [[$block findBTerm $clock_port] getNet]
if {$clock_net eq "NULL"} {
    error "SPARES port $clock_port has no net"
}

# PLACEMENT
set islands {}
set skipped 0
set spare_area 0
set occupied {}
foreach point $points {
    lassign $point point_x point_y
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$point_y < [$box yMin] || $point_y >= [$box yMax]} continue
        set site_step [[$row getSite] getWidth]
        set x [expr {[$box xMin] + round(($point_x - $island_width / 2.0 - [$box xMin]) / double($site_step)) * $site_step}]
        if {$x >= [$box xMin] && $x + $island_width <= [$box xMax]} {
            set found [list $row $x [$box yMin]]
            break
        }
    }
    if {$found eq ""} {
        incr skipped
        continue
    }
    lassign $found row x y
    set island [list $x $y [expr {$x + $island_width}] [expr {$y + [[$row getSite] getHeight]}]]
    set clear [expr {[lindex $island 0] >= [lindex $inner 0] && [lindex $island 1] >= [lindex $inner 1]
        && [lindex $island 2] <= [lindex $inner 2] && [lindex $island 3] <= [lindex $inner 3]}]
    foreach box [concat $keep_out $occupied] {
        if {[boxes_overlap $island $box]} { set clear 0 }
    }
    if {!$clear} {
        incr skipped
        continue
    }
    lappend occupied $island

    set index [llength $islands]
    set high [odb::dbNet_create $block "spare_${index}_high"]
    set low_nets {}
    set low_pins {}
    set logic {}
    set cells {}
    set cursor $x
    foreach {kind master} $contents {
        set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        set width [$master getWidth]
        if {$master eq $tie_low} {
            set net [odb::dbNet_create $block "spare_${index}_[regsub tielo $kind low]"]
            [$inst findITerm $tie_pin_low] connect $net
            lappend low_nets $net
        } elseif {$master eq $tie_high} {
            [$inst findITerm $tie_pin_high] connect $high
        } elseif {[dict exists $scan_twins [$master getName]]} {
            lappend low_pins [$inst findITerm D]
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm CLK] connect $clock_net
            set width [[$db findMaster [dict get $scan_twins [$master getName]]] getWidth]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend low_pins $iterm }
            }
            lappend logic $inst
        }
        incr cursor $width
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        lappend cells [$master getName]
    }
    set share [expr {int(ceil([llength $low_pins] / double([llength $low_nets])))}]
    for {set load 0} {$load < [llength $low_pins]} {incr load} {
        [lindex $low_pins $load] connect [lindex $low_nets [expr {$load / $share}]]
    }
    # Logic cells only, because the clock tree builder stops at a dont-touch flop.
    foreach inst $logic {
        $inst setDoNotTouch 1
    }
    lappend islands [list "spare_$index" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cells]
}

# REPORT
set file [open $::env(RESULTS_DIR)/1_spares.txt w]
puts $file [format "%-10s %10s %10s  %s" island x y cells]
foreach island $islands {
    lassign $island name x y cells
    puts $file [format "%-10s %10.2f %10.2f  %s" $name $x $y [join $cells " "]]
}
close $file

set spare_area [expr {$spare_area / double($dbu * $dbu)}]
puts "SPARES [llength $islands] islands placed, $skipped grid points skipped, [expr {[llength $islands] * [llength $contents] / 2}] cells,\
      [format %.0f $spare_area] um2, [format %.2f [expr {100 * $spare_area / $cell_area}]]% of the\
      [format %.0f $cell_area] um2 of standard cells"
