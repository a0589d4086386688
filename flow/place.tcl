source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] bands.tcl]

read_db $::env(RESULTS_DIR)/2_2_pdn.odb
read_sdc $::env(SDC_FILE)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# ESTIMATES
# The technology LEF gives a quarter of the routed wire resistance and half its capacitance. The
# platform's layer values, fitted to extraction, are read first, and the layer averages come from them.
source $::env(WIRE_RC_TCL)
set_wire_rc -signal -layers $wire_layers_signal
set_wire_rc -clock -layers $wire_layers_clock
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ROW ENDS
# Wires that leave a band for the spine turn north or south at the west ends of the macro rows,
# and the first global routes overflowed there. Cells at the row ends are therefore kept sparse.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
dict for {row box} [macro_row_boxes $block] {
    lassign [lmap value $box { expr {$value / double($dbu)} }] west bottom east top
    create_blockage -region [list [expr {$west - $row_end_width}] [expr {max($bottom - $row_end_margin, $core_bottom)}] \
        $west [expr {min($top + $row_end_margin, $core_top)}]] -max_density $row_end_density
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the outside load never lands on inner logic.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# With band_columns, the first placement is fenced by band, and the fences come down before the
# repairs, whose buffers belong to no band.
set fences [expr {[llength $band_columns] ? [band_fences $block] : {}}]
global_placement -timing_driven -density $place_density
foreach region $fences {
    foreach inst [$region getRegionInsts] { $region removeInst $inst }
    odb::dbRegion_destroy $region
}

# CONSTANT NETS
# Timing sees no slew on a constant net, yet the repairs inside timing-driven placement string
# buffers and inverters on the scan enable and on the tie nets. Those are taken off again: the
# enable gets its own tree below, and every tie load gets a tie cell of its own.
proc strip_repeaters {net} {
    set block [ord::get_db_block]
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            set output [lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
            set next [$output getNet]
            if {$next ne "NULL" && ![llength [$next getBTerms]]} {
                foreach load [strip_repeaters $next] {
                    lassign $load inner inverted
                    lappend loads [list $inner [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $next
                continue
            }
        }
        lappend loads [list $pin 0]
    }
    return $loads
}

proc flatten_constant {net {opposite ""}} {
    set block [ord::get_db_block]
    set loads [strip_repeaters $net]
    set inverted {}
    foreach load $loads {
        lassign $load pin flip
        if {[$pin getNet] ne "NULL"} continue
        if {$flip} { lappend inverted $pin } else { $pin connect $net }
    }
    # Loads behind an odd number of inverters go on a tie of the other kind, or on one inverter.
    if {[llength $inverted]} {
        set other [odb::dbNet_create $block "[$net getName]_opposite"]
        if {$opposite ne ""} {
            lassign [split $opposite /] cell port
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "[$net getName]_opposite_tie"]
            [$tie findITerm $port] connect $other
        } else {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::constant_inverter] "[$net getName]_opposite_inverter"]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $other
            lassign [[[lindex $inverted 0] getInst] getLocation] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
        }
        foreach pin $inverted { $pin connect $other }
    }
    puts "PLACE [$net getName]: [llength $loads] loads, [llength $inverted] inverted"
}

flatten_constant [[$block findBTerm $scan_enable_port] getNet]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# The test ports are constant in mode func, so the port buffering above passes them by. They get
# their buffers once the chains and the enable tree are in, by the pins, and repairs must not take
# them out again.
set test_port_buffers {}
foreach name $port_buffer_test_ports {
    foreach port [get_ports $name] {
        set net [get_nets -of_objects $port]
        if {$net eq "" || [llength [get_pins -of_objects $net]] == 0} continue
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        set spot [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        lappend test_port_buffers [insert_buffer -buffer_cell $port_buffer_cell -net [get_full_name $net] \
            -buffer_name port_buffer -net_name port_buffer_net -location $spot]
    }
}
set_dont_touch $test_port_buffers
global_placement -incremental -density $place_density

# TIE CELLS
set tie_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set port "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"
    if {[dict exists $tie_ports $port]} { lappend tie_nets $net [dict get $tie_ports $port] }
}
foreach {net opposite} $tie_nets {
    flatten_constant $net $opposite
}
# Ties shared by a few loads still ran to 1.35 ns of slew at sign-off, so every load gets its own.
foreach port [dict keys $tie_ports] {
    repair_tie_fanout -separation $tie_separation $port
}

# REPAIR
# Placement times mode func alone, where the enable tree is constant and gets no slew, so its wires are
# sized with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup
# Rebuffering for setup can leave a small driver on a long wire, so slew and load are repaired again.
repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count $report_paths -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup.rpt
report_worst_slack -max -digits 3 > $reports/3_place_slack.rpt
report_tns -max -digits 3 >> $reports/3_place_slack.rpt
report_design_area >> $reports/3_place_slack.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Band use is the area of the cells whose centre lies in the band, over the band. The band's own
# registers are counted where they landed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [band_boxes $block]
set core [$block getCoreArea]
dict set boxes spine [list [$core xMin] [$core yMin] \
    [tcl::mathfunc::min {*}[lmap {band box} $boxes { lindex $box 0 }]] [$core yMax]]
set used [dict map {band box} $boxes { expr 0 }]
set own {}
set home {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set inside ""
    dict for {band box} $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict incr used $band [expr {[$master getWidth] * [$master getHeight]}]
            set inside $band
            break
        }
    }
    if {[$master getName] ni [dict values $scan_twins]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {band patterns} $band_registers {
        if {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
            dict incr own $band
            if {$inside eq $band} { dict incr home $band }
            break
        }
    }
}
set file [open $reports/3_place_bands.rpt w]
puts $file [format "%-6s %8s %8s %8s %8s  %14s  %6s  %s" band x1 y1 x2 y2 cells use "own registers inside"]
dict for {band box} $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set registers [expr {[dict exists $own $band] ? "[expr {[dict exists $home $band] ? [dict get $home $band] : 0}] of [dict get $own $band]" : "-"}]
    set line [format "%-6s %8.2f %8.2f %8.2f %8.2f  %10.0f um2  %5.1f%%  %s" $band \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
        [expr {[dict get $used $band] / double($dbu * $dbu)}] [expr {100 * [dict get $used $band] / $area}] $registers]
    puts $file $line
    puts "PLACE band $line"
}
close $file

# OUTPUT
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
