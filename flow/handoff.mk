# nqs: hand-off views of the final layout

HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_ODB  ?= $(FINAL_DIR)/nqs.odb
HANDOFF_DEF  ?= $(FINAL_DIR)/nqs.def
HANDOFF_GDS  ?= $(FINAL_DIR)/nqs.gds
HANDOFF_RUN  ?= $(notdir $(BUILD))

.PHONY: views handoff handoff-check handoff-tests lane-report-test handoff-check-test

# Final layout
# The hand-off takes the final layout as it stands and does not rebuild it,
# so that the views describe exactly the layout that the final stage wrote.
# The stamp makes every view follow a change of that layout.
$(HANDOFF_WORK)/layout.sha: FORCE
	@for file in $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS); do \
	  test -s $$file || { echo "handoff: $$file is missing, make final writes it"; exit 1; }; done
	$(call stamp,$(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS),)

# Views
# Each corner and each mode is written in a session of its own, at the
# thread count of the stages that made the layout. VIEWS_PARASITICS =
# estimate takes the parasitics from the placement, to try the views on a
# database that is not routed yet.
VIEWS_PARASITICS ?= extract
VIEWS_LIBS_ss    := $(LIBS_SS)
VIEWS_LIBS_ff    := $(LIBS_FF)
VIEWS_CORNERS    := ss ff

$(HANDOFF_WORK)/views.sha: $(HANDOFF_WORK)/layout.sha FORCE
	$(call stamp,$(HANDOFF_WORK)/layout.sha $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(LIBS_SS) $(LIBS_FF) \
	  $(RCX_RULES) flow/views.tcl flow/rc.tcl flow/checks.tcl $(PLATFORM_DIR)/setRC.tcl,VIEWS_PARASITICS BACKEND_THREADS)

views_run = $(call run_logged,VIEWS=$(1) FINAL_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(HANDOFF_WORK) \
  CORNER_LIBS="$(2)" FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
  RCX_RULES=$(RCX_RULES) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/views.tcl,$(HANDOFF_WORK)/views_$(1).log)

# A handed-off constraint file must stand alone, so it may name no file of
# this machine.
check_local_paths = ! grep -nE '/(opt|work|var|tmp|home|root)/' $(1) || { echo "handoff: $(1) names a local path"; false; }

$(HANDOFF_DIR)/nqs.lef: $(HANDOFF_WORK)/views.sha
	$(call views_run,abstract,$(LIBS_SS))

$(HANDOFF_DIR)/nqs.v $(HANDOFF_DIR)/nqs_pg.v: $(HANDOFF_DIR)/nqs.lef

$(HANDOFF_DIR)/nqs_%.lib: $(HANDOFF_WORK)/views.sha
	$(call views_run,$*,$(VIEWS_LIBS_$*))
	@grep '^views: ' $(HANDOFF_WORK)/views_$*.log

$(VIEWS_CORNERS:%=$(HANDOFF_DIR)/nqs_%.spef): $(HANDOFF_DIR)/nqs_%.spef: $(HANDOFF_DIR)/nqs_%.lib
	@test -s $@ || { echo "handoff: the $* session wrote no $@"; false; }

$(VIEWS_CORNERS:%=$(HANDOFF_WORK)/nqs_func_%.sdc): $(HANDOFF_WORK)/nqs_func_%.sdc: $(HANDOFF_DIR)/nqs_%.lib
	@test -s $@ || { echo "handoff: the $* session wrote no $@"; false; }

views: $(HANDOFF_DIR)/nqs.lef $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/nqs_$(corner).lib)

