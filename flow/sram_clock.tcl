# SRAM CLOCK LEAD
# Each SRAM is clocked SRAM_CLOCK_LEAD ahead of the mean clock arrival at the registers that it reads
# from and writes to. The clock tree stage sets the lead on estimated wires, and the routed repair
# trims it again on extracted ones. Edits re-estimate the wires only where ::sram_clock_estimate is set,
# since on the routed database that would overwrite the extracted parasitics.
set ::sram_clock_estimate 1

proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
    expr {$sum / [llength $pins]}
}

# registers that the SRAM's outputs reach and that drive its inputs
proc sram_neighbours {macro macros} {
    set around {}
    foreach pin [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only] {
        lappend around {*}[get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
    }
    foreach pin [get_fanin -to [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"] -startpoints_only] {
        if {[get_property $pin is_register_clock] && [get_property $pin instance] ni $macros} {
            lappend around $pin
        }
    }
    return $around
}

# distance of an SRAM clock pin from its lead, late counting double
proc lead_miss {clock_pin around} {
    set late [expr {$::env(SRAM_CLOCK_LEAD) - [mean_arrival $around func_slow] + [clock_arrival $clock_pin func_slow]}]
    expr {$late > 0 ? 2 * $late : -$late}
}

proc get_location {pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    lmap value [$inst getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }
}

proc insert_delay {cell pin location} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay_net -location $location]
    if {$::sram_clock_estimate} { estimate_parasitics -placement }
    return $buffer
}

proc remove_delay {buffer pin} {
    set block [ord::get_db_block]
    set feed [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    set spare [get_nets -of_objects $pin]
    set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin name]]
    # Further up a chain of delay cells the cell and its feed are still held; the trim holds what stays
    # again at its end.
    unset_dont_touch $feed
    unset_dont_touch $buffer
    $iterm disconnect
    $iterm connect [$block findNet [get_full_name $feed]]
    delete_instance $buffer
    delete_net $spare
    if {$::sram_clock_estimate} { estimate_parasitics -placement }
}

# Delay cells go in front of the SRAM's clock gate one at a time, each the one of the list that brings
# the SRAM nearest its lead, and the delay cell next to the gate is taken out again while that brings
# it nearer. Arriving late counts double, since the SRAM's inputs have time to spare. Returns the count
# of delay cells in front of the gate.
proc trim_sram_lead {macro macros limit} {
    set clock_pin [get_pins -of_objects $macro -filter "is_register_clock == 1"]
    set gate [get_property [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] instance]
    set gate_clock [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
    set around [sram_neighbours $macro $macros]
    set location [get_location $gate_clock]
    set count 0
    # Cells and nets held from repairs are let go while they are edited, and held again after.
    unset_dont_touch [get_nets -of_objects $gate_clock]
    set driver [get_property [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"] instance]
    if {[string match sram_clock_delay* [get_full_name $driver]]} {
        unset_dont_touch $driver
        unset_dont_touch [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    while {$count < $limit && [set miss [lead_miss $clock_pin $around]] > 0.05} {
        set best ""
        set driver [get_property [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"] instance]
        if {[string match sram_clock_delay* [get_full_name $driver]]} {
            set master [get_property $driver ref_name]
            remove_delay $driver $gate_clock
            set cost [lead_miss $clock_pin $around]
            set driver [insert_delay $master $gate_clock $location]
            if {$cost < $miss} { set best [list remove $cost] }
        }
        foreach cell $::env(SRAM_CLOCK_DELAY_CELLS) {
            set buffer [insert_delay $cell $gate_clock $location]
            set cost [lead_miss $clock_pin $around]
            remove_delay $buffer $gate_clock
            if {$cost < $miss && ($best eq "" || $cost < [lindex $best 1])} { set best [list $cell $cost] }
        }
        if {$best eq ""} break
        if {[lindex $best 0] eq "remove"} {
            remove_delay $driver $gate_clock
        } else {
            insert_delay [lindex $best 0] $gate_clock $location
        }
        incr count
    }

    # the delay cells now in front of the gate
    set delays 0
    set load $gate_clock
    while 1 {
        set_dont_touch [get_nets -of_objects $load]
        set driver [get_property [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] instance]
        if {![string match sram_clock_delay* [get_full_name $driver]]} break
        set_dont_touch $driver
        incr delays
        set load [get_pins -of_objects $driver -filter "direction == input"]
    }
    return $delays
}
