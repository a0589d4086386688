source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
}

# DESIGN
read_db $design_db
set block [ord::get_db_block]

# MODES AND CORNERS
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set scenes {func_slow func_fast shift_slow shift_fast}

proc slack_table {channel parasitics} {
    puts $channel "scene        setup_wns  setup_tns   hold_wns   hold_tns   ($parasitics)"
    foreach scene $::scenes {
        puts $channel [format "%-10s %10.3f %10.3f %10.3f %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# ESTIMATES
source $::env(WIRE_RC_TCL)
set_wire_rc -signal -layers $wire_layers_signal
set_wire_rc -clock -layers $wire_layers_clock
set_dont_use $dont_use_cells
foreach mode {func shift} {
    set_mode $mode
    set_max_fanout $max_fanout [current_design]
}

source [file join [file dirname [info script]] via_resistance.tcl]

# SRAM HOLD MARGIN
# Repairs aim hold into the SRAMs further than elsewhere. A pin uncertainty replaces the clock's own, so
# the SDC's hold uncertainty is added back; with no extra the pins time as the SDC says.
proc sram_hold_margin {extra} {
    foreach mode {func shift} {
        set_mode $mode
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $extra}] \
                [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
        }
    }
}
