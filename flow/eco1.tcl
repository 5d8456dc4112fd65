# =============================================================================
# eco1.tcl  ECO 1: frame-first flag on the release 1.1 layout
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl
source flow/units.tcl
source flow/placement.tcl
source flow/clock_budget.tcl
source flow/route_steps.tcl
source flow/scan_order.tcl

# The start is the release's final database, which this stage only reads.
set base $::env(ECO1_BASE)
set ::clock_tree_built 1
read_libraries
read_db [file join $base final fbc.odb]
read_sdc -mode func $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix $::env(ECO1_PREFIX)
set margin $::env(ECO_HOLD_MARGIN)
set stage  eco1
file mkdir [stage_dir $stage]

set file [open [file join $base floorplan regions.tcl]]
set layout [read $file]
close $file

# Cells, nets and registers of the change, from the two netlists
source $::env(ECO1_EDITS)

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set figures {}

# -----------------------------------------------------------------------------
# Timing of the release layout
# -----------------------------------------------------------------------------

# Hold ends that miss the margin before the change are the release's and
# stay as they are; the repair below takes only ends that the change made
# worse. The release is timed from the same extraction as the ECO's result.
add_shift_mode
extract_for_timing
reread_constraints

proc hold_ends {limit} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes {fast shift_fast} -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

lassign [worst_slacks] setup_before hold_before
set release_hold [hold_ends $margin]
puts [format "eco1: release layout, worst setup %.1f ps, worst hold %.1f ps, %d hold ends under %.1f ps" \
  $setup_before $hold_before [dict size $release_hold] $margin]
lappend figures [format "%-28s %12.1f" release_setup_wns_ps $setup_before]
lappend figures [format "%-28s %12.1f" release_hold_wns_ps $hold_before]

# -----------------------------------------------------------------------------
# Names of the change
# -----------------------------------------------------------------------------

proc scan_twin {master} {
  foreach {plain scan} $::env(SCAN_SWAP_MAP) {
    if {[regexp "^${plain}_(ASAP7_75t_\[A-Z\]+)\$" $master -> flavor]} {
      return ${scan}_$flavor
    }
  }
  error "eco1: no scan twin of $master"
}

proc require_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $master
}

foreach entry $eco_registers {
  lassign $entry name master kind
  set inst [$block findInst $name]
  if {$kind eq "new" && $inst ne "NULL"} {
    error "eco1: new register $name is in the release layout"
  }
  if {$kind eq "changed" && $inst eq "NULL"} {
    error "eco1: changed register $name is not in the release layout"
  }
}
foreach name $eco_removed {
  error "eco1: the change removes register $name, which this stage does not do"
}

# -----------------------------------------------------------------------------
# Netlist edit
# -----------------------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

# Nets by reference: a pin of the release layout, a port, or a net of the
# copy, made on first use
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind a b
  switch $kind {
    pin {
      set inst [$block findInst $a]
      if {$inst eq "NULL"} {
        error "eco1: leaf $a is not in the release layout"
      }
      set iterm [$inst findITerm $b]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9]+} $a _]_$b"]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    port {
      # The release reaches its logic from an input port through the port's
      # buffer, and so does the copy.
      set net [[$block findBTerm $a] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      touch $net
      return $net
    }
    new {
      set net [$block findNet $a]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $a]
      }
      return $net
    }
    default {
      error "eco1: reference $reference is not a pin, port or new net"
    }
  }
}

# The database keeps the brackets and slashes of flat names escaped.
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# Registers first, so that cone cells find their outputs
set new_flops {}
set changed_flops {}
foreach entry $eco_registers {
  lassign $entry name master kind data output
  if {$kind eq "new"} {
    set inst [odb::dbInst_create $block [require_master [scan_twin $master]] [db_name $name]]
    [$inst findITerm QN] connect [eco_net [list new $output]]
    lappend new_flops $inst
  } else {
    set inst [$block findInst $name]
    lappend changed_flops $inst
  }
  dict for {pin reference} $data {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      touch $old
      lappend old_nets $old
    }
    $iterm connect [eco_net $reference]
  }
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master source pins
  set inst [odb::dbInst_create $block [require_master $master] $name]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_cells $inst
}
puts "eco1: [llength $new_flops] new registers, [llength $changed_flops] changed, [llength $new_cells] cone cells"

