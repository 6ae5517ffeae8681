MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 2
RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS = -std=c11 -O2 -mcx16

DEADLOCK_tfw_messages = stuck
DEADLOCK_tfw_replay = stuttering

# FAILURE RUNS
# Each breaks one rule in a copy of a model, which must then fail with the
# named error. A failure run that passes means the check has gone blind.
MODEL_FAILURES = beat_order head_compare held_check release_rule release_rule_unheld \
                 end_rule skid_check use_per_primitive read_after_write_back \
                 replay_drops_prefetch

beat_order_MODEL = tfw_messages
beat_order_EDIT = -e 's/BEAT_ORDER: true/BEAT_ORDER: false/'
beat_order_EXPECT = no vertex is overwritten

head_compare_MODEL = tfw_messages
head_compare_EDIT = -e 's/HEAD_COMPARE: true/HEAD_COMPARE: false/'
head_compare_EXPECT = no vertex is overwritten

held_check_MODEL = tfw_messages
held_check_EDIT = -e 's/HELD_CHECK: true/HELD_CHECK: false/'
held_check_EXPECT = no vertex is overwritten

release_rule_MODEL = tfw_messages
release_rule_EDIT = -e 's/RELEASE_RULE: true/RELEASE_RULE: false/'
release_rule_EXPECT = deadlock

release_rule_unheld_MODEL = tfw_messages
release_rule_unheld_EDIT = -e 's/RELEASE_RULE: true/RELEASE_RULE: false/' \
                           -e 's/HELD_CHECK: true/HELD_CHECK: false/'
release_rule_unheld_EXPECT = no vertex is overwritten

end_rule_MODEL = tfw_messages
end_rule_EDIT = -e 's/END_RULE: true/END_RULE: false/'
end_rule_EXPECT = primitive reads the vertex that the tiler meant

skid_check_MODEL = tfw_messages
skid_check_EDIT = -e 's/SKID_CHECK: true/SKID_CHECK: false/'
skid_check_EXPECT = deadlock

use_per_primitive_MODEL = tfw_messages
use_per_primitive_EDIT = -e 's/USE_PER_PRIMITIVE: true/USE_PER_PRIMITIVE: false/'
use_per_primitive_EXPECT = no vertex is overwritten

read_after_write_back_MODEL = tfw_replay
read_after_write_back_EDIT = -e 's/READ_AFTER_WRITE_BACK: true/READ_AFTER_WRITE_BACK: false/'
read_after_write_back_EXPECT = no read of a stale word

replay_drops_prefetch_MODEL = tfw_replay
replay_drops_prefetch_EDIT = -e 's/REPLAY_DROPS_PREFETCH: true/REPLAY_DROPS_PREFETCH: false/'
replay_drops_prefetch_EXPECT = no read of a stale word\|the prefetch takes the word that was read for it

.PHONY: model model-checks model-failures rumur rate-table

model: model-checks model-failures

model-checks: $(addprefix model-check-,tfw_messages tfw_replay)

model-failures: $(addprefix model-failure-,$(MODEL_FAILURES))

rumur:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur >/dev/null

model-check-%: model/%.m | rumur
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) -o $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v "states explored" $(MODEL_BUILD)/$*.log | tail -60; echo "$*: FAILED"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$*: no verdict in the log"; exit 1; }
	@grep -E "^[[:space:]]*[1-9][0-9]* states, " $(MODEL_BUILD)/$*.log \
	  || { echo "$*: explored no state"; exit 1; }
	@echo "$*: passed"

model-failure-%: | rumur
	@mkdir -p $(MODEL_BUILD)/failure
	@test -n "$($*_MODEL)" || { echo "$*: no such failure run"; exit 1; }
	sed $($*_EDIT) model/$($*_MODEL).m > $(MODEL_BUILD)/failure/$*.m
	@! cmp -s model/$($*_MODEL).m $(MODEL_BUILD)/failure/$*.m \
	  || { echo "$*: the edit changed nothing"; exit 1; }
	@rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$($*_MODEL)) \
	  -o $(MODEL_BUILD)/failure/$*.c $(MODEL_BUILD)/failure/$*.m
	@cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/failure/$* $(MODEL_BUILD)/failure/$*.c -lpthread
	@! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/failure/$* > $(MODEL_BUILD)/failure/$*.log 2>&1 \
	  || { echo "$*: the broken model passed"; exit 1; }
	@grep -q "$($*_EXPECT)" $(MODEL_BUILD)/failure/$*.log \
	  || { tail -20 $(MODEL_BUILD)/failure/$*.log; echo "$*: failed, but not with '$($*_EXPECT)'"; exit 1; }
	@echo "$*: fails as expected ($($*_EXPECT))"

rate-table: doc/rate_table.rst

doc/rate_table.rst: scripts/rate_table.py
	python3 scripts/rate_table.py $@
