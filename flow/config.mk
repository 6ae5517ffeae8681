PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = tfw
export DESIGN_NICKNAME = tfw
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/tfw.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tfw.sdc

# LIBRARIES
# Regular Vt is the base flavour (taps, fill, ties, hold buffers). Low and
# super-low Vt are there for repair. Timing runs at the slow and fast corners,
# with the register files' typical view in both.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# The platform's list is kept, with DFFHQx4 added because it has no scan twin.
# The platform sets the list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# The outline is fixed since RTL freeze. It is what 57% utilization of the
# standard cells and macros of the frozen netlist gave at 1.7:1, with a 2 um
# margin, in the first routed run.
export DIE_AREA = 0 0 255.52 151.894
export CORE_AREA = 2.052 2.16 253.476 149.85
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export ROW_MIN_WIDTH = 2.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING
# Signals stay on M2 to M7 (M1 is left to the cells' own pins); M8 and M9
# carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# LATER STAGES
# The clock tree, global route and finishing settings live in files of their
# own, so that a change there reruns that stage and the ones after it alone.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/grt.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
