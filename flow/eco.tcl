# =============================================================================
# eco.tcl  Timing ECO on the routed block
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl
source flow/units.tcl
source flow/placement.tcl
source flow/clock_budget.tcl
source flow/clock_cells.tcl
source flow/route_steps.tcl

# The clock budget is read with the functional mode alone; the shift mode
# comes in for the timing repair.
set ::clock_tree_built 1
load_modes route
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)
route_trunks
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

set block [ord::get_db_block]

# Master and place of every cell, to find what a repair touched
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# The routed block is timed from its own extraction, which the route stage
# wrote after saving: an extraction in this session would drop the router's
# patches from the database that the ECO goes on with.
read_spef [file join [stage_dir route] fbc.spef]
reread_constraints
lassign [worst_slacks] setup hold
puts [format "eco: routed, worst setup %.1f ps, worst hold %.1f ps, functional mode" $setup $hold]
set figures [list [format "%-24s %12.1f" routed_setup_wns_ps $setup] [format "%-24s %12.1f" routed_hold_wns_ps $hold]]

# -----------------------------------------------------------------------------
# Clock trees evened out on the extracted wires
# -----------------------------------------------------------------------------

# Routing moved the trees against the estimate: clk_core spread to 30 ps in
# its 30 ps window. The router's own tree repair evens out each tree, rerouted
# and extracted; it is kept only where the budget ends with fewer misses, or
# as many with less skew at clk_core.
proc budget_state {} {
  lassign [budget_lines] lines misses
  lassign [clock_latency clk_core] low mean high
  return [list $misses [expr {$high - $low}] $lines]
}

remove_fillers
lassign [budget_state] misses_before skew_before lines
foreach line $lines {
  puts "eco: before: $line"
}
even_clock_trees $::env(ECO_CLOCK_ROUNDS)
reread_constraints
lassign [budget_state] misses_after skew_after lines
if {$misses_after < $misses_before || ($misses_after == $misses_before && $skew_after < $skew_before)} {
  end_tree_trial 1
  set kept 1
} else {
  end_tree_trial 0
  set kept 0
  lassign [budget_state] misses_after skew_after lines
}
foreach line $lines {
  puts "eco: after: $line"
}
puts [format "eco: clock tree repair %s, misses %d to %d, clk_core skew %.1f to %.1f ps" \
  [expr {$kept ? "kept" : "taken back"}] $misses_before $misses_after $skew_before $skew_after]
lappend figures [format "%-24s %12d" clock_repair_kept $kept]

# -----------------------------------------------------------------------------
# Leaf flavours into the windows
# -----------------------------------------------------------------------------

# Leaf buffers whose registers lie outside their window, less
# CTS_WINDOW_MARGIN, step one threshold flavour faster or slower. The
# flavours share their footprint and pins, so no wire moves and the
# extraction stands; each pass is timed afresh.
set flavors {R L SL}
set swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
  collect_domains
  set changed 0
  dict for {clock window} $::clock_windows {
    lassign $window lo hi
    set low_limit [expr {$lo + $::env(CTS_WINDOW_MARGIN)}]
    set high_limit [expr {$hi - $::env(CTS_WINDOW_MARGIN)}]
    set root [domain_root $clock]
    if {$root eq ""} {
      continue
    }
    set by_leaf [dict create]
    foreach iterm [dict get $::domain_pins $root] {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        continue
      }
      dict lappend by_leaf [$driver getInst] $iterm
    }
    dict for {leaf iterms} $by_leaf {
      set cell [[$leaf getMaster] getName]
      if {![regexp {^BUF} $cell]} {
        continue
      }
      lassign [arrival_spread $iterms] low mean high
      if {$low eq "NA"} {
        continue
      }
      set index [lsearch $flavors [cell_flavor $cell]]
      if {$high > $high_limit && $low > $low_limit + 2.0 && $index < [llength $flavors] - 1} {
        set step 1
      } elseif {$low < $low_limit && $high < $high_limit - 2.0 && $index > 0} {
        set step -1
      } else {
        continue
      }
      set master [[ord::get_db] findMaster [flavor_of $cell [lindex $flavors [expr {$index + $step}]]]]
      if {$master ne "NULL"} {
        $leaf swapMaster $master
        incr changed
      }
    }
  }
  incr swaps $changed
  puts "eco: leaf pass $pass, $changed buffers to another flavour"
  if {$changed == 0} {
    break
  }
}
lappend figures [format "%-24s %12d" clock_leaf_swaps $swaps]
lassign [budget_lines] lines misses
foreach line $lines {
  puts "eco: swapped: $line"
}

