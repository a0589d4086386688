source [file join [file dirname [info script]] libraries.tcl]

# NETLIST
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set flop_count 0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
        incr flop_count
    }
}

# OUTLINE
foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set placed_area [expr {($cell_area + $scan_area) * $tree_repair_growth}]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    # Until a level's outline is declared, its core is sized from the netlist at the target utilization
    # and aspect, in whole sites and rows.
    set core_target [expr {($placed_area + $macro_area) / $core_utilization}]
    set core_width [expr {round(sqrt($core_target * $core_aspect) / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
    puts "FLOORPLAN core sized from the netlist: [format %.2f $core_width] x [format %.2f $core_height] um"
}
set core_rows [expr {round($core_height / $row_height)}]
set utilization [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]

puts "FLOORPLAN standard cells      [format %9d $cell_count] cells [format %12.0f $cell_area] um2"
puts "FLOORPLAN scan swap           [format %9d $flop_count] flops [format %12.0f $scan_area] um2"
puts "FLOORPLAN tree and repair     [format %15.2f $tree_repair_growth] x"
puts "FLOORPLAN growth factor       [format %15.3f [expr {$placed_area / $cell_area}]] x"
puts "FLOORPLAN cells placed                        [format %12.0f $placed_area] um2"
puts "FLOORPLAN SRAMs               [format %9d $macro_count]       [format %12.0f $macro_area] um2"
puts "FLOORPLAN core [format %.2f $core_width] x [format %.2f $core_height] um ($core_rows rows),\
      aspect [format %.4f [expr {$core_width / $core_height}]],\
      utilization [format %.2f [expr {100 * $utilization}]]%"

# The outline is frozen: a netlist that has outgrown it stops here rather than crowd the placement.
if {$utilization > $core_utilization + $outline_fit_tolerance} {
    error "FLOORPLAN the netlist needs [format %.2f [expr {100 * $utilization}]]% of the frozen core,\
        over the [format %.0f [expr {100 * $core_utilization}]]% target: resize the outline or the netlist"
}

lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_ux + $margin_right}] [expr {$core_uy + $margin_top}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
lassign $track_pitch pitch_x pitch_y
foreach layer $track_layers {
    make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset 0 -y_offset 0
}

# BAND AREA
# A band holds its registers and the logic in their fan-in cones, traced back to the next register.
set registers {}
foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] [get_full_name $cell]
    }
}
set owner {}
foreach {band patterns} $band_registers {
    dict for {name plain} $registers {
        foreach pattern $patterns {
            if {[string match $pattern $plain] && ![dict exists $owner $name]} {
                dict set owner $name $band
                dict lappend band_seeds $band $name
            }
        }
    }
}
set band_area {}
foreach {band patterns} $band_registers {
    set queue [dict get $band_seeds $band]
    set area 0.0
    while {[llength $queue]} {
        set next {}
        foreach name $queue {
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [[$driver getInst] getName]
                if {[dict exists $owner $source] || [dict exists $registers $source]
                    || [[[$driver getInst] getMaster] isBlock]} continue
                dict set owner $source $band
                lappend next $source
            }
        }
        set queue $next
    }
    dict set band_area $band [expr {$area * ($cell_area + $scan_area) / $cell_area * $tree_repair_growth}]
}

