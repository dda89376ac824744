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

$(ECO_RTL_DIR)/patched: $(ECO_RTL_DIR)/inputs.sha
	@rm -f $(ECO_RTL_DIR)/*.sv && cp $(RTL_FILES) $(ECO_RTL_DIR)/
	@for patch in $(ECO_PATCHES); do patch --quiet -d $(ECO_BUILD) -p1 < $$patch || exit 1; done
	@$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO_RTL_DIR)/" + name.split("/")[-1] for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_DESIGN)
	@touch $@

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
	$(call run_logged,FINAL_ODB=$(ECO_FINAL)/nqs.odb GDS_TECH=$(GDS_TECH) CELL_GDS="$(CELL_GDS)" GDS_FILE=$@ \
	  $(GDS_RUN),$(ECO_FINAL)/gds.log)

eco-final: $(ECO_FINAL)/nqs.gds

# Equivalence of the ECO netlist with the patched RTL
$(ECO_BUILD)/equiv-inputs.sha: $(ECO_FINAL)/nqs.v $(ECO_BUILD)/synth/nqs.v FORCE
	$(call stamp,$(ECO_FINAL)/nqs.v $(ECO_BUILD)/synth/nqs.v $(ECO_RTL) $(LIBS_SS) $(EQUIV_SCRIPTS),)

# The job runs in a make of its own with the ECO's files, because variables
# set for one target would also reach every stage behind it.
$(ECO_EQUIV)/result.txt: $(ECO_BUILD)/equiv-inputs.sha
	@$(MAKE) --no-print-directory eco-equiv-job EQUIV_DIR=$(ECO_EQUIV) EQUIV_NETLIST=$(ECO_FINAL)/nqs.v \
	  SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_SOURCES="$(addprefix $(ECO_BUILD)/synth/rtl/,$(notdir $(RTL_FILES)))"

.PHONY: eco-equiv-job
eco-equiv-job:
	$(EQUIV_RECIPE)

eco-equiv: $(ECO_EQUIV)/result.txt

# Sign-off of the ECO, with its own configuration, and the own checks on its layout
.PHONY: eco-signoff eco-checks

eco-signoff: eco-final eco-synth eco-equiv
	signoff run signoff/nqs_eco.toml -j $(SIGNOFF_JOBS) --record

# The layout checks read the ECO's final database, and the RTL checks the patched copy.
# The listed misses of the credit-loop check belong to the release 1.2 RTL: on
# the patched RTL every run of that check must pass.
eco-checks: $(ECO_RTL_DIR)/patched
	$(MAKE) --no-print-directory -k BUILD=$(ECO_BUILD) CHECK_DESIGN=$(ECO_DESIGN) BENCH_OUT=$(ECO_BUILD)/bench \
	  BENCH_RTL="$(ECO_RTL)" CREDIT_LOOP_PENDING=/dev/null lane-report clock-check design-stats scan-shift reset-xcheck \
	  credit-loop

# Hand-off views of the ECO layout, written from its final database as it stands
.PHONY: eco-handoff
eco-handoff: eco-final
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) handoff handoff-check
