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
