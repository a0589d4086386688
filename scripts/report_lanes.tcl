set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/bands.tcl

# LAYOUT
set def [expr {[info exists ::env(LANES_DEF)] ? $::env(LANES_DEF) : "$::env(RESULTS_DIR)/3_place.def"}]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [band_boxes $block]
if {![dict size $boxes]} { error "LANES no band in $def" }

# LANE REGISTERS
# Only registers keep their names through synthesis, so a lane is located by its flops.
set flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_group\[(\d+)\]\.u_group\.gen_lane\[(\d+)\]\.u_lane\.} $name -> group lane]} {
        lassign [[$inst getBBox] xMin] x
        set box [$inst getBBox]
        dict lappend flops "$group [expr {$lane / 2}]" [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![dict size $flops]} { error "LANES no lane register in $def" }

# TAP BITS
# Tap d of group g leaves the low SRAM of bank g for d < 3 and the high one above, on DOUT bits
# [18 (d mod 3) + 17 : 18 (d mod 3)].
proc tap_x {group column} {
    set half [expr {$column < 3 ? "lo" : "hi"}]
    set first [expr {18 * ($column % 3)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string match "u_coef*gen_bank?${group}?*u_ram_${half}*" [string map {\\ {}} [$inst getName]]]} continue
        set sum 0.0
        for {set bit $first} {$bit < $first + 18} {incr bit} {
            lassign [[$inst findITerm "A_DOUT\[$bit\]"] getAvgXY] found x y
            if {!$found} { error "LANES no place for DOUT bit $bit of [$inst getName]" }
            set sum [expr {$sum + $x}]
        }
        return [expr {$sum / 18 / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    error "LANES no $half coefficient SRAM of group $group"
}

# REPORT
set bands [dict keys $boxes]
puts [format "%-5s %6s %9s %11s %12s %12s" band column "tap x" registers "in band" "centre x"]
foreach band $bands group {0 1 2} {
    if {$band eq ""} break
    lassign [dict get $boxes $band] x1 y1 x2 y2
    set rows {}
    for {set column 0} {$column < 6} {incr column} {
        set spots [dict get $flops "$group $column"]
        set inside 0
        set sum 0.0
        foreach spot $spots {
            lassign $spot x y
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { incr inside }
            set sum [expr {$sum + $x}]
        }
        lappend rows [list $column [tap_x $group $column] [llength $spots] [expr {100.0 * $inside / [llength $spots]}] \
            [expr {$sum / [llength $spots] / $dbu}]]
    }
    foreach row [lsort -real -index 1 $rows] {
        lassign $row column x count share centre
        puts [format "%-5s %6d %9.1f %11d %11.1f%% %12.1f" $band $column $x $count $share $centre]
    }
}
puts "(columns of each band from west to east by the mean x of their tap's DOUT bits; in band: share of the\
    column's lane registers placed inside the band, the rest in the spine or another band)"
