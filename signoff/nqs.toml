# Release 2.0: the release 1.4 function in a new implementation. The start of
# [frozen] is release 1.4's final layout, built from its commit by make r14-build.
include = ["signoff/nqs.limits.toml", "signoff/bumps.toml", "signoff/nqs_common.toml"]
design = "design.json"

# The constraint audit of one mode at SS took 54 to 68 minutes on this layout
# (runs r18 and r21), and the default patience ends a tool after 60.
patience = 5

[vars]
build = "nqs"

[files]
synth = "build/$build/synth/nqs.v"
def = "build/$build/final/nqs.def"
gds = "build/$build/final/nqs.gds"

# The integration contract of release 1.4: outline, ports and pins with their
# order, which the lane pin order handed to the I/O die follows
[frozen]
start = "build/release-1.4/build/nqs_eco2/final/nqs.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.4's sign-off figures (run r29) that release 2.0 must not fall
# below: standard-cell area and the slack of every mode and corner
[[goal]]
figure = "cell_area_um2"
max = 15659.5

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0031

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.0095

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.0126

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0070

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0178

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0100

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.4014

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.4264

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.4416

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0252

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0135

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0040

# Logic power of the workload (the total less the macros): release 1.4's
# 20.68 mW less the 0.30 mW that its hold cells needed by no check and half
# of its needed scan-link cells draw (run r31)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.38
