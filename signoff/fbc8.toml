# ------------------------------------------------------------------------------
# fbc8.toml  Sign-off configuration of the eight-engine derivative fbc8
# ------------------------------------------------------------------------------

include = ["signoff/fbc8.limits.toml", "signoff/fbc.design.toml"]
design  = "build/fbc8/design.json"

# The derivative's copy of the tree (release 1.1 with the ECO 1 patch and
# ENGINES = 8), its synthesized netlist and its own layout
[files]
synth = "build/fbc8/synth/fbc.v"
def   = "build/fbc8/flow/final/fbc.def"
gds   = "build/fbc8/flow/final/fbc.gds"

# ------------------------------------------------------------------------------
# Derivative goals
# ------------------------------------------------------------------------------

# Outline at the first synthesis of the derivative: 1.4:1 from west to east,
# sized for 63% starting utilization by the release rule. Standard cells
# take 15,132.3 um2 after the scan swap and the macros 17,460.2 um2, which
# gives a core of 269.136 x 192.240 um and a die of 271.296 x 194.400 um
# (52,739.9 um2).
[[goal]]
figure = "die_area_um2"
max    = 52750
