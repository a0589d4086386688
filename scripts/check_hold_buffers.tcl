if {[catch {
    set limit $::env(HOLD_BUFFER_LIMIT)
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
    read_def $::env(RESULTS_DIR)/final.def
    set block [ord::get_db_block]

    # HOLD CELLS
    # Hold repair names its cells holdN, and the flow lists what each repair added.
    set listed [dict create]
    set lists [glob -nocomplain $::env(RESULTS_DIR)/*_hold_buffers.txt]
    if {![llength $lists]} { error "no list of hold buffers in $::env(RESULTS_DIR)" }
    foreach path $lists {
        set file [open $path]
        foreach name [split [string trim [read $file]] \n] {
            if {$name ne ""} { dict set listed $name 1 }
        }
        close $file
    }

    # AREAS
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $listed [$inst getName]] || [regexp {^hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    if {$cell_area == 0} { error "no standard cells in final.def" }
} message]} {
    puts "check_hold_buffers: cannot run: $message"
    exit 2
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "check_hold_buffers: %d hold cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.2f%%)" \
    $hold_count $hold_area $cell_area $share $limit]
if {$share > $limit} {
    puts "check_hold_buffers: FAIL"
    exit 1
}
puts "check_hold_buffers: pass"
exit 0
