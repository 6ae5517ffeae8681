ifndef sim_run
include tools/sim.mk
endif

# BENCH SOURCES
# The design file holds the file lists, the defines and the runs, so the
# sign-off and these targets never differ.
DESIGN_FILE ?= design.json
PART_BUILD ?= build
BENCH_DIR ?= $(PART_BUILD)/tb
THREADS ?= 2
comma := ,
design_field = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_FILE)')); print(' '.join(x.replace(' ', ',') for x in $(1)))")
RTL_FILES := $(call design_field,d['files'])
BENCH_DEFINES := $(call design_field,['+define+' + name + ('' if value is None else '=' + str(value)) for name$(comma) value in (d.get('defines') or {}).items()])
BENCH_FILES := $(call design_field,d['bench']['files'])
BENCH_TOP := $(call design_field,[d['bench']['top']])
BENCH_RUNS := $(call design_field,d['bench']['plusargs'])
BENCH_PERIOD := $(call design_field,[str(d['clocks'][0]['period_ns'])])
MODEL_FILES := models/ICGx1_ASAP7_75t_R.v models/ICGx8DC_ASAP7_75t_R.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v

bench_passed = tail -n 20 $(1) | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $(1)

.PHONY: bench bench-sim bench-miss

# BENCH IN VERILATOR
# Built and run as the sign-off builds and runs it.
$(BENCH_DIR)/verilator/tb: $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_FILE)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) $(BENCH_DEFINES) \
	    -Mdir $(BENCH_DIR)/verilator -o tb -j $(THREADS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	    > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1)