add_shift_mode
extract_for_timing
reread_constraints
lassign [worst_slacks] setup hold
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, both modes" $setup $hold]

# -----------------------------------------------------------------------------
# Incremental repair
# -----------------------------------------------------------------------------

# The round repairs on the extracted wires, legalizes only the new and
# resized cells, destroys the wires of every net whose pins changed or moved,
# and routes those again. Hold is repaired to ECO_HOLD_MARGIN, for the
# sign-off extraction. It runs only where something misses; a second
# round would need a fresh extraction of the first, so it is a second run of
# this stage on its result.

# Timer pins of every connected SRAM data, address and control input
proc sram_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend pins [timer_pin $iterm]
      }
    }
  }
  return $pins
}

# SRAM inputs whose hold slack at FF is under the margin in either mode, by
# name, in the order of their slack
proc sram_inputs_short {margin} {
  set pins [sram_input_pins]
  set short [dict create]
  foreach path_end [find_timing_paths -path_delay min -to $pins -scenes {fast shift_fast} \
                      -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1 -slack_max $margin] {
    dict set short [get_full_name [$path_end pin]] [$path_end pin]
  }
  return $short
}

# A delay cell sram_hold_INDEX at the pin, between the pin and its net. It
# returns the cell, its output net and the pin's former net, so that the
# caller can take it back.
proc put_sram_hold_cell {iterm master index} {
  set net [$iterm getNet]
  lassign [box_centre $iterm] x y
  set buffer [new_buffer $master sram_hold_$index $x $y]
  set out [odb::dbNet_create [ord::get_db_block] sram_hold_${index}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  return [list $buffer $out $net]
}

# SRAM inputs whose hold slack at FF falls short of the given margin, in
# either mode, get a delay cell in front, ahead of the hold repair. The
# sign-off timing puts the SRAM clock pins up to 6 ps later than this
# extraction, and its hold slack at an SRAM input up to 8 ps lower, against
# about 2 ps at the registers (run route63o), and the rerouting after the
# repair moved one more by 6 ps (run route63p). A pin with too little setup
# slack at SS for the cell is left to the repair.
proc sram_hold_cells {margin cell} {
  set master [[ord::get_db] findMaster $cell]
  set added 0
  dict for {name pin} [sram_inputs_short $margin] {
    set setup [lindex [find_timing_paths -path_delay max -to $pin -scenes {slow shift_slow} -group_path_count 1] 0]
    if {$setup eq "" || [$setup slack] * 1e12 < 4 * $margin} {
      continue
    }
    put_sram_hold_cell [sta::sta_to_db_pin $pin] $master $added
    incr added
  }
  return $added
}

# A speed grade sets ECO_SRAM_SETUP_AIM (ps). A delay cell then goes ahead
# of an SRAM input whose hold slack at FF is under the margin only where the
# pin keeps that setup slack at SS with the cell in place: the pin is timed
# again with the cell, so the rule follows from the cell's own delay at SS
# and not from a multiple of the hold margin. A pin still under the margin
# takes a further cell on the same rule, up to ECO_SRAM_HOLD_CELLS cells.
# The second figure returned counts the pins left under the margin.
proc pin_slack {pin delay scenes} {
  set path_end [lindex [find_timing_paths -path_delay $delay -to $pin -scenes $scenes -group_path_count 1] 0]
  if {$path_end eq ""} {
    return NA
  }
  return [expr {[$path_end slack] * 1e12}]
}

proc sram_hold_cells_timed {margin cell setup_aim cells_per_pin} {
  set master [[ord::get_db] findMaster $cell]
  set added 0
  set left 0
  dict for {name pin} [sram_inputs_short $margin] {
    set iterm [sta::sta_to_db_pin $pin]
    for {set count 0} {$count < $cells_per_pin} {incr count} {
      set hold [pin_slack $pin min {fast shift_fast}]
      if {$hold eq "NA" || $hold >= $margin} {
        break
      }
      lassign [put_sram_hold_cell $iterm $master $added] buffer out net
      set setup [pin_slack $pin max {slow shift_slow}]
      if {$setup eq "NA" || $setup < $setup_aim} {
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        $iterm connect $net
        break
      }
      incr added
    }
    set hold [pin_slack $pin min {fast shift_fast}]
    if {$hold ne "NA" && $hold < $margin} {
      incr left
    }
  }
  return [list $added $left]
}

set drc [file join [stage_dir eco] drc.rpt]
set misses [expr {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)}]
lappend figures [format "%-24s %12d" eco_rounds $misses]

