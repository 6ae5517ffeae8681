MUTANT_BUILD := $(PART_BUILD)/mutants
MUTANT_THREADS ?= 2
MUTANT_PROOF_TIMEOUT ?= 900

# The three control mutants that the sign-off's mutant check leaves alive
# unseen. The observable one serves the failing cases.
MUTANTS := writeout_drained config_step9_gate intake_head_free
MUTANT_OBSERVABLE := writeout_drained_early

# Each bench run again with these seed offsets, on top of its own seed.
MUTANT_SEED_OFFSETS := 0 100 200 300

.PHONY: mutant-proofs mutant-side-by-side mutant-formal mutant-proofs-bad mutant-ports

mutant-proofs: mutant-side-by-side mutant-formal

# SIDE-BY-SIDE BUILDS
# The design's top becomes tfw_design. The mutant's top becomes tfw_mutant
# and instantiates the patched unit under the name UNIT_mutant, while every
# other unit is shared. tb/mutants/tfw_side_by_side.sv stands in for tfw.
mutant_unit = $(shell sed -n 's|^--- a/rtl/\(.*\)\.sv$$|\1|p' tb/mutants/$(1).patch)
SIDE_RTL = $(filter-out rtl/tfw.sv,$(RTL_FILES))

$(MUTANT_BUILD)/%/tb: tb/mutants/%.patch tb/mutants/tfw_side_by_side.sv $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_FILE)
	rm -rf $(MUTANT_BUILD)/$* && mkdir -p $(MUTANT_BUILD)/$*/rtl
	sed 's/^module tfw #(/module tfw_design #(/' rtl/tfw.sv > $(MUTANT_BUILD)/$*/rtl/tfw_design.sv
	set -e; unit=$(call mutant_unit,$*); \
	test -n "$$unit" || { echo "$*: the patch names no unit of rtl/"; exit 1; }; \
	patch -s -p1 -o - -i tb/mutants/$*.patch | sed "s/^module $$unit (/module $${unit}_mutant (/" \
	    > $(MUTANT_BUILD)/$*/rtl/$${unit}_mutant.sv; \
	sed -e 's/^module tfw #(/module tfw_mutant #(/' -e "s/^\( *\)$$unit u_/\1$${unit}_mutant u_/" rtl/tfw.sv \
	    > $(MUTANT_BUILD)/$*/rtl/tfw_mutant.sv; \
	grep -q "^module $${unit}_mutant (" $(MUTANT_BUILD)/$*/rtl/$${unit}_mutant.sv \
	    && grep -q "^ *$${unit}_mutant u_" $(MUTANT_BUILD)/$*/rtl/tfw_mutant.sv \
	    || { echo "$*: the mutant unit was not renamed"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) $(BENCH_DEFINES) \
	    -Mdir $(MUTANT_BUILD)/$*/verilator -o ../tb -j $(MUTANT_THREADS) \
	    $(MODEL_FILES) $(SIDE_RTL) $(MUTANT_BUILD)/$*/rtl/*_mutant.sv $(MUTANT_BUILD)/$*/rtl/tfw_design.sv \
	    tb/mutants/tfw_side_by_side.sv $(BENCH_FILES) \
	    > $(MUTANT_BUILD)/$*/build.log 2>&1 || (tail -n 30 $(MUTANT_BUILD)/$*/build.log; exit 1)

# SIDE-BY-SIDE RUNS
# Every bench run with each seed offset. A run passes when the bench passes,
# the comparison has counted its cycles and no output differed.
# $(call side_by_side,MUTANT): one line a run, then the verdict
side_by_side = status=0; count=0; \
    for run in $(BENCH_RUNS); do \
        for offset in $(MUTANT_SEED_OFFSETS); do \
            seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
            args=$$(echo $$run | sed "s/seed=$$seed/seed=$$((seed + offset))/" | tr ',' ' '); \
            name=$$(echo $$args | tr -d '+' | tr ' =' '__'); \
            log=$(MUTANT_BUILD)/$(1)/$$name.log; \
            $(MUTANT_BUILD)/$(1)/tb +verilator+seed+1 +verilator+rand+reset+1 $$args \
                +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
            count=$$((count + 1)); \
            if grep -q '^MUTANT DIFFERS' $$log; then \
                echo "$(1) $$name: $$(grep -m 1 '^MUTANT DIFFERS' $$log)"; status=1; break 2; \
            elif ! { $(call bench_passed,$$log); } || ! grep -q '^SIDE BY SIDE [1-9]' $$log; then \
                echo "$(1) $$name: no verdict, see $$log"; status=1; break 2; \
            fi; \
        done; \
    done; \
    [ $$status -ne 0 ] || echo "$(1): no difference in $$count runs"; \
    exit $$status

