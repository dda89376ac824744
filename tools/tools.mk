# Tool commands of the flow. Only this folder names the tools or their options.

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL   := poppy

# Synthesis reads every setting from the environment
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# One Tcl script a stage, leaving the tool when the script ends
PNR_RUN = $(PNR_TOOL) -exit

# Equivalence of the placed netlist with the RTL
# The reference is written from the RTL without scan_out, which the chains
# drive in the netlist but which the RTL ties low. The checker refuses
# inputs behind a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs one level down.
EQUIV_BUDGET_S ?= 1200
EQUIV_SCRIPTS  := tools/equiv_job.py tools/tools.mk
define EQUIV_RECIPE
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(LIBS_SS)) $(if $(NUM_NS),-G NUM_NS=$(NUM_NS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; false)
	$(PYTHON) tools/equiv_job.py --netlist $(EQUIV_NETLIST) --hints $(SYNTH_DIR)/hints --folder $(EQUIV_DIR) \
	  --top $(TOP) --libs $(LIBS_SS) --budget $(EQUIV_BUDGET_S) --threads $(THREADS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; echo "equivalence exit $$status" > result.txt; exit $$status
endef

# Versions, for the record
tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(PNR_TOOL) -version | head -1
	@$(EQUIV_TOOL) --version | head -1
	@$(SIM_TOOL) --version | head -1

# Simulator command of the own checks; the scripts add the top module and the files
SIM_CHECK := $(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --top

# GDS of the final layout
GDS_RUN = $(PNR_TOOL) -exit tools/gds.tcl

# Repair rounds of the ECO stage on the routed layout
ECO_REPAIR := tools/eco_repair.tcl

# Hold, and setup at the slow corner, in the one-corner sessions of the ECO
ECO_HOLD := tools/eco_hold.tcl

# Only this folder names the tools: fails on any other file of the checkout that does
.PHONY: tool-names
tool-names:
	@tools/name_check.sh
