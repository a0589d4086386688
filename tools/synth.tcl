set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count 4
set start [clock milliseconds]

# LIBRARIES
# The standard cells go first because the first Liberty file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# CELLS
# Scan flops are left to the scan step, which swaps plain flops for them after the floorplan.
set_dont_use {
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*
}
# The pad library is not read here, so this pattern finds nothing yet.
set_dont_use -quiet sg13g2_IOPad*
# The RTL instantiates this clock gate, which the library marks dont_use, and clock gating infers it.
unset_dont_use sg13g2_slgcp_1

# SETTINGS
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set includes {}
foreach folder $env(SYNTH_INCLUDES) { lappend includes -include $folder }
read_rtl -top fdl -parameter GROUPS=$env(SYNTH_GROUPS) {*}$includes {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# An always-enabled gate is dropped unless it is dont_touch, and layout expects one gate for each
# SRAM and each MAC group.
set clock_gates [get_cells *.u_gate.u_cell]
if {![llength $clock_gates]} { error "no clock gate instance *.u_gate.u_cell found" }
set_dont_touch $clock_gates

# CLOCK GATING
# With SYNTH_GATE_BITS (least:most), banks of at least that many register bits that share a load enable
# get a gate of their own on the ungated clock, of at most that many bits each. Registers whose clock is
# already gated in their module keep their enable multiplexer, so that no gate stands in series behind
# another. The equivalence check reads the hints of these gates.
set gating [expr {[info exists env(SYNTH_GATE_BITS)] && $env(SYNTH_GATE_BITS) ne ""}]
if {$gating} {
    if {![regexp {^(\d+):(\d+)$} $env(SYNTH_GATE_BITS) -> least most]} {
        error "SYNTH_GATE_BITS must be least:most, not $env(SYNTH_GATE_BITS)"
    }
    set_clock_gating -cells $env(SYNTH_GATE_CELL) -min_bits $least -max_bits $most -not_behind_gates
}

# SYNTHESIS
set out $env(SYNTH_OUT)
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_netlist $out/fdl.v
if {$gating} { write_hints $out/hints }

# REPORTS
report_results > $out/results.txt
report_self_check >> $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/paths.txt
report_checks -path_count 5 >> $out/paths.txt
report_check_types -violators > $out/design_rules.txt

# cells and area by kind
set kinds {SRAMs flops latches {clock gates} buffers inverters ties logic}
foreach kind $kinds { set count($kind) 0; set area($kind) 0.0 }
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind SRAMs
    } elseif {[string match sg13g2_*df* $name]} {
        set kind flops
    } elseif {[string match sg13g2_dl?r* $name] || [string match sg13g2_dlh* $name]} {
        set kind latches
    } elseif {[string match sg13g2_*lgcp_* $name]} {
        set kind {clock gates}
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        set kind buffers
    } elseif {[string match sg13g2_inv_* $name]} {
        set kind inverters
    } elseif {[string match sg13g2_tie* $name]} {
        set kind ties
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [get_property $cell area]}]
}

set cells 0
set total 0.0
foreach kind $kinds {
    incr cells $count($kind)
    set total [expr {$total + $area($kind)}]
}
set report [open $out/report.txt w]
puts $report "fdl, GROUPS=$env(SYNTH_GROUPS), slow corner 1.08 V 125 C, constraints $env(SYNTH_SDC)\n"
puts $report [format "%-12s %8s %14s %7s" kind cells "area (um2)" share]
foreach kind [concat $kinds total] {
    if {$kind eq "total"} {
        set number $cells
        set sum $total
    } else {
        set number $count($kind)
        set sum $area($kind)
    }
    puts $report [format "%-12s %8d %14.1f %6.1f%%" $kind $number $sum [expr {$total > 0 ? 100.0 * $sum / $total : 0}]]
}
puts $report "\nstandard cells: [expr {$cells - $count(SRAMs)}], [format %.1f [expr {$total - $area(SRAMs)}]] um2"
puts $report "wall time of the run: [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
puts $report "setup slack (ideal clocks, estimated wires): worst [format %.3f [worst_slack -max]] ns,\
    total [format %.3f [total_negative_slack -max]] ns"
close $report
