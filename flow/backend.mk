# nqs: clock trees and timing repair after them

include flow/backend_settings.mk

CTS_DIR   := $(BUILD)/cts
STITCH_DIR := $(BUILD)/stitch
GRT_DIR   := $(BUILD)/grt
ROUTE_DIR := $(BUILD)/route
ECO_DIR   := $(BUILD)/eco
ECO_FF_DIR := $(BUILD)/eco_ff
ECO_SS_DIR := $(BUILD)/eco_ss
AIM_DIR    := $(BUILD)/aim
FINAL_DIR := $(BUILD)/final

export LIBS_FF LIBS_TT MACRO_LIBS THREADS

.PHONY: cts stitch grt route eco eco-ff eco-ss aim final

# A stage's settings, passed to its script by name
settings_env = $(foreach name,$(1),$(name)="$($(name))")

# Clock trees
CTS_SETTINGS := CLOCK_MUX_CELL CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_SPAN \
  CORE_TRUNK_BUFFER CORE_TRUNK_DROP CORE_TAP_LEAVES CORE_LEAF_BUFFER CORE_LEAF_TRIM CORE_LEAF_LOAD CORE_GATE_CELL CORE_WIDE_GATE_CELL \
  CORE_WIDE_GATE_TRIM CORE_WIDE_SPAN CORE_GROUP_SIZE CORE_GROUP_BUFFER CORE_DELAY_CELL CORE_DELAY_STEP CORE_DELAY_GAP CORE_DELAY_PASS CORE_BALANCE_ROUNDS \
  SRAM_CLOCK_BUFFER TX_XOR_CELL TX_PORT_BUFFER TX_CLOCK_BUFFER TX_DIVIDER_BUFFER TX_ROOT_BUFFER TX_LEAF_BUFFER TX_LEAF_SIZE TX_CLOCK_LEAD TX_CLOCK_DELAY_CELL TX_TREE_ROOT_BUFFER \
  TX_LOAD_BUFFER TX_LOAD_INVERTER \
  CORE_TRUNK_TRIM CORE_TRUNK_SLEW CORE_TRUNK_RESTORE_LIMIT PLACE_DONT_USE PLACE_DONT_TOUCH

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/nqs.odb FORCE
	$(call stamp,$(PLACE_DIR)/nqs.odb $(FUNC_SDC) $(SHIFT_SDC) $(LIBS_SS) $(LIBS_FF) flow/cts.tcl flow/scenes.tcl flow/stage_report.tcl \
	  flow/rc.tcl $(PLATFORM_DIR)/setRC.tcl,$(CTS_SETTINGS))

