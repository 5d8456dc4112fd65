# =============================================================================
# scan_order.tcl  Scan chains reordered by clock tree leaf
# =============================================================================

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ {}} [$inst getName]]_QN_scan"]
    $iterm connect $net
  }
  return $net
}

# The chain's way out: the input pin of the first cell that serves the way
# to scan_out alone, or the port itself. Cells nearer the tail flop that
# also drive logic keep their input, since their other loads are
# functional.
proc scan_tail {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$loads + [llength [$net getBTerms]] != 1} {
      return $sink
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      error "scan_order: scan_out\[$index\] is not driven by a flop"
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      return $sink
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $sink
    }
    set sink [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$sink getNet]
  }
}

# The next stop behind a net: the scan input of a flop, or the chain's way
# out, through the buffers and inverters that repair put on the way.
# Returns the stop and the cells passed.
proc scan_next {net tail} {
  set open [list $net {}]
  while {[llength $open] > 0} {
    lassign $open net passed
    set open [lrange $open 2 end]
    if {$tail in [$net getBTerms]} {
      return [list TAIL $passed]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$iterm eq $tail} {
        return [list TAIL $passed]
      }
      set inst [$iterm getInst]
      if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $passed]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $passed] < 8} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend open [$output getNet] [concat $passed [list $inst]]
          }
        }
      }
    }
  }
  return [list NULL {}]
}

# Flops of a chain in order, the cells on the hops between them, the
# chain's way out, and the cells between the tail flop and the way out
proc scan_chain {index} {
  set block [ord::get_db_block]
  set tail [scan_tail $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set cells {}
  while {1} {
    lassign [scan_next $net $tail] stop passed
    if {$stop eq "NULL"} {
      error "scan_order: chain $index breaks after [llength $flops] flops"
    }
    if {[llength $flops] > 0} {
      lappend cells {*}$passed
    }
    if {$stop eq "TAIL"} {
      break
    }
    lappend flops $stop
    set net [scan_qn_net $stop]
  }
  return [list $flops $cells $tail $passed]
}

proc inverter_count {cells} {
  return [llength [lsearch -all -regexp [lmap cell $cells {[$cell getMaster] getName}] {^INV}]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Nearest neighbour from a point through a list of flops
proc scan_walk {flops x y} {
  set order {}
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $left {
      lassign [scan_centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign [scan_centre $flop] x y
  }
  return $order
}

# The head stays, unless SCAN_NO_HEAD moves it, and so does the set of flops. Each leaf's flops follow
# each other by nearest neighbour, and the leaves by nearest centroid. The
# divider flops keep their order, because a divider's output flop drives its
# clock mux from the same net as its next scan input, where hold repair
# can't add a cell, and that hop was timed with its old neighbour.
proc scan_reorder {flops} {
  set head [lindex $flops 0]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [scan_leaf $flop] $flop
  }
  set centres [dict create]
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [scan_centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  set leaf [scan_leaf $head]
  lassign [scan_centre $head] x y
  while {1} {
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    if {[llength [lsearch -all -glob [lmap flop $members {$flop getName}] u_clocks*u_divider_*]] > 0} {
      lappend order {*}$members
    } elseif {[llength $order] == 0} {
      lappend order $head {*}[scan_walk [lsearch -all -inline -not -exact $members $head] $x $y]
    } else {
      lappend order {*}[scan_walk $members $x $y]
    }
    if {[dict size $groups] == 0} {
      break
    }
    lassign [scan_centre [lindex $order end]] x y
    set leaf ""
    dict for {name members} $groups {
      lassign [dict get $centres $name] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$leaf eq "" || $distance < $best_distance} {
        set leaf $name
        set best_distance $distance
      }
    }
  }

  # No chain may end on a synchronizer's first stage.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp $::env(SCAN_NO_TAIL) [string map {\\ {}} [[lindex $order $index] getName]]]} {
      break
    }
  }
  if {$index != $last} {
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
  }

  # With SCAN_NO_HEAD, no chain starts on a matching flop either, since the
  # scan_in port's budget counts from the head's clock.
  if {[info exists ::env(SCAN_NO_HEAD)]} {
    for {set index 0} {$index < $last} {incr index} {
      if {![regexp $::env(SCAN_NO_HEAD) [string map {\\ {}} [[lindex $order $index] getName]]]} {
        break
      }
    }
    if {$index != 0} {
      set head [lindex $order $index]
      set order [linsert [lreplace $order $index $index] 0 $head]
    }
  }
  return $order
}

proc scan_hop_figures {flops} {
  set across 0
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to [lindex $flops $index]
    if {[scan_leaf $from] ne [scan_leaf $to]} {
      incr across
    }
    lassign [scan_centre $from] x0 y0
    lassign [scan_centre $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $across $length]
}

# Takes out a buffer or inverter that drives nothing, and then those ahead
# of it that drive nothing either
proc scan_sweep {inst} {
  set block [ord::get_db_block]
  while {$inst ne "NULL"} {
    set out NULL
    set in NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set in [$iterm getNet]
      }
    }
    if {$out ne "NULL"} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          return 0
        }
      }
      if {[llength [$out getBTerms]] > 0} {
        return 0
      }
      odb::dbNet_destroy $out
    }
    odb::dbInst_destroy $inst
    set inst NULL
    if {$in ne "NULL"} {
      set loads 0
      foreach iterm [$in getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [net_driver $in]
      if {$loads == 0 && $driver ne "NULL" && ![string match *dbBTerm* $driver] && \
          [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
      }
    }
  }
  return 1
}

