source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/2_1_scan.odb

# SUPPLY PINS
# VDDARRAY! of the SRAMs joins VDD.
foreach {net patterns} $supply_pins {
    set kind [expr {$net eq "VDD" ? "-power" : "-ground"}]
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern $kind
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# The straps are a grid of their own: in the rails' grid, pdngen gives up on the rails near them (PDN-0179).
# Each strap lies over a rail of its own net, VSS at even row edges and VDD at odd ones, so the rail
# stacks to TopMetal1 never pass through a strap of the other net.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set strap_row [expr {2 * int($core_strap_pitch / $row_height / 4) + 1}]
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $core_strap_width -spacing [expr {$row_height - $core_strap_width}] \
    -starts_with POWER -pitch $core_strap_pitch -offset [expr {$strap_row * $row_height - $core_strap_width / 2}]
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 pairs over the full height cross VDD! below and VDDARRAY! above, and VSS! everywhere.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# OUTPUT
write_db $::env(RESULTS_DIR)/2_2_pdn.odb
write_def $::env(RESULTS_DIR)/2_2_pdn.def
