include $(dir $(DESIGN_CONFIG))../flow/config.mk

# REVISION B
# The ECO starts from the routed A0 database and its extracted parasitics, and
# times and repairs against the revision B constraints.
export FLOW_VARIANT = eco
export SDC_FILE = $(PROJECT_DIR)/constraints/tfw_revb.sdc
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/tfw_revb.sdc
export ECO_SOURCE_DB = $(RESULTS_DIR)/a0/5_2_route.odb
export ECO_SOURCE_SPEF = $(RESULTS_DIR)/a0/6_final.spef

# TIMING CORNERS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# REPAIR
# Margins and the number of rounds are derived in the ECO's run record.
export SLEW_MARGIN = 0

# Slew aim under the 80 ps limit. Sign-off read 82.2 ps at SS on nets that
# this session had repaired to 79.3 ps (run B3 on E2), 3.7% more, so the aim
# of 75 ps leaves 6%.
export ECO_SLEW_AIM = 75
export SETUP_SLACK_MARGIN = 3
export HOLD_SLACK_MARGIN = 3
export ECO_ROUNDS = 3

# Buffer beside a register whose output net is over the limit. An SDFHx1 with
# this buffer next to it reads 66 ps at SS.
export ECO_DRIVER_BUFFER = BUFx4_ASAP7_75t_R
