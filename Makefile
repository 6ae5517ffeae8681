SHELL := bash
THREADS ?= 8
RTL_LIST ?= rtl/files.f
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# PARTS
# PART=tfw builds the 1.41 GHz block (A0, and B0 by its ECO); PART=tfw_1g5 the
# 1.5 GHz grade, with its own file list, design file, constraints, sign-off
# configuration, flow settings and build folder. The bench, the own checks and
# the proofs of a part write under PART_BUILD, which stays build/ for the block.
PART ?= tfw
ifeq ($(PART),tfw_1g5)
RTL_LIST := rtl/files_1g5.f
SDC := constraints/tfw_1g5.sdc
FLOW_CONFIG := flow/tfw_1g5.mk
BUILD := build/tfw_1g5
DESIGN_FILE := design_1g5.json
SIGNOFF_CONFIG := signoff/tfw_1g5.toml
LIMITS_FILE := signoff/tfw_1g5.limits.toml
PART_BUILD := $(BUILD)
else ifeq ($(PART),tfw)
SDC := constraints/tfw.sdc
FLOW_CONFIG := flow/config.mk
BUILD := build/flow
DESIGN_FILE := design.json
SIGNOFF_CONFIG := signoff/tfw.toml
LIMITS_FILE := signoff/tfw.limits.toml
PART_BUILD := build
else
$(error PART is tfw or tfw_1g5)
endif

STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth/tfw.v
RESULTS := $(BUILD)/results/asap7/tfw/base
STAGE := scripts/stage.sh

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tb/mutants.mk

# The includes above bring rules of their own, so the default is named here.
.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts grt route final repair-attribution layout-image placement-image congestion-image check-floorplan check-floorplan-bad check-route check-route-bad clean-flow
all: place check-floorplan

# SYNTHESIS
SYNTH_SOURCES = $(shell sed -e 's/\#.*//' -e 's://.*::' $(RTL_LIST) | grep -v '^ *+')

synth:
	$(STAGE) synth $(STAMPS) \
	    --input $(RTL_LIST) $(addprefix --input ,$(SYNTH_SOURCES)) \
	    --input tools/synth.tcl --input $(SDC) \
	    --output $(NETLIST) \
	    -- bash -c 'set -o pipefail; mkdir -p $(BUILD)/synth; \
	        $(call synthesize,$(RTL_LIST),$(SDC),$(BUILD)/synth) 2>&1 | tee $(BUILD)/synth/synth.log'

# LAYOUT
# The stock flow's own make file runs each step; the stamps here decide which
# steps run again.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(THREADS)
LAYOUT_DEF = LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_DEF=$(RESULTS)/$(1).def $(call pnr_script,flow/write_def.tcl)

GRT_INPUTS = flow/grt.mk flow/grt_prepare.tcl flow/grt_finish.tcl
ROUTE_INPUTS = flow/route.mk flow/route_repair.tcl
FINAL_INPUTS = flow/final.mk flow/final_report.tcl
KLAYOUT_EXE ?= klayout

FLOORPLAN_INPUTS = $(NETLIST) $(SDC) $(sort flow/config.mk $(FLOW_CONFIG)) flow/layer_rc.tcl \
    flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl

floorplan: synth
	$(STAGE) floorplan $(STAMPS) $(addprefix --input ,$(FLOORPLAN_INPUTS)) \
	    --output $(RESULTS)/2_floorplan.def \
	    -- bash -c '$(FLOW_MAKE) do-yosys do-1_synth do-floorplan && $(call LAYOUT_DEF,2_floorplan)'

# The grade builds its scan enable tree at placement.
PLACE_INPUTS = flow/scan_stitch.tcl
ifeq ($(PART),tfw_1g5)
PLACE_INPUTS += flow/place_scan_enable.tcl flow/clusters.tcl flow/scan_enable_tree.tcl
endif

place: floorplan
	$(STAGE) place $(STAMPS) --input $(STAMPS)/floorplan.sha256 $(addprefix --input ,$(PLACE_INPUTS)) \
	    --output $(RESULTS)/3_place.def \
	    -- bash -c '$(FLOW_MAKE) do-place && $(call LAYOUT_DEF,3_place)'

cts: place
	$(STAGE) cts $(STAMPS) --input $(STAMPS)/place.sha256 \
	    --input flow/cts.mk --input flow/cts_prepare.tcl --input flow/cts_repair.tcl \
	    --input flow/clusters.tcl --input flow/scan_enable_tree.tcl \
	    --output $(RESULTS)/4_cts.def \
	    -- bash -c '$(FLOW_MAKE) do-cts && $(call LAYOUT_DEF,4_cts)'

