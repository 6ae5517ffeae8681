# Revision B keeps the clocks, port budgets and derates of the A0 constraints
# in every mode (SIGNOFF_MODE as there) and tightens two rules only: hold
# uncertainty from 5 to 10 ps and the transition limit from 120 to 80 ps.
# Setup uncertainty stays at 25 ps.
source [file join [file dirname [info script]] tfw.sdc]

# REV B RULES
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]
