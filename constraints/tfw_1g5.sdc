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

# W READY BEFORE THE TREE
# The W data and strobe registers are clocked through copies of the W gate,
# 20 to 30 ps ahead of the mean register arrival once the tree stands (G4,
# G5), and axi_wready reaches all 578 of their load selects. With ideal clocks
# synthesis and placement saw 70 ps to spare there and built the ready three
# gates deep into each flop's input, which missed by 27 ps after routing (G5).
# Until the tree stands the ready is therefore budgeted 60 ps later. The tree's
# own budgets replace this once the flow reads the file again after the tree.
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_input_delay {*}$outside -max [expr {355 + 60}] [get_ports axi_wready]
}
