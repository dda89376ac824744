# Flow settings for nqs, by stage

TOP     := nqs
THREADS := 8

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# The first flavour gives the flops and clock buffers.
VT_FLAVOURS := LVT SLVT
MACROS      := fakeram_256x128 fakeram_256x64 fakeram7_256x256

TECH_LEF   := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# The macros have a typical view only, so every corner reads the same one.
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
kit_libs = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
LIBS_SS := $(call kit_libs,SS) $(MACRO_LIBS)

# Synthesis
# NUM_NS empty keeps the RTL's default. The flops without a scan twin are
# barred so that every flop can become an SDFH or SDFL after the floorplan.
NUM_NS           ?=
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
FUNC_SDC         := constraints/func.sdc
SHIFT_SDC        := constraints/shift.sdc
SIGNOFF_SDC_DIR  := /opt/signoff

# Floorplan
# The die holds the placed cells and macros at 52% utilization, 2:1.
# floorplan.py rounds it to whole steps of 2.16 um.
DIE_WIDTH       := 319.68
DIE_HEIGHT      := 162.0
CORE_MARGIN     := 2.16
WEST_BAND       := 60
BANK_CHANNEL    := 10
WDATA_CHANNEL   := 12
CONTEXT_CHANNEL := 10
CONTEXT_X       := 0.6
CHANNEL_DENSITY := 40
WEST_PIN_PITCH  := 0.240 0.256
EAST_PIN_PITCH  := 0.384
EDGE_PIN_PITCH  := 0.48
MACRO_HALO      := 1.08
TAP_CELL        := TAPCELL_ASAP7_75t_L
TAP_DISTANCE    := 25
# Layers closed in the core margin north of the macro row
NORTH_MARGIN_LAYERS := M1 M2 M3 M4 M5

# Placement
# The DDR output stages of data and forwarded clock must stay the same cells
# with nothing put between them, and so must the cells that the clocks are
# defined on. The nets are named by a pin on each.
PLACE_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
PLACE_DONT_TOUCH := u_tx*/u_ddr_*/u_xor u_tx*/u_ddr_*/u_buf u_clocks/u_tx_div/u_buf u_clocks/u_tx90_buf \
  u_clocks/u_*_mux/u_mux
PLACE_DONT_TOUCH_NETS := u_tx*/u_ddr_*/u_buf/A
PLACE_DENSITY    := 0.60
SIGNAL_LAYERS    := M2-M7
CLOCK_LAYERS     := M4-M7
LAYER_ADJUSTMENT := 0.25

# Trees of the nets under case analysis
HELD_PORTS      := scan_en scan_mode
HELD_NET_BUFFER := BUFx4_ASAP7_75t_L
HELD_NET_UPPER_BUFFER := BUFx12f_ASAP7_75t_L
HELD_NET_FANOUT := 24
