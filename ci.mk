# CHECKS RUN ON EVERY LANDING
SIGNOFF_CONFIG := signoff/tfw.toml
PLACED_DEF := $(RESULTS)/3_place.def
EQUIV_DIR := build/equiv

.PHONY: test signoff-function signoff-early equiv equiv-final equiv-revb rate-table-check

# The sign-off's lock, design and bench checks, then the project's own checks
# that need no layout.
test: signoff-function check-floorplan-bad check-route-bad rate-table-check checks-bad bench-miss

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The placed netlist, scan chains included, against the RTL with scan_en low.
equiv: place
	$(call prove_equal,$(RTL_LIST),$(BUILD)/synth/stages,$(NETLIST),$(RESULTS)/3_place.odb,$(EQUIV_DIR))

# The routed netlist against the RTL, with scan_en low.
equiv-final: final
	$(call prove_equal,$(RTL_LIST),$(BUILD)/synth/stages,$(NETLIST),$(RESULTS)/6_final.odb,build/equiv_final)

# The rev B ECO's netlist against the unchanged RTL, in the same two steps.
REVB_CONFIG := signoff/tfw_revb.toml
EQUIV_REVB = $(call prove_equal,$(RTL_LIST),$(BUILD)/synth/stages,$(NETLIST),build/eco/6_final.odb,build/equiv_revb)

equiv-revb: eco
	$(EQUIV_REVB)

# The committed rate table is the script's output, and the script refuses a
# wrong hand-worked figure.
rate-table-check:
	mkdir -p build/checks
	python3 scripts/rate_table.py build/checks/rate_table.rst
	diff -u doc/rate_table.rst build/checks/rate_table.rst
	! python3 scripts/rate_table.py --expect 40 "triangle strip or fan" 7 build/checks/rate_table_bad.rst

# WHOLE SIGN-OFF
# A0 from a clean checkout to GDS and the rev B ECO on it, then the sign-off
# command and the project's own checks on each. It runs outside CI. A release
# passes SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: final eco
	status=0; \
	signoff run $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run $(SIGNOFF_FLAGS) $(REVB_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks-revb || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(EQUIV_REVB) || status=1; \
	exit $$status
