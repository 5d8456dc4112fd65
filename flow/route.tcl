# =============================================================================
# route.tcl  Global route, repair, antennas, detailed route and fill
# =============================================================================

source flow/setup.tcl
source flow/placement.tcl
source flow/route_steps.tcl

set ::clock_tree_built 1
load_modes cts
add_shift_mode
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)
route_trunks
estimate_parasitics -placement
reread_constraints

set figures {}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

# Only an overflow above GRT_OVERFLOW_LIMIT stops the stage. A smaller one
# goes on to repair and detailed routing, and the route gate holds it to the
# counts recorded in its row of signoff/pending.
set congestion [file join [stage_dir route] congestion.rpt]
global_route -congestion_report_file $congestion -verbose
set overflow [global_overflow $congestion]
lappend figures [format "%-24s %12d" global_route_overflow $overflow]
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  write_figures route $figures
  error "route: $overflow gcell edges overflow, see $congestion"
}

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
reread_constraints
repair_design

# Setup repair runs only where the routes made a miss: on a met design it
# resized 7,700 cells for margin, and their new pins put 5,000 gcell edges
# over capacity again.
if {[lindex [worst_slacks] 0] < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement {*}$detail_place_args
connect_supplies
check_placement -verbose

# The whole design is routed again: an incremental route here took the
# platform's capacities and left 5,000 edges over, and a full route takes
# ten seconds.
global_route -congestion_report_file $congestion
set overflow [global_overflow $congestion]
lappend figures [format "%-24s %12d" repaired_route_overflow $overflow]
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  write_figures route $figures
  error "route: $overflow gcell edges overflow after repair, see $congestion"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so the check counts
# against nothing; a repair is asked only where it finds violations.
set antennas [check_antennas -report_file [file join [stage_dir route] antenna_global.rpt]]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file [file join [stage_dir route] antenna_global.rpt]]
}
lappend figures [format "%-24s %12d" antennas_global_route $antennas]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_thread_count $::env(DRT_THREADS)
set drc [file join [stage_dir route] drc.rpt]
detailed_route \
  -output_drc $drc \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 \
  {*}[detail_route_args]
set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

save_stage route def verilog
lappend figures {*}[route_figures route $drc]
write_figures route $figures

# Extraction drops the router's patches, so it comes after the database is
# written. The ECO stage times from this file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join [stage_dir route] fbc.spef]