# Cells that drove only the old inputs of the changed registers
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set swept {}
set open [expr {[info exists old_nets] ? $old_nets : {}}]
while {[llength $open] > 0} {
  set net [lindex $open 0]
  set open [lrange $open 1 end]
  if {[net_loads $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    continue
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[$inst getName] in [dict keys $start] && ![regexp {^(DFF|SDF|ICG|fakeram|TAP)} $cell] \
      && [llength [lsearch -all -inline [lmap iterm [$inst getITerms] \
           {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0}}] 1]] == 0} {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        touch $input
        lappend open $input
      }
    }
    lappend swept "[$inst getName] $cell"
    odb::dbInst_destroy $inst
  }
}
puts "eco1: [llength $swept] cells left dead by the change removed"
foreach line $swept {
  puts "eco1: swept $line"
}

# -----------------------------------------------------------------------------
# Placement in filler sites
# -----------------------------------------------------------------------------

# Obstacles of each row: every placed cell but fill, the macros and the
# placement blockages. A new cell takes the free run nearest its target
# inside its unit's fence, and the fill under it is removed.
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex [dict get $rows [lindex $row_ys 0]] 4] - [lindex $row_ys 0]}]
set site_width [lindex [dict get $rows [lindex $row_ys 0]] 3]

set occupancy [dict create]
proc occupy {x0 y0 x1 y1 what} {
  global occupancy row_ys
  foreach y $row_ys {
    if {$y >= $y1} {
      break
    }
    if {$y + $::row_height > $y0} {
      dict lappend occupancy $y [list $x0 $x1 $what]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set what [expr {[dict exists $fill_masters [[$inst getMaster] getName]] ? $inst : "cell"}]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] $what
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell
}

set fill_removed {}
set placed_count 0

proc fence_of {inst} {
  global layout
  set unit [unit_of_name [$inst getName]]
  if {[dict exists $::eco_units $inst]} {
    set unit [dict get $::eco_units $inst]
  }
  if {$unit in $::fenced_units && [dict exists $layout fences $unit]} {
    lassign [dict get $layout fences $unit] x0 y0 x1 y1
    return [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  set die [[ord::get_db_block] getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# A free site is kept on each side where one is near, so that the router
# reaches the pins of cells set into a full row.
proc place_in_fill {inst x y} {
  global rows row_ys occupancy fill_removed row_height site_width placed_count
  set best [free_run $inst $x $y $site_width]
  if {$best eq "" || [lindex $best 3] > 20 * $row_height} {
    set best [free_run $inst $x $y 0]
  }
  if {$best eq ""} {
    error "eco1: no free sites for [$inst getName] in its fence"
  }
  set width [[$inst getMaster] getWidth]
  lassign $best px py orient
  set kept {}
  foreach item [dict get $occupancy $py] {
    lassign $item x0 x1 what
    if {$what ne "cell" && $x1 > $px && $x0 < $px + $width} {
      lappend fill_removed [$what getName]
      odb::dbInst_destroy $what
      continue
    }
    lappend kept $item
  }
  lappend kept [list $px [expr {$px + $width}] cell $inst]
  dict set occupancy $py $kept
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  incr placed_count
  return [list $px $py]
}

proc free_run {inst x y pad} {
  global rows row_ys occupancy row_height site_width
  set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
  lassign [fence_of $inst] fx0 fy0 fx1 fy1
  set best ""
  set best_cost 1e30
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy >= $best_cost || $row_y < $fy0 || $row_y + $row_height > $fy1} {
      continue
    }
    lassign [dict get $rows $row_y] rx0 rx1 orient
    set lo [expr {max($rx0, $fx0)}]
    set hi [expr {min($rx1, $fx1)}]
    set blocked {}
    foreach item [expr {[dict exists $occupancy $row_y] ? [dict get $occupancy $row_y] : {}}] {
      lassign $item x0 x1 what
      if {$what eq "cell" && $x1 > $lo && $x0 < $hi} {
        lappend blocked [list $x0 $x1]
      }
    }
    set cursor $lo
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $hi $hi]]] {
      lassign $span x0 x1
      set gap_lo [expr {$rx0 + (($cursor - $rx0 + $site_width - 1) / $site_width) * $site_width}]
      set gap_hi [expr {min($x0, $hi)}]
      if {$gap_hi - $gap_lo >= $width} {
        set want [expr {$x - $width / 2}]
        set want [expr {max($gap_lo, min($gap_hi - $width, $want))}]
        set want [expr {$rx0 + (($want - $rx0) / $site_width) * $site_width}]
        if {$want < $gap_lo} {
          set want [expr {$want + $site_width}]
        }
        if {$want + $width <= $gap_hi} {
          set cost [expr {abs($want + $width / 2 - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list [expr {$want + $pad}] $row_y $orient $cost]
          }
        }
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }
  return $best
}

# Target of a cell: the mean of its placed neighbours' pins, on nets that
# are not clocks or supplies
proc target_of {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 40} {
      continue
    }
    foreach other $terms {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [box_centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc source_key {clock} {
  lassign $clock kind where
  return "$kind:$where"
}

# Leaf nets of a source's tree: nets below it, through buffers and pairs of
# inverters, that clock a register
proc tree_leaves {clock} {
  set block [ord::get_db_block]
  lassign $clock kind where
  if {$kind eq "port"} {
    set net [[$block findBTerm $where] getNet]
  } else {
    set split [string last / $where]
    set inst [$block findInst [string range $where 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco1: no clock source $where in the release layout"
    }
    set net [[$inst findITerm [string range $where [expr {$split + 1}] end]] getNet]
  }
  set leaves {}
  set open [list $net 0]
  while {[llength $open] > 0} {
    set open [lassign $open net inverters]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $cell] && [[$iterm getMTerm] getName] eq "CLK" && $inverters % 2 == 0} {
        if {$net ni $leaves} {
          lappend leaves $net
        }
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend open [$output getNet] [expr {$inverters + [string match INV* $cell]}]
          }
        }
      }
    }
  }
  return $leaves
}

# A new register on a clock gate goes beside the gate's other registers,
# which sit where the gate's enable and data come from. One on a whole
# domain's tree goes by its data alone.
proc gate_target {clock} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net [tree_leaves $clock] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [box_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0 || $count > 200} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set ::register_targets [dict create]
foreach entry $eco_registers {
  lassign $entry name master kind data output clock
  if {$kind eq "new"} {
    set target [gate_target $clock]
    if {$target ne ""} {
      dict set ::register_targets [$block findInst $name] $target
    }
  }
}

# Units of the new cells from the names of their sources
set ::eco_units [dict create]
foreach entry $eco_cells inst $new_cells {
  set unit [unit_of_name [lindex $entry 2]]
  if {$unit ne ""} {
    dict set ::eco_units $inst $unit
  }
}

proc place_new {insts} {
  set left $insts
  while {[llength $left] > 0} {
    set next {}
    set done 0
    foreach inst $left {
      if {[dict exists $::register_targets $inst]} {
        set target [dict get $::register_targets $inst]
      } else {
        set target [target_of $inst]
      }
      if {$target eq ""} {
        lappend next $inst
        continue
      }
      place_in_fill $inst {*}$target
      incr done
    }
    if {$done == 0} {
      error "eco1: [llength $next] new cells have no placed neighbour"
    }
    set left $next
  }
}

place_new [concat $new_flops $new_cells]
puts "eco1: $placed_count cells placed, [llength $fill_removed] fill cells removed"

# -----------------------------------------------------------------------------
# Clocks of the new registers
# -----------------------------------------------------------------------------

# The clock that the patched netlist gives a register is the output of a
# clock gate, a clock mux or a port, reached through the tree's buffers. A
# new register goes on the nearest leaf of that source's tree, found through
# the release registers that the patched netlist puts on the same net.
proc clock_source {net} {
  set inverters 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven:[$net getName]"
    }
    if {[string match *dbBTerm* $driver]} {
      set key "port:[string map {\\ {}} [$driver getName]]"
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      set key "pin:[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
      break
    }
    if {[string match INV* $cell]} {
      incr inverters
    }
    set net [input_of $inst]
  }
  if {$hops >= 64} {
    error "eco1: clock path from [$net getName] does not end"
  }
  return [expr {$inverters % 2 ? "$key inverted" : $key}]
}

