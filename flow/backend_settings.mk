# Settings of the clock tree stage

# The stages from the clock tree on run at a thread count of their own,
# since a run repeats exactly only at the same count.
BACKEND_THREADS := 4

LIBS_FF := $(call kit_libs,FF) $(MACRO_LIBS)
LIBS_TT := $(call kit_libs,TT) $(MACRO_LIBS)

# Clock trees
# The trees are estimated on M5, where the router will put the trunks (19
# ohm/um against the platform's 51 for clock wires). The tree builder builds
# the receive, ring and tx_clk trees. Its skew limit includes its own reserve
# for legalizing and routing, so it gets the specification's 80 ps. The trees
# and the clock muxes are SLVT, which takes about a seventh off the insertion
# delay for under 2% of the instances.
CLOCK_MUX_CELL    := AO22x2_ASAP7_75t_SL
CTS_WIRE_LAYER    := M5
CTS_BUFFERS       := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW      := 80
CTS_MAX_SLEW      := 60
CTS_CLUSTER_SIZE  := 24
CTS_CLUSTER_SPAN  := 30

# Core tree
# The stage builds the core_clk tree itself. The trunk stands 8 um below the
# grid of tiles, so that its centre clears u_bank3, and each tap drives up to
# 6 leaves of about 20 fF of sink pins. A gate whose registers span more than
# 20 um is wide. The leaves are evened out by delay cells of about 20 ps at SS
# and then by their own size, and a leaf that is still 15 ps early takes one
# more cell.
# Power (run r34, workload at TT): the clock network drew 12.4 mW against
# release 1.4's 9.7, mostly in the cells' internal power. The trunk's
# BUFx16f took 9.5 uW each for 12 fF of load, so each trunk buffer now takes
# the smallest size that keeps its output slew within 35 ps at SS. The ICGx2
# gates and the group buffers of free registers are LVT, which took 0.53 uW a
# gate in release 1.4 against 0.73 for SLVT, and a group holds 20 free
# registers against 14. The delay cells are BUFx2 LVT in place of BUFx4f SLVT
# (2.2 uW each). Run r35: clock network 10.25 mW, core_clk skew 58.3 ps at SS
# (37.9 in run r34), and 299 delay cells (118), which draw 0.49 mW.
# The buffers above the latest leaf then go back up until it is no later than
# on the full-size trunk, and the delay that a tap's leaves share goes in
# front of the tap (run r36: 138 delay cells, 0.24 mW). LVT leaves and wide
# gates saved only 0.05 mW (run r37). A trunk slew of 45 ps, still below the
# 60 ps of the other trees, halves the BUFx8 and larger trunk buffers and
# needs 94 delay cells; at 60 ps the latest leaf stayed 17 ps late after 120
# buffers had gone back up.
CORE_TRUNK_BUFFER   := BUFx16f_ASAP7_75t_SL
CORE_TRUNK_TRIM     := $(foreach size,4f 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_SL)
CORE_TRUNK_SLEW     := 45
CORE_TRUNK_RESTORE_LIMIT := 40
CORE_TRUNK_DROP     := 8.0
CORE_TAP_LEAVES     := 6
CORE_LEAF_BUFFER    := BUFx12f_ASAP7_75t_L
CORE_LEAF_TRIM      := $(foreach size,16f 10 6f 8 5 4f 4 3,BUFx$(size)_ASAP7_75t_L)
CORE_LEAF_LOAD      := 20
CORE_GATE_CELL      := ICGx2_ASAP7_75t_L
CORE_WIDE_GATE_CELL := ICGx5_ASAP7_75t_L
CORE_WIDE_GATE_TRIM := $(foreach size,4 3 2 1,ICGx$(size)_ASAP7_75t_L)
CORE_WIDE_SPAN      := 20
CORE_GROUP_SIZE     := 20
CORE_GROUP_BUFFER   := BUFx6f_ASAP7_75t_L
CORE_DELAY_CELL     := BUFx2_ASAP7_75t_L
CORE_DELAY_STEP     := 20
CORE_DELAY_GAP      := 15
CORE_DELAY_PASS     := 4
CORE_BALANCE_ROUNDS := 3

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
# forwarded edge needed one cell more than at 30 ps (plan, section Transmit).
# Release 2.0 keeps the rise registers' nets free of hold cells, which made
# those pins' data about 22 ps earlier, and a target of 42 ps (50.5 and 52.9
# ps reached) left the lane report at SS 21 to 28 ps of setup and -10 to
# +3.5 ps of hold (run r33), so the target is 30 ps again.
TX_XOR_CELL         := XOR2x2_ASAP7_75t_SL
TX_PORT_BUFFER      := BUFx6f_ASAP7_75t_SL
TX_CLOCK_BUFFER     := BUFx8_ASAP7_75t_SL
TX_DIVIDER_BUFFER   := BUFx6f_ASAP7_75t_SL
TX_ROOT_BUFFER      := BUFx16f_ASAP7_75t_SL
TX_LEAF_BUFFER      := BUFx8_ASAP7_75t_SL
TX_LEAF_SIZE        := 16
TX_CLOCK_LEAD       := 30
TX_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_SL
TX_TREE_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL

