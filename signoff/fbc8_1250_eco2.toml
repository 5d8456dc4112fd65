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

# The design's bench keeps the grade's twelve runs, the most that the
# sign-off command takes in one bench, so ECO 2's directed run of P = 0
# packets comes in as a second bench of the same top, which counts for
# coverage and mutants; a release check does not count it.
[[extra_bench]]
top       = "fbc_tb"
files     = ["build/fbc8_1250_eco2/src/tb/fbc_tb.sv",
             "build/fbc8_1250_eco2/src/tb/models/AO22x2_ASAP7_75t_R.sv",
             "build/fbc8_1250_eco2/src/tb/models/ICGx1_ASAP7_75t_R.sv",
             "build/fbc8_1250_eco2/src/tb/models/INVx2_ASAP7_75t_R.sv",
             "build/fbc8_1250_eco2/src/tb/models/fakeram_256x128.sv",
             "build/fbc8_1250_eco2/src/tb/models/fakeram7_64x256.sv"]
defines   = { FBC_CASES = "\"build/fbc8_1250_eco2/src/tests/cases\"" }
timescale = "1ns/1ps"
plusargs  = ["+test=stripe +seed=9"]

# ------------------------------------------------------------------------------
# Frozen base with spares
# ------------------------------------------------------------------------------

# The start is the grade's final layout with spares. ECO 2 connects five
# spare cells of the input strip and moves 23 pins; no cell is added,
# moved, resized or removed, and fill stays. The trial route of the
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
# 14). Every other net is held by the stage. Run eco2-s1 found the keep
# term's NOR2 at 622 ps of slew on its ten pins, and a spare buffer of the
# next group now drives them (run eco2-r4): its input net and that
# group's tie net make 14.
[[goal]]
figure = "nets_rerouted"
max    = 14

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
