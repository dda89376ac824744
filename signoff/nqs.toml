include = ["signoff/nqs.limits.toml", "signoff/bumps.toml", "signoff/nqs_common.toml"]
design = "design.json"

# The constraint audit of one mode at SS took 54 to 68 minutes on this layout
# (runs r18 and r21), and the default patience ends a tool after 60.
patience = 5

[files]
synth = "build/nqs/synth/nqs.v"
def = "build/nqs/final/nqs.def"
gds = "build/nqs/final/nqs.gds"