set clock_lines {}
foreach entry $eco_registers {
  lassign $entry name master kind data output clock
  if {$kind ne "new"} {
    continue
  }
  set inst [$block findInst $name]
  set leaves [tree_leaves $clock]
  if {[llength $leaves] == 0} {
    error "eco1: no leaf on the tree of [source_key $clock] for $name"
  }
  lassign [box_centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver]} {
      set best $net
      break
    }
    lassign [box_centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  [$inst findITerm CLK] connect $best
  touch $best
  lappend clock_lines [format "%-56s %-44s %s" $name [source_key $clock] [$best getName]]
}

# A deliberate fault for the check below: one new register goes on a leaf
# of another clock gate of the same tree.
if {[info exists ::env(ECO1_CLOCK_FAULT)] && $::env(ECO1_CLOCK_FAULT) ne ""} {
  set inst [$block findInst $::env(ECO1_CLOCK_FAULT)]
  set other [$block findInst $::env(ECO1_CLOCK_FAULT_TO)]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$other findITerm CLK] getNet]
  puts "eco1: fault, $::env(ECO1_CLOCK_FAULT) moved to the clock of $::env(ECO1_CLOCK_FAULT_TO)"
}

# Every new register must reach its own source
set clock_misses 0
foreach entry $eco_registers {
  lassign $entry name master kind data output clock
  if {$kind ne "new"} {
    continue
  }
  set got [clock_source [[[$block findInst $name] findITerm CLK] getNet]]
  if {$got ne [source_key $clock]} {
    puts "eco1: clock FAIL, $name reaches $got, the patched netlist gives [source_key $clock]"
    incr clock_misses
  }
}
set clock_file [open [file join [stage_dir $stage] clocks.txt] w]
puts $clock_file [join $clock_lines \n]
close $clock_file
if {$clock_misses > 0} {
  error "eco1: $clock_misses new registers on another clock than the patched netlist gives"
}
puts "eco1: clock check pass, [llength $clock_lines] new registers on their own clock sources"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# A new flop joins the chain of its own clock tree after the nearest flop of
# that tree whose scan output goes to another flop. Synchronizer stages and
# the dividers keep their hops.
set tree_flops [dict create]
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst] || $inst in $new_flops} {
    continue
  }
  set name [$inst getName]
  if {[regexp {sync|u_clocks} $name]} {
    continue
  }
  dict lappend tree_flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}

