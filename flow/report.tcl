# =============================================================================
# report.tcl  Figures of a stage behind the clock tree
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl
source flow/units.tcl
source flow/clock_budget.tcl
source flow/timing_report.tcl
source flow/stage_report.tcl

set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
load_modes $stage
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)

# Routed stages are extracted, the others estimated from the placement.
proc read_parasitics {} {
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_for_timing
    return extracted
  }
  estimate_parasitics -placement
  return placement
}

set parasitics [read_parasitics]
reread_constraints
lassign [budget_lines] budget misses

add_shift_mode
read_parasitics
reread_constraints
write_stage_report $stage $parasitics $budget
