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

# ------------------------------------------------------------------------------
# Grade goals
# ------------------------------------------------------------------------------

# The ECO stage repairs setup to 20 ps, and the flow read +19.6 ps after it
# (run g1250-r1). Sign-off's extraction read setup 5 to 6 ps better than
# the flow's on the release and on fbc8, so 15 ps holds with room.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.015

# Hold repair pads nothing beyond its 7.5 ps aim, and the flow read +7.1 ps
# in both modes after the ECO stage (run g1250-r1). Sign-off's extraction
# read hold up to 2.1 ps lower at the registers of the release, and the
# SRAM inputs keep 30 ps in the flow against the 8.4 ps that sign-off read
# an SRAM clock pin later on fbc8, so at least 1 ps must stay.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.001

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.001

# Power of the bench workload: fbc8 read 78.98 mW at 1.11 GHz, which the
# clock scales to 88.9 mW. The grade adds leakage of its LVT and SLVT
# swaps (SLVT about 10% of the cells at placement against fbc8's 5%) and
# its SRAM delay cells, and the goal leaves 3 mW for them.
[[goal]]
figure = "power_mw"
max    = 92.0