proc input_of_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set scan_lines {}
foreach inst $new_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $tree_flops $root]} {
    error "eco1: no scan flop on the tree of [$inst getName] ($root)"
  }
  lassign [box_centre $inst] x y
  set candidates {}
  foreach other [dict get $tree_flops $root] {
    lassign [box_centre $other] ox oy
    lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set done 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set before [lindex $candidate 1]
    set net [scan_qn_net $before]
    lassign [scan_next $net NULL] stop passed
    if {$stop eq "NULL" || $stop eq "TAIL"} {
      continue
    }
    set sink [expr {[llength $passed] > 0 ? [input_of_iterm [lindex $passed 0]] : [$stop findITerm SI]}]
    if {[$sink getNet] ne $net} {
      continue
    }
    $sink disconnect
    $sink connect [scan_qn_net $inst]
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect [[$before findITerm SE] getNet]
    touch $net
    touch [[$before findITerm SE] getNet]
    lappend scan_lines [format "%-56s after %-56s before %s" [$inst getName] [$before getName] [$stop getName]]
    set done 1
    break
  }
  if {!$done} {
    error "eco1: no chain hop for [$inst getName]"
  }
}
set scan_file [open [file join [stage_dir $stage] scan.txt] w]
puts $scan_file [join $scan_lines \n]
close $scan_file
puts "eco1: [llength $scan_lines] new flops stitched"

