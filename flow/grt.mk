# GLOBAL ROUTE
# Layer reserves are set just before routing, so that the placer does not see
# them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl

# REPAIR ON GLOBAL ROUTES
# Repair aims 15% under the 120 ps slew limit. Detailed routing took one net
# that repair on global routes had met over the limit, to 127.7 ps at sign-off
# (S6).
export SLEW_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl
