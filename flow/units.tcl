# =============================================================================
# units.tcl  Cell membership of the design's units
# =============================================================================

# Instance name patterns, first match wins. Engines carry their index. A unit
# of "-" leaves the cell to its neighbours: the packer's unnamed gates go to
# the first gather stage or the rest of the packer by what they drive.
# The output buffer's registers and the clk_quarter reset synchronizer join
# the output port's fence. Left free, 195
# release registers were placed beside the line buffer, where the band
# completions come from, 128 tag registers along the gather channel and the
# clk_quarter synchronizer in the middle region, and the clk_quarter tree
# grew to eight levels (420 to 435 ps) to reach them.
set ::unit_patterns {
  half_divider     {^u_clocks[./][^/]*half}
  quarter_divider  {^u_clocks[./][^/]*quarter}
  clocks           {^u_clocks[./]}
  out_port         {^u_resets[./]u_quarter_sync}
  resets           {^u_resets[./]}
  in_port          {^u_in_port[./]}
  line_buffer      {^u_line_buffer[./]}
  distributor      {^u_distributor[./]}
  engine           {engine(?:_|\[)([0-9]+)}
  gather           {^u_packer[./]group}
  -                {^u_packer[./]_[0-9]+_$}
  packer           {^u_packer[./]}
  out_port         {^u_out_buffer[./](?!u_set)[a-z]}
  out_buffer       {^u_out_buffer[./]}
  out_port         {^u_out_port[./]}
}

# Units whose cells are sized into regions and fenced for global placement
set ::fenced_units {in_port half_divider distributor gather packer out_port quarter_divider}

proc unit_of_name {name} {
  # The database escapes brackets that are not bus indexes
  set name [string map {\\ {}} $name]
  foreach {unit pattern} $::unit_patterns {
    if {[regexp $pattern $name -> index]} {
      if {$unit eq "engine"} {
        return engine$index
      }
      if {$unit eq "-"} {
        return ""
      }
      return $unit
    }
  }
  return ""
}

# Returns a dict from unit to its instances. Cells that synthesis named
# without a module path (buffers, most gates of a flat netlist) join the unit
# that most of their neighbours belong to; ties and glue stay in "free".
proc unit_members {} {
  set block [ord::get_db_block]
  set unit [dict create]
  set open {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set name [unit_of_name [$inst getName]]
    if {$name eq ""} {
      lappend open $inst
    } else {
      dict set unit $inst $name
    }
  }
  set named [dict size $unit]

  # Nets of clocks, supplies and high fanout carry no locality
  for {set pass 0} {$pass < 8 && [llength $open] > 0} {incr pass} {
    set found [dict create]
    set still {}
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set terms [$net getITerms]
        if {[llength $terms] > 32} {
          continue
        }
        foreach other $terms {
          set neighbour [$other getInst]
          if {[dict exists $unit $neighbour]} {
            dict incr votes [dict get $unit $neighbour]
          }
        }
      }
      set best ""
      set best_count 0
      set tie 0
      dict for {name count} $votes {
        if {$count > $best_count} {
          set best $name
          set best_count $count
          set tie 0
        } elseif {$count == $best_count} {
          set tie 1
        }
      }
      if {$best ne "" && !$tie} {
        dict set found $inst $best
      } else {
        lappend still $inst
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set unit [dict merge $unit $found]
    set open $still
  }

  set members [dict create]
  dict for {inst name} $unit {
    dict lappend members $name $inst
  }
  dict set members free $open
  puts [format "units: %d cells by name, %d by neighbours, %d free" \
    $named [expr {[dict size $unit] - $named}] [llength $open]]
  return $members
}

# Cell area of a list of instances; with a swap map, flops count at the
# area of their scan twins.
proc cell_area {insts {swap {}}} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $swap {
      if {[string match ${plain}_* $name]} {
        set master [$db findMaster [string map [list $plain $scan] $name]]
        break
      }
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
