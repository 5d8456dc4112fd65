# =============================================================================
# clock_measure.tcl  Clock arrivals, slews and crossing pairs
# =============================================================================

# One corner and one mode per session. Times are written in ps, the unit of
# the ASAP7 libraries, and every arrival is counted from the root port.

set corner    $::env(CHECK_CORNER)
set mode      $::env(CHECK_MODE)
set out_dir   $::env(CHECK_OUT)
set root_port $::env(CHECK_ROOT_PORT)
set started   [clock seconds]

set_thread_count $::env(CHECK_THREADS)
file mkdir $out_dir
foreach name {sinks.tsv gates.tsv clock_pins.tsv slew_limits.tsv crossings.tsv measure.done} {
  file delete -force [file join $out_dir $name]
}

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Clock slew limits are taken as the SDC sets them, so that a limit given
# through a variable or a loop is seen as well as a literal one.
set slew_limits {}
rename ::set_max_transition ::checks_sdc_max_transition
proc ::set_max_transition {args} {
  set flags {}
  set values {}
  foreach arg $args {
    if {[string match -* $arg]} {
      lappend flags $arg
    } else {
      lappend values $arg
    }
  }
  lassign $values slew objects
  ::sta::parse_clk_cell_port_args $objects clocks cells ports
  set paths {}
  if {"-clock_path" in $flags || "-data_path" ni $flags} {
    lappend paths clock
  }
  set edges [expr {"-rise" in $flags ? "rise" : ("-fall" in $flags ? "fall" : "both")}]
  foreach clock $clocks {
    foreach path $paths {
      lappend ::slew_limits [list [get_name $clock] $path $edges $slew]
    }
  }
  if {[llength $cells] || [llength $ports]} {
    lappend ::slew_limits [list "*" design both $slew]
  }
  uplevel 1 [list ::checks_sdc_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "clock_measure: [get_name $clock] is not propagated after the SDC"
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed layout is timed from its extraction only.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "spef $::env(CHECK_SPEF)"
} elseif {$routed} {
  error "clock_measure: $::env(CHECK_DEF) is routed and no SPEF was given"
} else {
  source $::env(SET_RC_TCL)
  if {$::env(CHECK_CLOCK_RC_LAYERS) ne ""} {
    set_wire_rc -clock -layers $::env(CHECK_CLOCK_RC_LAYERS)
  }
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on [join $::env(CHECK_CLOCK_RC_LAYERS) /]"
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# The arrival of a clock pin is the midpoint of its early and late arrival,
# which takes the SDC's symmetric derates back out of the tree latency.
set root_pin [sta::get_port_pin [get_ports $root_port]]
set root_time [expr {([get_property $root_pin arrival_min_rise] + [get_property $root_pin arrival_max_rise]) / 2.0}]

proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || abs($late) > 1e20} {
    return NA
  }
  return [format %.2f [expr {($early + $late) / 2.0 - $::root_time}]]
}

proc clock_edge_time {clock edge} {
  set waveform [$clock waveform]
  set time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
  return [sta::time_sta_ui $time]
}

proc sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $::block_masters} {
    return macro
  }
  foreach pattern $::env(CHECK_DIVIDERS) {
    if {[string match $pattern $name]} {
      return divider
    }
  }
  return register
}

proc slew {pin} {
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return NA
  }
  return [format %.2f [tcl::mathfunc::max {*}$values]]
}

# Register, macro and divider clock pins by clock and active edge
set sinks [open [file join $out_dir sinks.tsv] w]
puts $sinks [join {clock pin cell kind edge arrival_ps slew_ps} \t]
set kind_of [dict create]
set sink_count 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    set pins [all_registers -${edge}_clock $clock -edge_triggered -clock_pins]
    set edge_time [clock_edge_time $clock $edge]
    foreach pin $pins {
      set kind [sink_kind $pin]
      set time [arrival $pin $edge]
      if {$time ne "NA"} {
        set time [format %.2f [expr {$time - $edge_time}]]
      }
      dict set kind_of [get_full_name $pin] $kind
      puts $sinks [join [list $clock_name [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
        $kind $edge $time [slew $pin]] \t]
      incr sink_count
    }
  }
}
close $sinks

# Clock gates: cells in the clock network with a gating check on their enable
set gates [open [file join $out_dir gates.tsv] w]
puts $gates [join {clock pin cell arrival_ps slew_ps} \t]
set gate_count 0
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      puts $gates [join [list [get_name $clock] [get_full_name $pin] [get_property $cell ref_name] \
        [arrival $pin rise] [slew $pin]] \t]
      incr gate_count
    }
  }
}
close $gates

# -----------------------------------------------------------------------------
# Slew on the clock network
# -----------------------------------------------------------------------------

# Every cell input that a clock reaches, tree buffers and muxes included
set pins_file [open [file join $out_dir clock_pins.tsv] w]
puts $pins_file [join {clocks pin cell sink slew_ps} \t]
set network_count 0
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set sink [expr {[dict exists $kind_of [get_full_name $pin]] ? "yes" : "no"}]
  puts $pins_file [join [list [join $clocks ,] [get_full_name $pin] \
    [get_property [get_cells -of_objects $pin] ref_name] $sink [slew $pin]] \t]
  incr network_count
}
close $pins_file