.PRECIOUS: $(MUTANT_BUILD)/%/tb

mutant-side-by-side-%: $(MUTANT_BUILD)/%/tb
	@$(call side_by_side,$*)

mutant-side-by-side: $(addprefix mutant-side-by-side-,$(MUTANTS))

# PROOFS
# tb/mutants/NAME.sby holds one proof. Its task proof is a k-induction that
# must end in PASS, so a time-out or an undecided induction fails. Its other
# task drops an assumption or narrows the property, and must end in a
# counterexample: from reset (FAIL) for the unit proofs, and in the induction
# (UNKNOWN) for config_step9_read, whose environment needs 128 cycles of
# replay clear after reset before a topology word is taken.
# The .sby files name the sources and build/mutants/formal/tfw.sv without a
# part's defines, so the proofs serve the block alone.
PROOF_DIR := $(MUTANT_BUILD)/proofs
FORMAL_TOP := build/mutants/formal/tfw.sv
MUTANT_PROOFS := writeout_drained config_step9_gate config_step9_read intake_head_free

writeout_drained_BAD := without_response_rule FAIL
config_step9_gate_BAD := two_cycles_before FAIL
config_step9_read_BAD := eight_cycles UNKNOWN
intake_head_free_BAD := write_last_always FAIL

# The block proof reads tfw without its latency assertion, whose nested
# $$past the formal front end does not take.
$(FORMAL_TOP): rtl/tfw.sv
	mkdir -p $(dir $@)
	sed '/LATENCY CHECK/,/^endmodule/{/^endmodule/!d}' $< > $@
	! grep -q 'assert property' $@ && grep -q '^endmodule' $@

# $(call proof_run,PROOF,TASK,FOLDER): run one task, then print its status line
proof_run = test "$(PART)" = tfw || { echo "$(1): the proofs serve PART=tfw alone"; exit 1; }; \
    $(call proof_sby,$(1),$(2),$(3))
proof_sby = rm -rf $(3); mkdir -p $(dir $(3)); \
    timeout $(MUTANT_PROOF_TIMEOUT) sby -f tb/mutants/$(1).sby -d $(3) $(2) > $(3).log 2>&1; \
    echo "$$?" > $(3).rc; \
    set -- $$(cat $(3)/status 2>/dev/null); \
    echo "$(1) $(2): $${1:-no status} after $${3:-?} s, exit $$(cat $(3).rc), log $(3).log"

mutant-proof-%: tb/mutants/%.sby $(FORMAL_TOP)
	@$(call proof_run,$*,proof,$(PROOF_DIR)/$*)
	@grep -q '^PASS ' $(PROOF_DIR)/$*/status && [ "$$(cat $(PROOF_DIR)/$*.rc)" = 0 ]

mutant-proof-bad-%: tb/mutants/%.sby $(FORMAL_TOP)
	@test -n "$(word 2,$($*_BAD))" || { echo "$*: no failing task"; exit 1; }
	@$(call proof_run,$*,$(word 1,$($*_BAD)),$(PROOF_DIR)/$*_bad)
	@grep -q '^$(word 2,$($*_BAD)) ' $(PROOF_DIR)/$*_bad/status && grep -q 'failed assertion' $(PROOF_DIR)/$*_bad.log

# GRADE PROOF
# Survivor 18 of the grade ties wen_in of one queue slice to 1, where the
# slice's write gate takes the same grant_valid as its write enable. The sby
# file reads the grade's wrapper with the grade's define, so the proof runs
# under either part. The formal front end does not take the wrapper's
# implication assertions, which are left out of both copies.
GRADE_FORMAL := build/mutants/formal
QUEUE_WRITE_SOURCES := $(GRADE_FORMAL)/tfw_sram_64x64.sv $(GRADE_FORMAL)/tfw_sram_64x64_stuck.sv

$(GRADE_FORMAL)/tfw_sram_64x64.sv: rtl/tfw_sram_64x64.sv
	mkdir -p $(dir $@)
	sed '/_gate_open: assert property/,/);$$/d' $< > $@
	! grep -q 'assert property' $@ && grep -q '^module tfw_sram_64x64 (' $@ && grep -q 'tfw_macro_clock_gate u_write_gate' $@

$(GRADE_FORMAL)/tfw_sram_64x64_stuck.sv: rtl/tfw_sram_64x64.sv tb/mutants/queue_write_enable.patch
	mkdir -p $(dir $@)
	patch -s -p1 -o - -i tb/mutants/queue_write_enable.patch \
	    | sed -e '/_gate_open: assert property/,/);$$/d' -e 's/^module tfw_sram_64x64 (/module tfw_sram_64x64_stuck (/' > $@
	! grep -q 'assert property' $@ && grep -q '^module tfw_sram_64x64_stuck (' $@ && grep -q "wen_in *(1'b1)" $@