grt: cts
	$(STAGE) grt $(STAMPS) --input $(STAMPS)/cts.sha256 $(addprefix --input ,$(GRT_INPUTS)) \
	    --output $(RESULTS)/5_1_grt.def \
	    -- bash -c '$(FLOW_MAKE) do-5_1_grt && $(call LAYOUT_DEF,5_1_grt)'

route: grt
	$(STAGE) route $(STAMPS) --input $(STAMPS)/grt.sha256 $(addprefix --input ,$(ROUTE_INPUTS)) \
	    --output $(RESULTS)/5_route.def \
	    -- bash -c '$(FLOW_MAKE) do-5_2_route && \
	        $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair && \
	        $(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc && $(call LAYOUT_DEF,5_route)'

# The sign-off configuration reads 6_final.def, 6_final.gds and the netlist of
# the synthesis step.
final: route
	$(STAGE) final $(STAMPS) --input $(STAMPS)/route.sha256 $(addprefix --input ,$(FINAL_INPUTS)) \
	    --output $(RESULTS)/6_final.def --output $(RESULTS)/6_final.gds \
	    -- bash -c '$(FLOW_MAKE) do-finish do-gds'

# LAYOUT PICTURES
# The pictures in doc/ are generated: layout.png from the final DEF,
# placement.png from the placed DEF and congestion.png from the gcell grid that
# global routing leaves in its database. The grade's carry the suffix _1g5.
IMAGE_SUFFIX := $(if $(filter tfw_1g5,$(PART)),_1g5)

layout-image: final
	$(KLAYOUT_EXE) -zz -rd layout=$(RESULTS)/6_final.def -rd tech=$(BUILD)/objects/asap7/tfw/base/klayout.lyt \
	    -rd image=doc/layout$(IMAGE_SUFFIX).png -r flow/layout_image.py

placement-image: place
	$(KLAYOUT_EXE) -zz -rd layout=$(RESULTS)/3_place.def -rd lef_folder=$(FLOW_HOME)/platforms/asap7/lef \
	    -rd image=doc/placement$(IMAGE_SUFFIX).png -r flow/placement_image.py

CONGESTION_MAP := $(BUILD)/reports/asap7/tfw/base/5_1_grt_gcells.txt

congestion-image: grt
	LAYOUT_DB=$(RESULTS)/5_1_grt.odb CONGESTION_MAP=$(CONGESTION_MAP) $(call pnr_script,flow/congestion_map.tcl)
	$(KLAYOUT_EXE) -zz -rd congestion_map=$(CONGESTION_MAP) -rd image=doc/congestion$(IMAGE_SUFFIX).png -r flow/congestion_image.py

# REPAIR ATTRIBUTION
# Groups the buffers that placement repair added by the net each splits,
# with each net's slack before the step that added it and the utilization
# after the tree and after routing, into $(BUILD)/attribution/repair_attribution.txt.
ATTRIBUTION := $(BUILD)/attribution
LEF_FOLDER := $(FLOW_HOME)/platforms/asap7/lef
SLACK_RUN = SLACK_STAGE_DB=$(1).odb SLACK_STAGE_SDC=2_floorplan.sdc SLACK_OUT=$(CURDIR)/$(ATTRIBUTION)/$(1).slack \
    SLACK_LATENCIES= SLACK_SPEF= $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/driver_slack.tcl RUN_LOG_NAME_STEM=slack_$(1)

repair-attribution: final
	mkdir -p $(ATTRIBUTION)
	$(call SLACK_RUN,3_2_place_iop)
	$(call SLACK_RUN,3_3_place_gp)
	for stage in 3_3_place_gp 3_4_place_resized; do \
	    LAYOUT_DB=$(RESULTS)/$$stage.odb LAYOUT_DEF=$(ATTRIBUTION)/$$stage.def $(call pnr_script,flow/write_def.tcl) || exit 1; \
	done
	$(PYTHON_EXE) scripts/repair_attribution.py --lef-folder $(LEF_FOLDER) --baseline $(RESULTS)/2_floorplan.def \
	    --step place_gp=$(ATTRIBUTION)/3_3_place_gp.def=$(ATTRIBUTION)/3_2_place_iop.slack \
	    --step resize=$(ATTRIBUTION)/3_4_place_resized.def=$(ATTRIBUTION)/3_3_place_gp.slack \
	    --step detail=$(RESULTS)/3_place.def=$(ATTRIBUTION)/3_3_place_gp.slack \
	    --also "after the tree=$(RESULTS)/4_cts.def" --also "routed=$(RESULTS)/6_final.def" \
	    --trees $(ATTRIBUTION)/trees.csv > $(ATTRIBUTION)/repair_attribution.txt
	cat $(ATTRIBUTION)/repair_attribution.txt

