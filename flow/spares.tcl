# =============================================================================
# spares.tcl  Spare cell groups on a grid after global placement
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl

load_stage global_place
set db    [ord::get_db]
set block [ord::get_db_block]
set layout [read_layout]

set pitch      $::env(SPARE_PITCH)
set min_groups $::env(SPARE_MIN_GROUPS)
set min_cells  $::env(SPARE_MIN_CELLS)

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Fences are tiled at about the pitch, with more tiles along the longer side
# until a fence holds the minimum. The divider fences are 3 um boxes sized
# to their own few cells, which no group fits.
proc fence_sites {box pitch min_groups} {
  lassign $box x0 y0 x1 y1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {max(1, round($width / $pitch))}]
  set rows    [expr {max(1, round($height / $pitch))}]
  while {$columns * $rows < $min_groups} {
    if {$width / $columns >= $height / $rows} {
      incr columns
    } else {
      incr rows
    }
  }
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                          [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $sites
}

set sites [dict create]
dict for {name box} [dict get $layout fences] {
  if {[regexp $::env(SPARE_SKIP_FENCES) $name]} {
    puts "spares: fence $name skipped"
    continue
  }
  dict set sites $name [fence_sites $box $pitch $min_groups]
}

# Cells outside the fences take a group in each tile of the pitch that holds
# enough of them, at the cell nearest their centroid, so that a group lands
# among them and never under a macro.
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getGroup] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {zone zone_box} [dict get $layout zones] {
    if {[inside $x $y $zone_box]} {
      lassign $zone_box zx zy
      set key [list $zone [expr {int(($x - $zx) / $pitch)}] [expr {int(($y - $zy) / $pitch)}]]
      dict lappend tiles $key [list $x $y]
      break
    }
  }
}

foreach key [lsort -dictionary [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $min_cells} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set best {}
  set best_distance inf
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  dict lappend sites [lindex $key 0] $best
}

dict for {region points} $sites {
  if {[llength $points] < $min_groups} {
    error "spares: $region holds [llength $points] groups, under $min_groups"
  }
}

# -----------------------------------------------------------------------------
# Group cells
# -----------------------------------------------------------------------------

# Logic spares take the threshold of the region's paths. The delay cell,
# the flop and the tie stay RVT, as the repair's hold cells and the
# netlist's flops are.
set fast_regions $::env(SPARE_FAST_REGIONS)

set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin    $::env(SPARE_TIE_PIN)

proc spare_master {cell flavor} {
  set name [string map [list @ $flavor] $cell]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Clock of a spare flop: the net of the nearest scan flop of its region,
# followed up through clock gates to the region's ungated clock, so that the
# spare runs free like the netlist's ungated flops. On a gated leaf its
# state would hang on the gate's enable, which no equivalence proof can
# settle for a register that the RTL does not have.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [microns [$box xMin]] [microns [$box yMin]] $inst]
  }
}

proc nearest_clock {x y box} {
  set best NULL
  set best_distance inf
  foreach flop $::flops {
    lassign $flop fx fy inst
    if {$box ne "" && ![inside $fx $fy $box]} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "spares: no flop near $x $y"
  }
  set net [[$best findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] ||
        ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

# Rows by their lower edge, with their orientation and site width. Rows cut
# by macros share a site grid, so the westmost start aligns them all.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set floor [$box yMin]
  if {[dict exists $rows $floor] && [lindex [dict get $rows $floor] 0] <= [$box xMin]} {
    continue
  }
  dict set rows $floor [list [$box xMin] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set row_floors [lsort -integer [dict keys $rows]]

proc place_at {inst x y} {
  set y_dbu [dbu $y]
  set floor [lindex $::row_floors 0]
  foreach candidate $::row_floors {
    if {$candidate > $y_dbu} {
      break
    }
    set floor $candidate
  }
  lassign [dict get $::rows $floor] row_x orient site
  set x_dbu [expr {$row_x + max(0, ([dbu $x] - $row_x) / $site * $site)}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $floor
  $inst setPlacementStatus PLACED
}

# A group runs east from the site along one row, and wraps into the next row
# up at a fence's edge, so that the input strip's groups stay in the strip.
set row_height [microns [lindex [dict get $rows [lindex $row_floors 0]] 3]]
set fences [dict get $layout fences]
set groups 0
set cells 0
set area 0.0
set report {}
dict for {region points} $sites {
  set flavor [expr {$region in $fast_regions ? "L" : "R"}]
  set box [expr {[dict exists $fences $region] ? [dict get $fences $region] : ""}]
  set index 0
  foreach point $points {
    lassign $point x y
    set tag [format "spare_%s_%02d" $region $index]
    set low [odb::dbNet_create $block "${tag}_low"]
    set tie [odb::dbInst_create $block $tie_master "${tag}_tie"]
    [$tie findITerm $tie_pin] connect $low
    $tie setDoNotTouch 1
    set members [list $tie]
    set clock ""

    foreach {function cell count} $::env(SPARE_GROUP) {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst_name [expr {$count > 1 ? "${tag}_${function}_$copy" : "${tag}_$function"}]
        set flop [string match SDFH* $cell]
        set inst [odb::dbInst_create $block [spare_master $cell $flavor] $inst_name]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$flop && [$mterm getName] ne "D"} {
            continue
          }
          $iterm connect $low
        }
        if {$flop} {
          set clock [nearest_clock $x $y $box]
          [$inst findITerm CLK] connect $clock
        } else {
          $inst setDoNotTouch 1
        }
        lappend members $inst
      }
    }

    set left $x
    set right inf
    if {$box ne ""} {
      lassign $box left bottom right
    }
    set cursor $x
    set row_y $y
    foreach inst $members {
      set width [microns [[$inst getMaster] getWidth]]
      if {$cursor + $width > $right} {
        set cursor $left
        set row_y [expr {$row_y + $row_height}]
      }
      place_at $inst $cursor $row_y
      set cursor [expr {$cursor + $width}]
      set area [expr {$area + $width * [microns [[$inst getMaster] getHeight]]}]
    }

    incr cells [llength $members]
    lappend report [format "%-28s %-16s %8.2f %8.2f %3d  %s" $tag $region $x $y [llength $members] [$clock getName]]
    incr groups
    incr index
  }
}

connect_supplies

# -----------------------------------------------------------------------------
# Report and database
# -----------------------------------------------------------------------------

set dir [stage_dir spares]
file mkdir $dir
set file [open [file join $dir spares.txt] w]
puts $file [format "%-28s %-16s %8s %8s %3s  %s" group region x y cells "flop clock"]
puts $file [join $report \n]
close $file

set core [$block getCoreArea]
puts [format "spares: %d groups, %d cells, %.1f um2 (%.2f%% of the core)" $groups $cells $area \
  [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]]

save_stage spares def
