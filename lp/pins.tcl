# The pins of the low-power stepping are those of the level that it replaces. Each port's shapes are
# read from that level's DEF and drawn again on this floorplan, which must have the same die; a port
# that the DEF lacks, or a DEF port that this design lacks, stops the run. With PINS_SCALE set to 1, a
# level with a die of its own takes the pins in the same order on the same edges, each moved along its
# edge in proportion to the die and put back on its layer's track.
source [file join [file dirname [info script]] .. flow libraries.tcl]

set floorplan $::env(RESULTS_DIR)/1_floorplan.odb
read_db $floorplan
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# PINS OF THE DEF
# DEF PINS entries: "- name + NET net ... + LAYER layer ( x1 y1 ) ( x2 y2 ) + PLACED ( x y ) orient ;"
set source [open $::env(PINS_DEF)]
set text [read $source]
close $source
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} { error "PINS no UNITS in $::env(PINS_DEF)" }
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> dx1 dy1 dx2 dy2]} {
    error "PINS no DIEAREA in $::env(PINS_DEF)"
}
set die [$block getDieArea]
set scale [expr {double($units) / $def_units}]
set stretch [expr {[info exists ::env(PINS_SCALE)] && $::env(PINS_SCALE) eq "1"}]
if {!$stretch} {
    foreach {mine theirs} [list [$die xMin] $dx1 [$die yMin] $dy1 [$die xMax] $dx2 [$die yMax] $dy2] {
        if {$mine != round($theirs * $scale)} { error "PINS the die differs from that of $::env(PINS_DEF)" }
    }
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} { error "PINS no PINS section in $::env(PINS_DEF)" }
set shapes {}
set supplies 0
foreach entry [lrange [split $section ";"] 0 end-1] {
    set entry [string map {\n " "} $entry]
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} { error "PINS unread entry: [string trim $entry]" }
    set name [string map {\\ {}} $name]
    # The supply pins come with the power grid, which the grid's own script draws again.
    if {[regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $entry]} { incr supplies; continue }
    set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    set places [regexp -all -inline {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry]
    if {[llength $layers] != 6 || [llength $places] != 4} { error "PINS $name: not one placed shape in the DEF" }
    lassign $layers -> layer x1 y1 x2 y2
    lassign $places -> px py orient
    if {$orient ne "N"} { error "PINS $name: orientation $orient is not read" }
    dict set shapes $name [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
}
if {[dict size $shapes] + $supplies != $count} { error "PINS $count pins declared, [dict size $shapes] signal and $supplies supply pins read" }

# A pin on the west or east edge keeps its place in proportion to the die's height, one on the south
# or north edge in proportion to its width, and its centre goes to the nearest track of its layer.
proc along_edge {box from die layer} {
    lassign $box x1 y1 x2 y2
    lassign $from fx1 fy1 fx2 fy2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$x1 == $fx1 || $x2 == $fx2} {
        set track [nearest_track [$grid getGridY] [expr {($y1 + $y2) / 2.0 * [$die dy] / double($fy2 - $fy1)}]]
        set left [expr {$x1 == $fx1 ? [$die xMin] : [$die xMax] - $width}]
        return [list $left [expr {$track - $height / 2}] [expr {$left + $width}] [expr {$track + $height / 2}]]
    }
    if {$y1 == $fy1 || $y2 == $fy2} {
        set track [nearest_track [$grid getGridX] [expr {($x1 + $x2) / 2.0 * [$die dx] / double($fx2 - $fx1)}]]
        set bottom [expr {$y1 == $fy1 ? [$die yMin] : [$die yMax] - $height}]
        return [list [expr {$track - $width / 2}] $bottom [expr {$track + $width / 2}] [expr {$bottom + $height}]]
    }
    error "PINS a pin at $box lies on no edge of the die"
}

proc nearest_track {tracks value} {
    set best ""
    foreach track $tracks {
        if {$best eq "" || abs($track - $value) < abs($best - $value)} { set best $track }
    }
    return $best
}

# PINS OF THIS FLOORPLAN
# The grid's supply ports are left out here too, if the floorplan has them yet.
set moved 0
set ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
foreach name $ports {
    if {![dict exists $shapes $name]} { error "PINS port $name is not in $::env(PINS_DEF)" }
}
dict for {name shape} $shapes {
    if {$name ni $ports} { error "PINS port $name of $::env(PINS_DEF) is not in this design" }
    set bterm [$block findBTerm $name]
    lassign $shape layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "PINS $name: no layer $layer_name" }
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
    if {$stretch} {
        set box [along_edge $box [lmap value [list $dx1 $dy1 $dx2 $dy2] { expr {round($value * $scale)} }] $die $layer]
    }
    set same 0
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 1} {
        set boxes [[lindex $bpins 0] getBoxes]
        if {[llength $boxes] == 1} {
            set old [lindex $boxes 0]
            set same [expr {[[$old getTechLayer] getName] eq $layer_name && \
                [list [$old xMin] [$old yMin] [$old xMax] [$old yMax]] eq $box}]
        }
    }
    if {$same} continue
    foreach bpin $bpins { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus PLACED
    incr moved
}
puts "PINS [dict size $shapes] pins as in $::env(PINS_DEF), $moved of them redrawn"

write_db $floorplan
write_def $::env(RESULTS_DIR)/1_floorplan.def
