# The 1.5 GHz grade takes the block's flow settings and changes only what is
# set below.
include $(dir $(DESIGN_CONFIG))config.mk

# GRADE
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tfw_1g5/synth/tfw.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tfw_1g5.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# PLACEMENT
# Repair in global placement buffers scan_en as a chain of some 3,600 cells
# that the tree step replaces. The grade builds the tree right after placement
# repair instead, so that the chain no longer counts in its placed area.
export POST_RESIZE_TCL = $(FLOW_DIR)/place_scan_enable.tcl

# GLOBAL ROUTE
# Each constant output gets a tie cell of its own (G3: eight constant outputs
# on one buffer read 108.2 ps against 80 ps).
export PORT_TIES_SPLIT = 1

# POWER GRID
# M5 straps 2.7 um apart for each net (G3: VDD drop 3.46% at a row stub fed
# from one strap).
export PDN_M5_PITCH = 2.7
