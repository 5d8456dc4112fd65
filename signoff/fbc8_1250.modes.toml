# ------------------------------------------------------------------------------
# fbc8_1250.modes.toml  Modes of the speed grade fbc8_1250
# ------------------------------------------------------------------------------

# The same SDC as the release, with the grade's clocks (specification,
# section on the speed grade): clk_core 800 ps with 24 ps of setup
# uncertainty, 3% of the period, and the divided clocks at two and four
# times that. The shift mode's clk_scan is as released.

[[mode]]
name = "func"
sdc  = ["constraints/fbc_func.sdc"]
vars = { FBC_CORE_PERIOD = "800", FBC_CORE_SETUP_UNCERTAINTY = "24" }

[[mode]]
name = "shift"
sdc  = ["constraints/fbc_shift.sdc"]
