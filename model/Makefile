RUMUR ?= rumur
CC ?= cc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 2
LIMIT = 300
BUILD = ../build/model

# each model once as specified, then once for each planted fault, which must be caught
models = messages window retire
messages_faults = 1 2 3 4 5
window_faults = 1 2 3 4 5
retire_faults = 6 7

expect_messages_fault1 = return beat for a slot with no outstanding request
expect_messages_fault2 = invariant "return credits" failed
expect_messages_fault3 = grant of a burst that is not complete in its slice
expect_messages_fault4 = return beat out of order
expect_messages_fault5 = deadlock
expect_window_fault1 = an entry was issued twice
expect_window_fault2 = invariant "hit bits equal the open-row compare" failed
expect_window_fault3 = read of undefined value in window[i].same_row[j]
expect_window_fault4 = pick differs from the pending-window rule
expect_window_fault5 = an entry was passed over by AGE_CAP
expect_retire_fault6 = head view counts a burst that is not complete
expect_retire_fault7 = head view misses a complete burst

passes = $(models:%=$(BUILD)/%.pass)
catches = $(foreach model,$(models),$($(model)_faults:%=$(BUILD)/$(model)_fault%.caught))

.PHONY: all tools clean
.NOTPARALLEL:
.SECONDARY:
.DELETE_ON_ERROR:

all: tools $(passes) $(catches)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install it with apt-get install rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# sources
$(BUILD)/messages.m: rfs_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/window.m: rfs_pipeline.m | $(BUILD)
	cp $< $@
	grep -q '^  PART : 0;' $@

$(BUILD)/retire.m: rfs_pipeline.m | $(BUILD)
	sed -e 's/^  PART : 0;/  PART : 1;/' $< > $@
	grep -q '^  PART : 1;' $@

$(BUILD)/messages_fault%.m: rfs_messages.m | $(BUILD)
	sed -e 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(BUILD)/window_fault%.m: rfs_pipeline.m | $(BUILD)
	sed -e 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(BUILD)/retire_fault%.m: rfs_pipeline.m | $(BUILD)
	sed -e 's/^  PART : 0;/  PART : 1;/' -e 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  PART : 1;' $@
	grep -q '^  FAULT : $*;' $@

# verifiers, the planted faults on one thread so that each finds the same error first
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(if $(findstring _fault,$*),1,$(THREADS)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# checks
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "$*: running, at most $(LIMIT) s"
	timeout $(LIMIT) $< > $(BUILD)/$*.log
	grep -q "No error found" $(BUILD)/$*.log
	@echo "$*: No error found, $$(grep -h 'rules fired in' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
	touch $@

$(BUILD)/%.caught: $(BUILD)/%.bin
	! timeout $(LIMIT) $< > $(BUILD)/$*.log
	grep -qF '$(expect_$*)' $(BUILD)/$*.log
	@echo '$*: caught, $(expect_$*)'
	touch $@

clean:
	rm -rf $(BUILD)
