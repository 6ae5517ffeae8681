# The 1.5 GHz grade takes the block's flow settings and changes only what is
# set below.
include $(dir $(DESIGN_CONFIG))config.mk

# GRADE
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tfw_1g5/synth/tfw.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tfw_1g5.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# GLOBAL ROUTE
# Port nets are held from global routing on, so that repair keeps every port
# behind its buffer.
export PORT_NETS_FIXED = 1
