# =============================================================================
# scan_stitch.tcl  Chains by clock tree and location
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl

load_stage $::env(SCAN_STITCH_FROM)
set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock tree of every scan flop
# -----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  dict lappend domains [clock_root $clock_net] $inst
}

# Each root should be a clock of the SDC
set flop_total 0
dict for {root insts} $domains {
  set first [lindex $insts 0]
  set clocks [get_property [get_pins -of_objects [get_cells [$first getName]] -filter "name == CLK"] clocks]
  set names [lmap clock $clocks {get_name $clock}]
  dict set domain_clock $root [join $names ,]
  incr flop_total [llength $insts]
  puts [format "scan_stitch: %6d flops on %s (%s)" [llength $insts] $root [join $names ,]]
  if {[string match undriven:* $root] || [llength $names] != 1} {
    error "scan_stitch: flops on $root have no single clock"
  }
}

# -----------------------------------------------------------------------------
# Chains per domain, in proportion to its flops
# -----------------------------------------------------------------------------

# Whole shares first, at least one chain a tree, then the largest remainders

set chain_total $::env(SCAN_CHAINS)
if {[dict size $domains] > $chain_total} {
  error "scan_stitch: more clock trees than chains"
}

set quota [dict create]
set shares {}
set given 0
dict for {root insts} $domains {
  set exact [expr {double($chain_total) * [llength $insts] / $flop_total}]
  set whole [expr {max(1, int($exact))}]
  dict set quota $root $whole
  incr given $whole
  lappend shares [list $root [expr {$exact - $whole}]]
}
foreach item [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $chain_total} {
    break
  }
  dict incr quota [lindex $item 0]
  incr given
}
while {$given > $chain_total} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $quota] 0]
  dict incr quota $largest -1
  incr given -1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of 20 rows, then cut into equal runs
set band [dbu 5.4]
set chains {}
dict for {root insts} $domains {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [dict get $quota $root]
  set size [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $size / $count}]
    set to [expr {($chain + 1) * $size / $count - 1}]
    lappend chains [list $root [lrange $order $from $to]]
  }
}

# No chain may end on a synchronizer's first stage: move such a tail one
# place in.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set fixed_tails 0
set stitched {}
foreach chain $chains {
  lassign $chain root flops
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp $::env(SCAN_NO_TAIL) [plain_name [lindex $flops $index]]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: a chain on $root holds only synchronizer stages"
  }
  if {$index != $last} {
    set tail [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $tail
    incr fixed_tails
  }
  lappend stitched [list $root $flops]
}

# Ports in order of the chain heads from west to east
set stitched [lsort -command {apply {{a b} {
  expr {[lindex [centre [lindex [lindex $a 1] 0]] 0] - [lindex [centre [lindex [lindex $b 1] 0]] 0]}
}}} $stitched]

# -----------------------------------------------------------------------------
# Chain wiring
# -----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low: take the ports off their ties first, then sweep
# the ties and buffers that drive nothing.
set stale {}
for {set index 0} {$index < $chain_total} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port scan_out\[$index\]"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend stale [$net getName]
  }
}
set swept 0
while {[llength $stale] > 0} {
  set net [$block findNet [lindex $stale 0]]
  set stale [lrange $stale 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stale [[$input getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  odb::dbNet_destroy $net
}
puts "scan_stitch: $swept tie and buffer cells removed from scan_out"

set tail_master [$db findMaster $::env(SCAN_BUF_CELL)]
set report {}
set index 0
foreach chain $stitched {
  lassign $chain root flops
  set head [lindex $flops 0]

  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$index"]
    $bterm connect $net
  }
  [$head findITerm SI] connect $net

  set length 0
  set previous $head
  foreach flop [lrange $flops 1 end] {
    [$flop findITerm SI] connect [output_net $previous QN]
    lassign [centre $previous] x0 y0
    lassign [centre $flop] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $flop
  }

  set buffer [odb::dbInst_create $block $tail_master "scan_out_buf_$index"]
  lassign [centre $previous] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [output_net $previous QN]
  set out [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $out
  [$block findBTerm "scan_out\[$index\]"] connect $out

  lappend report [format "%2d  %-12s %6d  %8.0f  %s  %s" $index [dict get $domain_clock $root] \
    [llength $flops] [microns $length] [plain_name $head] [plain_name $previous]]
  incr index
}
puts "scan_stitch: $fixed_tails chain tails moved off synchronizer first stages"

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Splits points {x y object} at the median of the longer side until each
# group holds at most limit points.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $::env(SCAN_BUF_CELL)]
set points {}
foreach chain $stitched {
  foreach flop [lindex $chain 1] {
    lassign [centre $flop] x y
    lappend points [list $x $y [$flop findITerm SE]]
  }
}
set level 0
set buffers 0
while {[llength $points] > $::env(SCAN_BUF_FANOUT)} {
  set next {}
  set group_index 0
  foreach group [split_groups $points $::env(SCAN_BUF_FANOUT)] {
    set name "scan_en_buf_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffers
  }
  set points $next
  incr level
}
foreach point $points {
  [lindex $point 2] connect $scan_en
}
puts "scan_stitch: scan_en drives $flop_total SE pins through $buffers buffers in $level levels"

set file [open [file join [stage_dir scan_stitch] chains.txt] w]
puts $file "chain clock       flops  length_um  head  tail"
foreach line $report {
  puts $file $line
  puts "scan_stitch: $line"
}
close $file

save_stage scan_stitch
