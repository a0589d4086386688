# Delay per millimetre of a clock wire repeated by one buffer at a fixed spacing, at the slow corner,
# with the clock layers' estimated resistance and capacitance. Run with LIB, TECH_LEF, SC_LEF, WIRE_RC_TCL.
set stages 12
set cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set spacings {200 400 600 800 1000 1500 2000 3000}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(LIB)
source $::env(WIRE_RC_TCL)

# CHAIN NETLIST
set verilog [file join [pwd] repeated_wire.v]
set file [open $verilog w]
puts $file "module chain (input a, output y);"
for {set stage 0} {$stage <= $stages} {incr stage} { puts $file "  wire n$stage;" }
puts $file "  assign n0 = a;"
puts $file "  assign y = n$stages;"
for {set stage 0} {$stage < $stages} {incr stage} {
    puts $file "  CELL r$stage (.A(n$stage), .X(n[expr {$stage + 1}]));"
}
puts $file "endmodule"
close $file

puts [format "%-14s %8s %10s %10s" cell spacing ps_per_mm slew_ns]
foreach cell $cells {
    foreach spacing $spacings {
        set text [string map [list CELL $cell] [read [set file [open $verilog]]]]
        close $file
        set copy [file join [pwd] chain_$cell.v]
        set file [open $copy w]
        puts $file $text
        close $file
        ord::clear
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        read_liberty $::env(LIB)
        read_verilog $copy
        link_design chain
        set length [expr {($stages + 2) * $spacing}]
        initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$length + 20}] 40] -core_area [list 10 10 [expr {$length + 10}] 30]
        make_tracks
        source $::env(WIRE_RC_TCL)
        set_wire_rc -signal -layers {Metal4 Metal5}
        set block [ord::get_db_block]
        set units [$block getDbUnitsPerMicron]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set inst [$block findInst r$stage]
            $inst setLocation [expr {round((10 + ($stage + 1) * $spacing) * $units)}] [expr {round(10 * $units)}]
            $inst setPlacementStatus PLACED
        }
        place_pin -pin_name a -layer Metal4 -location [list 10 10] -pin_size {0.4 0.4}
        place_pin -pin_name y -layer Metal4 -location [list [expr {10 + ($stages + 1) * $spacing}] 10] -pin_size {0.4 0.4}
        create_clock -name clk -period 10 [get_ports a]
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        # the middle stages, clear of the ends
        set first [get_pins r3/A]
        set last [get_pins r[expr {$stages - 3}]/A]
        set delay [expr {[get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]}]
        set slew [get_property $last slew_max_rise]
        puts [format "%-14s %8d %10.1f %10.3f" $cell $spacing [expr {1000 * $delay / (($stages - 6) * $spacing / 1000.0)}] $slew]
    }
}
