# PROJECT CHECKS
# These read the flow's results as they stand and start no flow stage, so a
# missing database or netlist stops them with make's own error.
CHECKS := $(PART_BUILD)/checks
CHECK_THREADS ?= 4
CHECK_MODELS := models/fakeregfile_128x64.v models/fakeregfile_64x64.v
CHECK_SCRIPTS := scripts/checks
FINAL = $(RESULTS)/6_final

ifndef sim_netlist
include tools/sim.mk
endif

.PHONY: checks checks-revb require-block reset-xcheck scan-placed scan-final layout-figures frozen-places scan-revb layout-figures-revb \
    checks-bad reset-xcheck-bad scan-check-bad layout-figures-bad frozen-places-bad

# SCAN SHIFT
# $(call scan_shift,NETLIST,FOLDER,KEY): trace the chains, then shift through them
scan_shift = set -o pipefail; mkdir -p $(2); rm -f $(2)/summary.txt $(2)/pending.txt $(2)/sim.log; \
    $(PYTHON_EXE) $(CHECK_SCRIPTS)/scan_chains.py trace --netlist $(1) --out $(2) --key $(3) \
        $(addprefix --model ,$(CHECK_MODELS)) | tee $(2)/summary.txt && { \
    $(call sim_netlist,$(2)/files.f,scan_shift_tb,$(CHECK_THREADS)) > $(2)/sim.log 2>&1; \
    $(PYTHON_EXE) $(CHECK_SCRIPTS)/scan_chains.py judge --out $(2) --log $(2)/sim.log --status $$? --key $(3) \
        | tee -a $(2)/summary.txt; }

scan-placed: THREADS = $(CHECK_THREADS)
scan-placed: $(RESULTS)/3_place.odb $(CHECK_SCRIPTS)/write_netlist.tcl
	mkdir -p $(CHECKS)/scan_placed
	rm -f $(CHECKS)/scan_placed/summary.txt $(CHECKS)/scan_placed/3_place.v
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_NETLIST=$(CHECKS)/scan_placed/3_place.v \
	    $(call pnr_script,$(CHECK_SCRIPTS)/write_netlist.tcl) > $(CHECKS)/scan_placed/netlist.log 2>&1
	@$(call scan_shift,$(CHECKS)/scan_placed/3_place.v,$(CHECKS)/scan_placed,$(PART)_scan_shift_placed)

scan-final: $(FINAL).v
	@$(call scan_shift,$(FINAL).v,$(CHECKS)/scan_final,$(PART)_scan_shift_final)

# LAYOUT FIGURES
# $(call layout_figures,LAYOUT,SPEF,SDC,FOLDER,CORNER): one corner a session
layout_figures = mkdir -p $(4); rm -f $(4)/$(5).summary $(4)/$(5).pending; \
    CHECK_CORNER=$(5) CHECK_OUTPUT=$(4)/$(5) LAYOUT_DB=$(1) LAYOUT_SPEF=$(2) LAYOUT_SDC=$(3) \
    $(call pnr_script,$(CHECK_SCRIPTS)/layout_figures.tcl) > $(4)/$(5).log 2>&1; status=$$?; \
    [ -s $(4)/$(5).summary ] || echo "layout figures FAIL  no result at the $(5) corner, see $(4)/$(5).log" > $(4)/$(5).summary; \
    cat $(4)/$(5).summary; \
    exit $$status

# $(call layout_corners,LAYOUT,SPEF,SDC,FOLDER): both corners, then the summary
layout_corners = status=0; \
    for corner in slow fast; do \
        ($(call layout_figures,$(1),$(2),$(3),$(4),$$corner)) || status=1; \
    done; \
    cat $(4)/slow.summary $(4)/fast.summary > $(4)/summary.txt 2>/dev/null; \
    cat $(4)/slow.pending $(4)/fast.pending > $(4)/pending.txt 2>/dev/null; \
    exit $$status

layout-figures: THREADS = $(CHECK_THREADS)
layout-figures: export CHECK_KEY = $(PART)
layout-figures: $(FINAL).odb $(FINAL).spef $(SDC)
	@$(call layout_corners,$(FINAL).odb,$(FINAL).spef,$(SDC),$(CHECKS)/layout)

