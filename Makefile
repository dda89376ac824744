# nqs: synthesis, floorplan, scan and placement, and the checks that CI runs

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/settings.mk
include tools/tools.mk
include tools/sim.mk

PYTHON ?= python3
BUILD  ?= build/nqs
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

SYNTH_DIR := $(BUILD)/synth
FP_DIR    := $(BUILD)/floorplan
SCAN_DIR  := $(BUILD)/scan
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST := $(PLACE_DIR)/nqs.v

# Synthesis works on a copy of the sources, so that the equivalence reference
# is written from exactly what was synthesized.
SYNTH_SOURCES := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS TOP TAP_CELL
export FLOW_DIR := $(CURDIR)/flow

# Content stamps: a stage runs again only when the content of its inputs or
# the values of its settings change. The stamp is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed "s| $(BUILD)/| |"; printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a command into a log, and show the log's end if it fails
run_logged = $(1) > $(2) 2>&1 || (tail -30 $(2); false)

.PHONY: all synth floorplan scan place timing equiv early check picture ci ci-signoff model test clean FORCE

all: timing

# Synthesis
SYNTH_SETTINGS := TOP NUM_NS VT_FLAVOURS SYNTH_DONT_USE SYNTH_CLOCK_GATE

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) $(FUNC_SDC) tools/synth.tcl \
	  $(LIBS_SS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/nqs.v: $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(call run_logged,SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(SYNTH_SOURCES)" \
	  SYNTH_INCLUDE="$(RTL_INCLUDES)" SYNTH_PARAMS="$(if $(NUM_NS),NUM_NS=$(NUM_NS))" SYNTH_LIBS="$(LIBS_SS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  SYNTH_THREADS=$(THREADS) $(SYNTH_RUN),$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_DIR)/nqs.v

# Floorplan: outline, macros, pins, taps and power grid
FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN WEST_BAND BANK_CHANNEL WDATA_CHANNEL CONTEXT_CHANNEL \
  CONTEXT_X CHANNEL_DENSITY WEST_PIN_PITCH EAST_PIN_PITCH EDGE_PIN_PITCH MACRO_HALO TAP_CELL TAP_DISTANCE \
  NORTH_MARGIN_LAYERS

$(FP_DIR)/inputs.sha: $(SYNTH_DIR)/nqs.v FORCE
	$(call stamp,$(SYNTH_DIR)/nqs.v flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl $(TECH_LEF) $(CELL_LEFS) \
	  $(MACRO_LEFS) $(LIBS_SS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl,$(FLOORPLAN_SETTINGS))

$(FP_DIR)/nqs.odb: $(FP_DIR)/inputs.sha
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/nqs.v --top $(TOP) --lef $(MACRO_LEFS) \
	  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --die $(DIE_WIDTH) $(DIE_HEIGHT) \
	  --core-margin $(CORE_MARGIN) --west-band $(WEST_BAND) --bank-channel $(BANK_CHANNEL) \
	  --wdata-channel $(WDATA_CHANNEL) --context-channel $(CONTEXT_CHANNEL) --context-x $(CONTEXT_X) \
	  --channel-density $(CHANNEL_DENSITY) --west-pitch $(WEST_PIN_PITCH) --east-pitch $(EAST_PIN_PITCH) \
	  --edge-pitch $(EDGE_PIN_PITCH) --output $(FP_DIR)/floorplan.tcl --summary $(FP_DIR)/floorplan.txt
	$(call run_logged,NETLIST=$(SYNTH_DIR)/nqs.v FLOORPLAN_TCL=$(FP_DIR)/floorplan.tcl STAGE_DIR=$(FP_DIR) \
	  MACRO_HALO=$(MACRO_HALO) TAP_DISTANCE=$(TAP_DISTANCE) NORTH_MARGIN_LAYERS="$(NORTH_MARGIN_LAYERS)" \
	  $(PNR_RUN) flow/floorplan.tcl,$(FP_DIR)/floorplan.log)

floorplan: $(FP_DIR)/nqs.odb

# Scan flops in place of plain ones
$(SCAN_DIR)/inputs.sha: $(FP_DIR)/nqs.odb FORCE
	$(call stamp,$(FP_DIR)/nqs.odb flow/scan.tcl flow/scan_swap.tcl,)

$(SCAN_DIR)/nqs.odb: $(SCAN_DIR)/inputs.sha
	$(call run_logged,FLOORPLAN_ODB=$(FP_DIR)/nqs.odb STAGE_DIR=$(SCAN_DIR) $(PNR_RUN) flow/scan.tcl,$(SCAN_DIR)/scan.log)
	@grep '^scan_swap:' $(SCAN_DIR)/scan.log | head -3

scan: $(SCAN_DIR)/nqs.odb

# Placement
PLACE_SETTINGS := PLACE_DONT_USE PLACE_DONT_TOUCH PLACE_DONT_TOUCH_NETS PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT \
  HELD_PORTS HELD_NET_BUFFER HELD_NET_UPPER_BUFFER HELD_NET_FANOUT

$(PLACE_DIR)/inputs.sha: $(SCAN_DIR)/nqs.odb FORCE
	$(call stamp,$(SCAN_DIR)/nqs.odb $(FUNC_SDC) $(LIBS_SS) flow/place.tcl flow/held_nets.tcl flow/checks.tcl \
	  flow/rc.tcl $(PLATFORM_DIR)/setRC.tcl,$(PLACE_SETTINGS))

$(PLACE_DIR)/nqs.odb: $(PLACE_DIR)/inputs.sha
	$(call run_logged,SCAN_ODB=$(SCAN_DIR)/nqs.odb STAGE_DIR=$(PLACE_DIR) FUNC_SDC=$(FUNC_SDC) \
	  PLACE_DONT_USE="$(PLACE_DONT_USE)" PLACE_DONT_TOUCH="$(PLACE_DONT_TOUCH)" \
	  PLACE_DONT_TOUCH_NETS="$(PLACE_DONT_TOUCH_NETS)" PLACE_DENSITY=$(PLACE_DENSITY) \
	  SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) LAYER_ADJUSTMENT=$(LAYER_ADJUSTMENT) \
	  HELD_PORTS="$(HELD_PORTS)" HELD_NET_BUFFER=$(HELD_NET_BUFFER) HELD_NET_UPPER_BUFFER=$(HELD_NET_UPPER_BUFFER) HELD_NET_FANOUT=$(HELD_NET_FANOUT) \
	  $(PNR_RUN) flow/place.tcl,$(PLACE_DIR)/place.log)
	@grep -E '^scan_stitch:|^held_nets:|Design area' $(PLACE_DIR)/place.log

$(PLACE_DIR)/nqs.def $(PLACE_DIR)/nqs.v: $(PLACE_DIR)/nqs.odb

place: $(PLACE_DIR)/nqs.odb

# Timing at SS in both modes
$(PLACE_DIR)/timing-inputs.sha: $(PLACE_DIR)/nqs.odb FORCE
	$(call stamp,$(PLACE_DIR)/nqs.odb $(FUNC_SDC) $(SHIFT_SDC) $(LIBS_SS) flow/timing.tcl flow/checks.tcl flow/rc.tcl \
	  $(PLATFORM_DIR)/setRC.tcl,)

$(PLACE_DIR)/timing_%.txt: $(PLACE_DIR)/timing-inputs.sha
	$(call run_logged,PLACE_ODB=$(PLACE_DIR)/nqs.odb MODE=$* MODE_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	  SUMMARY=$@ REPORT=$(PLACE_DIR)/paths_$*.rpt $(PNR_RUN) flow/timing.tcl,$(PLACE_DIR)/timing_$*.log)

$(PLACE_DIR)/timing.txt: $(PLACE_DIR)/timing_func.txt $(PLACE_DIR)/timing_shift.txt
	cat $^ > $@
	@grep -E '^(mode|setup_wns|setup_tns|hold_wns)' $@

timing: $(PLACE_DIR)/timing.txt

# Equivalence of the placed netlist with the RTL
$(BUILD)/equiv-inputs.sha: $(PLACE_DIR)/nqs.v $(SYNTH_DIR)/nqs.v FORCE
	$(call stamp,$(PLACE_DIR)/nqs.v $(SYNTH_DIR)/nqs.v $(SYNTH_SOURCES) $(LIBS_SS) $(EQUIV_SCRIPTS),)

$(EQUIV_DIR)/result.txt: $(BUILD)/equiv-inputs.sha
	$(EQUIV_RECIPE)

equiv: $(EQUIV_DIR)/result.txt

# Early sign-off on the placed design
early: $(PLACE_DIR)/nqs.def
	signoff run signoff/nqs.toml -j $(THREADS) --early $(PLACE_DIR)/nqs.def --out $(BUILD)/signoff/early

# Floorplan and scan targets
# The chains are stitched after the clock tree, so the check reads that stage.
check: $(BUILD)/stitch/nqs.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/stitch/nqs.def --settings flow/settings.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Layout picture of the final layout, or of the placed design before routing
PICTURE_DEF := $(firstword $(wildcard $(BUILD)/final/nqs.def) $(PLACE_DIR)/nqs.def)

picture: doc/layout.png

doc/layout.png: $(PICTURE_DEF) flow/picture.tcl
	$(call run_logged,QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  DEF=$(PICTURE_DEF) IMAGE=$@ WIDTH=640 openroad -exit -no_init flow/picture.tcl,$(BUILD)/picture.log)

# Own checks: what sign-off does not measure
CHECK_STAGE   := $(firstword $(foreach stage,final route grt stitch cts place,$(wildcard $(BUILD)/$(stage)/nqs.def)))
CHECK_NETLIST := $(patsubst %.def,%.v,$(CHECK_STAGE))
CHECK_RCX      = $(if $(filter $(BUILD)/final/%,$(CHECK_STAGE)),$(RCX_RULES))
CHECK_MODELS  := $(sort $(wildcard tb/models/*.v))
export SIM_CHECK LIBS_FF FUNC_SDC

.PHONY: checks lane-timing lane-report clock-check design-stats scan-shift reset-xcheck

checks:
	$(MAKE) --no-print-directory -k lane-timing clock-check design-stats scan-shift reset-xcheck credit-loop

lane-timing:
	CHECK_DEF=$(CHECK_STAGE) CHECK_RCX=$(CHECK_RCX) CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" scripts/run_corners.sh scripts/lane_timing.tcl

# Lane timing of the routed layout on its extracted wires, both corners in one report
LANE_REPORT_DIR := $(BUILD)/checks/lane_report

lane-report:
	@mkdir -p $(LANE_REPORT_DIR) && rm -f $(LANE_REPORT_DIR)/lane_timing.txt
	CHECK_DEF=$(BUILD)/final/nqs.def CHECK_RCX=$(RCX_RULES) CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  CHECK_OUT=$(LANE_REPORT_DIR) LANE_PINS_DOC=$(LANE_REPORT_DIR)/lane_pins.rst scripts/run_corners.sh scripts/lane_timing.tcl \
	  | tee $(LANE_REPORT_DIR)/lane_timing.txt

clock-check:
	CHECK_DEF=$(CHECK_STAGE) CHECK_RCX=$(CHECK_RCX) CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  CHECK_OUT=$(BUILD)/checks/clock_check scripts/run_corners.sh scripts/clock_check.tcl

design-stats:
	$(PYTHON) scripts/design_stats.py --def $(CHECK_STAGE) --netlist $(CHECK_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --libs $(LIBS_SS) --macro-models $(filter tb/models/fakeram%,$(CHECK_MODELS))

# Release goals that sign-off does not report as figures. The breakdown reads
# sign-off's extraction and workload power of the same layout, so it runs
# after a sign-off run of it.
SIGNOFF_OUT ?= build/signoff/nqs
OWN_GOALS   := signoff/own_goals.toml

.PHONY: breakdown goals

breakdown:
	$(PYTHON) scripts/layout_breakdown.py --def $(CHECK_STAGE) --netlist $(CHECK_NETLIST) --synth-netlist $(SYNTH_DIR)/nqs.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --spef-ss $(SIGNOFF_OUT)/parasitics/SS.spef \
	  --spef-ff $(SIGNOFF_OUT)/parasitics/FF.spef --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --macro-power $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["macro_power_mw"])' \
	  $(SIGNOFF_OUT)/report.json) --limits $(OWN_GOALS) --pending signoff/pending --out $(BUILD)/checks/breakdown

goals: lane-report clock-check
	$(PYTHON) scripts/goals_check.py --goals $(OWN_GOALS) --lane-report $(LANE_REPORT_DIR)/lane_timing.txt \
	  --clock-report $(BUILD)/checks/clock_check/SS.txt --congestion $(BUILD)/grt/congestion_repair.rpt \
	  --pending signoff/pending

# The reset check runs on the RTL and on the final netlist, whose cells are
# modelled from the SS Liberty files; a missing netlist fails the check.
CHECK_DESIGN ?= design.json
XCHECK_NETLIST ?= $(BUILD)/final/nqs.v

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --design $(CHECK_DESIGN) --models $(CHECK_MODELS) \
	  --netlist $(XCHECK_NETLIST) --libs $(LIBS_SS) --out $(BUILD)/checks/reset_xcheck

# Clock trees
include flow/backend.mk
include flow/handoff.mk

# Sign-off from the sources: every stage to GDS, the sign-off command and the
# own checks. Every part runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 8

.PHONY: signoff bumps ci-signoff

# Supply bumps of the IR check, from the M9 straps of the final layout
signoff/bumps.toml: $(FINAL_DIR)/nqs.def scripts/bump_map.py
	$(PYTHON) scripts/bump_map.py --def $(FINAL_DIR)/nqs.def --output $@

bumps: signoff/bumps.toml

# Release 1.4, built from the commit that its sign-off run (r29) built, in a
# worktree of its own, so that rtl/ and the flow here can move on. The
# worktree's make runs without this make's variables. Those given on this
# make's command line reach it through the environment too: BUILD had built
# release 1.4's flow into that folder of the worktree.
R14_COMMIT  := 1f2a8336f1fa6465dfa4bd0cc4d9f20fbad6ade7
R14_TREE    := build/release-1.4
R14_DEF     := $(R14_TREE)/build/nqs_eco2/final/nqs.def
R14_DEF_SHA := a7edc9aabe89457d7c879d498c11a4eca0e9ed231a6c6215f62e6ae786e47011
command_line_variables = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
r14_make     = cd $(R14_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
  $(addprefix -u ,$(command_line_variables)) $(MAKE) --no-print-directory

.PHONY: r14-tree r14-build signoff-r14

r14-tree:
	@if [ -e $(R14_TREE)/.git ]; then \
	  test "$$(git -C $(R14_TREE) rev-parse HEAD)" = $(R14_COMMIT) || \
	    { echo "r14-tree: FAIL, $(R14_TREE) is not at $(R14_COMMIT)"; exit 1; }; \
	else git worktree prune && git worktree add --detach $(R14_TREE) $(R14_COMMIT); fi

r14-build: r14-tree
	$(r14_make) final eco-final eco2-final
	@echo "$(R14_DEF_SHA)  $(R14_DEF)" | sha256sum --quiet -c && \
	  echo "r14-build: PASS, release 1.4 final DEF $(R14_DEF_SHA)" || \
	  { echo "r14-build: FAIL, the release 1.4 final DEF differs from run r29's"; exit 1; }

signoff-r14: r14-build
	$(r14_make) signoff

# Release 2.0: release 1.4's layout for the frozen table, every stage to GDS,
# the sign-off command and the own checks, the release goals among them. The
# bump list must equal release 1.4's.
.PHONY: signoff-r20 bumps-check

bumps-check: $(FINAL_DIR)/nqs.def scripts/bump_map.py
	$(PYTHON) scripts/bump_map.py --def $(FINAL_DIR)/nqs.def --output $(BUILD)/bumps.toml
	@cmp -s $(BUILD)/bumps.toml signoff/bumps.toml && echo "bumps-check: PASS, the bump list equals signoff/bumps.toml" || \
	  { echo "bumps-check: FAIL, the bump list of $(FINAL_DIR) differs from signoff/bumps.toml"; exit 1; }

# Release 1.4 and the layout build side by side, on four threads each. The
# hand-off folder is written before sign-off records its figures in
# runs/signoff.csv, so that its manifest names a clean commit: written after,
# it named the release run's commit as dirty (run r40).
signoff-r20:
	$(MAKE) --no-print-directory -j 2 r14-build final
	$(MAKE) --no-print-directory equiv bumps-check handoff
	@failed=0; \
	signoff run signoff/nqs.toml -D build=$(notdir $(BUILD)) -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(MAKE) --no-print-directory -k lane-report clock-check design-stats scan-shift reset-xcheck credit-loop \
	  listed-tests goals breakdown handoff-check || failed=1; \
	exit $$failed

# make signoff signs off release 2.0, which builds release 1.4 from its commit
# for the frozen table; make signoff-r14 still signs off release 1.4.
signoff: signoff-r20

# Model
model:
	$(MAKE) -C model model

test:
	$(MAKE) -C model test

# Continuous integration
# The bench, the model tests and the flow run side by side, and every part
# runs to its end so that one failure does not hide another.
CI_JOBS ?= 4

ci-signoff:
	signoff run signoff/nqs.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci:
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-signoff test timing equiv early check \
	  credit-loop listed-tests tool-names

clean:
	rm -rf $(BUILD)

FORCE:
