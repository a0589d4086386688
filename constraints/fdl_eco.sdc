# CLOCKS
# Read after the mode's own constraints, whose setup uncertainty stays.
set_clock_uncertainty -hold 0.06 [all_clocks]

# DESIGN RULES
# The clock-path limit of 0.5 ns from the mode's constraints still binds on clock nets.
set_max_transition 0.8 [current_design]