bench: $(BENCH_DIR)/verilator/tb
	@status=0; for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if $(call bench_passed,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-24s %-5s %5.1f s  %s\n' $$name $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

# RATE GOALS CUT TO 90%
# Every rate figure must then come with its MISS line.
RATE_RUNS := +test=workload,+seed=1 +test=rates,+seed=2 +test=pressure,+seed=11

bench-miss: $(BENCH_DIR)/verilator/tb
	@status=0; for run in $(RATE_RUNS); do \
	    name=miss_$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    $(BENCH_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') +goal_percent=90 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    figures=$$(grep -c '^FIGURE \(rate_\|triangle_cycles\)' $$log); \
	    misses=$$(grep -c '^MISS ' $$log); \
	    if [ $$figures -gt 0 ] && [ $$figures -eq $$misses ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-28s %-5s %s figures, %s miss lines\n' $$name $$verdict $$figures $$misses; \
	done; exit $$status

# RATE RUNS
# The runs that print the rate figures, at their goals, read by the rate table.
RATE_LOGS = $(foreach run,$(RATE_RUNS),$(BENCH_DIR)/rates_$(subst =,_,$(subst $(comma),_,$(subst +,,$(run)))).log)

.PHONY: bench-rates

bench-rates: $(BENCH_DIR)/verilator/tb
	@status=0; for run in $(RATE_RUNS); do \
	    name=rates_$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    $(BENCH_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if $(call bench_passed,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-28s %-5s %s\n' $$name $$verdict "$$(grep '^FIGURE \(rate_\|triangle_cycles\)' $$log | cut -d ' ' -f 2,3 | tr '\n' ' ')"; \
	done; exit $$status

# EIGHT LANES
# The bench's runs on the design with LANES at 8, the bottom of its range, so
# that the pack's second pass is simulated. The bench sets no parameter, so
# the top is renamed in a copy and a wrapper of the same ports takes its place
# and sets LANES. Rate goals are for 16 lanes, so MISS lines are expected.
EIGHT_LANES_DIR := $(PART_BUILD)/eight_lanes_tb

$(EIGHT_LANES_DIR)/verilator/tb: $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $(DESIGN_FILE)
	rm -rf $(EIGHT_LANES_DIR) && mkdir -p $(EIGHT_LANES_DIR)/rtl
	sed 's/^module tfw #(/module tfw_core #(/' rtl/tfw.sv > $(EIGHT_LANES_DIR)/rtl/tfw_core.sv
	grep -q '^module tfw_core #(' $(EIGHT_LANES_DIR)/rtl/tfw_core.sv
	{ echo 'module tfw ('; sed -n '/^) ($$/,/^);$$/p' rtl/tfw.sv | sed '1d'; \
	    printf '    tfw_core #(\n        .LANES(8)\n    ) u_core (.*);\nendmodule\n'; } > $(EIGHT_LANES_DIR)/rtl/tfw.sv
	grep -q 'input  logic         gpu_clk,' $(EIGHT_LANES_DIR)/rtl/tfw.sv
	mkdir -p $(EIGHT_LANES_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) $(BENCH_DEFINES) \
	    -Mdir $(EIGHT_LANES_DIR)/verilator -o tb -j $(THREADS) $(MODEL_FILES) $(filter-out rtl/tfw.sv,$(RTL_FILES)) \
	    $(EIGHT_LANES_DIR)/rtl/tfw_core.sv $(EIGHT_LANES_DIR)/rtl/tfw.sv $(BENCH_FILES) \
	    > $(EIGHT_LANES_DIR)/verilator/build.log 2>&1 || (tail -n 30 $(EIGHT_LANES_DIR)/verilator/build.log; exit 1)

.PHONY: bench-eight-lanes

bench-eight-lanes: $(EIGHT_LANES_DIR)/verilator/tb
	@status=0; for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(EIGHT_LANES_DIR)/$$name.log; \
	    $(EIGHT_LANES_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if $(call bench_passed,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-24s %-5s %s\n' $$name $$verdict "$$(grep '^FIGURE\|^BENCH FAIL' $$log | tr '\n' ' ')"; \
	    grep '^MISS ' $$log | sed 's/^/    /'; \
	done; exit $$status

# BENCH IN THE SIMULATOR
# Four states, with the reset check added to the sign-off runs.
$(BENCH_DIR)/sim.f: $(DESIGN_FILE)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $@

bench-sim: $(BENCH_DIR)/sim.f
	@status=0; for run in $(BENCH_RUNS) $(SIM_XCHECK_RUNS); do \
	    name=sim_$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
	    $(call sim_run,$(BENCH_DIR)/sim.f,$(BENCH_TOP),$$seed,$$(echo $$run | tr ',' ' ')) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && $(call bench_passed,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-28s %s\n' $$name $$verdict; \
	done; exit $$status

# LANES BENCH
# The grade's extra bench with the runs that its sign-off configuration names.
# The failing case inverts lane 11's compare against buffer 2's start in the
# first step's lanes alone, as the sign-off's mutant does, and every run must
# fail with it.
LANES_CONFIG := signoff/tfw_1g5.toml
LANES_PATCH := tests/cases/pack_lanes_start_inverted.patch
LANES_DIR := $(PART_BUILD)/lanes_tb
LANES_BAD_DIR := $(PART_BUILD)/lanes_tb_bad
lanes_field = $(shell python3 -c "import tomllib; b = tomllib.load(open('$(LANES_CONFIG)', 'rb'))['extra_bench'][0]; print(' '.join(x.replace(' ', ',') for x in $(1)))")
LANES_TOP = $(call lanes_field,[b['top']])
LANES_FILES = $(call lanes_field,b['files'])
LANES_RUNS = $(call lanes_field,b['plusargs'])

# $(call lanes_build,FOLDER,RTL): the bench on that RTL into FOLDER/verilator/tb
lanes_build = mkdir -p $(1)/verilator; \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(LANES_TOP) $(BENCH_DEFINES) \
        -Mdir $(1)/verilator -o tb -j $(THREADS) $(MODEL_FILES) $(2) $(LANES_FILES) \
        > $(1)/build.log 2>&1 || (tail -n 30 $(1)/build.log; exit 1)

.PHONY: bench-lanes bench-lanes-bad

$(LANES_DIR)/verilator/tb: $(MODEL_FILES) $(RTL_FILES) $(LANES_CONFIG) $(DESIGN_FILE) tb/tfw_lanes_tb.sv
	@test "$(PART)" = tfw_1g5 || { echo "the lanes bench serves PART=tfw_1g5"; exit 1; }
	$(call lanes_build,$(LANES_DIR),$(RTL_FILES))

$(LANES_BAD_DIR)/verilator/tb: $(LANES_PATCH) $(MODEL_FILES) $(RTL_FILES) $(LANES_CONFIG) $(DESIGN_FILE) tb/tfw_lanes_tb.sv
	@test "$(PART)" = tfw_1g5 || { echo "the lanes bench serves PART=tfw_1g5"; exit 1; }
	rm -rf $(LANES_BAD_DIR) && mkdir -p $(LANES_BAD_DIR)/rtl
	patch -s -p1 -o - -i $(LANES_PATCH) | sed 's/^module tfw_pack_lanes #(/module tfw_pack_lanes_mutant #(/' \
	    > $(LANES_BAD_DIR)/rtl/tfw_pack_lanes_mutant.sv
	sed -z 's/tfw_pack_lanes\( #(\n *\.LANES(LANES)\n *) u_first_lanes\)/tfw_pack_lanes_mutant\1/' rtl/tfw_pack.sv \
	    > $(LANES_BAD_DIR)/rtl/tfw_pack.sv
	grep -q '^module tfw_pack_lanes_mutant #(' $(LANES_BAD_DIR)/rtl/tfw_pack_lanes_mutant.sv
	test "$$(grep -c 'tfw_pack_lanes_mutant #(' $(LANES_BAD_DIR)/rtl/tfw_pack.sv)" = 1
	$(call lanes_build,$(LANES_BAD_DIR),$(filter-out rtl/tfw_pack.sv,$(RTL_FILES)) $(LANES_BAD_DIR)/rtl/*.sv)

bench-lanes: $(LANES_DIR)/verilator/tb
	@status=0; count=0; for run in $(LANES_RUNS); do \
	    count=$$((count + 1)); \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(LANES_DIR)/$$name.log; \
	    $(LANES_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if $(call bench_passed,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-34s %-5s %s\n' lanes_$$name $$verdict "$$(grep -m 1 '^INFO\|^BENCH FAIL' $$log)"; \
	done; [ $$count -gt 0 ] || { echo "lanes bench: no runs in $(LANES_CONFIG)"; status=1; }; exit $$status

bench-lanes-bad: $(LANES_BAD_DIR)/verilator/tb
	@status=0; count=0; for run in $(LANES_RUNS); do \
	    count=$$((count + 1)); \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(LANES_BAD_DIR)/$$name.log; \
	    $(LANES_BAD_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if grep -q '^BENCH FAIL: .* buffer 2 address' $$log && ! grep -q '^BENCH PASS' $$log; then verdict=fails; else verdict=PASSED; status=1; fi; \
	    printf '%-34s %-6s %s\n' lanes_bad_$$name $$verdict "$$(grep -m 1 '^BENCH FAIL' $$log)"; \
	done; [ $$count -gt 0 ] || { echo "lanes bench: no runs in $(LANES_CONFIG)"; status=1; }; exit $$status

# GATING BENCH
# The grade's register-file clock gates against their enables, from both
# register starts that the sign-off uses. The failing case inverts the test
# enable of window bank 2's read gate, as the sign-off's mutant does, and
# every run must fail on that gate.
GATING_PATCH := tests/cases/window_read_test_inverted.patch
GATING_DIR := $(PART_BUILD)/gating_tb
GATING_BAD_DIR := $(PART_BUILD)/gating_tb_bad
GATING_STARTS := +verilator+rand+reset+0 +verilator+rand+reset+1
gating_field = $(shell python3 -c "import tomllib; b = [x for x in tomllib.load(open('$(LANES_CONFIG)', 'rb')).get('extra_bench', []) if x['top'] == 'tfw_gating_tb'] or [{'top': '', 'files': [], 'plusargs': []}]; b = b[0]; print(' '.join(x.replace(' ', ',') for x in $(1)))")
GATING_FILES = $(call gating_field,b['files'])
GATING_RUNS = $(call gating_field,b['plusargs'])

# $(call gating_build,FOLDER,RTL): the bench on that RTL into FOLDER/verilator/tb
gating_build = test -n "$(GATING_FILES)" || { echo "gating bench: no [[extra_bench]] tfw_gating_tb in $(LANES_CONFIG)"; exit 1; }; \
    mkdir -p $(1)/verilator; \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tfw_gating_tb $(BENCH_DEFINES) \
        -Mdir $(1)/verilator -o tb -j $(THREADS) $(MODEL_FILES) $(2) $(GATING_FILES) \
        > $(1)/build.log 2>&1 || (tail -n 30 $(1)/build.log; exit 1)

# $(call gating_runs,FOLDER,TEST,WORDS): every run from each start; TEST is a
# shell test on $$log, and WORDS name its outcome when it holds and when not
gating_runs = status=0; count=0; set -- $(3); for run in $(GATING_RUNS); do \
        for start in $(GATING_STARTS); do \
            count=$$((count + 1)); \
            case $$start in *0) from=zeros;; *) from=ones;; esac; \
            name=$$(echo $$run | tr -d '+' | tr ',=' '__')_$$from; \
            log=$(1)/$$name.log; \
            $(1)/verilator/tb $$(echo $$run | tr ',' ' ') $$start +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
            if $(2); then verdict=$$1; else verdict=$$2; status=1; fi; \
            printf '%-40s %-6s %s\n' gating_$$name $$verdict "$$(grep -m 1 '^BENCH FAIL\|^INFO [0-9]* register' $$log)"; \
        done; \
    done; [ $$count -gt 0 ] || { echo "gating bench: no runs in $(LANES_CONFIG)"; status=1; }; exit $$status

.PHONY: bench-gating bench-gating-bad

$(GATING_DIR)/verilator/tb: $(MODEL_FILES) $(RTL_FILES) $(LANES_CONFIG) $(DESIGN_FILE) tb/tfw_gating_probes.sv tb/tfw_gating_tb.sv
	@test "$(PART)" = tfw_1g5 || { echo "the gating bench serves PART=tfw_1g5"; exit 1; }
	$(call gating_build,$(GATING_DIR),$(RTL_FILES))

$(GATING_BAD_DIR)/verilator/tb: $(GATING_PATCH) $(MODEL_FILES) $(RTL_FILES) $(LANES_CONFIG) $(DESIGN_FILE) tb/tfw_gating_probes.sv tb/tfw_gating_tb.sv
	@test "$(PART)" = tfw_1g5 || { echo "the gating bench serves PART=tfw_1g5"; exit 1; }
	rm -rf $(GATING_BAD_DIR) && mkdir -p $(GATING_BAD_DIR)
	cp -r rtl $(GATING_BAD_DIR)/rtl
	patch -s -p1 -d $(GATING_BAD_DIR) -i $(CURDIR)/$(GATING_PATCH)
	grep -q 'READ_TEST_INVERTED(b == 2)' $(GATING_BAD_DIR)/rtl/tfw_intake.sv
	$(call gating_build,$(GATING_BAD_DIR),$(addprefix $(GATING_BAD_DIR)/,$(RTL_FILES)))

bench-gating: $(GATING_DIR)/verilator/tb
	@$(call gating_runs,$(GATING_DIR),$(call bench_passed,$$log),pass FAIL)

bench-gating-bad: $(GATING_BAD_DIR)/verilator/tb
	@$(call gating_runs,$(GATING_BAD_DIR),grep -q '^BENCH FAIL: .* u_intake.gen_window_bank\[2\].u_window_bank read:' $$log && ! grep -q '^BENCH PASS' $$log,fails PASSED)

# RANDOM START
# The sign-off starts every register at zero or at one. These runs start them
# at random values instead, a seed a run, which shows an assertion that acts
# before the reset has reached its unit. The error limit keeps a run going past
# a failed assertion, so that one failure does not hide another.
START_SEEDS ?= 30
START_DIR := $(PART_BUILD)/random_start
START_BENCH_RUN := +test=captures,+seed=8

# $(call random_start,BENCH,NAME,RUN): every seed, then the seeds that each
# assertion failed in
random_start = failed=0; \
    for seed in $$(seq 1 $(START_SEEDS)); do \
        log=$(START_DIR)/$(2)_seed_$$seed.log; \
        $(1) $$(echo $(3) | tr ',' ' ') +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+error+limit+1000 \
            +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
        if ! { $(call bench_passed,$$log); }; then \
            failed=$$((failed + 1)); \
            printf '%-8s seed %-3s FAIL  %s\n' $(2) $$seed \
                "$$(grep -m 1 'Assertion failed\|^BENCH FAIL' $$log | sed 's/: .assert. failed.//' || echo 'no BENCH PASS')"; \
        fi; \
    done; \
    echo "$(2): $$failed of $(START_SEEDS) seeds fail"; \
    for seed in $$(seq 1 $(START_SEEDS)); do \
        grep -o 'Assertion failed in [^:]*' $(START_DIR)/$(2)_seed_$$seed.log | sed 's/.*\.//' | sort -u; \
    done | sort | uniq -c | awk '{ printf "    %s failed in %s seeds\n", $$2, $$1 }'; \
    [ $$failed -eq 0 ]

.PHONY: bench-random-start

bench-random-start: $(BENCH_DIR)/verilator/tb $(LANES_DIR)/verilator/tb
	@mkdir -p $(START_DIR); rm -f $(START_DIR)/*.log
	@status=0; \
	($(call random_start,$(LANES_DIR)/verilator/tb,lanes,$(firstword $(LANES_RUNS)))) || status=1; \
	($(call random_start,$(BENCH_DIR)/verilator/tb,captures,$(START_BENCH_RUN))) || status=1; \
	exit $$status

# FETCH ASSERTION
# The failing case reads the table two steps ahead instead of one in the
# grade's fetch registers, and every lanes run from both sign-off starts must
# stop on fetch_entry_current.
FETCH_BAD_DIR := $(PART_BUILD)/fetch_bad

$(FETCH_BAD_DIR)/verilator/tb: $(MODEL_FILES) $(RTL_FILES) $(LANES_CONFIG) $(DESIGN_FILE) tb/tfw_lanes_tb.sv
	@test "$(PART)" = tfw_1g5 || { echo "the fetch assertion case serves PART=tfw_1g5"; exit 1; }
	rm -rf $(FETCH_BAD_DIR) && mkdir -p $(FETCH_BAD_DIR)/rtl
	sed "s/\[fetch_step + 4'd1\]/[fetch_step + 4'd2]/" rtl/tfw_pack.sv > $(FETCH_BAD_DIR)/rtl/tfw_pack.sv
	test "$$(grep -c "\[fetch_step + 4'd2\]" $(FETCH_BAD_DIR)/rtl/tfw_pack.sv)" = 5
	$(call lanes_build,$(FETCH_BAD_DIR),$(filter-out rtl/tfw_pack.sv,$(RTL_FILES)) $(FETCH_BAD_DIR)/rtl/tfw_pack.sv)

.PHONY: bench-fetch-assertion-bad

bench-fetch-assertion-bad: $(FETCH_BAD_DIR)/verilator/tb
	@status=0; count=0; for run in $(LANES_RUNS); do \
	    for start in $(GATING_STARTS); do \
	        count=$$((count + 1)); \
	        case $$start in *0) from=zeros;; *) from=ones;; esac; \
	        name=$$(echo $$run | tr -d '+' | tr ',=' '__')_$$from; \
	        log=$(FETCH_BAD_DIR)/$$name.log; \
	        $(FETCH_BAD_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') $$start +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	        if grep -q 'Assertion failed in .*\.fetch_entry_current:' $$log && ! grep -q '^BENCH PASS' $$log; then verdict=fails; else verdict=PASSED; status=1; fi; \
	        printf '%-40s %-6s %s\n' fetch_bad_$$name $$verdict "$$(grep -m 1 'Assertion failed\|^BENCH FAIL' $$log)"; \
	    done; \
	done; [ $$count -gt 0 ] || { echo "lanes bench: no runs in $(LANES_CONFIG)"; status=1; }; exit $$status

# GATE ASSERTIONS
# The failing case swaps the read and write gate enables of the window banks
# and the queue slices, so that reads and writes of both wrappers meet closed
# gates after reset. The raised error limit keeps a run going, and every lanes
# run from both sign-off starts must fail on all four gate assertions.
GATE_BAD_DIR := $(PART_BUILD)/gate_assertions_bad
GATE_ASSERTIONS := tfw_sram_128x64.sv:read_gate_open tfw_sram_128x64.sv:write_gate_open \
    tfw_sram_64x64.sv:read_gate_open tfw_sram_64x64.sv:write_gate_open

$(GATE_BAD_DIR)/verilator/tb: $(MODEL_FILES) $(RTL_FILES) $(LANES_CONFIG) $(DESIGN_FILE) tb/tfw_lanes_tb.sv
	@test "$(PART)" = tfw_1g5 || { echo "the gate assertion case serves PART=tfw_1g5"; exit 1; }
	rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)/rtl
	sed -e 's/\.read_clock_enable (window_read_enable\[b\])/.read_clock_enable (bank_write_enable[b])/' \
	    -e 's/\.write_clock_enable(bank_write_enable\[b\])/.write_clock_enable(window_read_enable[b])/' \
	    rtl/tfw_intake.sv > $(GATE_BAD_DIR)/rtl/tfw_intake.sv
	sed -e 's/\.read_clock_enable (read_bank_valid\[q\])/.read_clock_enable (grant_valid[q])/' \
	    -e 's/\.write_clock_enable(grant_valid\[q\])/.write_clock_enable(read_bank_valid[q])/' \
	    rtl/tfw_queue.sv > $(GATE_BAD_DIR)/rtl/tfw_queue.sv
	grep -q 'read_clock_enable (bank_write_enable\[b\])' $(GATE_BAD_DIR)/rtl/tfw_intake.sv
	grep -q 'write_clock_enable(window_read_enable\[b\])' $(GATE_BAD_DIR)/rtl/tfw_intake.sv
	grep -q 'read_clock_enable (grant_valid\[q\])' $(GATE_BAD_DIR)/rtl/tfw_queue.sv
	grep -q 'write_clock_enable(read_bank_valid\[q\])' $(GATE_BAD_DIR)/rtl/tfw_queue.sv
	$(call lanes_build,$(GATE_BAD_DIR),$(filter-out rtl/tfw_intake.sv rtl/tfw_queue.sv,$(RTL_FILES)) \
	    $(GATE_BAD_DIR)/rtl/tfw_intake.sv $(GATE_BAD_DIR)/rtl/tfw_queue.sv)

.PHONY: bench-gate-assertions-bad

bench-gate-assertions-bad: $(GATE_BAD_DIR)/verilator/tb
	@status=0; count=0; for run in $(LANES_RUNS); do \
	    for start in $(GATING_STARTS); do \
	        count=$$((count + 1)); \
	        case $$start in *0) from=zeros;; *) from=ones;; esac; \
	        name=$$(echo $$run | tr -d '+' | tr ',=' '__')_$$from; \
	        log=$(GATE_BAD_DIR)/$$name.log; \
	        $(GATE_BAD_DIR)/verilator/tb $$(echo $$run | tr ',' ' ') $$start +verilator+error+limit+1000 \
	            +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	        verdict=fails; detail=; \
	        for check in $(GATE_ASSERTIONS); do \
	            file=$${check%%:*}; assertion=$${check##*:}; \
	            line=$$(grep -m 1 "$$file:[0-9]*: Assertion failed in .*\.$$assertion:" $$log | sed 's/: .assert. failed.//'); \
	            [ -n "$$line" ] || { line='not failed'; verdict=PASSED; }; \
	            detail="$$detail$$(printf '    %-34s %s' "$$file $$assertion" "$$line")"$$'\n'; \
	        done; \
	        ! grep -q '^BENCH PASS' $$log || verdict=PASSED; \
	        [ $$verdict = fails ] || status=1; \
	        printf '%-40s %s\n%s' gate_bad_$$name $$verdict "$$detail"; \
	    done; \
	done; [ $$count -gt 0 ] || { echo "lanes bench: no runs in $(LANES_CONFIG)"; status=1; }; exit $$status

# PORTS BENCH
# Cases from the fault reports, each checked at the ports, with the design's
# own assertions live. A run ends on its first failure.
PORTS_DIR := $(PART_BUILD)/ports_tb
PORTS_TESTS := begin_inside begin_inside_stride64 begin_inside_stride128 begin_inside_stride2944 \
    begin_inside_stale begin_inside_random aw_with_w rates_split rates_split_uneven rates_split_even \
    rates_blocks rates_gaps rates_crowded burst_shapes full_queue_wrap queue_bank_idle query_after_begin latency_clear \
    latency_reset reset_valids
PORTS_SOURCES := $(MODEL_FILES) $(RTL_FILES) $(DESIGN_FILE) tb/tfw_model.sv tb/tfw_agents.sv tb/tfw_ports_tb.sv

# $(call ports_build,FOLDER,OPTIONS): the bench with OPTIONS on its top into
# FOLDER/verilator/tb
ports_build = mkdir -p $(1)/verilator; \
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tfw_ports_tb $(2) \
        $(BENCH_DEFINES) -Mdir $(1)/verilator -o tb -j $(THREADS) $(MODEL_FILES) $(RTL_FILES) \
        tb/tfw_model.sv tb/tfw_agents.sv tb/tfw_ports_tb.sv \
        > $(1)/build.log 2>&1 || (tail -n 30 $(1)/build.log; exit 1)

# $(call ports_verdict,KEY,NAME): the verdict of the run in $$log. A run
# that fails reads open where signoff/pending lists it under KEY_NAME, and a
# listed run that passes fails, so that its row is taken out.
ports_verdict = listed=$$(grep -c "^$(PENDING_PREFIX)$(1)_$(2) " signoff/pending); \
    if $(call bench_passed,$$log); then \
        if [ $$listed = 0 ]; then verdict=pass; else verdict=FAIL; status=1; echo "$(2) passes and is listed in signoff/pending" >> $$log; fi; \
    elif [ $$listed = 0 ]; then verdict=FAIL; status=1; else verdict=open; fi

# $(call ports_runs,FOLDER,CASES,KEY): every case, with the figures of the
# rate cases.
ports_runs = status=0; for test in $(2); do \
        log=$(1)/$$test.log; \
        $(1)/verilator/tb +test=$$test +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
        $(call ports_verdict,$(3),$$test); \
        printf '%-26s %-5s %s\n' $$test $$verdict "$$(grep -m 1 '^BENCH FAIL\|Assertion failed' $$log)"; \
        grep '^FIGURE ' $$log | cut -d ' ' -f 2-4 | sed 's/^/    /'; \
    done; exit $$status

.PHONY: bench-ports bench-ports-eight-lanes

$(PORTS_DIR)/verilator/tb: $(PORTS_SOURCES)
	$(call ports_build,$(PORTS_DIR),)

bench-ports: $(PORTS_DIR)/verilator/tb
	@$(call ports_runs,$(PORTS_DIR),$(PORTS_TESTS),ports)

# The rate cases with LANES at 8, the bottom of its range, where the pack takes
# two passes and sets a goal of 6 cycles for a triangle of 16 components.
PORTS_EIGHT_LANES_DIR := $(PART_BUILD)/ports_eight_lanes_tb
PORTS_RATE_TESTS := rates_split rates_split_uneven rates_split_even rates_blocks rates_gaps

$(PORTS_EIGHT_LANES_DIR)/verilator/tb: $(PORTS_SOURCES)
	$(call ports_build,$(PORTS_EIGHT_LANES_DIR),-GLANES=8 +define+TFW_PORTS_LANES)

bench-ports-eight-lanes: $(PORTS_EIGHT_LANES_DIR)/verilator/tb
	@$(call ports_runs,$(PORTS_EIGHT_LANES_DIR),$(PORTS_RATE_TESTS),ports_eight_lanes)

# SPLIT SWEEPS
# The ports bench's sweeps of buffer splits, in parts of up to 25 captures,
# run side by side SPLIT_JOBS at a time, the longest first. Each part reads its own pending key,
# KEY_SWEEP_partK. A sweep fails when the number of its parts listed here
# differs from the number that the bench reports.
SPLIT_JOBS ?= 4
SPLIT_PARTS := $(foreach sweep,strips_64 strips_48 strips_32,split_$(sweep)_part0 split_$(sweep)_part1) \
    $(foreach sweep,fans_16 lists_16,split_$(sweep)_part0 split_$(sweep)_part1 split_$(sweep)_part2) \
    $(foreach part,$(shell seq 0 38),split_strips_16_part$(part))

# $(call split_runs,FOLDER,KEY): every part, a verdict line for each with its
# summary, then each sweep's count above the goal and its worst figure
split_runs = rm -f $(1)/split_*.log; \
    printf '%s\n' $(SPLIT_PARTS) | xargs -P $(SPLIT_JOBS) -I{} sh -c \
        'name={}; $(1)/verilator/tb +test=$${name%_part*} +part=$${name\#\#*_part} +seed=1 +period_ns=$(BENCH_PERIOD) > $(1)/{}.log 2>&1'; \
    status=0; for name in $(SPLIT_PARTS); do \
        log=$(1)/$$name.log; \
        $(call ports_verdict,$(2),$$name); \
        printf '%-24s %-5s %s\n' $$name $$verdict \
            "$$(grep -m 1 '^SUMMARY\|^BENCH FAIL: .*bench:\|Assertion failed\|watchdog' $$log | sed 's/^SUMMARY //')"; \
    done; \
    for sweep in $$(printf '%s\n' $(SPLIT_PARTS) | sed 's/_part[0-9]*$$//' | sort -u); do \
        listed=$$(printf '%s\n' $(SPLIT_PARTS) | grep -c "^$${sweep}_part"); \
        parts=$$(sed -n 's/^INFO part 0 of \([0-9]*\) parts.*/\1/p' $(1)/$${sweep}_part0.log); \
        [ "$$parts" = "$$listed" ] || { echo "$$sweep: $$listed parts listed, the bench has $${parts:-none}"; status=1; }; \
        cat $(1)/$${sweep}_part*.log | awk -v sweep=$$sweep '/^FIGURE / { runs++; if ($$3 > $$4) above++; \
            if ($$3 / $$4 > worst) { worst = $$3 / $$4; name = $$2; figure = $$3; goal = $$4 } } \
            END { printf "%-16s %d of %d rates above the goal, worst %s %.3f against %.3f\n", \
                  sweep, above, runs, name, figure, goal }'; \
    done; exit $$status

.PHONY: bench-ports-splits bench-ports-splits-eight-lanes

bench-ports-splits: $(PORTS_DIR)/verilator/tb
	@$(call split_runs,$(PORTS_DIR),ports)

bench-ports-splits-eight-lanes: $(PORTS_EIGHT_LANES_DIR)/verilator/tb
	@$(call split_runs,$(PORTS_EIGHT_LANES_DIR),ports_eight_lanes)

# The grade's landing checks run both sweeps beside the ports bench's cases.
test: $(if $(filter tfw_1g5,$(PART)),bench-ports-splits bench-ports-splits-eight-lanes)
