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