# Constraints
# The functional constraints are written back from the SS session. The FF
# session writes its own copy, and a port budget whose reference register
# differs between the two is shown.
$(HANDOFF_DIR)/nqs_func.sdc: $(HANDOFF_WORK)/nqs_func_ss.sdc $(HANDOFF_WORK)/nqs_func_ff.sdc
	diff <(grep -o -- '-reference_pin [^ ]*' $(HANDOFF_WORK)/nqs_func_ss.sdc) \
	  <(grep -o -- '-reference_pin [^ ]*' $(HANDOFF_WORK)/nqs_func_ff.sdc) > $(HANDOFF_WORK)/reference_pins.diff \
	  || echo "handoff: the FF session takes other reference pins, see $(HANDOFF_WORK)/reference_pins.diff"
	cp $< $@
	$(call check_local_paths,$@)

$(HANDOFF_DIR)/nqs_shift.sdc: $(HANDOFF_WORK)/views.sha
	$(call views_run,shift,$(LIBS_SS))
	$(call check_local_paths,$@)

# Layout
$(HANDOFF_DIR)/nqs.gds: $(HANDOFF_WORK)/layout.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# Lane timing on the handed-off parasitics, with the pin order of the layout
# A lane that misses its budget is handed off with the report that says so,
# while a report that is missing or cut short stops the hand-off.
$(HANDOFF_DIR)/lane_timing.txt: $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/nqs_$(corner).spef) \
  scripts/lane_timing.tcl scripts/load_layout.tcl scripts/run_corners.sh
	@rm -f $@ && mkdir -p $(HANDOFF_WORK)/lane_timing
	CHECK_DEF=$(HANDOFF_DEF) CHECK_SPEF_SS=$(HANDOFF_DIR)/nqs_ss.spef CHECK_SPEF_FF=$(HANDOFF_DIR)/nqs_ff.spef \
	  CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CHECK_OUT=$(HANDOFF_WORK)/lane_timing \
	  LANE_PINS_DOC=$(HANDOFF_DIR)/lane_pins.rst scripts/run_corners.sh scripts/lane_timing.tcl \
	  > $(HANDOFF_WORK)/lane_timing/report.txt || true
	@test "$$(cat $(HANDOFF_WORK)/lane_timing/SS.txt $(HANDOFF_WORK)/lane_timing/FF.txt 2>/dev/null \
	  | grep -cE '^lane timing at (SS|FF): (PASS|FAIL)')" = 2 \
	  || { tail -20 $(HANDOFF_WORK)/lane_timing/report.txt; echo "handoff: the lane report did not run to its end"; false; }
	cat $(HANDOFF_WORK)/lane_timing/SS.txt <(echo) $(HANDOFF_WORK)/lane_timing/FF.txt > $@
	@grep -E '^lane timing at (SS|FF): ' $@

$(HANDOFF_DIR)/lane_pins.rst: $(HANDOFF_DIR)/lane_timing.txt

# Manifest
HANDOFF_FILES := nqs.gds nqs.lef nqs_ss.lib nqs_ff.lib nqs.v nqs_pg.v nqs_ss.spef nqs_ff.spef nqs_func.sdc \
  nqs_shift.sdc lane_timing.txt lane_pins.rst

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --files $(HANDOFF_FILES) --run $(HANDOFF_RUN) \
	  --layout $(HANDOFF_WORK)/layout.sha --threads $(BACKEND_THREADS) --output $@

handoff: $(HANDOFF_DIR)/manifest.txt
	@cat $<

# Integrator's check
# The views are read back as a macro in an empty top, each corner in a
# session of its own, and the lane pins are timed from the Liberty. The
# kit's buffers give the inputs the same driver as the block's constraints.
CHECK_DRIVER_LIB_ss := $(strip $(foreach lib,$(LIBS_SS),$(if $(findstring _INVBUF_LVT_SS_,$(lib)),$(lib))))
CHECK_DRIVER_LIB_ff := $(strip $(foreach lib,$(LIBS_FF),$(if $(findstring _INVBUF_LVT_FF_,$(lib)),$(lib))))

