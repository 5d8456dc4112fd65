# ------------------------------------------------------------------------------
# fbc8.toml  Sign-off configuration of the eight-engine derivative fbc8
# ------------------------------------------------------------------------------

include = ["signoff/fbc8.limits.toml", "signoff/fbc.modes.toml", "signoff/fbc.design.toml"]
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

# The ECO stage repairs setup to 40 ps, and the flow read +41.7 ps after it
# (run fbc8-r2). Sign-off's extraction read the release 5 to 6 ps better
# than the flow, so 35 ps holds with room.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.035

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.035

# Hold repair pads nothing beyond its 7.5 ps aim, and the flow read +3.9 ps
# in both modes after the ECO stage (run fbc8-r2). Sign-off's extraction
# read hold up to 2.1 ps lower on the release, so at least 1 ps must stay.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.001

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.001

# Power of the bench workload: the layout of run fbc8-r2 read 78.97 mW at
# sign-off, against release 1.1's 75.82 mW, for one engine more and the
# full rate. The final layout (run fbc8-r8) adds 1,063 delay cells ahead of
# SRAM inputs and two tap repeaters, and the goal leaves 1 mW over run
# fbc8-r2 for them.
[[goal]]
figure = "power_mw"
max    = 80.0
