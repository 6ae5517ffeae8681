# HAND-OFF VIEWS
# A0 is the routed block of record, B0 its rev B ECO and tfw_1g5 the 1.5 GHz
# grade. The same rules make the views of each from its own layout and
# constraints. Like the checks, they read the layout as it stands and start no
# flow stage.
VIEWS := build/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_THREADS ?= 4
VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_REVISIONS := a0 b0 tfw_1g5
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func scan_shift
VIEWS_TARGETS := $(addprefix views-,$(VIEWS_REVISIONS))

VIEWS_LAYOUT_a0 ?= build/flow/results/asap7/tfw/base/6_final
VIEWS_SDC_a0 ?= constraints/tfw.sdc
VIEWS_LAYOUT_b0 ?= build/eco/6_final
VIEWS_SDC_b0 ?= constraints/tfw_revb.sdc
VIEWS_LAYOUT_tfw_1g5 ?= build/tfw_1g5/results/asap7/tfw/base/6_final
VIEWS_SDC_tfw_1g5 ?= constraints/tfw_1g5.sdc

# The wrapper of the read-back is clocked at the period of each design file.
views_period = $(shell python3 -c "import json; print(round(1000 * json.load(open('$(1)'))['clocks'][0]['period_ns']))")
VIEWS_PERIOD_a0 = $(call views_period,design.json)
VIEWS_PERIOD_b0 = $(call views_period,design.json)
VIEWS_PERIOD_tfw_1g5 = $(call views_period,design_1g5.json)

.PHONY: views views-pins-bad $(VIEWS_TARGETS)

views: $(VIEWS_TARGETS)

views views-%: THREADS = $(VIEWS_THREADS)

# $(call views_session,SCRIPT,LOG): one session of the layout tool
views_session = PLATFORM_DIR=$(VIEWS_PLATFORM) $(call pnr_script,$(1)) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# LAYOUT
# The GDS, the netlist and the SPEF are handed over as the flow wrote them.
# The kit's extraction rules hold one RC model, so SS, TT and FF share the
# one SPEF.
views-%-layout:
	$(STAGE) $*_layout $(VIEWS_STAMPS) $(addprefix --input $(VIEWS_LAYOUT_$*).,odb def gds v spef) \
	    $(foreach extension,gds v spef,--output $(VIEWS)/$*/tfw.$(extension)) \
	    -- bash -c 'set -e; mkdir -p $(VIEWS)/$*; \
	        $(foreach extension,gds v spef,cp $(VIEWS_LAYOUT_$*).$(extension) $(VIEWS)/$*/tfw.$(extension);)'

# ABSTRACT
views-%-abstract: views-%-layout
	$(STAGE) $*_abstract $(VIEWS_STAMPS) --input $(VIEWS_STAMPS)/$*_layout.sha256 --input views/abstract.tcl \
	    --output $(VIEWS)/$*/tfw.lef \
	    -- bash -c 'mkdir -p $(VIEWS)/$*/work; VIEWS_DB=$(VIEWS_LAYOUT_$*).odb VIEWS_LEF=$(VIEWS)/$*/tfw.lef \
	        $(call views_session,views/abstract.tcl,$(VIEWS)/$*/work/abstract.log)'

# CONSTRAINTS
# Each mode's SDC is written as sign-off reads it, with the tree built, so the
# port budgets come out against a named reference register.
views-%-sdc: views-%-layout
	$(STAGE) $*_sdc $(VIEWS_STAMPS) --input $(VIEWS_STAMPS)/$*_layout.sha256 --input $(VIEWS_SDC_$*) \
	    --input views/sdc.tcl --input views/libraries.tcl \
	    $(foreach mode,$(VIEWS_MODES),--output $(VIEWS)/$*/tfw_$(mode).sdc) \
	    -- bash -c 'set -e; mkdir -p $(VIEWS)/$*/work; for mode in $(VIEWS_MODES); do \
	        SIGNOFF_MODE=$$mode VIEWS_DB=$(VIEWS_LAYOUT_$*).odb VIEWS_SPEF=$(VIEWS_LAYOUT_$*).spef \
	        VIEWS_SDC=$(VIEWS_SDC_$*) VIEWS_OUTPUT=$(VIEWS)/$*/tfw_$$mode.sdc \
	        $(call views_session,views/sdc.tcl,$(VIEWS)/$*/work/sdc_$$mode.log); done'

# TIMING MODELS
# One session for each corner, since a session with several corners gives
# every model the slow clock-to-output. The model's SDC drops the driving
# cell, which would otherwise be counted into every arc.
VIEWS_MODEL_SDC = $(VIEWS)/$(1)/work/model.sdc
# A file that a mode's constraints source by a path beside their own (the rev B
# and grade files read the A0 file so) is copied beside the model's copy
# without its driving cell too, so that no set_driving_cell reaches a model.
VIEWS_SDC_SOURCED := constraints/tfw.sdc

