# =============================================================================
# hold_account.tcl  Hold cells by the check that needs them
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl
source flow/clock_cells.tcl
source flow/units.tcl
source flow/clock_budget.tcl

set stage   $::env(HOLD_ACCOUNT_STAGE)
set out_dir $::env(HOLD_ACCOUNT_DIR)
file mkdir $out_dir

set ::clock_tree_built 1
load_modes $stage
add_shift_mode
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)

# Both timings, with the hold cells and without, use estimated wires, so that
# the difference is the cells' alone: a routed stage is routed globally
# again each time, any other is estimated from the placement.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  route_trunks
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
}

proc estimate_wires {routed} {
  if {$routed} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  reread_constraints
}

estimate_wires $routed
puts "hold_account: wires from [expr {$routed ? {global routes} : {the placement}}]"
set scenes {fast shift_fast slow shift_slow}

# -----------------------------------------------------------------------------
# Hold cells and the pins they feed
# -----------------------------------------------------------------------------

# Hold repair names every cell it inserts holdN, the ECO stage its delay
# cells at SRAM inputs sram_hold_N, and ECO 1 its delay cells eco1_holdN.
proc is_hold_cell {inst} {
  return [regexp {^(hold[0-9]+|sram_hold_[0-9]+|eco1_hold[0-9]+)$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Names as the timer prints them, without the database's escapes
proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# Pins behind a net that are no hold cell's, through any hold cells on the way
proc ends_below {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold_cell $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend ends {*}[ends_below $below]
      }
      continue
    }
    lappend ends $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $bterm
    }
  }
  return $ends
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
puts "hold_account: [llength $hold_cells] hold cells in stage $stage"

set file [open [file join $out_dir wires.txt] w]
puts $file [expr {$routed ? "global routes" : "placement"}]
close $file

set cell_file [open [file join $out_dir cells.tsv] w]
puts $cell_file "cell\tmaster\tends"
set end_terms [dict create]
set dangling 0
foreach inst $hold_cells {
  set net [output_net $inst]
  set ends [expr {$net eq "NULL" ? {} : [ends_below $net]}]
  if {[llength $ends] == 0} {
    puts "hold_account: [$inst getName] feeds no pin"
    incr dangling
  }
  set names {}
  foreach term $ends {
    set name [pin_name $term]
    dict set end_terms $name $term
    lappend names $name
  }
  puts $cell_file "[$inst getName]\t[[$inst getMaster] getName]\t[join $names { }]"
}
close $cell_file
puts "hold_account: [dict size $end_terms] pins behind hold cells, $dangling cells that feed none"

# -----------------------------------------------------------------------------
# Clock tree and leaf of each register
# -----------------------------------------------------------------------------

proc clock_pin_of {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc tree_of_root {root} {
  foreach {pattern tree} {u_mux_core clk_core u_mux_half clk_half u_mux_quarter clk_quarter} {
    if {[string match *$pattern* $root]} {
      return $tree
    }
  }
  return other
}

# The divider registers hang on their taps, ahead of the clk_core tree.
proc clock_place {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {$inst_name eq ""} {
    return [list port port]
  }
  set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    return [list unknown unknown]
  }
  set clock_pin [clock_pin_of $inst]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return [list none none]
  }
  set net [$clock_pin getNet]
  if {[string match u_clocks/u_divider_* $inst_name]} {
    return [list divider [$net getName]]
  }
  return [list [tree_of_root [clock_root $net]] [$net getName]]
}

# -----------------------------------------------------------------------------
# Worst hold path to every pin, in every scene
# -----------------------------------------------------------------------------

# Launch arrival and requirement come from the path end: the uncertainty is
# what the required time holds beyond capture clock, library hold and
# pessimism removal, and clk_skew is the launch arrival less all of these.
proc path_row {state scene key path_end} {
  set slack [$path_end slack]
  if {$state eq "without" && (![dict exists $::binding $key] || $slack < [lindex [dict get $::binding $key] 1])} {
    dict set ::binding $key [list $scene $slack [$path_end pin]]
  }
  set end    [get_full_name [$path_end pin]]
  set start  [get_full_name [get_property $path_end startpoint]]
  set edge   [$path_end target_clk_time]
  set clock  [$path_end target_clk_delay]
  set crpr   [$path_end check_crpr]
  set margin [$path_end margin]
  set req    [$path_end data_required_time]
  set arr    [$path_end data_arrival_time]
  set uncertainty [expr {$req - $edge - $clock - $margin - $crpr}]
  set launch [expr {[$path_end clk_skew] + $edge + $clock + $uncertainty + $crpr}]
  set values [lmap value [list [$path_end slack] $launch [expr {$edge + $clock}] $crpr $uncertainty $margin $req $arr] \
                {format %.2f [expr {$value * 1e12}]}]
  return [join [list $state $scene $key $end $start [$path_end check_role] {*}$values] \t]
}

