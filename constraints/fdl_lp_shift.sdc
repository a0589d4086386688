# Shift mode of the low-power stepping fdl_lp, as the flow reads it: the base constraints, then the
# ECO revision's hold uncertainty and transition limit. Sign-off reads the same two files in this order.
source constraints/fdl_shift.sdc
source constraints/fdl_eco.sdc