# MACRO ROWS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
foreach {row orient west east} $macro_rows {
    dict set row_orient $row $orient
    set found {}
    foreach pattern [list $west $east] {
        set match [lmap inst $macros { expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]
        if {[llength $match] != 1} {
            error "FLOORPLAN $row: pattern $pattern matches [llength $match] macros"
        }
        lappend found [lindex $match 0]
    }
    dict set row_insts $row $found
}

# BAND ROWS
set sram [$db findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set east_width [expr {2 * $macro_width + $macro_gap_x}]
set single_rows [expr {int(ceil($macro_height / $row_height))}]
set pair_rows [expr {int(ceil((2 * $macro_height + $macro_gap_y) / $row_height))}]

set band_rows $core_rows
set band_total 0.0
foreach item $macro_stack {
    if {[llength $item] == 2} {
        incr band_rows -$pair_rows
    } elseif {[dict exists $row_orient $item]} {
        incr band_rows -$single_rows
    } else {
        set band_total [expr {$band_total + [dict get $band_area $item]}]
    }
}
if {$band_rows < 3 * $band_min_rows} {
    error "FLOORPLAN core of $core_rows rows leaves $band_rows rows for the bands"
}

# A band must also carry the wires of the macro pins that face it west to the spine, on its
# horizontal layers at the share that the router leaves free.
set route_height {}
for {set index 0} {$index < [llength $macro_stack]} {incr index} {
    set item [lindex $macro_stack $index]
    if {[dict exists $band_area $item]} {
        set above [lindex $macro_stack $index-1]
        set below [lindex $macro_stack $index+1]
        set facing {}
        if {$above ne "" && [dict get $row_orient [lindex $above end]] eq "R0"} { lappend facing [lindex $above end] }
        if {$below ne "" && [dict get $row_orient [lindex $below 0]] eq "MX"} { lappend facing [lindex $below 0] }
        set nets {}
        foreach row $facing {
            foreach inst [dict get $row_insts $row] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} continue
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} continue
                    dict set nets [$net getName] 1
                }
            }
        }
        set height [expr {[dict size $nets] * $pitch_y / ([llength $band_route_layers] * $band_route_share)}]
        dict set route_height $item $height
        puts "FLOORPLAN band $item: [dict size $nets] nets of [join $facing { and }] need [format %.1f $height] um\
              on [join $band_route_layers { and }] at [expr {round(100 * $band_route_share)}]%"
    }
}

# The small band gets what its area or its wires need, the large ones share the rest by area.
set mean_density [expr {$band_total / ($band_rows * $row_height * $east_width)}]
set rows {}
set large_total 0.0
foreach {band area} $band_area {
    set need [expr {int(ceil($area / ($mean_density * $row_height * $east_width)))}]
    if {$need <= $band_min_rows || $area < 0.1 * $band_total} {
        set wires [expr {int(ceil([dict get $route_height $band] / $row_height))}]
        dict set rows $band [expr {max($band_min_rows, $need, $wires)}]
    } else {
        set large_total [expr {$large_total + $area}]
    }
}
set left [expr {$band_rows - [tcl::mathop::+ 0 {*}[dict values $rows]]}]
set large [lmap {band area} $band_area { expr {[dict exists $rows $band] ? [continue] : $band} }]
foreach band [lrange $large 0 end-1] {
    dict set rows $band [expr {round($left * [dict get $band_area $band] / $large_total)}]
}
dict set rows [lindex $large end] [expr {$left - [tcl::mathop::+ 0 {*}[lmap band [lrange $large 0 end-1] { dict get $rows $band }]]}]
foreach band $large {
    if {[dict get $rows $band] * $row_height < [dict get $route_height $band]} {
        puts "FLOORPLAN band $band is lower than its wires need"
    }
}

puts "FLOORPLAN east region [format %.2f $east_width] um wide, spine [format %.2f [expr {$core_width - $east_width}]] um"
puts "FLOORPLAN macro rows: single $single_rows rows, back-to-back pair $pair_rows rows, bands $band_rows rows"
foreach {band area} $band_area {
    set height [expr {[dict get $rows $band] * $row_height}]
    puts "FLOORPLAN band $band [format %9.0f $area] um2 placed, [dict get $rows $band] rows,\
          [format %.2f $height] um, density [format %.1f [expr {100 * $area / ($height * $east_width)}]]%"
}
set spine_area [expr {$placed_area - $band_total}]
set spine_width [expr {$core_width - $east_width}]
puts "FLOORPLAN spine [format %9.0f $spine_area] um2 placed, density\
      [format %.1f [expr {100 * $spine_area / ($spine_width * $core_height)}]]%"

