# Protocol models and the reference model tests

BUILD := ../build/model
RUMUR := rumur
THREADS := 4
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
TIMEOUT := 300
PYTHON := python3

# link.m at full size runs past five minutes, so it is checked in three cuts
link_drives2_SET := DRIVES=2 RESETS=0 CHECK_DRAIN=true
link_resets2_SET := DRIVES=1 RESETS=2 CHECK_DRAIN=false
link_drain1_SET := DRIVES=1 RESETS=1 CHECK_DRAIN=true
RUNS := link_drives2 link_resets2 link_drain1 context
setting_name = $(firstword $(subst =, ,$(1)))
setting_value = $(lastword $(subst =, ,$(1)))

.PHONY: model test clean
.SECONDARY:
.DELETE_ON_ERROR:

model: $(RUNS:%=$(BUILD)/%.pass)

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider test_nqs_model.py

$(BUILD):
	mkdir -p $@

$(BUILD)/link_%.m: link.m Makefile | $(BUILD)
	sed $(foreach setting,$(link_$*_SET),-e 's/^  $(call setting_name,$(setting)): .*;/  $(call setting_name,$(setting)): $(call setting_value,$(setting));/') $< > $@
	for setting in $(link_$*_SET); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "$@: $$setting not set"; exit 1; }; \
	done

$(BUILD)/context.m: context.m Makefile | $(BUILD)
	cp $< $@

# an idle cycle is always possible in context.m, so progress there is checked
# by its liveness property alone
context_DEADLOCK := off

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(or $($*_DEADLOCK),stuttering) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that errs, finds a counterexample or times out leaves no .pass
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  tail -60 $(BUILD)/$*.log; echo "$*: FAILED (exit $$status)"; exit 1; \
	fi; \
	echo "$*: $$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*//') ($$((end - start)) s wall)"
	@touch $@

clean:
	rm -f $(RUNS:%=$(BUILD)/%.*)
