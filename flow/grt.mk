# GLOBAL ROUTE
# Layer reserves are set just before routing, so that the placer does not see
# them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl
