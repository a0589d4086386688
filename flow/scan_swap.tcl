source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP
# The scan twin has two pins more, so the flop is rebuilt under its own name rather than swapped in place.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set twin [$db findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    # A flop placed before the swap, such as a spare, keeps its place.
    if {$status ni {NONE UNPLACED}} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm $scan_enable_pin] connect $scan_enable
    dict incr swapped "$master [$twin getName]"
}
dict for {pair count} $swapped {
    puts "SCAN swapped [format %6d $count] [join $pair { to }]"
}

# CLOCK GATE TEST ENABLES
# A gate that synthesis inferred has its test enable tied low. It goes to scan_en, so that shift clocks
# every flop behind it; the gates that the RTL places have scan_en there already.
set enabled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} continue
    set iterm [$inst findITerm $clock_gate_test_pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {$driver eq "NULL" && [llength [$net getBTerms]]} continue
        $iterm disconnect
    }
    $iterm connect $scan_enable
    incr enabled
}
puts "SCAN test enable of $enabled inferred clock gates on $scan_enable_port"

# CHECK
set plain {}
foreach cell [all_registers -cells] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {$master ni [dict values $scan_twins] && $master ni $clock_gate_masters && $master ne $sram_master} {
        dict incr plain $master
    }
}
if {[dict size $plain]} {
    error "SCAN registers without a scan twin: $plain"
}

# OUTPUT
write_db $::env(RESULTS_DIR)/2_1_scan.odb
write_def $::env(RESULTS_DIR)/2_1_scan.def