handoff_check_run = CHECK_CORNER=$(1) CHECK_LEF=$(2) CHECK_REPORT_OUT=$(3) CHECK_DRIVER_LIB=$(CHECK_DRIVER_LIB_$(1)) \
  CHECK_OUTLINE="$(DIE_WIDTH) $(DIE_HEIGHT)" HANDOFF_DIR=$(or $(4),$(HANDOFF_DIR)) TECH_LEF=$(TECH_LEF) timeout 600 openroad -no_init -exit -threads 4 scripts/handoff_check.tcl \
  > $(basename $(3)).log 2>&1

handoff-check: $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS),$(call handoff_check_run,$(corner),$(HANDOFF_DIR)/nqs.lef,$(HANDOFF_WORK)/check/$(corner).txt) \
	  || status=1; cat $(HANDOFF_WORK)/check/$(corner).txt || status=1; echo;) \
	exit $$status

# Negative tests
# Each check must fail on a planted fault: the lane report on a copy of the
# layout with one transmit pin's net cut off from its output stage, and the
# integrator's check on a copy of the abstract with one transmit pin moved
# to the west edge and on a folder whose FF model is the SS one, as a view
# written with both corners loaded would be.
TEST_DIR := $(BUILD)/tests

lane-report-test:
	@mkdir -p $(TEST_DIR)/open_lane_pin
	$(PYTHON) tests/cases/open_lane_pin.py --def $(HANDOFF_DEF) --pin 'tx0_data[5]' --output $(TEST_DIR)/open_lane_pin/nqs.def
	@if CHECK_DEF=$(TEST_DIR)/open_lane_pin/nqs.def CHECK_RCX=$(RCX_RULES) CHECK_CORNERS=SS \
	  CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CHECK_OUT=$(TEST_DIR)/open_lane_pin \
	  scripts/run_corners.sh scripts/lane_timing.tcl > $(TEST_DIR)/open_lane_pin/report.txt; then \
	  echo "lane-report-test: FAIL, the report passed a layout with tx0_data[5] open"; exit 1; fi
	@grep -F 'untimed: tx0_data[5]' $(TEST_DIR)/open_lane_pin/report.txt
	@echo "lane-report-test: PASS, the report fails on the open pin"

handoff-check-test: $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(TEST_DIR)/moved_pin
	$(PYTHON) tests/cases/move_lef_pin.py --lef $(HANDOFF_DIR)/nqs.lef --pin 'tx1_data[7]' --side west \
	  --output $(TEST_DIR)/moved_pin/nqs.lef
	@if $(call handoff_check_run,ss,$(TEST_DIR)/moved_pin/nqs.lef,$(TEST_DIR)/moved_pin/ss.txt); then \
	  echo "handoff-check-test: FAIL, the check passed an abstract with tx1_data[7] on the west edge"; exit 1; fi
	@grep -F 'tx1_data[7]' $(TEST_DIR)/moved_pin/ss.txt
	@rm -rf $(TEST_DIR)/slow_fast_view && mkdir -p $(TEST_DIR)/slow_fast_view
	ln -s $(abspath $(addprefix $(HANDOFF_DIR)/,$(filter-out nqs_ff.lib,$(HANDOFF_FILES)))) $(TEST_DIR)/slow_fast_view
	cp $(HANDOFF_DIR)/nqs_ss.lib $(TEST_DIR)/slow_fast_view/nqs_ff.lib
	@if $(call handoff_check_run,ff,$(HANDOFF_DIR)/nqs.lef,$(TEST_DIR)/slow_fast_view/ff.txt,$(TEST_DIR)/slow_fast_view); then \
	  echo "handoff-check-test: FAIL, the check passed an FF model with SS delays"; exit 1; fi
	@grep -E '^hand-off check at FF: FAIL' $(TEST_DIR)/slow_fast_view/ff.txt
	@echo "handoff-check-test: PASS, the check fails on the moved pin and on the SS delays in the FF model"

handoff-tests:
	$(MAKE) --no-print-directory -k lane-report-test handoff-check-test
