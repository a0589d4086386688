# BAND BOXES
# A band spans the east region between the macro rows around it, or between a row and the core edge.
# Boxes are in database units; the macros are found by the patterns of the settings.
proc macro_row_boxes {block} {
    global macro_rows sram_master
    set boxes {}
    foreach {row orient west east} $macro_rows {
        set box {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $sram_master} continue
            set name [string map {\\ {}} [$inst getName]]
            if {![string match $west $name] && ![string match $east $name]} continue
            set bbox [$inst getBBox]
            set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            if {![llength $box]} {
                set box $corners
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                             [expr {min([lindex $box 1], [lindex $corners 1])}] \
                             [expr {max([lindex $box 2], [lindex $corners 2])}] \
                             [expr {max([lindex $box 3], [lindex $corners 3])}]]
            }
        }
        dict set boxes $row $box
    }
    return $boxes
}

proc band_boxes {block} {
    global macro_stack
    set rows [macro_row_boxes $block]
    set core [$block getCoreArea]
    set west [tcl::mathfunc::min {*}[lmap {row box} $rows { lindex $box 0 }]]
    set top [$core yMax]
    set bands {}
    foreach item $macro_stack {
        if {[dict exists $rows [lindex $item 0]]} {
            set bottom [lindex [dict get $rows [lindex $item end]] 1]
            if {[info exists open]} {
                dict set bands $open [list $west [lindex [dict get $rows [lindex $item 0]] 3] [$core xMax] $top]
                unset open
            }
            set top $bottom
        } else {
            set open $item
        }
    }
    if {[info exists open]} {
        dict set bands $open [list $west [$core yMin] [$core xMax] $top]
    }
    return $bands
}

# BAND FENCES
# A fence over each band holds the lane columns named for it in band_columns, the registers of
# band_registers that are not lanes, and the logic in their fan-in cones back to the next register.
# A fence keeps every other cell out, so the columns left out go to the spine. Returns the regions.
proc band_fences {block} {
    global band_columns band_registers scan_twins clock_gate_masters
    set stops [concat {*}$scan_twins $clock_gate_masters]
    set boxes [band_boxes $block]
    set regions {}
    set owned {}
    foreach {band spec} $band_columns {
        lassign $spec group columns
        set lanes {}
        foreach column $columns { lappend lanes [expr {2 * $column}] [expr {2 * $column + 1}] }
        set seeds {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getName] ni $stops} continue
            set name [string map {\\ {}} [$inst getName]]
            if {[regexp "^gen_group\\\[$group\\\]\\.u_group\\.gen_lane\\\[(\\d+)\\\]\\." $name -> lane]} {
                if {$lane in $lanes} { lappend seeds $inst }
                continue
            }
            foreach pattern [dict get $band_registers $band] {
                if {![string match gen_group* $pattern] && [string match $pattern $name]} {
                    lappend seeds $inst
                    break
                }
            }
        }
        set region [odb::dbRegion_create $block "band_fence_$band"]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}[dict get $boxes $band]
        set members 0
        set queue $seeds
        while {[llength $queue]} {
            set next {}
            foreach inst $queue {
                if {[dict exists $owned [$inst getName]]} continue
                dict set owned [$inst getName] $band
                $region addInst $inst
                incr members
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [$master getName] in $stops || [dict exists $owned [$source getName]]} continue
                    lappend next $source
                }
            }
            set queue $next
        }
        puts "BANDS fence $band: group $group, columns [join $columns {, }], [llength $seeds] registers, $members cells"
        lappend regions $region
    }
    return $regions
}
