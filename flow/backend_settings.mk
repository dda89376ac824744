# Settings of the clock tree stage

# The stages from the clock tree on run at a thread count of their own,
# since a run repeats exactly only at the same count.
BACKEND_THREADS := 4

LIBS_FF := $(call kit_libs,FF) $(MACRO_LIBS)
LIBS_TT := $(call kit_libs,TT) $(MACRO_LIBS)

# Clock tree
# The trunk is estimated on M5, where the router will put it (19 ohm/um
# against the platform's 51 for clock wires). The tree builder's skew limit
# includes its own reserve for legalizing and routing, so it gets the
# specification's 80 ps. The tree and the clock muxes are SLVT, which takes
# about a seventh off the insertion delay for under 2% of the instances.
CLOCK_MUX_CELL    := AO22x2_ASAP7_75t_SL
CTS_WIRE_LAYER    := M5
CTS_BUFFERS       := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW      := 80
CTS_MAX_SLEW      := 60
CTS_CLUSTER_SIZE  := 24
CTS_CLUSTER_SPAN  := 30

# Transmit lanes
# Each lane has a two-level tree of its own for its data registers and one of
# the same cells for its forwarded-clock registers, and its output stages are
# strong SLVT cells, because every ps from the core_clk pin to a transmit pin
# costs a tenth of a ps of the pin window in derates. The forwarded-clock
# registers are then clocked TX_CLOCK_LEAD ps after the mean of the lane's data
# registers by the tree stage's estimate, by delay cells of about 15 ps at SS.
# The stage lands up to one cell above the target. A target of 30 ps (36 to
# 40 ps reached) left the routed pins 7 to 10 ps of setup and 32 to 37 ps of
# hold at SS, and one of 18 ps (20 to 21 ps reached) -6 and 49 ps, so the
# forwarded edge needs one cell more than at 30 ps (plan, section Transmit).
TX_XOR_CELL         := XOR2x2_ASAP7_75t_SL
TX_PORT_BUFFER      := BUFx6f_ASAP7_75t_SL
TX_CLOCK_BUFFER     := BUFx8_ASAP7_75t_SL
TX_ROOT_BUFFER      := BUFx16f_ASAP7_75t_SL
TX_LEAF_BUFFER      := BUFx8_ASAP7_75t_SL
TX_LEAF_SIZE        := 16
TX_CLOCK_LEAD       := 42
TX_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_SL

# SRAM clock pins
# Each macro is clocked no earlier than 10 ps before the mean of the core_clk
# registers by the tree stage's estimate. A macro clock pin loads its driver
# with 25 fF, so a strong delay cell adds the least: about 15 ps a cell at SS,
# where a BUFx2 added 50.
SRAM_CLOCK_DELAY_CELL  := BUFx12f_ASAP7_75t_SL
SRAM_CLOCK_BELOW_MEAN  := 10
SRAM_CLOCK_DELAY_LIMIT := 10

# Delay in front of the scan inputs of the clock muxes other than the core's,
# one cell (about 25 ps at SS) at a time
SCAN_DELAY_CELL  := BUFx4_ASAP7_75t_L
SCAN_DELAY_STEP  := 25
SCAN_DELAY_LIMIT := 16

# Hold delay in front of the scan inputs after the forwarded-clock registers
SCAN_HOLD_CELL := BUFx2_ASAP7_75t_L

# Timing repair after the tree, in ps
SETUP_MARGIN := 0
HOLD_MARGIN  := 10

# Global routing
# M2 carries the cells' pin access under the M1 rails, so it gets less of the
# global router's capacity than the layers above it.
M2_ADJUSTMENT := 0.5
# M6 carries the write-data rows over the macro row (flow document, section
# Global routing).
M6_ADJUSTMENT := 0.1

# Detailed routing
ROUTE_ITERATIONS := 64

# Final stage
FILL_CELLS := $(foreach flavour,L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# ECO
# The trees are evened out on their routed wires to 10 ps inside the
# specification's 80 ps of skew.
RCX_RULES         := $(PLATFORM_DIR)/rcx_patterns.rules
CLOCK_SKEW_LIMIT  := 70

# Slew limit of the SS ECO session, in ps, 5% under the libraries' 320 ps
ECO_MAX_SLEW_SS := 304

# Hold margins of the one-corner ECO sessions, in ps (flow document, section ECO)
HOLD_MARGIN_FF := 8
HOLD_MARGIN_SS := 8

# Delay of one forwarded-clock delay cell at SS, for the lane aim of the ECO
LANE_AIM_STEP := 15

# Functional ECO of release 1.4
# The new logic is repaired on placement estimates to 40 ps of setup margin at
# SS, so that routing and extraction leave it clear of the block's worst path,
# and to 15 ps of hold margin at FF, since its first routing missed hold by
# 1.5 ps there.
ECO_SETUP_MARGIN := 40
ECO_HOLD_MARGIN  := 15
