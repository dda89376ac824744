# Settings of the clock tree stage

LIBS_FF := $(call kit_libs,FF) $(MACRO_LIBS)
LIBS_TT := $(call kit_libs,TT) $(MACRO_LIBS)

# Clock tree
# The trunk is estimated on M5, where the router will put it (19 ohm/um
# against the platform's 51 for clock wires). The skew limit leaves half of
# the 80 ps for routing and for the SRAM clock pins, which join the tree after it
# is built.
CTS_WIRE_LAYER    := M5
CTS_BUFFERS       := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW      := 40
CTS_MAX_SLEW      := 60
CTS_CLUSTER_SIZE  := 24
CTS_CLUSTER_SPAN  := 30

# Each lane's forwarded-clock registers are clocked this much after the mean
# of its data registers (late arrivals at SS). With the stages alike, 40 ps
# gave the pins equal setup and hold slack in the first tree.
TX_CLOCK_LEAD       := 40
TX_CLOCK_DELAY_CELL := BUFx4_ASAP7_75t_L

# Delay in front of the scan inputs of the clock muxes other than the core's,
# one cell (about 25 ps at SS) at a time
SCAN_DELAY_CELL  := BUFx4_ASAP7_75t_L
SCAN_DELAY_STEP  := 25
SCAN_DELAY_LIMIT := 16

# Timing repair after the tree, in ps
SETUP_MARGIN := 0
HOLD_MARGIN  := 10