$(CTS_DIR)/nqs.odb: $(CTS_DIR)/inputs.sha
	$(call run_logged,PLACE_ODB=$(PLACE_DIR)/nqs.odb STAGE_DIR=$(CTS_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  $(call settings_env,$(CTS_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/cts.tcl,$(CTS_DIR)/cts.log)
	@grep -E '^func_(ss|ff) (setup|hold)_wns' $(CTS_DIR)/tree.txt

$(CTS_DIR)/nqs.def: $(CTS_DIR)/nqs.odb

cts: $(CTS_DIR)/nqs.odb

# Scan chains in the order of the clock tree's leaves, and timing repair
STITCH_SETTINGS := SCAN_DELAY_LIMIT SCAN_HOLD_CELL SCAN_LINK_HOLD_MARGIN SETUP_MARGIN HOLD_MARGIN PLACE_DONT_USE PLACE_DONT_TOUCH TAP_CELL

$(STITCH_DIR)/inputs.sha: $(CTS_DIR)/nqs.odb FORCE
	$(call stamp,$(CTS_DIR)/nqs.odb $(FUNC_SDC) $(SHIFT_SDC) $(LIBS_SS) $(LIBS_FF) flow/stitch.tcl flow/scan_stitch.tcl \
	  flow/scenes.tcl flow/stage_report.tcl flow/rc.tcl $(PLATFORM_DIR)/setRC.tcl,$(STITCH_SETTINGS))

$(STITCH_DIR)/nqs.odb: $(STITCH_DIR)/inputs.sha
	$(call run_logged,CTS_ODB=$(CTS_DIR)/nqs.odb STAGE_DIR=$(STITCH_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  $(call settings_env,$(STITCH_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/stitch.tcl,$(STITCH_DIR)/stitch.log)
	@grep -E '^func_(ss|ff) (setup|hold)_wns' $(STITCH_DIR)/timing.txt

$(STITCH_DIR)/nqs.def: $(STITCH_DIR)/nqs.odb

stitch: $(STITCH_DIR)/nqs.odb

# Global routing and repair on its parasitics
GRT_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT M2_ADJUSTMENT M6_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN PLACE_DONT_USE PLACE_DONT_TOUCH \
  SCAN_DELAY_CELL SCAN_DELAY_STEP SCAN_DELAY_LIMIT

$(GRT_DIR)/inputs.sha: $(STITCH_DIR)/nqs.odb FORCE
	$(call stamp,$(STITCH_DIR)/nqs.odb $(FUNC_SDC) $(SHIFT_SDC) $(LIBS_SS) $(LIBS_FF) flow/grt.tcl flow/shift_align.tcl flow/scenes.tcl flow/stage_report.tcl \
	  flow/rc.tcl $(PLATFORM_DIR)/setRC.tcl,$(GRT_SETTINGS))

$(GRT_DIR)/nqs.odb: $(GRT_DIR)/inputs.sha
	$(call run_logged,CTS_ODB=$(STITCH_DIR)/nqs.odb STAGE_DIR=$(GRT_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  $(call settings_env,$(GRT_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/grt.tcl,$(GRT_DIR)/grt.log)
	@grep -E '^func_(ss|ff) (setup|hold)_wns' $(GRT_DIR)/timing.txt

grt: $(GRT_DIR)/nqs.odb

# Detailed routing
ROUTE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ITERATIONS

$(ROUTE_DIR)/inputs.sha: $(GRT_DIR)/nqs.odb FORCE
	$(call stamp,$(GRT_DIR)/nqs.odb $(GRT_DIR)/nqs.guide flow/route.tcl,$(ROUTE_SETTINGS))

$(ROUTE_DIR)/nqs.odb: $(ROUTE_DIR)/inputs.sha
	$(call run_logged,GRT_ODB=$(GRT_DIR)/nqs.odb GRT_GUIDE=$(GRT_DIR)/nqs.guide STAGE_DIR=$(ROUTE_DIR) \
	  $(call settings_env,$(ROUTE_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/route.tcl,$(ROUTE_DIR)/route.log)

route: $(ROUTE_DIR)/nqs.odb

# ECO: repair on extracted parasitics of the routed layout
ECO_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN PLACE_DONT_USE PLACE_DONT_TOUCH RCX_RULES CLOCK_SKEW_LIMIT

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/nqs.odb FORCE
	$(call stamp,$(ROUTE_DIR)/nqs.odb $(FUNC_SDC) $(SHIFT_SDC) $(LIBS_SS) $(LIBS_FF) $(RCX_RULES) flow/eco.tcl flow/scenes.tcl \
	  flow/stage_report.tcl flow/rc.tcl $(ECO_REPAIR),$(ECO_SETTINGS))

$(ECO_DIR)/nqs.odb: $(ECO_DIR)/inputs.sha
	$(call run_logged,ROUTE_ODB=$(ROUTE_DIR)/nqs.odb STAGE_DIR=$(ECO_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  ECO_REPAIR=$(ECO_REPAIR) $(call settings_env,$(ECO_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/eco.tcl,$(ECO_DIR)/eco.log)
	@grep -E '^func_(ss|ff) (setup|hold)_wns' $(ECO_DIR)/timing.txt

eco: $(ECO_DIR)/nqs.odb

# Setup and hold at SS, then hold at FF, each corner in a session of its own
CORNER_ECO_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN_FF HOLD_MARGIN_SS PLACE_DONT_USE PLACE_DONT_TOUCH \
  RCX_RULES ECO_MAX_SLEW_SS

$(ECO_SS_DIR)/inputs.sha: $(ECO_DIR)/nqs.odb FORCE
	$(call stamp,$(ECO_DIR)/nqs.odb $(FUNC_SDC) $(SHIFT_SDC) $(LIBS_SS) $(RCX_RULES) flow/eco_corner.tcl flow/scenes.tcl \
	  flow/stage_report.tcl flow/rc.tcl $(ECO_HOLD),$(CORNER_ECO_SETTINGS))

$(ECO_FF_DIR)/inputs.sha: $(ECO_SS_DIR)/nqs.odb FORCE
	$(call stamp,$(ECO_SS_DIR)/nqs.odb $(FUNC_SDC) $(SHIFT_SDC) $(LIBS_FF) $(RCX_RULES) flow/eco_corner.tcl flow/scenes.tcl \
	  flow/stage_report.tcl flow/rc.tcl $(ECO_HOLD),$(CORNER_ECO_SETTINGS))

corner_eco_run = $(call run_logged,CORNER=$(1) ECO_ODB=$(2) STAGE_DIR=$(3) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  ECO_HOLD=$(ECO_HOLD) $(call settings_env,$(CORNER_ECO_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) \
  flow/eco_corner.tcl,$(3)/eco.log)

$(ECO_SS_DIR)/nqs.odb: $(ECO_SS_DIR)/inputs.sha
	$(call corner_eco_run,ss,$(ECO_DIR)/nqs.odb,$(ECO_SS_DIR))
	@grep -E '^(func|shift)_ss (setup|hold)_wns' $(ECO_SS_DIR)/timing_ss.txt

$(ECO_FF_DIR)/nqs.odb: $(ECO_FF_DIR)/inputs.sha
	$(call corner_eco_run,ff,$(ECO_SS_DIR)/nqs.odb,$(ECO_FF_DIR))
	@grep -E '^(func|shift)_ff hold_wns' $(ECO_FF_DIR)/timing_ff.txt

eco-ff: $(ECO_FF_DIR)/nqs.odb
eco-ss: $(ECO_SS_DIR)/nqs.odb

# Forwarded-clock aim after the last repair
AIM_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS RCX_RULES LANE_AIM_STEP LANE_TRIM_TARGET TX_CLOCK_DELAY_CELL

$(AIM_DIR)/inputs.sha: $(ECO_FF_DIR)/nqs.odb FORCE
	$(call stamp,$(ECO_FF_DIR)/nqs.odb $(FUNC_SDC) $(LIBS_SS) $(RCX_RULES) flow/lane_aim.tcl flow/scenes.tcl \
	  flow/stage_report.tcl flow/rc.tcl,$(AIM_SETTINGS))

$(AIM_DIR)/nqs.odb: $(AIM_DIR)/inputs.sha
	$(call run_logged,AIM_ODB=$(ECO_FF_DIR)/nqs.odb STAGE_DIR=$(AIM_DIR) FUNC_SDC=$(FUNC_SDC) \
	  $(call settings_env,$(AIM_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/lane_aim.tcl,$(AIM_DIR)/aim.log)
	@cat $(AIM_DIR)/aim.txt

aim: $(AIM_DIR)/nqs.odb

# Fillers and the final database
FINAL_SETTINGS := FILL_CELLS TAP_CELL

$(FINAL_DIR)/inputs.sha: $(AIM_DIR)/nqs.odb FORCE
	$(call stamp,$(AIM_DIR)/nqs.odb flow/final.tcl,$(FINAL_SETTINGS))

$(FINAL_DIR)/nqs.odb: $(FINAL_DIR)/inputs.sha
	$(call run_logged,ECO_ODB=$(AIM_DIR)/nqs.odb STAGE_DIR=$(FINAL_DIR) \
	  $(call settings_env,$(FINAL_SETTINGS)) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/final.tcl,$(FINAL_DIR)/final.log)

$(FINAL_DIR)/nqs.def $(FINAL_DIR)/nqs.v: $(FINAL_DIR)/nqs.odb

final: $(FINAL_DIR)/nqs.odb

# GDS
$(FINAL_DIR)/nqs.gds: $(FINAL_DIR)/nqs.odb tools/gds.tcl
	$(call run_logged,FINAL_ODB=$(FINAL_DIR)/nqs.odb GDS_TECH=$(GDS_TECH) CELL_GDS="$(CELL_GDS)" GDS_FILE=$@ \
	  $(GDS_RUN),$(FINAL_DIR)/gds.log)

final: $(FINAL_DIR)/nqs.gds
