# The 1.5 GHz grade keeps the block's modes, port budgets in picoseconds,
# drivers, loads and derates, and is held to revision B's rules from the start.
set tfw_period 666

# The layout flow reads a copy of this file from its results folder, so the
# block's file is then found beside the original that the flow settings name.
set block_sdc [file join [file dirname [info script]] tfw.sdc]
if {![file exists $block_sdc]} {
    set block_sdc [file join [file dirname $::env(CONSTRAINTS_SDC)] tfw.sdc]
}
source $block_sdc

# REV B RULES
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]