# The cells that take the other loads of each transmit stage register, small so
# that the register sees the same load on every pin
TX_LOAD_BUFFER   := BUFx2_ASAP7_75t_SL
TX_LOAD_INVERTER := INVx2_ASAP7_75t_SL

# SRAM clock pins
# A macro clock pin loads its driver with 25 fF, which a BUFx12f drives in
# about the time that a clock gate takes over its registers.
SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_SL

# Delay in front of the scan inputs of the clock muxes, set at the global
# routing stage, one cell (about 25 ps at SS) at a time
SCAN_DELAY_CELL  := BUFx4_ASAP7_75t_L
SCAN_DELAY_STEP  := 25
SCAN_DELAY_LIMIT := 16

# Hold delay in front of the scan inputs on the links of kept cells, to 28 ps
# of hold in both modes at SS and FF. No later repair changes these links,
# and release 1.4's hold in shift mode at SS, 25.2 ps, is a goal: with 12 ps
# here a link into the forwarded-clock register read 21.5 ps there in
# sign-off and was the worst path (run r44), and the links read 0.1 ps at FF
# with none (run r43).
SCAN_HOLD_CELL := BUFx2_ASAP7_75t_L
SCAN_LINK_HOLD_MARGIN := 28

# Timing repair after the tree, in ps
# The constraints carry the specification's 8 ps of hold uncertainty, so the
# repair keeps no hold margin of its own. Placement estimates read hold within
# a few ps of extracted wires either way, and what they miss is repaired on
# extracted wires in the ECO stages.
SETUP_MARGIN := 0
HOLD_MARGIN  := 0

# Global routing
# M2 carries the cells' pin access under the M1 rails, so it gets less of the
# global router's capacity than the layers above it.
M2_ADJUSTMENT := 0.5
# M6 carries the write-data rows over the macro row (flow document, section
# Global routing). Without a reserve the overflow after repair fell from 25
# tracks to 2, but detailed routing then left 997 violations on M6 over
# u_bank0 (runs r32 and r33), so M6 keeps 10%.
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

# Slew limit of the SS ECO session, in ps, 7.5% under the libraries' 320 ps.
# At 304 ps, sign-off read 321.5 ps at four scan-enable pins in the transmit
# lane that the session had left under its limit (run r43).
ECO_MAX_SLEW_SS := 296

# Hold margins of the one-corner ECO sessions, in ps (flow document, section
# ECO). These sessions read hold up to 5.3 ps more optimistically than
# sign-off (run r14), and release 2.0 must keep release 1.4's hold slack at
# every corner: 10.0 ps at FF and 17.8 ps at TT in func mode. With 8 ps at FF
# sign-off read 9.3 ps at FF and 14.1 ps at TT, where no session repairs
# (run r34), so the FF session takes 12. The stages before them repair with
# none.
HOLD_MARGIN_FF := 12
HOLD_MARGIN_SS := 8

# Delay of one forwarded-clock delay cell at SS, for the lane aim of the ECO
LANE_AIM_STEP := 15

# Hold less setup of a lane at the pins, in the flow's reading at SS, that the
# trim of the aim stage aims at. Release 2.0 must keep release 1.4's 7.0 ps of
# hold at SS and its 12.6 ps of setup at FF, which on tx0 is about 6 ps above
# its setup at SS, so both sides at SS need about 7 ps and the aim is their
# balance. Sign-off read hold less setup 0.3 ps above the flow (run r39).
LANE_TRIM_TARGET := 0

# Functional ECO of release 1.4
# The new logic is repaired on placement estimates to 40 ps of setup margin at
# SS, so that routing and extraction leave it clear of the block's worst path,
# and to 15 ps of hold margin at FF, since its first routing missed hold by
# 1.5 ps there.
ECO_SETUP_MARGIN := 40
ECO_HOLD_MARGIN  := 15
