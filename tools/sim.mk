# Testbench runs. Poppy is the team's simulator (four-state), and Verilator is the one sign-off
# runs the bench in (two-state), so both are kept passing.
#   make bench                        every run in Poppy, one log each
#   make bench SIM=verilator          every run in Verilator
#   make bench-run TEST=ring          one run, also with SIM=verilator
#   make bench-run TEST=shared_stall BENCH_NUM_NS=48 BENCH_OUT=build/bench48
#                                     one run with 48 namespaces, in a folder of its own
#   make credit-loop                  the white-box credit loop check, also with SIM=verilator
#                                     (CREDIT_LOOP_PENDING names the list of known misses and
#                                     CREDIT_LOOP_RELEASE the release whose rows apply)
#   make credit-loop-test             the same check with lowered limits, each run must fail
#   make listed-tests                 the bench tests outside the sign-off runs, against their listed misses
# Include from the top Makefile; paths are relative to the project root.

SIM ?= poppy
BENCH_OUT ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1.111
BENCH_THREADS ?= 4
BENCH_RUNS ?= workload inline bad_capsule core_reset rx_reset ring port_stall exhaust bank_skew stale_head remap_race random

# Empty keeps the design's own namespace count. The binary is not rebuilt when this changes,
# so give each count its own BENCH_OUT.
BENCH_NUM_NS ?=
BENCH_DEFINES = $(if $(BENCH_NUM_NS),NQS_NUM_NS=$(BENCH_NUM_NS))