connect_supplies

# -----------------------------------------------------------------------------
# Repair of what the change broke
# -----------------------------------------------------------------------------

proc added_cells {} {
  global start
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc touch_cell {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Cells that a repair added go into filler sites at the place it chose,
# and new cells that it resized are placed again.
proc unoccupy {inst location} {
  global occupancy
  set y [lindex $location 1]
  set kept {}
  foreach item [dict get $occupancy $y] {
    if {[lindex $item 3] ne $inst} {
      lappend kept $item
    }
  }
  dict set occupancy $y $kept
}

proc place_repair_cells {placed} {
  set count 0
  foreach inst [added_cells] {
    set master [[$inst getMaster] getName]
    if {[dict exists $placed $inst]} {
      lassign [dict get $placed $inst] was_master was_location
      if {$was_master eq $master && $was_location eq [$inst getLocation]} {
        continue
      }
      unoccupy $inst $was_location
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    place_in_fill $inst [expr {$x + $width / 2}] [expr {$y + $::row_height / 2}]
    touch_cell $inst
    dict set placed $inst [list $master [$inst getLocation]]
    incr count
  }
  return [list $placed $count]
}

set placed [dict create]
foreach inst [added_cells] {
  dict set placed $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Resized cells are counted against the start.
proc resized_cells {} {
  global start
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  return $resized
}

# Slew, load and fanout of the new nets, on the placement's estimate. The
# release's cells are kept from the repair, which would otherwise resize
# them in place over their neighbours.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![dict exists $fill_masters [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
lassign [place_repair_cells $placed] placed design_cells
puts "eco1: $design_cells buffers from the design repair"
lappend figures [format "%-28s %12d" design_repair_cells $design_cells]

proc route_touched {} {
  global touched
  foreach net [dict values $touched] {
    if {[catch {$net getWire} wire] == 0 && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::env(DRT_THREADS)
  detailed_route \
    -output_drc [file join [stage_dir eco1] drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 \
    {*}[detail_route_args]
  set_thread_count $::env(NUM_CORES)
  extract_for_timing
  reread_constraints
}

# Hold ends that the change made worse, each with its slack
proc new_hold_misses {} {
  global release_hold margin
  set misses [dict create]
  dict for {name slack} [hold_ends $margin] {
    if {[dict exists $release_hold $name] && $slack >= [dict get $release_hold $name] - 0.5} {
      continue
    }
    dict set misses $name $slack
  }
  return $misses
}

# Delay cells ahead of an end until it meets the margin, as long as its
# setup slack at SS allows
proc hold_cells {misses} {
  global margin prefix
  set added 0
  dict for {name slack} $misses {
    for {set step 0} {$step < 6 && $slack < $margin} {incr step} {
      set pin [get_pins $name]
      set setup [lindex [find_timing_paths -path_delay max -to $pin -scenes {slow shift_slow} -group_path_count 1] 0]
      set need [expr {$margin - $slack}]
      if {$setup ne "" && [$setup slack] * 1e12 < 40.0 + 2 * $need} {
        puts [format "eco1: %s left at %.1f ps hold, setup %.1f ps" $name $slack [expr {[$setup slack] * 1e12}]]
        break
      }
      set cell [expr {$need > 30 ? "HB4xp67" : $need > 20 ? "HB3xp67" : $need > 12 ? "HB2xp67" : "HB1xp67"}]_ASAP7_75t_R
      set iterm [sta::sta_to_db_pin $pin]
      lassign [box_centre [$iterm getInst]] x y
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $name] \
                    -location [list [microns $x] [microns $y]] \
                    -buffer_name ${prefix}_hold -net_name ${prefix}_hold_net]
      [$iterm getInst] setDoNotTouch $held
      incr added
      set path [lindex [find_timing_paths -path_delay min -to $pin -scenes {fast shift_fast} -group_path_count 1] 0]
      set slack [expr {[$path slack] * 1e12}]
    }
  }
  return $added
}

# Each round routes what the last one changed and times it. The last
# round only reports what is left.
set hold_total 0
set setup_rounds 0
for {set round 0} {$round < $::env(ECO1_ROUNDS)} {incr round} {
  route_touched
  set touched [dict create]
  lassign [worst_slacks] setup hold
  set misses [new_hold_misses]
  puts [format "eco1: round %d routed, worst setup %.1f ps, worst hold %.1f ps, %d hold ends made worse" \
    $round $setup $hold [dict size $misses]]
  dict for {name slack} $misses {
    puts [format "eco1: hold %-64s %6.1f ps" $name $slack]
  }
  set setup_miss [expr {$setup < $::env(ECO_SETUP_MARGIN) && $setup < $setup_before}]
  if {([dict size $misses] == 0 && !$setup_miss) || $round == $::env(ECO1_ROUNDS) - 1} {
    break
  }
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
    incr setup_rounds
  }
  set added [hold_cells $misses]
  incr hold_total $added
  lassign [place_repair_cells $placed] placed moved
  foreach name [resized_cells] {
    touch_cell [$block findInst $name]
  }
  puts "eco1: round $round, $added hold cells, $moved cells placed"
}
lappend figures [format "%-28s %12d" hold_cells $hold_total]
lappend figures [format "%-28s %12d" setup_repair_rounds $setup_rounds]

# -----------------------------------------------------------------------------
# Fill, checks and the stage's files
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
filler_placement -prefix ${prefix}_fill_ $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

set fill_added 0
set logic_added 0
foreach inst [added_cells] {
  if {[string match ${prefix}_fill_* [$inst getName]]} {
    incr fill_added
  } else {
    incr logic_added
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lrange [dict get $start $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
lappend figures [format "%-28s %12d" new_registers [llength $new_flops]]
lappend figures [format "%-28s %12d" changed_registers [llength $changed_flops]]
lappend figures [format "%-28s %12d" cone_cells [llength $new_cells]]
lappend figures [format "%-28s %12d" cells_added_logic $logic_added]
lappend figures [format "%-28s %12d" cells_swept [llength $swept]]
lappend figures [format "%-28s %12d" cells_resized [llength [resized_cells]]]
lappend figures [format "%-28s %12d" start_cells_moved $moved]
lappend figures [format "%-28s %12d" fill_removed [llength $fill_removed]]
lappend figures [format "%-28s %12d" fill_added $fill_added]

set file [open [file join [stage_dir $stage] fill_removed.txt] w]
puts $file [join $fill_removed \n]
close $file

save_stage $stage def verilog
lappend figures {*}[route_figures $stage [file join [stage_dir $stage] drc.rpt]]
write_figures $stage $figures

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join [stage_dir $stage] fbc.spef]
reread_constraints
lassign [worst_slacks] setup hold
puts [format "eco1: at the end, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# Chains as they stand, for the scan shift check
set file [open [file join [stage_dir $stage] chains.txt] w]
puts $file "chain clock       flops  length_um  head  tail"
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  lassign [scan_chain $index] flops cells tail
  set length 0
  set last ""
  foreach flop $flops {
    if {$last ne ""} {
      lassign [box_centre $last] x0 y0
      lassign [box_centre $flop] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last $flop
  }
  set clocks [get_property [get_pins -of_objects [get_cells [[lindex $flops 0] getName]] -filter "name == CLK"] clocks]
  puts $file [format "%2d  %-12s %6d %10.0f  %s  %s" $index [join [lmap clock $clocks {get_name $clock}] ,] \
    [llength $flops] [microns $length] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $file