# MACRO PLACEMENT
# The lower row of a back-to-back pair sits on the row grid, the upper one exactly one gap above it.
set west_x [expr {round(($core_ux - 2 * $macro_width - $macro_gap_x) * $dbu)}]
set east_x [expr {round(($core_ux - $macro_width) * $dbu)}]
set top [expr {round($core_uy * $dbu)}]
set row_dbu [$site getHeight]
set height_dbu [$sram getHeight]
proc place_row {row y} {
    global row_insts row_orient west_x east_x
    foreach inst [dict get $row_insts $row] x [list $west_x $east_x] {
        $inst setOrient [dict get $row_orient $row]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
foreach item $macro_stack {
    if {[llength $item] == 2} {
        set bottom [expr {$top - $pair_rows * $row_dbu}]
        place_row [lindex $item 1] $bottom
        place_row [lindex $item 0] [expr {$bottom + $height_dbu + round($macro_gap_y * $dbu)}]
    } elseif {[dict exists $row_orient $item]} {
        set bottom [expr {$top - $single_rows * $row_dbu}]
        place_row $item $bottom
    } else {
        set bottom [expr {$top - [dict get $rows $item] * $row_dbu}]
    }
    set top $bottom
}
if {$top != round($core_ly * $dbu)} {
    error "FLOORPLAN macro stack ends at [expr {$top / double($dbu)}], core starts at $core_ly"
}
foreach inst $macros {
    set box [$inst getBBox]
    puts "FLOORPLAN [$inst getName] [$inst getOrient] at\
          [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}

# ROUTING CHANNELS
# Wires between the bands cross the macro rows in the spine. The slot between the two macros of a row
# and the die margin east of them hold a few tracks, which draw far more wires than they carry, so
# they are closed to the vertical layers.
set tech [$db getTech]
set die_ux [expr {round(($core_ux + $margin_right) * $dbu)}]
foreach {row orient west east} $macro_rows {
    lassign [dict get $row_insts $row] west_inst east_inst
    set y1 [[$west_inst getBBox] yMin]
    set y2 [[$west_inst getBBox] yMax]
    foreach layer $channel_blocked_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] [[$west_inst getBBox] xMax] $y1 [[$east_inst getBBox] xMin] $y2
        odb::dbObstruction_create $block [$tech findLayer $layer] [[$east_inst getBBox] xMax] $y1 $die_ux $y2
    }
}

# ROW CUTS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 20

# SPARE CELLS
if {[llength $spare_pitch]} {
    source [file join [file dirname [info script]] spares.tcl]
}

# PINS
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set die_height [format %.2f [expr {$core_uy + $margin_top}]]
set middle [format %.2f [expr {$die_height / 2}]]
set spine_ux [format %.2f [expr {$west_x / double($dbu) - $macro_halo_x}]]
# The south pins keep clear of band C's mouth, where the wires of history 4 and 5 enter the spine.
set south_ux [format %.2f [expr {$spine_ux * $pins_south_share}]]
set sides [list \
    $pins_west_upper left:$middle-$die_height \
    $pins_west_lower left:0-$middle \
    $pins_south bottom:0-$south_ux]
set assigned {}
foreach {patterns region} $sides {
    set names {}
    foreach name $ports {
        if {[dict exists $assigned $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                dict set assigned $name $region
                break
            }
        }
    }
    puts "FLOORPLAN [llength $names] pins at $region"
    set_io_pin_constraint -pin_names $names -region $region
}
if {[dict size $assigned] != [llength $ports]} {
    error "FLOORPLAN pins without a side: [lmap name $ports { expr {[dict exists $assigned $name] ? [continue] : $name} }]"
}
place_pins -hor_layers $pin_layers_west -ver_layers $pin_layers_south -corner_avoidance $pin_corner_avoidance

# OUTPUT
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
