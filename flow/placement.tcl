# =============================================================================
# placement.tcl  Global and detailed placement settings
# =============================================================================

# Timing-driven placement at the slow corner. The netlist is left alone until
# the fences are off (-keep_resize_below_overflow 0).
set global_place_args [list \
  -density $::env(PLACE_DENSITY) \
  -random_seed $::env(OR_SEED) \
  -keep_resize_below_overflow 0]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend global_place_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend global_place_args -routability_driven
}

# Legalization may move a cell up to this far, in microns
set detail_place_args [list -max_displacement {50 20}]

# Hold repair with the delay cells of HOLD_DELAY_CELLS, which the platform's
# list of cells not to use bars everywhere else. A delay cell gives about
# twice the delay of a BUFx2 for 1.4 times its area. Ends that meet the
# margin get no cell: padding them took 8,438 of release 1.0's 13,280 hold
# cells, for no check of the block.
proc repair_hold {margin} {
  set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}[hold_repair_args]
  set_dont_use $cells
}
