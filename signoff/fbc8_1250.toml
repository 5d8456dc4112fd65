# ------------------------------------------------------------------------------
# fbc8_1250.toml  Sign-off configuration of the speed grade fbc8_1250
# ------------------------------------------------------------------------------

# fbc8 at 1.25 GHz: the same tree, bench and synthesized netlist as fbc8,
# and the grade's own layout, timed with the grade's clocks (its modes).
include = ["signoff/fbc8_1250.limits.toml", "signoff/fbc8_1250.modes.toml", "signoff/fbc.design.toml"]
design  = "build/fbc8_1250/design.json"

# fbc8's synthesized netlist, which the grade takes as it stands, and the
# grade's layout
[files]
synth = "build/fbc8/synth/fbc.v"
def   = "build/fbc8_1250/flow/final/fbc.def"
gds   = "build/fbc8_1250/flow/final/fbc.gds"
