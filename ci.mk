# CHECKS RUN ON EVERY LANDING
PLACED_DEF := $(RESULTS)/3_place.def
EQUIV_DIR := $(PART_BUILD)/equiv

.PHONY: test signoff-function signoff-early equiv equiv-final equiv-revb equiv-lanes equiv-lanes-bad rate-table-check \
    check-release-def check-release-def-revb check-release-def-bad check-sources check-sources-bad

# The sources check, the sign-off's function checks, the proof of the grade's
# lanes, the failing cases of the project's own checks and, for the grade, the
# ports bench at 16 and 8 lanes, none of which needs a layout.
test: check-sources signoff-function equiv-lanes check-floorplan-bad check-route-bad check-eco-bad \
    check-release-def-bad check-sources-bad equiv-lanes-bad rate-table-check checks-bad bench-miss \
    $(if $(filter tfw_1g5,$(PART)),bench-ports bench-ports-eight-lanes)

# SIGNOFF_CORES caps the sign-off's cores where other work runs beside it. The
# grade's function run keeps a folder of its own, so that it never empties the
# reports of the grade's whole run.
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
ifeq ($(PART),tfw_1g5)
SIGNOFF_FUNCTION_OUT ?= build/so_tfw_1g5_function
endif

signoff-function:
	signoff run $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    $(if $(SIGNOFF_FUNCTION_OUT),--out $(SIGNOFF_FUNCTION_OUT))

signoff-early: place
	signoff run $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) $(if $(SIGNOFF_EARLY_OUT),--out $(SIGNOFF_EARLY_OUT))

# The placed netlist, scan chains included, against the RTL with scan_en low.
equiv: place
	$(call prove_equal,$(RTL_LIST),$(BUILD)/synth/stages,$(NETLIST),$(RESULTS)/3_place.odb,$(EQUIV_DIR))

# The routed netlist against the RTL, with scan_en low.
equiv-final: final
	$(call prove_equal,$(RTL_LIST),$(BUILD)/synth/stages,$(NETLIST),$(RESULTS)/6_final.odb,$(PART_BUILD)/equiv_final)

# The rev B ECO's netlist against the unchanged RTL, in the same two steps.
REVB_CONFIG := signoff/tfw_revb.toml
EQUIV_REVB = $(call prove_equal,$(RTL_LIST),$(BUILD)/synth/stages,$(NETLIST),build/eco/6_final.odb,build/equiv_revb)

equiv-revb: require-block eco
	$(EQUIV_REVB)

# The grade's tfw_pack_lanes against A0's, each elaborated from its part's file
# list. The grade picks a lane's start flag from four compares by its buffer,
# where A0 compares after the select.
LANES_EQUIV_DIR := $(PART_BUILD)/equiv_lanes

equiv-lanes:
	$(call prove_unit_equal,tfw_pack_lanes,rtl/files.f,rtl/files_1g5.f,$(LANES_EQUIV_DIR))

# The case inverts lane 11's compare against buffer 2's start in a copy of the
# grade's source, and must come out not equal at that lane's start flag.
LANES_CASES := $(PART_BUILD)/checks/cases/equiv_lanes

equiv-lanes-bad:
	rm -rf $(LANES_CASES) && mkdir -p $(LANES_CASES)
	patch -s -p1 -o - -i tests/cases/pack_lanes_start_inverted.patch > $(LANES_CASES)/tfw_pack_lanes.sv
	sed 's|^rtl/tfw_pack_lanes.sv$$|$(LANES_CASES)/tfw_pack_lanes.sv|' rtl/files_1g5.f > $(LANES_CASES)/files.f
	grep -q '^$(LANES_CASES)/tfw_pack_lanes.sv$$' $(LANES_CASES)/files.f
	status=0; \
	$(call prove_unit_equal,tfw_pack_lanes,rtl/files.f,$(LANES_CASES)/files.f,$(LANES_CASES)/work) \
	    > $(LANES_CASES)/report.txt || status=$$?; \
	cat $(LANES_CASES)/report.txt; \
	test $$status -eq 1
	grep -q '^step_candidate: equal$$' $(LANES_CASES)/report.txt
	grep -q '^step_golden: not equal at lane_starts\[11\]$$' $(LANES_CASES)/report.txt

# The committed rate table and the README's throughput row are the script's
# output on the rate runs of this checkout. The script refuses a wrong
# hand-worked figure, and a figure over its limit that has no cause.
RATE_TABLE := $(PYTHON_EXE) scripts/rate_table.py --limits $(LIMITS_FILE)
RATE_CASES := $(PART_BUILD)/checks/cases/rate_table

rate-table-check: bench-rates
	mkdir -p $(RATE_CASES)
	$(RATE_TABLE) --bench-logs $(RATE_LOGS) --readme README.rst --output $(PART_BUILD)/checks/rate_table.rst
	diff -u doc/rate_table.rst $(PART_BUILD)/checks/rate_table.rst
	! $(RATE_TABLE) --bench-logs $(RATE_LOGS) --expect 40 "triangle strip or fan" 7 --output $(RATE_CASES)/hand_worked.rst
	sed 's/^FIGURE rate_strip_n40 .*/FIGURE rate_strip_n40 8.500/' $(word 2,$(RATE_LOGS)) > $(RATE_CASES)/slow.log
	! $(RATE_TABLE) --bench-logs $(filter-out $(word 2,$(RATE_LOGS)),$(RATE_LOGS)) $(RATE_CASES)/slow.log \
	    --output $(RATE_CASES)/slow.rst 2> $(RATE_CASES)/slow.txt
	grep -q 'rate_strip_n40: 8.500 against the limit 8, but no cause is given' $(RATE_CASES)/slow.txt

