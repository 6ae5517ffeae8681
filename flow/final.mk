# FINISHING
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