# FOUR-STATE RESET
# The bench's xcheck runs start the RTL from X in the simulator, and fail if a
# control output is unknown once reset has acted.
# $(call xcheck,FILE_LIST,FOLDER): every run, then one verdict line
xcheck = mkdir -p $(2); rm -f $(2)/summary.txt; status=0; count=0; \
    for run in $(SIM_XCHECK_RUNS); do \
        count=$$((count + 1)); \
        seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
        log=$(2)/seed_$$seed.log; \
        $(call sim_run,$(1),$(BENCH_TOP),$$seed,$$(echo $$run | tr ',' ' ')) > $$log 2>&1; \
        if [ $$? -ne 0 ] || ! { $(call bench_passed,$$log); }; then \
            status=1; \
            echo "reset xcheck FAIL  seed $$seed: $$(grep -m 1 'BENCH FAIL\|unknown\|rror' $$log)" >> $(2)/summary.txt; \
        fi; \
    done; \
    [ $$count -gt 0 ] || { status=1; echo "reset xcheck FAIL  no runs" >> $(2)/summary.txt; }; \
    [ $$status -ne 0 ] || echo "reset xcheck pass  $$count runs from X, no control output unknown after reset" > $(2)/summary.txt; \
    cat $(2)/summary.txt; \
    exit $$status

reset-xcheck: $(BENCH_DIR)/sim.f
	@$(call xcheck,$(BENCH_DIR)/sim.f,$(CHECKS)/xcheck)

# FROZEN PLACES
# Rev B keeps every flop, clock gate and macro where A0 placed it. The frozen
# check of sign-off cannot single them out, so this comparison covers them.
REVB := build/eco
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PLACE_LEFS = $(foreach flavour,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef

# $(call frozen_places,START_DEF,FINAL_DEF)
frozen_places = $(PYTHON_EXE) scripts/check_frozen_places.py --start $(1) --final $(2) $(addprefix --lef ,$(PLACE_LEFS))

# Rev B is an ECO of A0, so its checks, like A0's release digest and the whole
# sign-off, run with PART=tfw alone.
require-block:
	@test "$(PART)" = tfw || { echo "$(MAKECMDGOALS): run with PART=tfw, as it starts from A0"; exit 1; }

frozen-places: require-block $(FINAL).def $(REVB)/6_final.def
	@mkdir -p $(CHECKS)/frozen_places
	@rm -f $(CHECKS)/frozen_places/summary.txt $(CHECKS)/frozen_places/pending.txt
	@set -o pipefail; $(call frozen_places,$(FINAL).def,$(REVB)/6_final.def) > $(CHECKS)/frozen_places/report.txt; \
	status=$$?; \
	cat $(CHECKS)/frozen_places/report.txt; \
	tail -n 1 $(CHECKS)/frozen_places/report.txt > $(CHECKS)/frozen_places/summary.txt; \
	grep ' FAIL  ' $(CHECKS)/frozen_places/summary.txt | sed 's/ FAIL  /  /' > $(CHECKS)/frozen_places/pending.txt; \
	exit $$status

# REV B SCAN AND LAYOUT FIGURES
# The ECO's netlist and layout get the same scan shift and layout figures as
# A0, timed with the rev B constraints.
scan-revb: require-block $(REVB)/6_final.v
	@$(call scan_shift,$(REVB)/6_final.v,$(CHECKS)/scan_revb,tfw_revb_scan_shift)

layout-figures-revb: THREADS = $(CHECK_THREADS)
layout-figures-revb: export CHECK_KEY = tfw_revb
layout-figures-revb: require-block $(REVB)/6_final.odb $(REVB)/6_final.spef constraints/tfw_revb.sdc
	@$(call layout_corners,$(REVB)/6_final.odb,$(REVB)/6_final.spef,constraints/tfw_revb.sdc,$(CHECKS)/layout_revb)

# ALL CHECKS
# Every check runs even when one before it fails, and the summary then lists
# each one, with the rows that signoff/pending needs for the misses.
CHECK_FOLDERS := xcheck scan_placed scan_final layout
REVB_CHECK_FOLDERS := frozen_places scan_revb layout_revb
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call run_checks,TARGETS,FOLDERS,SUMMARY_FOLDER)
run_checks = status=0; \
    for check in $(1); do \
        $(CHECKS_MAKE) $$check || status=1; \
    done; \
    mkdir -p $(3); rm -f $(3)/summary.txt $(3)/pending.txt; \
    for folder in $(2); do \
        if [ -s $(CHECKS)/$$folder/summary.txt ]; then \
            cat $(CHECKS)/$$folder/summary.txt >> $(3)/summary.txt; \
        else \
            echo "$$folder FAIL  no result" >> $(3)/summary.txt; status=1; \
        fi; \
        cat $(CHECKS)/$$folder/pending.txt >> $(3)/pending.txt 2>/dev/null; \
    done; \
    echo; cat $(3)/summary.txt; \
    if [ -s $(3)/pending.txt ]; then echo; echo "rows for signoff/pending:"; cat $(3)/pending.txt; fi; \
    exit $$status