views-%-liberty: views-%-layout
	$(STAGE) $*_liberty $(VIEWS_STAMPS) --input $(VIEWS_STAMPS)/$*_layout.sha256 --input $(VIEWS_SDC_$*) $(addprefix --input ,$(VIEWS_SDC_SOURCED)) \
	    --input views/liberty.tcl --input views/libraries.tcl \
	    $(foreach corner,$(VIEWS_CORNERS),--output $(VIEWS)/$*/tfw_$(corner).lib) \
	    -- bash -c 'set -e; mkdir -p $(VIEWS)/$*/work; \
	        for sdc in $(sort $(VIEWS_SDC_$*) $(VIEWS_SDC_SOURCED)); do \
	            sed -e "/^ *set_driving_cell /d" $$sdc > $(VIEWS)/$*/work/$$(basename $$sdc); done; \
	        cp $(VIEWS)/$*/work/$$(basename $(VIEWS_SDC_$*)) $(call VIEWS_MODEL_SDC,$*); \
	        if grep -q set_driving_cell $(VIEWS)/$*/work/*.sdc; then \
	            echo "$(VIEWS_SDC_$*): a driving cell is left in $(VIEWS)/$*/work"; exit 1; fi; \
	        for corner in $(VIEWS_CORNERS); do \
	            VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_LAYOUT_$*).odb VIEWS_SPEF=$(VIEWS_LAYOUT_$*).spef \
	            VIEWS_SDC=$(call VIEWS_MODEL_SDC,$*) VIEWS_LIBERTY=$(VIEWS)/$*/tfw_$$corner.lib \
	            VIEWS_FIGURES=$(VIEWS)/$*/work/clock_$$corner.txt \
	            $(call views_session,views/liberty.tcl,$(VIEWS)/$*/work/liberty_$$corner.log); done'

# READ-BACK
# Each view is read by what would use it: the abstract and the timing models
# by the timer around a wrapper, the GDS by KLayout, the abstract's pins
# against the DEF's, and the netlist, SPEF and SDC by the timer on the flat
# block. Every check runs even when one before it fails.
VIEWS_CHECK_INPUTS := views/check_gds.py views/check_pins.py views/check_wrapper.tcl \
    views/check_netlist.tcl views/libraries.tcl tests/cases/tfw_wrapper.v

# $(call views_tool_check,NAME,SCRIPT,FOLDER): a check in the layout tool,
# which fails if the session stops early or leaves no summary
views_tool_check = PLATFORM_DIR=$(VIEWS_PLATFORM) VIEWS_OUTPUT=$(3)/$(1) \
        $(call pnr_script,$(2)) > $(3)/$(1).log 2>&1; \
    if [ $$? -ne 0 ] || [ ! -s $(3)/$(1).summary ]; then \
        status=1; \
        grep -q " FAIL " $(3)/$(1).summary 2>/dev/null || \
            echo "views $(1) FAIL  the session stopped, see $(3)/$(1).log" >> $(3)/$(1).summary; \
    fi

views_check = folder=$(VIEWS)/$(1)/check; rm -rf $$folder; mkdir -p $$folder; status=0; \
    $(PYTHON_EXE) views/check_gds.py --gds $(VIEWS)/$(1)/tfw.gds --def $(VIEWS_LAYOUT_$(1)).def \
        > $$folder/gds.summary 2>&1 || status=1; \
    $(PYTHON_EXE) views/check_pins.py --lef $(VIEWS)/$(1)/tfw.lef --def $(VIEWS_LAYOUT_$(1)).def \
        --figures $$folder/pins.txt > $$folder/pins.summary 2>&1 || status=1; \
    for corner in $(VIEWS_CORNERS); do \
        export VIEWS_CORNER=$$corner VIEWS_LEF=$(VIEWS)/$(1)/tfw.lef VIEWS_LIBERTY=$(VIEWS)/$(1)/tfw_$$corner.lib \
            VIEWS_WRAPPER=tests/cases/tfw_wrapper.v VIEWS_PERIOD=$(VIEWS_PERIOD_$(1)); \
        $(call views_tool_check,wrapper_$$corner,views/check_wrapper.tcl,$$folder); \
    done; \
    for mode in $(VIEWS_MODES); do \
        export VIEWS_MODE=$$mode VIEWS_NETLIST=$(VIEWS)/$(1)/tfw.v VIEWS_SPEF=$(VIEWS)/$(1)/tfw.spef \
            VIEWS_SDC=$(VIEWS)/$(1)/tfw_$$mode.sdc; \
        $(call views_tool_check,netlist_$$mode,views/check_netlist.tcl,$$folder); \
    done; \
    cat $$folder/gds.summary $$folder/pins.summary $$folder/wrapper_*.summary $$folder/netlist_*.summary \
        > $$folder/summary.txt; \
    grep -h "WARNING" $$folder/*.log | sed -e "s/ line [0-9]*,/,/" | sort | uniq -c > $$folder/warnings.txt || true; \
    cat $$folder/summary.txt; \
    echo "warnings on read-back:"; cat $$folder/warnings.txt; \
    exit $$status

$(VIEWS_TARGETS): views-%: views-%-layout views-%-abstract views-%-sdc views-%-liberty
	$(STAGE) $*_check $(VIEWS_STAMPS) \
	    $(foreach stage,layout abstract sdc liberty,--input $(VIEWS_STAMPS)/$*_$(stage).sha256) \
	    $(addprefix --input ,$(VIEWS_CHECK_INPUTS)) \
	    --output $(VIEWS)/$*/check/summary.txt \
	    -- bash -c '$(call views_check,$*)'
	cat $(VIEWS)/$*/work/clock_*.txt $(VIEWS)/$*/check/pins.txt

# FAILING CASE
# The abstract of the case has pin topo_valid moved by one pitch along the
# south edge, and must fail for that pin alone.
views-pins-bad: tests/cases/views_pins.def tests/cases/views_pins_bad.lef
	mkdir -p $(VIEWS)/cases
	$(PYTHON_EXE) views/check_pins.py --lef tests/cases/views_pins_bad.lef --def tests/cases/views_pins.def \
	    > $(VIEWS)/cases/pins.txt; test $$? -eq 1
	cat $(VIEWS)/cases/pins.txt
	grep -q '^views pins FAIL  2 differences' $(VIEWS)/cases/pins.txt
	test $$(grep -c '^  pin topo_valid: ' $(VIEWS)/cases/pins.txt) -eq 2

# The case needs no layout, so it runs with the other failing cases.
test: views-pins-bad
