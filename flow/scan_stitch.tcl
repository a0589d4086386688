set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches through buffers and clock gates.
proc clock_root {iterm} {
    global clock_gate_masters clock_roots
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set key [$net getName]
    if {[dict exists $clock_roots $key]} { return [dict get $clock_roots $key] }
    set root {}
    set ports [$net getBTerms]
    if {[llength $ports]} {
        set root [list [[lindex $ports 0] getName] 0]
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {$master in $clock_gate_masters} {
            set root [clock_root [$inst findITerm CLK]]
        } elseif {[llength $inputs] == 1} {
            set root [clock_root [lindex $inputs 0]]
            if {[llength $root] && [string match *inv* $master]} {
                lset root 1 [expr {1 - [lindex $root 1]}]
            }
        }
    }
    dict set clock_roots $key $root
    return $root
}

# Sorts instances along horizontal strips, west to east and back, from the south edge up.
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set stripe [expr {int($y / $strip)}]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set scan_masters [dict values $scan_twins]
set clock_roots {}
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![llength $root] || [lindex $root 1]} {
        error "SCAN [$inst getName]: clock [expr {[llength $root] ? "inverted from [lindex $root 0]" : "not traced to a port"}]"
    }
    dict lappend domains [lindex $root 0] $inst
}
dict for {clock insts} $domains {
    if {![dict exists $scan_chain_clocks $clock]} {
        error "SCAN flops on clock $clock, which has no chains"
    }
    puts "SCAN clock $clock: [llength $insts] flops"
}

# CHAINS
# The flops of a clock are cut into equal runs along one serpentine path. A chain that would end on
# the first stage of a synchronizer ends on its last other flop instead.
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {clock span} $scan_chain_clocks {
    lassign $span first last
    set order [serpentine [dict get $domains $clock] $strip]
    set count [expr {$last - $first + 1}]
    set total [llength $order]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set stages [lmap inst $chain { string match $sync_first_stage [string map {\\ {}} [$inst getName]] }]
        if {[lindex $stages end]} {
            set others [lsearch -exact -all $stages 0]
            if {![llength $others]} {
                error "SCAN chain [expr {$first + $index}] holds only synchronizer first stages"
            }
            set end [lindex $others end]
            set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
        }
        dict set chains [expr {$first + $index}] $chain
    }
}

# STITCH
# scan_out is tied low in the netlist. The port leaves its tie and is driven by the chain's last flop
# through an AND with scan_en, so that it stays low in mode func and needs no functional budget.
set scan_out_master [$db findMaster $scan_out_gate]
proc output_net {inst} {
    global block
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return [$pin getNet]
}

proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        set driver [$net getFirstOutput]
        if {[llength $loads] || $driver eq "NULL"} return
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] > 1} return
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

dict for {index chain} $chains {
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    if {[set previous [$port getNet]] eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $port connect $previous
    }
    foreach inst $chain {
        set pin [$inst findITerm $scan_data_pin]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm "$scan_out_port\[$index\]"]
    set tie [$port getNet]
    $port disconnect
    remove_dead_drivers $tie
    set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm $scan_enable_port] getNet]
    set net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $net
    $port connect $net
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    set last [string map {\\ {}} [[lindex $chain end] getName]]
    puts "SCAN chain [format %2d $index] [format %5d [llength $chain]] flops, ends at $last"
}

# SCAN ENABLE TREE
# Every load of the enable gets a buffer tree of the library's fanout, built bottom up on clusters
# of neighbours along the serpentine.
set enable [[$block findBTerm $scan_enable_port] getNet]
set loads [lmap pin [$enable getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
set buffer [$db findMaster $scan_buffer]
set buffer_input [lindex [lmap pin [$buffer getMTerms] { expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? [$pin getName] : [continue]} }] 0]
set buffer_output [lindex [lmap pin [$buffer getMTerms] { expr {[$pin getIoType] eq "OUTPUT" ? [$pin getName] : [continue]} }] 0]
set level 0
set buffers 0
while {[llength $loads] > $scan_fanout} {
    incr level
    set insts [lsort -unique [lmap pin $loads { $pin getInst }]]
    set order [serpentine $insts [expr {$strip * int(pow(sqrt($scan_fanout), $level - 1))}]]
    set next {}
    for {set start 0} {$start < [llength $order]} {incr start $scan_fanout} {
        set cluster [lrange $order $start [expr {$start + $scan_fanout - 1}]]
        set x 0
        set y 0
        foreach inst $cluster {
            lassign [$inst getLocation] cx cy
            incr x $cx
            incr y $cy
        }
        set name "scan_enable_buffer_${level}_[llength $next]"
        set inst [odb::dbInst_create $block $buffer $name]
        set net [odb::dbNet_create $block "scan_enable_${level}_[llength $next]"]
        [$inst findITerm $buffer_output] connect $net
        foreach member $cluster {
            foreach pin [$member getITerms] {
                if {[$pin getNet] eq $enable && [$pin isInputSignal]} {
                    $pin disconnect
                    $pin connect $net
                }
            }
        }
        [$inst findITerm $buffer_input] connect $enable
        $inst setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
        $inst setPlacementStatus PLACED
        lappend next [$inst findITerm $buffer_input]
        incr buffers
    }
    set loads $next
}
puts "SCAN enable tree: $buffers buffers in $level levels"
