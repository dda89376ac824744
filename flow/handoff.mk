# nqs: hand-off views of the final layout

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(BUILD)/final/nqs.odb

.PHONY: views

# Views
# Each corner is written in a session of its own. VIEWS_PARASITICS = estimate
# takes the parasitics from the placement, to try the views before routing.
VIEWS_PARASITICS ?= extract
VIEWS_LIBS_ss    := $(LIBS_SS)
VIEWS_LIBS_ff    := $(LIBS_FF)
VIEWS_CORNERS    := ss ff

$(HANDOFF_DIR)/inputs.sha: $(HANDOFF_ODB) FORCE
	$(call stamp,$(HANDOFF_ODB) $(FUNC_SDC) $(LIBS_SS) $(LIBS_FF) $(RCX_RULES) flow/views.tcl flow/rc.tcl \
	  flow/checks.tcl $(PLATFORM_DIR)/setRC.tcl,VIEWS_PARASITICS)

views_run = $(call run_logged,VIEWS=$(1) FINAL_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(HANDOFF_DIR) CORNER_LIBS="$(2)" \
  FUNC_SDC=$(FUNC_SDC) VIEWS_PARASITICS=$(VIEWS_PARASITICS) RCX_RULES=$(RCX_RULES) \
  $(PNR_RUN) flow/views.tcl,$(HANDOFF_DIR)/views_$(1).log)

$(HANDOFF_DIR)/nqs.lef: $(HANDOFF_DIR)/inputs.sha
	$(call views_run,abstract,$(LIBS_SS))

$(HANDOFF_DIR)/nqs.v $(HANDOFF_DIR)/nqs_pg.v: $(HANDOFF_DIR)/nqs.lef

$(HANDOFF_DIR)/nqs_%.lib: $(HANDOFF_DIR)/inputs.sha
	$(call views_run,$*,$(VIEWS_LIBS_$*))
	@grep '^views: ' $(HANDOFF_DIR)/views_$*.log

$(HANDOFF_DIR)/nqs_%.spef: $(HANDOFF_DIR)/nqs_%.lib

views: $(HANDOFF_DIR)/nqs.lef $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/nqs_$(corner).lib)
