# CLOCK TREE
# The stock step builds the tree between two hooks of the project's own. The
# first copies clock gates out to the leaves and takes the register files off
# the clock net, the second hangs them back ahead of their registers, reads the
# SDC again for the port budgets and repairs.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/tfw.sdc

# Low Vt buffers keep the insertion delay short, so that less of it is exposed
# to the 5% derates. Nets in the upper half of the tree get a non-default rule.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -apply_ndr half $(CTS_TOOL_ARGS)
export CTS_MAX_SKEW = 30
export CTS_CLOCK_SLEW = 55

# Clock gates
export CTS_GATE_SINKS = 32
export CTS_GATE_SPAN = 40
export CTS_GATE_STRONG = ICGx2_ASAP7_75t_R

# Register files
# Rev B holds every net to 80 ps on the same tree. A BUFx8 read 83 to 90.5 ps
# at its register file's clock pins at SS (B2), so one size up is taken.
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_MACRO_REPEATER = BUFx8_ASAP7_75t_L
export CTS_MACRO_LEAD = 50

# Slew at SS on placement wires of the net that a register file's buffer taps.
# Rev B's limit is 80 ps, and an upper tree net tapped at an aim of 90 read
# 99.2 ps at sign-off, so the aim leaves 15 ps for routing.
export CTS_MACRO_SLEW = 65

# REPAIR
export HOLD_SLACK_MARGIN = 10

# The size that port buffering gives most inputs.
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# SCAN ENABLE TREE
export SCAN_TREE_LEAF = 24
export SCAN_TREE_LEAF_SPAN = 40
export SCAN_TREE_FANOUT = 12