# A pin with a check of its own is timed to; one in front of logic is timed
# through, to the worst end behind it.
proc write_paths {file state pins scenes} {
  foreach scene $scenes {
    set count [expr {2 * [llength $pins] + 10}]
    set checked [dict create]
    foreach path_end [find_timing_paths -path_delay min -to $pins -scenes $scene \
                        -group_path_count $count -endpoint_path_count 1] {
      set end [get_full_name [$path_end pin]]
      dict set checked $end 1
      puts $file [path_row $state $scene $end $path_end]
    }
    set through 0
    set untimed 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $checked $name]} {
        continue
      }
      set path_end [lindex [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1] 0]
      if {$path_end eq ""} {
        puts $file [join [list $state $scene $name - - none - - - - - - - -] \t]
        incr untimed
        continue
      }
      puts $file [path_row $state $scene $name $path_end]
      incr through
    }
    puts "hold_account: $state $scene, [dict size $checked] pins timed to, $through through, $untimed with no hold path"
  }
}

set pins {}
set pin_of [dict create]
foreach name [dict keys $end_terms] {
  set term [dict get $end_terms $name]
  if {[string match *dbBTerm* $term]} {
    set pin [get_ports $name]
  } else {
    set pin [timer_pin $term]
  }
  lappend pins $pin
  dict set pin_of [get_full_name $pin] $pin
}

set path_file [open [file join $out_dir paths.tsv] w]
puts $path_file [join {state scene pin end start role slack launch capture crpr uncertainty library required arrival} \t]
if {[llength $pins] > 0} {
  write_paths $path_file with $pins $scenes
}

# -----------------------------------------------------------------------------
# The same pins without the hold cells
# -----------------------------------------------------------------------------

if {[llength $hold_cells] > 0} {
  remove_buffers $hold_cells
  set left 0
  foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
      incr left
    }
  }
  if {$left > 0} {
    error "hold_account: $left hold cells could not be taken out"
  }
  estimate_wires $routed
  set ::binding [dict create]
  write_paths $path_file without $pins $scenes
}
close $path_file

# -----------------------------------------------------------------------------
# Clock paths of every pin, written out in full
# -----------------------------------------------------------------------------

# The path end gives no launch clock arrival of a generated clock, so the
# parts of the requirement are read from the full report of every pin in
# its binding scene.
set report [file join $out_dir sample.rpt]
file delete $report
foreach key [lsort [dict keys $::binding]] {
  lassign [dict get $::binding $key] scene slack end
  set file [open $report a]
  puts $file "=== pin $key scene $scene"
  close $file
  if {[get_full_name $end] eq $key} {
    report_checks -path_delay min -to $end -scenes $scene -format full_clock_expanded -digits 2 >> $report
  } else {
    report_checks -path_delay min -through [dict get $pin_of $key] -scenes $scene -format full_clock_expanded -digits 2 >> $report
  }
}

# -----------------------------------------------------------------------------
# Clock places of the pins and their launch registers
# -----------------------------------------------------------------------------

set place_file [open [file join $out_dir clocks.tsv] w]
puts $place_file "pin\ttree\tleaf"
set seen [dict create]
set in [open [file join $out_dir paths.tsv]]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] state scene key end start
  foreach pin [list $end $start] {
    if {$pin eq "-"} {
      continue
    }
    if {![dict exists $seen $pin]} {
      dict set seen $pin 1
      puts $place_file [join [list $pin {*}[clock_place $pin]] \t]
    }
  }
}
close $in
close $place_file

if {$dangling > 0} {
  error "hold_account: $dangling hold cells feed no pin"
}