# SOURCES
# Synthesis and the equivalence check read a part's file list, the bench and
# sign-off its design file, so both must name the same files and defines.
SOURCE_CHECK = $(PYTHON_EXE) scripts/check_sources.py

check-sources:
	$(SOURCE_CHECK) --file-list rtl/files.f --design design.json
	$(SOURCE_CHECK) --file-list rtl/files_1g5.f --design design_1g5.json

# The case drops the grade's define and one source from the grade's list.
SOURCE_CASES := $(PART_BUILD)/checks/cases/sources

check-sources-bad:
	mkdir -p $(SOURCE_CASES)
	sed -e '/^+define+/d' -e '/tfw_queue.sv/d' rtl/files_1g5.f > $(SOURCE_CASES)/files.f
	! $(SOURCE_CHECK) --file-list $(SOURCE_CASES)/files.f --design design_1g5.json > $(SOURCE_CASES)/report.txt
	cat $(SOURCE_CASES)/report.txt
	grep -q '^sources FAIL  sources differ (only in .*: none; only in design_1g5.json: rtl/tfw_queue.sv)' $(SOURCE_CASES)/report.txt
	grep -q '^sources FAIL  defines differ ' $(SOURCE_CASES)/report.txt

# RELEASE DIGEST
# CI rebuilds A0 and holds its routed DEF to the one of layout L19 (run
# table), byte for byte. The whole sign-off holds B0's to E8's as well.
RELEASE_DEF_SHA256 := db21879f88cb9840e45d13bc30e73740424a495aff1abc4c4556e522eaca306f
RELEASE_ECO_DEF_SHA256 := eed0161598958e461a131e7e4ef66259747d2c00023888b5d884e246aabb122c

# $(call release_digest,DEF,SHA256): one verdict line
release_digest = if [ ! -s $(1) ]; then echo "release def FAIL  no DEF at $(1)"; exit 1; fi; \
    digest=$$(sha256sum $(1) | cut -d ' ' -f 1); \
    if [ "$$digest" = $(2) ]; then \
        echo "release def pass  $(1) is the DEF of record, sha256 $$digest"; \
    else \
        echo "release def FAIL  $(1) has sha256 $$digest, the DEF of record has $(2)"; exit 1; \
    fi

check-release-def: require-block final
	@$(call release_digest,$(RESULTS)/6_final.def,$(RELEASE_DEF_SHA256))

check-release-def-revb: require-block eco
	@$(call release_digest,build/eco/6_final.def,$(RELEASE_ECO_DEF_SHA256))

# Another DEF and a missing one must both fail.
RELEASE_CASES := $(PART_BUILD)/checks/cases/release_def

check-release-def-bad:
	mkdir -p $(RELEASE_CASES)
	@! ($(call release_digest,tests/cases/floorplan_bad.def,$(RELEASE_DEF_SHA256))) > $(RELEASE_CASES)/other.txt
	@! ($(call release_digest,tests/cases/floorplan_bad.def,$(RELEASE_ECO_DEF_SHA256))) > $(RELEASE_CASES)/other_eco.txt
	@! ($(call release_digest,$(RELEASE_CASES)/missing.def,$(RELEASE_DEF_SHA256))) > $(RELEASE_CASES)/missing.txt
	cat $(RELEASE_CASES)/other.txt $(RELEASE_CASES)/other_eco.txt $(RELEASE_CASES)/missing.txt
	grep -q '^release def FAIL  tests/cases/floorplan_bad.def has sha256 .*, the DEF of record has $(RELEASE_DEF_SHA256)' $(RELEASE_CASES)/other.txt
	grep -q '^release def FAIL  tests/cases/floorplan_bad.def has sha256 .*, the DEF of record has $(RELEASE_ECO_DEF_SHA256)' $(RELEASE_CASES)/other_eco.txt
	grep -q '^release def FAIL  no DEF at ' $(RELEASE_CASES)/missing.txt

# WHOLE SIGN-OFF
# A0 from a clean checkout to GDS and the rev B ECO on it, and the grade, then
# the sign-off command and the project's own checks on each, with A0's and
# B0's DEFs held to L19's and E8's. It runs outside CI. A release passes
# SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
GRADE_CONFIG := signoff/tfw_1g5.toml
GRADE_MAKE = $(MAKE) --no-print-directory PART=tfw_1g5

.PHONY: signoff
signoff: require-block final eco
	status=0; \
	signoff run $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-release-def || status=1; \
	signoff run $(SIGNOFF_FLAGS) $(REVB_CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-release-def-revb || status=1; \
	$(MAKE) --no-print-directory checks-revb || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(EQUIV_REVB) || status=1; \
	if $(GRADE_MAKE) final; then \
	    signoff run $(SIGNOFF_FLAGS) $(GRADE_CONFIG) || status=1; \
	    $(GRADE_MAKE) checks || status=1; \
	    $(GRADE_MAKE) equiv-final || status=1; \
	else \
	    status=1; \
	fi; \
	exit $$status
