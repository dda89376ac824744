# Functional ECO of release 1.3 on the routed database of release 1.2
#
# The frozen RTL in rtl/ still builds the release 1.2 database. The patches in
# eco/ are applied to a copy of it, the copy is synthesized again for the
# equivalence reference and for sign-off, and flow/eco_function.tcl edits the
# release's final database into the ECO database.

ECO_BUILD   := $(BUILD)_eco
ECO_PATCHES := eco/xbar_enqueue_hold.patch
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_RTL     := $(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL_FILES)))
ECO_FINAL   := $(ECO_BUILD)/final
ECO_EQUIV   := $(ECO_BUILD)/equiv

.PHONY: eco-rtl eco-synth eco-final eco-equiv

# Patched copy of the RTL
$(ECO_RTL_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_PATCHES) design.json,)

# The ECO's design description is design.json with the patched files, written
# here so that the bench and every other key follow design.json.
ECO_DESIGN := $(ECO_BUILD)/design.json

# A patched copy: $(1) the ECO's build folder, $(2) its patches in order
define patch_rtl
	@rm -f $(1)/rtl/*.sv && cp $(RTL_FILES) $(1)/rtl/
	@for patch in $(2); do patch --quiet -d $(1) -p1 < $$patch || exit 1; done
	@$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(1)/rtl/" + name.split("/")[-1] for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(1)/design.json
	@touch $@
endef

# GDS of an ECO's final database in $(1)
eco_gds = $(call run_logged,FINAL_ODB=$(1)/nqs.odb GDS_TECH=$(GDS_TECH) CELL_GDS="$(CELL_GDS)" GDS_FILE=$(1)/nqs.gds \
  $(GDS_RUN),$(1)/gds.log)

# Equivalence job in $(2) of the netlist $(3) against the synthesis in the
# ECO build $(1). It runs in a make of its own with the ECO's files, because
# variables set for one target would also reach every stage behind it.
eco_equiv_job = $(MAKE) --no-print-directory eco-equiv-job EQUIV_DIR=$(2) EQUIV_NETLIST=$(3) SYNTH_DIR=$(1)/synth \
  SYNTH_SOURCES="$(addprefix $(1)/synth/rtl/,$(notdir $(RTL_FILES)))"

$(ECO_RTL_DIR)/patched: $(ECO_RTL_DIR)/inputs.sha
	$(call patch_rtl,$(ECO_BUILD),$(ECO_PATCHES))

$(ECO_RTL): $(ECO_RTL_DIR)/patched

eco-rtl: $(ECO_RTL_DIR)/patched

# Synthesis of the patched RTL, with the same script and settings
$(ECO_BUILD)/synth/nqs.v: $(ECO_RTL_DIR)/patched FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

eco-synth: $(ECO_BUILD)/synth/nqs.v

# The ECO on the release's final database
ECO_FUNCTION_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ITERATIONS FILL_CELLS TAP_CELL

$(ECO_FINAL)/inputs.sha: $(FINAL_DIR)/nqs.odb FORCE
	$(call stamp,$(FINAL_DIR)/nqs.odb $(ECO_PATCHES) $(LIBS_SS) flow/eco_function.tcl flow/eco_common.tcl flow/scenes.tcl flow/rc.tcl \
	  flow/stage_report.tcl,$(ECO_FUNCTION_SETTINGS))

$(ECO_FINAL)/nqs.odb: $(ECO_FINAL)/inputs.sha
	$(call run_logged,RELEASE_ODB=$(FINAL_DIR)/nqs.odb STAGE_DIR=$(ECO_FINAL) \
	  $(call settings_env,$(ECO_FUNCTION_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/eco_function.tcl,$(ECO_FINAL)/eco.log)
	@grep -E '^eco: (bank|placed)' $(ECO_FINAL)/eco.log

$(ECO_FINAL)/nqs.def $(ECO_FINAL)/nqs.v: $(ECO_FINAL)/nqs.odb

$(ECO_FINAL)/nqs.gds: $(ECO_FINAL)/nqs.odb tools/gds.tcl
	$(call eco_gds,$(ECO_FINAL))

eco-final: $(ECO_FINAL)/nqs.gds

# Equivalence of the ECO netlist with the patched RTL
$(ECO_BUILD)/equiv-inputs.sha: $(ECO_FINAL)/nqs.v $(ECO_BUILD)/synth/nqs.v FORCE
	$(call stamp,$(ECO_FINAL)/nqs.v $(ECO_BUILD)/synth/nqs.v $(ECO_RTL) $(LIBS_SS) $(EQUIV_SCRIPTS),)

$(ECO_EQUIV)/result.txt: $(ECO_BUILD)/equiv-inputs.sha
	@$(call eco_equiv_job,$(ECO_BUILD),$(ECO_EQUIV),$(ECO_FINAL)/nqs.v)

.PHONY: eco-equiv-job
eco-equiv-job:
	$(EQUIV_RECIPE)

eco-equiv: $(ECO_EQUIV)/result.txt

# Sign-off of the ECO, with its own configuration, and the own checks on its layout
.PHONY: eco-signoff eco-checks

eco-signoff: eco-final eco-synth eco-equiv
	signoff run signoff/nqs_eco.toml -j $(SIGNOFF_JOBS) --record

# The layout checks read the ECO's final database, and the RTL checks the patched copy.
# The credit-loop check takes the listed misses of the release 1.3 RTL.
eco-checks: $(ECO_RTL_DIR)/patched
	$(MAKE) --no-print-directory -k BUILD=$(ECO_BUILD) CHECK_DESIGN=$(ECO_DESIGN) BENCH_OUT=$(ECO_BUILD)/bench \
	  BENCH_RTL="$(ECO_RTL)" CREDIT_LOOP_RELEASE=r13 lane-report clock-check design-stats scan-shift reset-xcheck \
	  credit-loop

# Hand-off views of the ECO layout, written from its final database as it stands
.PHONY: eco-handoff
eco-handoff: eco-final
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) handoff handoff-check

# Functional ECO of release 1.4 on the routed database of release 1.3
#
# The patch of release 1.3 and then that of release 1.4 are applied to a
# copy of the RTL, the copy is synthesized, scripts/eco_patch.py finds the
# logic that the routed netlist of release 1.3 lacks, and flow/eco_patch.tcl
# puts it into the release 1.3 database.

ECO2_BUILD   := $(BUILD)_eco2
ECO2_PATCHES := $(ECO_PATCHES) eco/sched_refill_with_charge.patch
ECO2_RTL_DIR := $(ECO2_BUILD)/rtl
ECO2_RTL     := $(addprefix $(ECO2_RTL_DIR)/,$(notdir $(RTL_FILES)))
ECO2_DESIGN  := $(ECO2_BUILD)/design.json
ECO2_PATCH   := $(ECO2_BUILD)/patch
ECO2_FINAL   := $(ECO2_BUILD)/final
ECO2_EQUIV   := $(ECO2_BUILD)/equiv

.PHONY: eco2-rtl eco2-synth eco2-patch eco2-final eco2-equiv eco2-signoff eco2-checks eco2-handoff

$(ECO2_RTL_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(ECO2_PATCHES) design.json,)

$(ECO2_RTL_DIR)/patched: $(ECO2_RTL_DIR)/inputs.sha
	$(call patch_rtl,$(ECO2_BUILD),$(ECO2_PATCHES))

$(ECO2_RTL): $(ECO2_RTL_DIR)/patched

eco2-rtl: $(ECO2_RTL_DIR)/patched

$(ECO2_BUILD)/synth/nqs.v: $(ECO2_RTL_DIR)/patched FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)"

eco2-synth: $(ECO2_BUILD)/synth/nqs.v

# The patch: new gates, moved register inputs and dead gates
$(ECO2_PATCH)/inputs.sha: $(ECO_FINAL)/nqs.v $(ECO2_BUILD)/synth/nqs.v FORCE
	$(call stamp,$(ECO_FINAL)/nqs.v $(ECO2_BUILD)/synth/nqs.v scripts/eco_patch.py scripts/netlist.py scripts/cell_models.py \
	  $(LIBS_SS),)

$(ECO2_PATCH)/patch.tcl: $(ECO2_PATCH)/inputs.sha
	$(call run_logged,$(PYTHON) scripts/eco_patch.py --old $(ECO_FINAL)/nqs.v --new $(ECO2_BUILD)/synth/nqs.v \
	  --libs $(LIBS_SS) --prefix eco2 --output $(ECO2_PATCH)/patch.json --tcl $@ \
	  --removed-toml $(ECO2_PATCH)/removed.toml,$(ECO2_PATCH)/patch.log)
	@grep -v '^eco_patch:   ' $(ECO2_PATCH)/patch.log

eco2-patch: $(ECO2_PATCH)/patch.tcl

# The removed gates are exceptions of the sign-off configuration's frozen
# placement, in a committed file that must equal the patch's own list.
.PHONY: eco2-removed eco2-removed-check
eco2-removed: $(ECO2_PATCH)/patch.tcl
	cp $(ECO2_PATCH)/removed.toml signoff/nqs_eco2_removed.toml

eco2-removed-check: $(ECO2_PATCH)/patch.tcl
	@cmp -s $(ECO2_PATCH)/removed.toml signoff/nqs_eco2_removed.toml || \
	  { echo "eco2-removed-check: FAIL, signoff/nqs_eco2_removed.toml is not the patch's list (make eco2-removed)"; exit 1; }

# The ECO on the release 1.3 database
ECO2_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ITERATIONS FILL_CELLS TAP_CELL RCX_RULES PLACE_DONT_USE PLACE_DONT_TOUCH \
  ECO_SETUP_MARGIN ECO_HOLD_MARGIN

$(ECO2_FINAL)/inputs.sha: $(ECO_FINAL)/nqs.odb $(ECO2_PATCH)/patch.tcl FORCE
	$(call stamp,$(ECO_FINAL)/nqs.odb $(ECO2_PATCH)/patch.tcl $(LIBS_SS) flow/eco_patch.tcl flow/eco_common.tcl \
	  flow/scenes.tcl flow/rc.tcl flow/stage_report.tcl,$(ECO2_SETTINGS) ECO_TRIAL)

$(ECO2_FINAL)/nqs.odb: $(ECO2_FINAL)/inputs.sha
	$(call run_logged,RELEASE_ODB=$(ECO_FINAL)/nqs.odb ECO_PATCH=$(ECO2_PATCH)/patch.tcl ECO_PREFIX=eco2 \
	  ECO_TRIAL=$(ECO_TRIAL) STAGE_DIR=$(ECO2_FINAL) $(call settings_env,$(ECO2_SETTINGS)) THREADS=$(BACKEND_THREADS) \
	  $(PNR_RUN) flow/eco_patch.tcl,$(ECO2_FINAL)/eco.log)
	@grep -E '^eco: [0-9]+ (cells|register)' $(ECO2_FINAL)/eco.log

$(ECO2_FINAL)/nqs.def $(ECO2_FINAL)/nqs.v: $(ECO2_FINAL)/nqs.odb

$(ECO2_FINAL)/nqs.gds: $(ECO2_FINAL)/nqs.odb tools/gds.tcl
	$(call eco_gds,$(ECO2_FINAL))

eco2-final: $(ECO2_FINAL)/nqs.gds

# Equivalence of the release 1.4 ECO netlist with the doubly patched RTL
$(ECO2_BUILD)/equiv-inputs.sha: $(ECO2_FINAL)/nqs.v $(ECO2_BUILD)/synth/nqs.v FORCE
	$(call stamp,$(ECO2_FINAL)/nqs.v $(ECO2_BUILD)/synth/nqs.v $(ECO2_RTL) $(LIBS_SS) $(EQUIV_SCRIPTS),)

$(ECO2_EQUIV)/result.txt: $(ECO2_BUILD)/equiv-inputs.sha
	@$(call eco_equiv_job,$(ECO2_BUILD),$(ECO2_EQUIV),$(ECO2_FINAL)/nqs.v)

eco2-equiv: $(ECO2_EQUIV)/result.txt

# The release 1.3 netlist against the same reference must be found unequal,
# which shows that the proof sees the change. The checker exits 1 for that;
# an equal verdict or no answer fails the target. Run by hand, outside sign-off.
.PHONY: eco2-equiv-release
eco2-equiv-release: $(ECO2_BUILD)/synth/nqs.v $(ECO_FINAL)/nqs.v
	@$(call eco_equiv_job,$(ECO2_BUILD),$(ECO2_BUILD)/equiv_release,$(ECO_FINAL)/nqs.v); \
	status=$$(sed -n 's/^equivalence exit //p' $(ECO2_BUILD)/equiv_release/result.txt); \
	if [ "$$status" = 1 ]; then echo "eco2-equiv-release: PASS, the release 1.3 netlist is not equal to the release 1.4 RTL"; \
	else echo "eco2-equiv-release: FAIL, the checker ended with exit $${status:-none} instead of 1"; exit 1; fi

# Sign-off of release 1.4, and the own checks on its layout and RTL. Every
# credit-loop run must pass on the release 1.4 RTL.
eco2-signoff: eco2-final eco2-synth eco2-equiv eco2-removed-check
	signoff run signoff/nqs_eco2.toml -j $(SIGNOFF_JOBS) --record

eco2-checks: $(ECO2_RTL_DIR)/patched
	$(MAKE) --no-print-directory -k BUILD=$(ECO2_BUILD) CHECK_DESIGN=$(ECO2_DESIGN) BENCH_OUT=$(ECO2_BUILD)/bench \
	  BENCH_RTL="$(ECO2_RTL)" CREDIT_LOOP_RELEASE=r14 lane-report clock-check design-stats scan-shift reset-xcheck \
	  credit-loop

eco2-handoff: eco2-final
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) handoff handoff-check
