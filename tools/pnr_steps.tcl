# =============================================================================
# pnr_steps.tcl  Layout steps that use laypnr's own commands
# =============================================================================

# The flow's scripts keep to OpenROAD's commands; each step below needs a
# command or an option that only laypnr has, and another router would give
# its own version of this file.

# Routing layers of given nets, which routing and repair keep to
proc keep_nets_on_layers {layers names} {
  set_net_routing -layers $layers $names
}

# Options of the tree builder beyond OpenROAD's: no copies of clock gates
# or muxes, which would split a clock over several roots
proc tree_builder_args {} {
  return {-no_gate_clones}
}

# Options of the detailed route: a wall-clock limit, after which it stops
# with what violations are left
proc detail_route_args {} {
  return [list -droute_time_limit $::env(DRT_TIME_LIMIT)]
}

# Options of hold repair: ends that meet the margin get nothing. Without it
# the repair pads ends that meet narrowly against crosstalk, which no check
# of the block asks for: 8,434 of release 1.0's 13,280 hold cells.
proc hold_repair_args {} {
  return {-hold_missed_only}
}

# Checker markers of the routed design as it stands, written to a report
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
  return [drc_markers $report]
}

# Opens, dead ends and loops of the wiring
proc count_wiring_faults {} {
  return [check_wiring]
}

# Extraction handed to the timer alone
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# Evens out the routed clock trees, rerouted and extracted, inside a trial
# that the caller ends with end_tree_trial
proc even_clock_trees {rounds} {
  begin_trial
  set_thread_count $::env(DRT_THREADS)
  repair_clock_tree \
    -judge_by skew \
    -rounds $rounds \
    -route_args [detail_route_args] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
  set_thread_count $::env(NUM_CORES)
}

proc end_tree_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
