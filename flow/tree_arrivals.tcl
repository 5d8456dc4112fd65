# =============================================================================
# tree_arrivals.tcl  Register clock arrival of each tree and scene
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl
source flow/clock_cells.tcl
source flow/units.tcl
source flow/clock_budget.tcl

set stage    $::env(TREE_ARRIVALS_STAGE)
set out_file $::env(TREE_ARRIVALS_REPORT)

set ::clock_tree_built 1
load_modes $stage
add_shift_mode
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)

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
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
reread_constraints

# Scan inputs of the registers by tree
set pins [dict create clk_core {} clk_half {} clk_quarter {}]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  set clock_pin [$inst findITerm CLK]
  if {$si eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[string match u_clocks/u_divider_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$clock_pin getNet]]
  foreach {pattern tree} {u_mux_core clk_core u_mux_half clk_half u_mux_quarter clk_quarter} {
    if {[string match *$pattern* $root]} {
      dict lappend pins $tree [timer_pin $si]
    }
  }
}

# The capture clock of a hold path is the late arrival at the register; it
# goes out as it is and over the 1.05 late derate.
set out [open $out_file w]
puts $out "stage $stage, parasitics $parasitics, capture arrivals at register clock pins (ps)"
puts $out [format "%-12s %-11s %6s %8s %8s %8s %8s" scene tree pins mean low high nominal]
foreach scene {slow shift_slow fast shift_fast} {
  dict for {tree list} $pins {
    set count [llength $list]
    if {$count == 0} {
      error "tree_arrivals: no registers on $tree"
    }
    set values {}
    foreach path_end [find_timing_paths -path_delay min -to $list -scenes $scene \
                        -group_path_count [expr {2 * $count}] -endpoint_path_count 1] {
      lappend values [expr {[$path_end target_clk_delay] * 1e12}]
    }
    if {[llength $values] == 0} {
      error "tree_arrivals: no hold paths to $tree in $scene"
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    puts $out [format "%-12s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $scene $tree [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$mean / 1.05}]]
  }
}
close $out
set in [open $out_file]
puts [read $in]
close $in