mutant-proof-queue_write_enable: tb/mutants/queue_write_enable.sby tb/mutants/queue_write_enable.sv $(QUEUE_WRITE_SOURCES)
	@$(call proof_sby,queue_write_enable,proof,$(PROOF_DIR)/queue_write_enable)
	@grep -q '^PASS ' $(PROOF_DIR)/queue_write_enable/status && [ "$$(cat $(PROOF_DIR)/queue_write_enable.rc)" = 0 ]

# The failing task opens the write gate from another free signal, so that
# the gate may be open on an edge that does not write.
mutant-proof-bad-queue_write_enable: tb/mutants/queue_write_enable.sby tb/mutants/queue_write_enable.sv $(QUEUE_WRITE_SOURCES)
	@$(call proof_sby,queue_write_enable,other_gate_enable,$(PROOF_DIR)/queue_write_enable_bad)
	@grep -q '^FAIL ' $(PROOF_DIR)/queue_write_enable_bad/status \
	    && grep -q 'failed assertion queue_write_enable\..* at queue_write_enable\.sv:' $(PROOF_DIR)/queue_write_enable_bad.log

mutant-formal: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) mutant-proof-queue_write_enable

# PORTS BENCH MUTANTS
# The survivors that a case of the ports bench answers. Each patch is built
# into a copy of rtl/, where its case must fail. The write slice patch holds
# the write enable of one queue slice high, which on A0 reaches only the
# macro's wen_in, so it runs on A0 alone. The fill patch inverts the end of
# a burst in buffer 1's builder only, as the sign-off's mutant does.
PORTS_MUTANT_DIR := $(MUTANT_BUILD)/ports
queue_entry_gate_CASE := full_queue_wrap
queue_urgent_crowded_CASE := rates_crowded
queue_write_slice_CASE := queue_bank_idle
writeout_fill_inverted_CASE := burst_shapes
PORTS_MUTANTS := queue_entry_gate queue_urgent_crowded writeout_fill_inverted
ifeq ($(PART),tfw)
PORTS_MUTANTS += queue_write_slice
endif

$(PORTS_MUTANT_DIR)/%/verilator/tb: tb/mutants/%.patch $(PORTS_SOURCES)
	rm -rf $(PORTS_MUTANT_DIR)/$* && mkdir -p $(PORTS_MUTANT_DIR)/$*/verilator
	cp -r rtl $(PORTS_MUTANT_DIR)/$*/rtl
	patch -s -p1 -d $(PORTS_MUTANT_DIR)/$* -i $(CURDIR)/tb/mutants/$*.patch
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tfw_ports_tb $(BENCH_DEFINES) \
	    -Mdir $(PORTS_MUTANT_DIR)/$*/verilator -o tb -j $(MUTANT_THREADS) $(MODEL_FILES) \
	    $(addprefix $(PORTS_MUTANT_DIR)/$*/,$(RTL_FILES)) tb/tfw_model.sv tb/tfw_agents.sv tb/tfw_ports_tb.sv \
	    > $(PORTS_MUTANT_DIR)/$*/build.log 2>&1 || (tail -n 30 $(PORTS_MUTANT_DIR)/$*/build.log; exit 1)

mutant-ports-%: $(PORTS_MUTANT_DIR)/%/verilator/tb
	@test -n "$($*_CASE)" || { echo "$*: no case of the ports bench"; exit 1; }
	@log=$(PORTS_MUTANT_DIR)/$*/$($*_CASE).log; \
	$< +test=$($*_CASE) +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if $(call bench_passed,$$log); then echo "$* $($*_CASE): passes with the mutant, see $$log"; exit 1; fi; \
	echo "$* $($*_CASE): $$(grep -m 1 '^BENCH FAIL' $$log || echo no verdict)"; \
	grep -q '^BENCH FAIL' $$log

mutant-ports: $(addprefix mutant-ports-,$(PORTS_MUTANTS))

# FAILING CASES
# The comparison must stop on each observable mutant, and each proof must
# find the counterexample of its failing task.
mutant-differs-%: $(MUTANT_BUILD)/%/tb
	@! ($(call side_by_side,$*))
	@grep -l '^MUTANT DIFFERS' $(MUTANT_BUILD)/$*/*.log > /dev/null

mutant-proofs-bad: $(addprefix mutant-differs-,$(MUTANT_OBSERVABLE)) $(addprefix mutant-proof-bad-,$(MUTANT_PROOFS)) \
    mutant-proof-bad-queue_write_enable mutant-ports
