# Release 1.3: the functional ECO of flow/eco_function.tcl on the release 1.2
# database, signed off against the patched RTL and its synthesis; make eco-rtl writes
# the patched copy and its design description.
name = "nqs-eco"
include = ["signoff/nqs.limits.toml", "signoff/bumps.toml", "signoff/nqs_common.toml"]
design = "build/nqs_eco/design.json"
patience = 5

[files]
synth = "build/nqs_eco/synth/nqs.v"
def = "build/nqs_eco/final/nqs.def"
gds = "build/nqs_eco/final/nqs.gds"

# What the ECO must leave as it was in release 1.2
[frozen]
start = "build/nqs/final/nqs.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own bounds: the seven cells of the patch and the nets whose pins it moves
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "nets_rerouted"
max = 30
