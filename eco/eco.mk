# REVISION B ECO
# The ECO runs as a flow variant of its own on copies of the routed A0
# database and its parasitics, so that A0's files and stamps stay as they are.
# The stock flow then fills, extracts and streams the result.
ECO_WORK := build/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/tfw/eco
ECO_REPORTS := $(ECO_WORK)/reports/asap7/tfw/eco
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/eco/config.mk WORK_HOME=$(CURDIR)/$(ECO_WORK) NUM_CORES=$(THREADS)
ECO_VIEWS := odb def gds v spef
ECO_INPUTS = $(STAMPS)/final.sha256 eco/eco.mk eco/config.mk eco/eco.tcl eco/corners.tcl \
    constraints/tfw.sdc constraints/tfw_revb.sdc flow/config.mk flow/final.mk flow/final_report.tcl flow/layer_rc.tcl
MODES := func scan_shift

# $(call corner_timing,ODB,SPEF,REPORT_STEM,LOG_STEM) times a layout at every
# corner in both modes against the revision B constraints.
corner_timing = $(foreach mode,$(MODES),$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/corners.tcl \
    RUN_LOG_NAME_STEM=$(4)_$(mode) SIGNOFF_MODE=$(mode) TIMING_DB=$(CURDIR)/$(1) TIMING_SPEF=$(CURDIR)/$(2) \
    TIMING_SDC=$(CURDIR)/constraints/tfw_revb.sdc TIMING_REPORT=$(CURDIR)/$(3)_$(mode).rpt &&) true

.PHONY: eco eco-sizing check-eco check-eco-bad

eco: final
	$(STAGE) eco $(ECO_WORK)/stamps $(addprefix --input ,$(ECO_INPUTS)) \
	    $(addprefix --output $(ECO_WORK)/6_final.,$(ECO_VIEWS)) \
	    $(foreach mode,$(MODES),--output $(ECO_REPORTS)/6_timing_$(mode).rpt) \
	    -- bash -c 'set -e; \
	        rm -rf $(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects; \
	        mkdir -p $(ECO_RESULTS)/a0; \
	        cp $(RESULTS)/5_2_route.odb $(RESULTS)/6_final.spef $(ECO_RESULTS)/a0/; \
	        $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_2_eco; \
	        $(ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds; \
	        for view in $(ECO_VIEWS); do cp $(ECO_RESULTS)/6_final.$$view $(ECO_WORK)/; done; \
	        $(call corner_timing,$(ECO_WORK)/6_final.odb,$(ECO_WORK)/6_final.spef,$(ECO_REPORTS)/6_timing,6_timing)'

# SIZING ON A0
# The same timing on the routed A0 database sizes the ECO.
eco-sizing: final
	mkdir -p $(ECO_WORK)/sizing
	$(call corner_timing,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(ECO_WORK)/sizing/a0_timing,a0_timing)

# ECO CHECK
# B0 against A0: frozen cells, pins and clock nets unchanged, the share of
# instances touched, slack and slew in both modes, and router violations.
ECO_CHECK = $(PYTHON_EXE) scripts/check_eco.py --pending signoff/pending

check-eco: eco
	$(ECO_CHECK) --before $(RESULTS)/6_final.def --after $(ECO_WORK)/6_final.def \
	    $(foreach mode,$(MODES),--timing $(ECO_REPORTS)/6_timing_$(mode).rpt) \
	    --drc $(ECO_REPORTS)/5_route_drc.rpt

check-eco-bad:
	mkdir -p build
	! $(ECO_CHECK) --before tests/cases/eco_bad_before.def --after tests/cases/eco_bad_after.def \
	    --timing tests/cases/eco_bad_timing_func.rpt --timing tests/cases/eco_bad_timing_scan_shift.rpt \
	    --drc tests/cases/eco_bad_drc.rpt > build/eco_check_bad.txt
	cat build/eco_check_bad.txt
	grep -q 'FAIL  no typical slew line' build/eco_check_bad.txt
	grep -q 'FAIL  eco_frozen 1 ' build/eco_check_bad.txt
	grep -q 'FAIL  eco_pins ' build/eco_check_bad.txt
	grep -q 'FAIL  eco_clock_nets 2 ' build/eco_check_bad.txt
	grep -q 'FAIL  eco_touched 75.00% ' build/eco_check_bad.txt
	grep -q 'FAIL  eco_hold func fast -1.50 ' build/eco_check_bad.txt
	grep -q 'FAIL  eco_data_slew func slow 3 ' build/eco_check_bad.txt
	grep -q 'FAIL  eco_drc 1 ' build/eco_check_bad.txt
