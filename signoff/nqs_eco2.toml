# Release 1.4: the functional ECO of flow/eco_patch.tcl on the release 1.3
# database, signed off against the doubly patched RTL and its synthesis; make
# eco2-rtl writes the patched copy and its design description.
name = "nqs-eco2"
include = ["signoff/nqs.limits.toml", "signoff/bumps.toml", "signoff/nqs_common.toml", "signoff/nqs_eco2_removed.toml"]
design = "build/nqs_eco2/design.json"
patience = 5

[files]
synth = "build/nqs_eco2/synth/nqs.v"
def = "build/nqs_eco2/final/nqs.def"
gds = "build/nqs_eco2/final/nqs.gds"

# What the ECO must leave as it was in release 1.3
[frozen]
start = "build/nqs_eco/final/nqs.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the placement exceptions are the gates that the patch leaves without loads, which the ECO removes"

# The ECO's own bounds, from the patch that scripts/eco_patch.py derives from
# the synthesized difference: 369 cells to add, and 1,192 nets that it changes
# (918 whose pins change and 274 that go with the dead gates), with 10% more
# cells for the repair's buffers and 30% more nets for neighbours that the
# router moves aside
[[goal]]
figure = "cells_added"
max = 406

[[goal]]
figure = "nets_rerouted"
max = 1550
