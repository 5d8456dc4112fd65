# ------------------------------------------------------------------------------
# fbc.toml  Hagondange-FBC sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/fbc.limits.toml", "signoff/fbc.modes.toml", "signoff/fbc.design.toml"]
design  = "design.json"

[files]
synth = "build/synth/fbc.v"
def   = "build/flow/final/fbc.def"
gds   = "build/flow/final/fbc.gds"

# ------------------------------------------------------------------------------
# Release 1.1 goals
# ------------------------------------------------------------------------------

# The hold cells removed in release 1.1 must show in the power of the bench
# workload: below release 1.0's 75.92 mW (run full4). The hold cell count
# itself is the hold account's figure (make hold-account).
[[goal]]
figure = "power_mw"
max = 75.9

# Removing hold cells may not cost the setup margin that release 1.0 kept
# for the SS corner (+46.4 ps in run full4), in either mode.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.040

# Hold repair no longer pads ends that meet its margin, so the hold slack at
# FF must keep most of release 1.0's +5.3 ps, in either mode.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.004