BENCH_RTL = rtl/nqs_pkg.sv $(filter-out rtl/nqs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES = tb/nqs_tb_pkg.sv tb/nqs_tb_io_pkg.sv tb/nqs_tb_host.sv tb/nqs_tb_io_lane.sv tb/nqs_tb_ring.sv tb/nqs_tb.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
BENCH_BIN = $(BENCH_OUT)/verilator/Vnqs_tb

# +seed goes to the random run only, as in the sign-off list of runs
bench_args = +test=$(1) $(2) +period_ns=$(BENCH_PERIOD_NS)

# A bench build: $(1) its folder, $(2) defines, $(3) its files
verilator_build = mkdir -p $(1)/verilator && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps $(addprefix +define+,$(2)) --top-module nqs_tb -j $(BENCH_THREADS) -Mdir $(1)/verilator \
  -o Vnqs_tb $(3) > $(1)/verilator.log 2>&1 || (tail -40 $(1)/verilator.log; false)
poppy_run = poppy sim --timescale 1ns/1ps --top nqs_tb --threads 1 --build-threads $(BENCH_THREADS) \
  --cache $(1)/poppy-cache --seed $(BENCH_SEED) $(addprefix -D ,$(2)) $(3)

# Verilator's closing report is not part of the verdict
log_verdict = grep -v '^- ' $(1) | tail -1

# One run into $(BENCH_OUT)/$(SIM)/NAME.log
ifeq ($(SIM),verilator)
BENCH_NEEDS = $(BENCH_BIN)
bench_cmd = $(BENCH_BIN) $(call bench_args,$(1),$(2))
else
BENCH_NEEDS =
bench_cmd = $(call poppy_run,$(BENCH_OUT),$(BENCH_DEFINES),$(BENCH_FILES)) $(call bench_args,$(1),$(2))
endif
bench_verdict = $(call log_verdict,$(BENCH_OUT)/$(SIM)/$(1).log)

$(BENCH_BIN): $(BENCH_FILES)
	$(call verilator_build,$(BENCH_OUT),$(BENCH_DEFINES),$(BENCH_FILES))

.PHONY: bench bench-run

bench-run: $(BENCH_NEEDS)
	@mkdir -p $(BENCH_OUT)/$(SIM)
	$(call bench_cmd,$(TEST),$(if $(filter random,$(TEST)),+seed=$(BENCH_SEED))) > $(BENCH_OUT)/$(SIM)/$(TEST).log 2>&1; grep -v '^- ' $(BENCH_OUT)/$(SIM)/$(TEST).log | tail -20
	@test "$$($(call bench_verdict,$(TEST)))" = "BENCH PASS"

# Runs every entry, then fails if any run did not end in BENCH PASS.
bench: $(BENCH_NEEDS)
	@mkdir -p $(BENCH_OUT)/$(SIM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  seed=""; [ $$run = random ] && seed=+seed=$(BENCH_SEED); \
	  $(call bench_cmd,$$run,$$seed) > $(BENCH_OUT)/$(SIM)/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  result=$$($(call bench_verdict,$$run)); \
	  grep -h '^FIGURE' $(BENCH_OUT)/$(SIM)/$$run.log; \
	  printf '%-12s %6.2f s  %s\n' $$run $$seconds "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Credit loop check
# The checker reads the scheduler's state inside the design, which sign-off's
# bench may not do, so it is built into a bench of its own under a define.
# exhaust, stale_head and remap_race fill a drive queue and then return its
# heads, so each must judge at least one credit. The credit_ runs exist only in
# this bench and aim at the slow paths of the loop: a wait in the completion
# merge (credit_merge), a DRR refill (credit_refill), both (credit_both),
# refills and borrows among picks for other drives (credit_busy), and refills
# in the cycle after a pick for another drive, with and without a merge wait
# (credit_refill_pick). Each must judge at least one credit of its kind.
CREDIT_LOOP_RUNS ?= exhaust stale_head remap_race credit_merge credit_refill credit_both credit_busy credit_refill_pick
CREDIT_LOOP_OUT = $(BENCH_OUT)/credit_loop
CREDIT_LOOP_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(filter-out tb/nqs_tb.sv,$(BENCH_SOURCES)) tb/nqs_tb_credit_loop.sv tb/nqs_tb.sv
CREDIT_LOOP_BIN = $(CREDIT_LOOP_OUT)/verilator/Vnqs_tb

$(CREDIT_LOOP_BIN): $(CREDIT_LOOP_FILES)
	$(call verilator_build,$(CREDIT_LOOP_OUT),NQS_CREDIT_LOOP $(BENCH_DEFINES),$(CREDIT_LOOP_FILES))

ifeq ($(SIM),verilator)
CREDIT_LOOP_NEEDS = $(CREDIT_LOOP_BIN)
credit_loop_cmd = $(CREDIT_LOOP_BIN) $(call bench_args,$(1),$(2))
else
CREDIT_LOOP_NEEDS =
credit_loop_cmd = $(call poppy_run,$(CREDIT_LOOP_OUT),NQS_CREDIT_LOOP $(BENCH_DEFINES),$(CREDIT_LOOP_FILES)) $(call bench_args,$(1),$(2))
endif

.PHONY: credit-loop credit-loop-test

# A run that fails for a known cause is a listed miss: the pending list has a
# row keyed credit_loop_RELEASE_RUN, followed by its reason, for the release of
# the RTL under test (r20 for rtl/, which holds the release 1.4 function). The
# rules are in scripts/listed_runs.py, which takes each run's verdict.

# Runs judged against the listed misses of a pending list: $(1) the runs, $(2) the command of run
# $$run, $(3) the log folder, $(4) the lines of a log to show, $(5) the pending list, $(6) the key
# of a run's row less the run name, $(7) the target's name
listed_runs = verdicts=$(3)/verdicts.txt; rm -f $$verdicts; \
  for run in $(1); do \
    start=$$(date +%s.%N); \
    $(2) > $(3)/$$run.log 2>&1; \
    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
    result=$$($(call log_verdict,$(3)/$$run.log)); \
    grep -h $(4) $(3)/$$run.log | sed "s/^/$$run: /"; \
    [ "$$result" = "BENCH PASS" ] || result=$$(grep -h '^BENCH ' $(3)/$$run.log | tail -1); \
    echo "$$run $$seconds $$result" >> $$verdicts; \
  done; \
  $(PYTHON) scripts/listed_runs.py --pending $(5) --prefix $(6) --name $(7) $$verdicts

CREDIT_LOOP_PENDING ?= signoff/pending
CREDIT_LOOP_RELEASE ?= r20

credit-loop: $(CREDIT_LOOP_NEEDS)
	@mkdir -p $(CREDIT_LOOP_OUT)/$(SIM)
	@$(call listed_runs,$(CREDIT_LOOP_RUNS),$(call credit_loop_cmd,$$run,),$(CREDIT_LOOP_OUT)/$(SIM),-e 'credit loop' -e 'ERROR',$(CREDIT_LOOP_PENDING),credit_loop_$(CREDIT_LOOP_RELEASE)_,credit-loop)

# Bench tests that run on their own, outside the sign-off runs, each judged against the listed
# misses of the pending list (rows keyed bench_TEST with a reason). A test stands here only while
# its known miss would stop the sign-off bench, and with it the mutant draw.
LISTED_TESTS ?= pick_one_bank paused_small_quanta drr_bank3

.PHONY: listed-tests

listed-tests: $(BENCH_NEEDS)
	@mkdir -p $(BENCH_OUT)/$(SIM)
	@$(call listed_runs,$(LISTED_TESTS),$(call bench_cmd,$$run,),$(BENCH_OUT)/$(SIM),-e 'ERROR',signoff/pending,bench_,listed-tests)

# Each entry is run:limit:kind, with underscores for spaces in the kind. The run
# must fail with a credit of that kind over the lowered limit, which shows that
# the path is measured at more cycles than the limit: 4 for the plain path, with
# a refill and with a borrow, which cost no cycle, and 5 with a merge wait. A
# refill behind a pick takes 4 cycles too, because the namespace borrows while
# the refill waits, and at a limit of 3 credit_busy stops on other kinds first.
CREDIT_LOOP_NEGATIVE ?= stale_head:3:plain credit_merge:4:merge_wait credit_refill:3:refill credit_both:4:merge_wait_and_refill \
  credit_busy:3:borrow credit_refill_pick:4:merge_wait_and_refill_behind_a_pick

credit-loop-test: $(CREDIT_LOOP_NEEDS)
	@mkdir -p $(CREDIT_LOOP_OUT)/$(SIM)
	@failed=0; \
	for entry in $(CREDIT_LOOP_NEGATIVE); do \
	  run=$${entry%%:*}; rest=$${entry#*:}; limit=$${rest%%:*}; kind=$$(echo "$${rest#*:}" | tr _ ' '); \
	  log=$(CREDIT_LOOP_OUT)/$(SIM)/$$run.limit$$limit.log; \
	  start=$$(date +%s.%N); \
	  $(call credit_loop_cmd,$$run,+credit_loop_limit=$$limit) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  line=$$(grep -m1 -F ", $$kind credit, limit $$limit" $$log); \
	  if [ "$$($(call log_verdict,$$log))" = "BENCH PASS" ] || [ -z "$$line" ]; then \
	    echo "credit-loop-test: FAIL, $$run with a limit of $$limit cycles failed no $$kind credit"; failed=1; \
	  else \
	    echo "$$run: $$line"; \
	    printf 'credit-loop-test: PASS, %s fails on a %s credit with a limit of %s cycles (%.2f s)\n' $$run "$$kind" $$limit $$seconds; \
	  fi; \
	done; \
	exit $$failed
