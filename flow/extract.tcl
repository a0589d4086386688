# Sign-off extracts the routed layout from its DEF in the open tools, and this step does the same, so
# that the flow's last report and checks read the parasitics that sign-off will time.
set final [file rootname $::env(EXTRACT_DEF)]

# DESIGN
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $final.def

# PARASITICS
# The kit's rules are nominal. The slow and fast files scale capacitance by the spread of its other rule sets.
source [file join [file dirname [info script]] via_resistance.tcl]
lef_via_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${final}_nominal.spef
set nominal [open ${final}_nominal.spef]
set text [read $nominal]
close $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "${final}_nominal.spef has no capacitance unit of 1 PF" }
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open ${final}_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
}
file delete ${final}_nominal.spef