if {$misses} {
  set before [cell_states]

  global_route -start_incremental
  # A speed grade sets ECO_SLEW_MARGIN (percent). Nets whose routed wires
  # drive pins past the Liberty slew limit (320 ps), less the margin, are
  # repaired on the extraction. The mode pins' nets are held constant by
  # the SDC, so the timer gives them no slew and repair passes them by,
  # while sign-off holds them to the limit too: runs g1250-r5 and g1250-r6
  # left the clock muxes' select at 445 ps and a scan enable branch at 366
  # ps. The case analysis is lifted for the repair and read again after it.
  if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    reread_constraints
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  if {[info exists ::env(ECO_SRAM_SETUP_AIM)] && $::env(ECO_SRAM_SETUP_AIM) ne ""} {
    lassign [sram_hold_cells_timed $::env(ECO_SRAM_HOLD_MARGIN) $::env(ECO_SRAM_HOLD_CELL) \
               $::env(ECO_SRAM_SETUP_AIM) $::env(ECO_SRAM_HOLD_CELLS)] sram_cells sram_left
    puts "eco: $sram_cells delay cells ahead of SRAM inputs, $sram_left inputs left under $::env(ECO_SRAM_HOLD_MARGIN) ps of hold"
    lappend figures [format "%-24s %12d" sram_hold_cells $sram_cells]
    lappend figures [format "%-24s %12d" sram_inputs_under_margin $sram_left]
  } else {
    set sram_cells [sram_hold_cells $::env(ECO_SRAM_HOLD_MARGIN) $::env(ECO_SRAM_HOLD_CELL)]
    puts "eco: $sram_cells delay cells ahead of SRAM inputs"
    lappend figures [format "%-24s %12d" sram_hold_cells $sram_cells]
  }
  repair_hold $::env(ECO_HOLD_MARGIN)

  # Cells that the repair left alone stay where they are.
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement {*}$detail_place_args
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  connect_supplies

  set touched [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched $net 1
        }
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: [llength $kept] cells kept in place, [dict size $touched] nets routed again"
}

# The tree repair extracted the design, and the timing round rerouted part
# of it: a last pass mends what either left.
set_thread_count $::env(DRT_THREADS)
detailed_route \
  -output_drc $drc \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 \
  {*}[detail_route_args]
set_thread_count $::env(NUM_CORES)

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

save_stage eco def verilog
lappend figures {*}[route_figures eco $drc]
write_figures eco $figures

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join [stage_dir eco] fbc.spef]
reread_constraints
lassign [worst_slacks] setup hold
puts [format "eco: at the end, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
