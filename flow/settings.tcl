# OUTLINE
# The core was sized at RTL freeze from the frozen netlist at the utilization and aspect below, and is
# kept, so that a later netlist moves neither the pins nor the grid.
set core_size {2374.08 1897.56}    ;# width height, 4946 sites by 502 rows
set core_utilization 0.66          ;# standard cells and SRAMs over core area
set outline_fit_tolerance 0.005    ;# rounding of the frozen core to whole sites and rows
set utilization_tolerance 0.05     ;# placed, the clock tree and hold repair still to come
set core_aspect 1.25               ;# width over height
set aspect_tolerance 0.005
set tree_repair_growth 1.18        ;# clock tree and timing repair on top of the scan-swapped netlist
set core_margin {7.56 7.56 7.68 7.68} ;# bottom top left right: two rows, sixteen sites

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}        ;# x y, on the cells' pin grid

# MACROS
# Rows from the top of the core. Patterns name the west and the east macro.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_rows {
    R1 R0 {u_coef*gen_bank?0?*u_ram_lo*} {u_coef*gen_bank?0?*u_ram_hi*}
    R2 MX {u_history*gen_ram?0?*} {u_history*gen_ram?1?*}
    R3 R0 {u_history*gen_ram?2?*} {u_history*gen_ram?3?*}
    R4 MX {u_coef*gen_bank?1?*u_ram_lo*} {u_coef*gen_bank?1?*u_ram_hi*}
    R5 R0 {u_history*gen_ram?4?*} {u_history*gen_ram?5?*}
}
set macro_stack {R1 A {R2 R3} B {R4 R5} C} ;# top to bottom; a pair stands back to back
set macro_gap_y 3.78               ;# back-to-back rows, one blocked site row
set macro_gap_x 4.80               ;# between the two macros of a row
set macro_halo_x 2.40
set macro_halo_y 3.78              ;# channel in front of the pin edge
set channel_blocked_layers {Metal2 Metal4}

# BANDS
# Registers that each band must hold; the logic in their fan-in cones goes with them.
set band_registers {
    A {gen_group?0?*}
    B {gen_group?1?*}
    C {u_history*gen_ram?4?* u_history*gen_ram?5?*}
}
set band_min_rows 8
set band_columns {}                ;# band {group {lane columns held in the band}}, fenced in placement
set band_route_layers {Metal3 Metal5}
set band_route_share 0.4
set tie_cells {sg13g2_tiehi sg13g2_tielo}

# PINS
set pins_west_upper {sol_in_*}
set pins_west_lower {sol_out_*}
set pins_south {clk rst_n h* test_mode scan_*}
set pins_south_share 0.7
set pin_layers_west {Metal3}
set pin_layers_south {Metal2 Metal4}
set pin_corner_avoidance 20.0

# ROUTING LAYERS
set signal_layers {Metal1 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}
set reserved_layers {TopMetal2}

# GRID
set supply_pins {
    VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
    VSS {^VSS$ ^VSS!$}
}
set rail_width 0.44
set top_strap_width 4.0            ;# TopMetal1, vertical, the block's supply pins
set top_strap_spacing 4.0
set top_strap_pitch 100.8
set core_strap_width 2.0           ;# Metal5, horizontal, each centred on a rail of its own net
set core_strap_pitch 98.28         ;# 26 rows
set sram_strap_width 2.0           ;# Metal5 over each SRAM
set sram_strap_spacing 2.0
set sram_strap_pitch 21.0

# SCAN
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 16
set scan_chain_clocks {clk {0 14} hclk {15 15}}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_buffer sg13g2_buf_4
set scan_out_gate sg13g2_and2_1
set scan_fanout 8
set sync_first_stage {*sync_stage1*}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_test_pin SCE        ;# test enable of the gates that have one
set clock_gate_clock_pin CLK

# PLACEMENT
set place_density 0.62
set row_end_width 200.0
set row_end_margin 40.0
set row_end_density 20
set port_buffer_cell sg13g2_buf_2
set port_buffer_test_ports {test_mode scan_en scan_in* scan_out*}
set tie_ports {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}   ;# tie output and its opposite
set tie_separation 1.0            ;# keeps repairs from merging ties again
set constant_inverter sg13g2_inv_2
set max_fanout 8
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set wire_layers_signal {Metal2 Metal3 Metal4}
set wire_layers_clock {Metal4 Metal5}
set report_paths 20

# SPARE CELLS
# Islands of spare cells on a regular pitch over the standard-cell area; none with an empty pitch.
set spare_pitch {}
set spare_cells {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_dfrbp_1}
set spare_margin 20.0              ;# clear of macro halos and the core edge

# LEVEL
# A level with a floorplan of its own reads its settings over these.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