checks:
	@$(call run_checks,reset-xcheck scan-placed scan-final layout-figures,$(CHECK_FOLDERS),$(CHECKS))

# The RTL is A0's, so the four-state reset check is not repeated for rev B.
checks-revb: require-block
	@$(call run_checks,frozen-places scan-revb layout-figures-revb,$(REVB_CHECK_FOLDERS),$(CHECKS)/revb)

# FAILING CASES
# Each check must fail on its case in tests/cases, and for the reason the case
# was made for. The scan case holds one flop of chain 5 out of shift, and the
# layout case is over both limits at the slow corner.
CASES := $(CHECKS)/cases

scan-check-bad: tests/cases/scan_bad.v
	@! ($(call scan_shift,tests/cases/scan_bad.v,$(CASES)/scan,tfw_scan_shift_case))
	grep -q '^chain 5: ' $(CASES)/scan/report.txt
	! grep -q '^chain [0-46-9]' $(CASES)/scan/report.txt

layout-figures-bad: THREADS = $(CHECK_THREADS)
layout-figures-bad: tests/cases/layout_bad.def tests/cases/layout_bad.spef tests/cases/layout_bad.sdc
	@! ($(call layout_figures,tests/cases/layout_bad.def,tests/cases/layout_bad.spef,tests/cases/layout_bad.sdc,$(CASES)/layout,slow))
	test $$(grep -c ' FAIL ' $(CASES)/layout/slow.summary) -eq 2

# The reset case loads the write-address valid with X while reset is held.
reset-xcheck-bad: $(BENCH_DIR)/sim.f rtl/tfw_writeout.sv
	mkdir -p $(CASES)/xcheck
	sed -e "s/axi_awvalid <= 1'b0;/axi_awvalid <= 1'bx;/" rtl/tfw_writeout.sv > $(CASES)/xcheck/tfw_writeout.sv
	! cmp -s rtl/tfw_writeout.sv $(CASES)/xcheck/tfw_writeout.sv
	sed -e 's|^rtl/tfw_writeout.sv$$|$(CASES)/xcheck/tfw_writeout.sv|' $(BENCH_DIR)/sim.f > $(CASES)/xcheck/sim.f
	! cmp -s $(BENCH_DIR)/sim.f $(CASES)/xcheck/sim.f
	@! ($(call xcheck,$(CASES)/xcheck/sim.f,$(CASES)/xcheck))
	grep -q 'unknown' $(CASES)/xcheck/summary.txt

# The frozen places case keeps every register and macro but one moved flop, one
# mirrored macro and one missing flop, beside changes that rev B allows.
frozen-places-bad: tests/cases/frozen_places_start.def tests/cases/frozen_places_eco.def tests/cases/frozen_places_bad.def
	mkdir -p $(CASES)/frozen_places
	$(call frozen_places,tests/cases/frozen_places_start.def,tests/cases/frozen_places_eco.def)
	! $(call frozen_places,tests/cases/frozen_places_start.def,tests/cases/frozen_places_bad.def) \
	    > $(CASES)/frozen_places/bad.txt
	cat $(CASES)/frozen_places/bad.txt
	grep -q 'FAIL  1 missing, 2 moved;' $(CASES)/frozen_places/bad.txt
	grep -q 'moved  u_port.data\[1\]\$$_DFF_P_ ' $(CASES)/frozen_places/bad.txt
	head -n 12 tests/cases/frozen_places_start.def > $(CASES)/frozen_places/cut.def
	! $(call frozen_places,tests/cases/frozen_places_start.def,$(CASES)/frozen_places/cut.def) \
	    > $(CASES)/frozen_places/cut.txt
	grep -q 'no complete COMPONENTS section' $(CASES)/frozen_places/cut.txt

checks-bad: reset-xcheck-bad scan-check-bad layout-figures-bad frozen-places-bad
