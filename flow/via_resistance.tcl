# The platform's wire estimates set every via to a tenth of the resistance in the technology LEF,
# which extraction then uses too. Before extraction the LEF's values are put back, so that long
# nets with many vias are timed and repaired as sign-off sees them.
proc lef_via_resistance {} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
            puts "VIA $layer $ohms ohm"
            set cut 0
        } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
            set cut 0
        }
    }
    close $lef
}
