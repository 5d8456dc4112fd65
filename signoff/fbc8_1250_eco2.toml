# ------------------------------------------------------------------------------
# fbc8_1250_eco2.toml  Sign-off configuration of ECO 2 on the speed grade
# ------------------------------------------------------------------------------

# The grade's limits and modes, the patched copy's design and bench, the
# resynthesized patched RTL as the reference, and the ECO stage's layout
include = ["signoff/fbc8_1250.limits.toml", "signoff/fbc8_1250.modes.toml", "signoff/fbc.design.toml"]
design  = "build/fbc8_1250_eco2/design.json"

[files]
synth = "build/fbc8_1250_eco2/synth/fbc.v"
def   = "build/fbc8_1250_eco2/flow/final/fbc.def"
gds   = "build/fbc8_1250_eco2/flow/final/fbc.gds"

# ------------------------------------------------------------------------------
# Frozen base with spares
# ------------------------------------------------------------------------------

# The start is the grade's final layout with spares. ECO 2 connects four
# spare cells of the input strip and moves 23 pins; no cell is added,
# moved, resized or removed, and fill stays. The trial route of the 12
# changed nets (run eco2-t8) used M1 to M5 and V1 to V4, and none of them
# had wiring above M5 in the base, so M6, M7, V5 and V6 are held; the block
# draws nothing above M7.
[frozen]
start  = "build/fbc8_1250/flow/final/fbc.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]

# ------------------------------------------------------------------------------
# ECO 2 goals
# ------------------------------------------------------------------------------

# A metal-only change: the base's cells stay as they are
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The trial route rerouted 12 nets: the four spare outputs, the group's tie
# net, the four select nets that lose pins (packet, its complement, the
# hold-and-not-reset net and its slew buffer's output) and the three that
# gain one (reset beside the strip, the release lookup's load term and bit
# 14). Every other net is held by the stage.
[[goal]]
figure = "nets_rerouted"
max    = 12

# The grade's margins, in both modes: setup at SS and hold at FF
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.001

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.001

# The grade's power goal: four spare cells switch on clk_half paths, a few
# microwatts on the base
[[goal]]
figure = "power_mw"
max    = 92.0
