# =============================================================================
# cts.tcl  Timing repair behind the clock tree, both modes
# =============================================================================

source flow/setup.tcl
source flow/placement.tcl

set ::clock_tree_built 1
load_modes cts_tree
add_shift_mode
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)
route_trunks
estimate_parasitics -placement
reread_constraints

# -----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement {*}$detail_place_args
connect_supplies
check_placement -verbose

save_stage cts def
