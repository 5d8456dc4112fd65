# ------------------------------------------------------------------------------
# fbc.modes.toml  Modes of the block at the released clocks
# ------------------------------------------------------------------------------

# Included by the configurations of release 1.1, ECO 1 and fbc8. Their SDC
# takes its default clock figures: clk_core 900 ps with 27 ps of setup
# uncertainty, and the divided clocks at two and four times that.

[[mode]]
name = "func"
sdc  = ["constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbc_shift.sdc"]
