# ------------------------------------------------------------------------------
# fbc_eco1.toml  ECO 1 sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/fbc.limits.toml", "signoff/fbc.modes.toml", "signoff/fbc.design.toml"]
design  = "build/eco1/design.json"

# The patched copy's design and bench, its resynthesized netlist, and the
# layout of the ECO stage
[files]
synth = "build/eco1/synth/fbc.v"
def   = "build/eco1/flow/final/fbc.def"
gds   = "build/eco1/flow/final/fbc.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------------------

# The start is the release 1.1 final database as its DEF. The new registers
# keep the names that synthesis gives them and join the trees of the clock
# gates and muxes that the patched netlist gives them. The change leaves one
# release cell dead, the hold cell hold52720 ahead of tile_a_n[1] of engine
# 0, and the stage removes it. Cells that the stage adds (named eco1_, and
# the repair's own buffers) and the fill that it removes and puts back are
# not changes of the frozen items.
[frozen]
start  = "build/flow/final/fbc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*frame_pending*", "*frame_first*", "hold52720"]
reason = "ECO 1 adds the frame mark registers as sinks of their own clock gates and muxes, and removes the one release cell that the change leaves without a load"

# ------------------------------------------------------------------------------
# ECO 1 goals
# ------------------------------------------------------------------------------

# The trial resynthesis of the patched RTL gives 19 new registers and 66
# cells in the fan-in cones of the new and changed registers, 85 in all.
# The stage may add at most 16 buffers for the new nets' load and fanout
# (the row bus bit reaches all seven engines) and 40 hold cells (about two
# for each new register), so at most 141 cells come with the logic. Fill is
# counted apart.
[[goal]]
figure = "cells_added"
max    = 141

# No release cell is moved, and at most the seven changed registers' old
# input cells are swept. Repair may resize at most 20 release cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 7

[[goal]]
figure = "cells_resized"
max    = 20

# Release 1.1's setup margin at SS and hold margin at FF, in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.040

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.004

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.004

# Release 1.1's 75.82 mW (run full5) plus 0.1 mW for the new logic
[[goal]]
figure = "power_mw"
max    = 75.92