set limits_file [open [file join $out_dir slew_limits.tsv] w]
puts $limits_file [join {clock path edges limit_ps} \t]
foreach limit $slew_limits {
  puts $limits_file [join $limit \t]
}
close $limits_file

# -----------------------------------------------------------------------------
# Crossing pairs
# -----------------------------------------------------------------------------

# The endpoints come from the timer's paths between the two clocks, and the
# pairs from every path to each endpoint, enumerated until none is left.
# Path ends are read out at once, because the next search frees them.
proc path_pins {args} {
  set found {}
  foreach end [find_timing_paths {*}$args] {
    lappend found [list [get_property $end startpoint] [get_property $end endpoint]]
  }
  return $found
}

proc clock_pin_of {pin clock_name} {
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    if {$clock_name in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      return $clock_pin
    }
  }
  return ""
}

set path_limit $::env(CHECK_PATHS_PER_ENDPOINT)
set fanin_allowed [expr {[info exists ::env(CHECK_CROSSING_FANIN)] && $::env(CHECK_CROSSING_FANIN)}]
set crossing_count 0
set crossings [open [file join $out_dir crossings.tsv] w]
puts $crossings [join {launch_clock launch_pin capture_clock capture_pin capture_kind \
  launch_ps capture_ps skew_ps} \t]
foreach pair $::env(CHECK_CROSSINGS) {
  lassign [split $pair :] first second
  foreach {from to} [list $first $second $second $first] {
    set endpoints [dict create]
    foreach item [path_pins -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000000 -endpoint_path_count 1] {
      lassign $item start finish
      if {![get_property $finish is_port]} {
        dict set endpoints [get_full_name $finish] $finish
      }
    }

    set pairs [dict create]
    set most 0
    set fanin_ends 0
    dict for {finish_name finish} $endpoints {
      set capture [clock_pin_of $finish $to]
      if {$capture eq ""} {
        error "clock_measure: no $to clock pin on the cell of $finish_name"
      }
      set paths [path_pins -from [get_clocks $from] -to $finish -path_delay max \
        -group_path_count $path_limit -endpoint_path_count $path_limit -unique_paths_to_endpoint]

      # An endpoint with more paths than the limit takes its launch registers
      # from its fan-in through enabled arcs instead, which can add pairs that
      # no path times, never lose one.
      if {[llength $paths] >= $path_limit} {
        if {!$fanin_allowed} {
          error "clock_measure: $finish_name has $path_limit or more paths from $from, raise CHECK_PATHS_PER_ENDPOINT"
        }
        incr fanin_ends
        set launches [get_pins -quiet -of_objects \
          [get_fanin -to $finish -startpoints_only -flat -only_cells -trace_arcs enabled] \
          -filter "is_register_clock == 1"]
        foreach launch $launches {
          if {$from in [lmap clock [get_property $launch clocks] {get_name $clock}]} {
            dict set pairs "[get_full_name $launch] [get_full_name $capture]" [list $launch $capture]
          }
        }
        continue
      }
      set most [expr {max($most, [llength $paths])}]
      foreach item $paths {
        set start [lindex $item 0]
        if {[get_property $start is_port]} {
          continue
        }
        set launch [clock_pin_of $start $from]
        if {$launch eq ""} {
          error "clock_measure: no $from clock pin on the cell of [get_full_name $start]"
        }
        dict set pairs "[get_full_name $launch] [get_full_name $capture]" [list $launch $capture]
      }
    }

    dict for {key item} $pairs {
      lassign $item launch capture
      set launch_time [arrival $launch rise]
      set capture_time [arrival $capture rise]
      if {$launch_time eq "NA" || $capture_time eq "NA"} {
        error "clock_measure: no clock arrival at $key"
      }
      set name [get_full_name $capture]
      set kind [expr {[dict exists $kind_of $name] ? [dict get $kind_of $name] : "gate"}]
      puts $crossings [join [list $from [get_full_name $launch] $to $name $kind \
        $launch_time $capture_time [format %.2f [expr {$capture_time - $launch_time}]]] \t]
    }
    incr crossing_count [dict size $pairs]
    puts [format "crossings %-12s -> %-12s %6d endpoints %7d pairs, at most %d paths to one endpoint, %d from fan-in" \
      $from $to [dict size $endpoints] [dict size $pairs] $most $fanin_ends]
  }
}
close $crossings

# -----------------------------------------------------------------------------
# Record of the session
# -----------------------------------------------------------------------------

set done [open [file join $out_dir measure.done] w]
puts $done "def        $::env(CHECK_DEF)"
puts $done "sdc        $::env(CHECK_SDC)"
puts $done "corner     $corner"
puts $done "mode       $mode"
puts $done "parasitics $parasitics"
puts $done "root       $root_port"
puts $done "sinks      $sink_count"
puts $done "gates      $gate_count"
puts $done "network    $network_count"
puts $done "crossings  $crossing_count"
puts $done "seconds    [expr {[clock seconds] - $started}]"
close $done
puts "clock_measure: $mode at $corner, $sink_count sinks, $gate_count gate pins, $crossing_count crossing pairs"