# FLOORPLAN CHECK
# A part's settings are read over the block's, which they include. The
# grade's misses are listed in signoff/pending under keys of its own, in this
# check and in the route check.
FLOORPLAN_CONFIGS = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
PENDING_PREFIX := $(if $(filter tfw_1g5,$(PART)),tfw_1g5_)
PENDING_ARGUMENTS = --pending signoff/pending $(if $(PENDING_PREFIX),--prefix $(PENDING_PREFIX))

check-floorplan: place
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(RESULTS)/3_place.def $(addprefix --config ,$(FLOORPLAN_CONFIGS)) \
	    $(PENDING_ARGUMENTS)

# The case breaks every rule but the routing layers. With its utilization
# listed as pending, that miss is OPEN and the other eight still fail.
FLOORPLAN_CASES := $(PART_BUILD)/checks/cases/floorplan

check-floorplan-bad:
	! $(PYTHON_EXE) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk
	mkdir -p $(FLOORPLAN_CASES)
	echo "floorplan_utilization  the case's own miss, listed" > $(FLOORPLAN_CASES)/pending
	! $(PYTHON_EXE) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	    --pending $(FLOORPLAN_CASES)/pending > $(FLOORPLAN_CASES)/listed.txt
	cat $(FLOORPLAN_CASES)/listed.txt
	grep -q '^OPEN utilization .*, listed as floorplan_utilization$$' $(FLOORPLAN_CASES)/listed.txt
	grep -q '^8 failed$$' $(FLOORPLAN_CASES)/listed.txt

# ROUTE CHECK
# Router violations, negative slack at either corner and unrouted nets fail
# unless signoff/pending names them.
REPORTS := $(BUILD)/reports/asap7/tfw/base
ROUTE_CHECK = $(PYTHON_EXE) scripts/check_route.py $(PENDING_ARGUMENTS)

check-route: final
	$(ROUTE_CHECK) --drc $(REPORTS)/5_route_last_drc.rpt --corners $(REPORTS)/6_corners.rpt

# The second case is a layout whose flow route was clean and whose repair
# round left a short, so that only the last route's report fails it.
ROUTE_CASE := $(PART_BUILD)/route_check_bad.txt
ROUTE_REPAIR_CASE := $(PART_BUILD)/checks/cases/route_repair

check-route-bad:
	mkdir -p $(PART_BUILD)
	! $(ROUTE_CHECK) --drc tests/cases/route_bad_drc.rpt --corners tests/cases/route_bad_corners.rpt \
	    > $(ROUTE_CASE)
	cat $(ROUTE_CASE)
	grep -q 'FAIL  $(PENDING_PREFIX)route_drc 1 ' $(ROUTE_CASE)
	grep -q 'FAIL  $(PENDING_PREFIX)route_fast_hold -3.50 ' $(ROUTE_CASE)
	grep -q 'FAIL  $(PENDING_PREFIX)route_unrouted 2 ' $(ROUTE_CASE)
	rm -rf $(ROUTE_REPAIR_CASE) && mkdir -p $(ROUTE_REPAIR_CASE)
	touch $(ROUTE_REPAIR_CASE)/5_route_drc.rpt
	cp tests/cases/route_bad_drc.rpt $(ROUTE_REPAIR_CASE)/5_route_last_drc.rpt
	sed 's/-3.50/4.00/; s/^unrouted nets 2 .*/unrouted nets 0/' tests/cases/route_bad_corners.rpt > $(ROUTE_REPAIR_CASE)/6_corners.rpt
	! $(MAKE) --no-print-directory check-route REPORTS=$(ROUTE_REPAIR_CASE) -o final > $(ROUTE_REPAIR_CASE)/report.txt
	cat $(ROUTE_REPAIR_CASE)/report.txt
	grep -q 'FAIL  $(PENDING_PREFIX)route_drc 1 ' $(ROUTE_REPAIR_CASE)/report.txt

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)
-include eco/eco.mk
-include ci.mk
-include checks.mk
-include views/views.mk
