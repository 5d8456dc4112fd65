# =============================================================================
# route_steps.tcl  Route checks and stage figures
# =============================================================================

# Worst setup and hold slack over both modes and corners
proc worst_slacks {} {
  set worst [dict create max 1e30 min 1e30]
  foreach scene [get_scenes] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        error "no $delay path in [get_name $scene]"
      }
      dict set worst $delay [expr {min([dict get $worst $delay], [get_property $path slack])}]
    }
  }
  return [list [dict get $worst max] [dict get $worst min]]
}

# Overflowing gcells in a congestion report, which global_route writes only
# where the route overflows
proc global_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Markers in a report of the router's checker
proc drc_markers {report} {
  if {![file exists $report]} {
    error "route: no checker report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Figures of a routed design: the checker's markers after fill, antennas,
# wiring faults, unrouted nets, unpowered pins and signal wire length
proc route_figures {stage drc} {
  set figures {}
  lappend figures [format "%-24s %12d" route_violations [drc_markers $drc]]
  set after_fill [file join [stage_dir $stage] drc_fill.rpt]
  lappend figures [format "%-24s %12d" violations_after_fill [count_route_violations $after_fill]]
  lappend figures [format "%-24s %12d" antennas [check_antennas -report_file [file join [stage_dir $stage] antenna.rpt]]]
  lappend figures [format "%-24s %12d" wiring_faults [count_wiring_faults]]

  # Signal nets with two or more pins and no wire, and supply pins of cells
  # that no supply net reaches
  set length 0.0
  set unrouted 0
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [microns [$wire getLength]]}]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  set unpowered 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  lappend figures [format "%-24s %12d" unrouted_nets $unrouted]
  lappend figures [format "%-24s %12d" unpowered_pins $unpowered]
  lappend figures [format "%-24s %12.0f" wire_length_um $length]
  return $figures
}

proc write_figures {stage figures} {
  set file [open [file join [stage_dir $stage] figures.txt] w]
  foreach line $figures {
    puts $file $line
    puts "$stage: $line"
  }
  close $file
}