# Every chain reordered in place, with its ports and its set of flops
proc reorder_scan_chains {count} {
  set before_across 0
  set after_across 0
  set before_length 0
  set after_length 0
  set swept 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [scan_chain $index] flops cells tail last_hop
    set tail_inverts [expr {[inverter_count $last_hop] % 2}]
    lassign [scan_hop_figures $flops] across length
    incr before_across $across
    incr before_length $length
    set order [scan_reorder $flops]
    if {[llength $order] != [llength $flops]} {
      error "scan_order: chain $index lost flops"
    }

    # The head keeps its scan input, and the way out moves to the new tail.
    foreach flop [lrange $flops 1 end] {
      [$flop findITerm SI] disconnect
    }
    $tail disconnect
    foreach cell $cells {
      incr swept [scan_sweep $cell]
    }
    # A new head takes over the old head's scan input.
    set head [lindex $flops 0]
    if {[lindex $order 0] ne $head} {
      set scan_in [[$head findITerm SI] getNet]
      [$head findITerm SI] disconnect
      [[lindex $order 0] findITerm SI] connect $scan_in
    }
    for {set position 1} {$position < [llength $order]} {incr position} {
      [[lindex $order $position] findITerm SI] connect [scan_qn_net [lindex $order [expr {$position - 1}]]]
    }
    # An odd count of inverters between the old tail and the way out, where
    # one of them also drives logic and stays, would turn the chain's
    # polarity over; an inverter at the new tail keeps it.
    set out_net [scan_qn_net [lindex $order end]]
    if {$tail_inverts} {
      lassign [scan_centre [lindex $order end]] x y
      set inverter [new_buffer [[ord::get_db] findMaster $::env(SCAN_TAIL_INVERTER)] scan_tail_inverter_$index $x $y]
      [$inverter findITerm A] connect $out_net
      set out_net [odb::dbNet_create [ord::get_db_block] scan_tail_inverter_${index}_net]
      [$inverter findITerm Y] connect $out_net
      puts "scan_order: chain $index keeps its polarity with an inverter at its new tail"
    }
    $tail connect $out_net
    if {[string match *dbITerm* $tail]} {
      lassign [scan_centre [lindex $order end]] x y
      [$tail getInst] setLocation $x $y
    }

    lassign [scan_hop_figures $order] across length
    incr after_across $across
    incr after_length $length
  }
  puts [format "scan_order: hops across clock leaves %d before, %d after; hop length %.0f um before, %.0f um after; %d cells off the chains" \
    $before_across $after_across [microns $before_length] [microns $after_length] $swept]
}
