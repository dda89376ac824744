# Release 2.0 goals that sign-off does not report as figures. The own checks
# hold them: scripts/layout_breakdown.py the hold cells, scripts/goals_check.py
# the rest. Each figure is release 1.4's (runs r29 and r31), and run r31
# derives each goal.

# Hold cells by class, at most. Scan links at half of release 1.4's 12,369;
# no receive input cell, since the functional window needs none; no other
# class above release 1.4's count.
[hold_cells]
macro_input = 2616
scan_link = 6184
register = 3878
receive_input = 0
other_input = 3899
output_port = 100
reset_pin = 7
no_load = 3
unclassified = 0
listed = []

# Transmit: SDC setup plus hold at the pins at SS on each lane's worse edge,
# at least release 1.4's, in ps
[transmit_window_ps]
tx0 = 11.6
tx1 = 16.1

# Receive: setup and hold at the pins, each edge, SS and FF, at least, in ps
[receive]
slack_ps = 100

# core_clk skew at SS on extracted wires, at most, in ps
[clock]
core_skew_ss_ps = 65

# Global routing overflow after repair, at most, in tracks
[routing]
overflow_tracks = 0
