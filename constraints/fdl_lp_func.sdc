# Functional mode of the low-power stepping fdl_lp, as the flow reads it: the base constraints, then
# the ECO revision's hold uncertainty of 0.06 ns and transition limit of 0.8 ns on data nets. Sign-off
# reads the same two files in this order. Paths count from the project's root.
source constraints/fdl_func.sdc
source constraints/fdl_eco.sdc
