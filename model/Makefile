RUMUR ?= rumur
CC ?= cc
THREADS := 4
TIME_LIMIT := 300
BUILD := $(abspath $(CURDIR)/../build/model)

# One run at a time, since each run uses all four threads.
.NOTPARALLEL:
.SECONDARY:
.PHONY: all counterexamples clean

# MODELS THAT MUST PASS

PASS := messages messages_eco bank_pipeline bank_pipeline_eco

messages_SOURCE := messages.m
messages_eco_SOURCE := messages.m
messages_eco_SET := ECO=true
bank_pipeline_SOURCE := bank_pipeline.m
bank_pipeline_eco_SOURCE := bank_pipeline.m
bank_pipeline_eco_SET := ECO=true

all: $(PASS:%=$(BUILD)/%.pass)

# COUNTEREXAMPLES THAT MUST BE FOUND

FAIL := message_beat_held message_early_data message_snoop_passes_fill \
        bank_reverse_port bank_one_reverse_victim bank_drop_same_cycle \
        bank_freed_victim bank_later_fills bank_eco_acknowledge bank_no_bypass \
        bank_no_mark_check bank_wake_on_write

message_beat_held_SOURCE := messages.m
message_beat_held_SET := BEAT_INDEPENDENT_OF_ACK=false
message_beat_held_EXPECT := deadlock

message_early_data_SOURCE := messages.m
message_early_data_SET := FILL_NEWER_THAN_EARLIER_SNOOPS=false
message_early_data_EXPECT := no stale copy after an acknowledge

message_snoop_passes_fill_SOURCE := messages.m
message_snoop_passes_fill_SET := FILL_BEFORE_LATER_SNOOP=false
message_snoop_passes_fill_EXPECT := no stale copy after an acknowledge

bank_reverse_port_SOURCE := bank_pipeline.m
bank_reverse_port_SET := FILL_AND_PROBE_EXCLUSIVE=false
bank_reverse_port_EXPECT := reverse macros used once a cycle

bank_one_reverse_victim_SOURCE := bank_pipeline.m
bank_one_reverse_victim_SET := FILL_EVICTS_EVERY_MATCH=false
bank_one_reverse_victim_EXPECT := physical line cached at most once

bank_drop_same_cycle_SOURCE := bank_pipeline.m
bank_drop_same_cycle_SET := FILL_SEES_MARK_OF_SAME_CYCLE=false
bank_drop_same_cycle_EXPECT := valid bit set and cleared in one cycle

bank_freed_victim_SOURCE := bank_pipeline.m
bank_freed_victim_SET := FILL_SKIPS_FREED_VICTIMS=false
bank_freed_victim_EXPECT := virtual line and reverse entry point at each other

bank_later_fills_SOURCE := bank_pipeline.m
bank_later_fills_SET := PROBE_WAITS_FOR_WAIT_SET=false
bank_later_fills_EXPECT := snoop waits behind more later fills than there are entries

bank_eco_acknowledge_SOURCE := bank_pipeline.m
bank_eco_acknowledge_SET := ECO=true ECO_PROBES_REVERSE=false
bank_eco_acknowledge_EXPECT := no stale line after an acknowledge

bank_no_bypass_SOURCE := bank_pipeline.m
bank_no_bypass_SET := PROBE_MATCHES_BEAT_REGISTER=false
bank_no_bypass_EXPECT := no stale line after an acknowledge

bank_no_mark_check_SOURCE := bank_pipeline.m
bank_no_mark_check_SET := FILL_CHECKS_MARKS_AT_FINISH=false
bank_no_mark_check_EXPECT := valid bit set and cleared in one cycle

bank_wake_on_write_SOURCE := bank_pipeline.m
bank_wake_on_write_SET := PROBE_WAKES_ON_RELEASE=false
bank_wake_on_write_EXPECT := deadlock

counterexamples: $(FAIL:%=$(BUILD)/%.fail)

# BUILD

$(BUILD):
	mkdir -p $@

# A copy of the model with its switches set. Each switch must be found once.
.SECONDEXPANSION:
$(BUILD)/%.m: $$($$*_SOURCE) | $(BUILD)
	@cp $< $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name : [a-z]*;" $@.tmp)" = 1 || { echo "switch $$name not found"; exit 1; }; \
	  sed -i "s/^  $$name : [a-z]*;/  $$name : $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --pack-state off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUN

# The verifier exits 0 only after a full search. A time-out, a crash or a log
# without the closing summary fails the run.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	test $$status -ne 124 || { echo "$*: stopped after $(TIME_LIMIT) s"; exit 1; }; \
	test $$status -eq 0 || { echo "$*: exit status $$status, see $(BUILD)/$*.log"; exit 1; }; \
	grep -q "^[[:space:]]*No error found\.$$" $(BUILD)/$*.log || { echo "$*: no clean finish in the log"; exit 1; }; \
	states=$$(sed -n "s/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in [0-9]*s\.$$/\1/p" $(BUILD)/$*.log); \
	test -n "$$states" || { echo "$*: no state count in the log"; exit 1; }; \
	echo "$*: $$states states in $$seconds s" | tee $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	test $$status -ne 124 || { echo "$*: stopped after $(TIME_LIMIT) s"; exit 1; }; \
	test $$status -eq 1 || { echo "$*: exit status $$status, expected a counterexample"; exit 1; }; \
	grep -q "^[[:space:]]*$($*_EXPECT)" $(BUILD)/$*.log || grep -q "^[[:space:]]*invariant \"$($*_EXPECT)\" failed" $(BUILD)/$*.log \
	  || { echo "$*: counterexample is not \"$($*_EXPECT)\""; exit 1; }; \
	echo "$*: found \"$($*_EXPECT)\" in $$(grep -c '^Rule' $(BUILD)/$*.log) steps" | tee $@

clean:
	rm -rf $(BUILD)
