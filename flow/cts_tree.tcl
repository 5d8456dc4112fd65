# =============================================================================
# cts_tree.tcl  Sign-off clock trees, divider taps and clk_scan
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl
source flow/units.tcl
source flow/placement.tcl
source flow/clock_budget.tcl
source flow/clock_cells.tcl
source flow/scan_order.tcl

load_modes place
set db    [ord::get_db]
set block [ord::get_db_block]

set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)

# -----------------------------------------------------------------------------
# Clock cells of the netlist
# -----------------------------------------------------------------------------

# The wrappers fix the mux pins: A1 takes the functional clock, B1 clk_scan.
set core_mux [find_inst {u_clocks/u_mux_core/u_mux}]
set divided_mux [dict create]
foreach clock {clk_half clk_quarter} {
  set source [get_property [get_clocks $clock] sources]
  dict set divided_mux $clock [find_inst [get_property [get_property $source instance] full_name]]
}

set divider_unit [dict create clk_half half_divider clk_quarter quarter_divider]
set divider_flops [dict create clk_half {} clk_quarter {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict for {clock unit} $divider_unit {
    if {[unit_of_name [$inst getName]] eq $unit} {
      dict lappend divider_flops $clock $inst
    }
  }
}
dict for {clock flops} $divider_flops {
  if {[llength $flops] == 0} {
    error "cts: no divider flops for $clock"
  }
}

# -----------------------------------------------------------------------------
# Core clock mux between the dividers
# -----------------------------------------------------------------------------

# The trial tree left the mux where placement put it, 120 um from the
# clk_half divider and 80 um from the other. Half way between the dividers,
# which sit at the centres of their domains, both taps are as short as the
# floorplan allows, and the clk_core tree starts near the block's centre.
set divider_centre [dict create]
dict for {clock flops} $divider_flops {
  dict set divider_centre $clock [centroid $flops]
}
lassign [dict get $divider_centre clk_half] hx hy
lassign [dict get $divider_centre clk_quarter] qx qy
$core_mux setLocation [expr {($hx + $qx) / 2}] [expr {($hy + $qy) / 2}]
$core_mux setPlacementStatus PLACED
detailed_placement {*}$detail_place_args
lassign [box_centre $core_mux] mux_x mux_y
puts [format "cts: core clock mux at (%.1f, %.1f), dividers at (%.1f, %.1f) and (%.1f, %.1f)" \
  [microns $mux_x] [microns $mux_y] [microns $hx] [microns $hy] [microns $qx] [microns $qy]]

# -----------------------------------------------------------------------------
# SRAM and divider clock pins off before the tree
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, and would balance the divider flops into the
# clk_core tree. Both go back on by hand once the trees stand.
set sram_root [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    dict set sram_root $inst [clock_root [$iterm getNet]]
    $iterm disconnect
  }
}
set core_net [[$core_mux findITerm Y] getNet]
dict for {clock flops} $divider_flops {
  foreach flop $flops {
    set iterm [$flop findITerm CLK]
    if {[$iterm getNet] ne $core_net} {
      error "cts: [$flop getName] is not clocked by the core clock mux"
    }
    $iterm disconnect
  }
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The clock muxes stay single: copies would split a clock over several roots
# and leave the wrappers' cells behind.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) \
  {*}[tree_builder_args] \
  {*}$::env(CTS_ARGS)

# The divided trees start behind the divider, its mux and the tap, so their
# buffers go to the fastest flavour. clk_core keeps the slower one and is
# held back into its window by delay buffers instead.
dict for {clock mux} $divided_mux {
  set count [swap_tree_flavor [[$mux findITerm Y] getNet] $::env(CTS_DIVIDED_FLAVOR)]
  puts "cts: $count buffers of the $clock tree now $::env(CTS_DIVIDED_FLAVOR)"
}
if {[info exists ::env(CTS_CORE_FLAVOR)]} {
  set count [swap_tree_flavor $core_net $::env(CTS_CORE_FLAVOR)]
  puts "cts: $count buffers of the clk_core tree now $::env(CTS_CORE_FLAVOR)"
}

# The builder buffers the long wire from the clk_core port to the core mux,
# and may leave that buffer far along the edge. With CTS_PORT_BUFFER_NEAR
# it goes beside the port, so that its strong output drives the long way.
if {[info exists ::env(CTS_PORT_BUFFER_NEAR)] && $::env(CTS_PORT_BUFFER_NEAR)} {
  set port_net [[$core_mux findITerm A1] getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
    set buffer [$driver getInst]
    set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
    set pin_box [$pin getBBox]
    set core_box [$block getCoreArea]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {min([$pin_box yMin], [$core_box yMax] - [[$buffer getMaster] getHeight])}]
    lassign [$buffer getLocation] bx by
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    detailed_placement {*}$detail_place_args
    lassign [$buffer getLocation] nx ny
    puts [format "cts: port buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f)" [$buffer getName] \
      [microns $bx] [microns $by] [microns $nx] [microns $ny]]
  }
}

# -----------------------------------------------------------------------------
# Divider taps
# -----------------------------------------------------------------------------

# Each divider gets its own repeater from the mux output, ahead of the
# clk_core tree, so that neither the tree's root buffer nor its balancing lies
# on the way. A strong repeater at the mux drives the whole tap: the trial's
# second repeater beside the divider cost 40 ps for a sharper edge at eight
# flops.
# The taps ask for twice the width and spacing on M6 and M7. The router
# writes them at the least width all the same, since the kit's wide wires
# need vias as wide as the metal, so the estimate here counts the taps
# about 25 ps faster than they route; the ECO stage balances the trees
# again on the extraction.
set tap_master [$db findMaster $::env(CTS_TAP_BUF)]
create_ndr -name clock_tap -width *2 -spacing *2
set trunk_nets {}
set tap_pins {}
dict for {clock flops} $divider_flops {
  lassign [dict get $divider_centre $clock] dx dy
  lassign [repeater_chain $core_net $mux_x $mux_y $dx $dy $tap_master ${clock}_tap] tap_net nets
  foreach flop $flops {
    [$flop findITerm CLK] connect $tap_net
  }
  foreach net $nets {
    assign_ndr -ndr clock_tap -net [$net getName]
  }
  lappend trunk_nets {*}$nets
  lappend tap_pins [[$block findInst ${clock}_tap_0] findITerm A]
  puts [format "cts: %s divider (%d flops) tapped by %d repeaters over %.1f um" \
    $clock [llength $flops] [llength $nets] [microns [expr {abs($dx - $mux_x) + abs($dy - $mux_y)}]]]
}

# The divider's output flop and the cells to its clock mux add to the
# divided trees, so they take the fastest cells.
dict for {clock mux} $divided_mux {
  set net [[$mux findITerm A1] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      error "cts: the $clock mux is not driven by its divider"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_[A-Z]+$} $cell -> base]} {
      error "cts: unexpected cell $cell before the $clock mux"
    }
    set wanted [dict get $::env(CTS_DIVIDER_CELLS) [regsub {x[0-9p]+f?$} $base {}]]
    $inst swapMaster [$db findMaster $wanted]
    puts "cts: [$inst getName] now $wanted"
    if {[string match SDFH* $cell]} {
      break
    }
    set net [input_net $inst]
  }
  $mux swapMaster [$db findMaster [dict get $::env(CTS_DIVIDER_CELLS) AO22]]
}

set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

puts [format "cts: core clock mux input at %.1f ps, output at %.1f ps" \
  [pin_arrival [$core_mux findITerm A1]] [pin_arrival [$core_mux findITerm Y]]]
dict for {clock flops} $divider_flops {
  lassign [arrival_spread [lmap flop $flops {$flop findITerm CLK}]] low mean high
  set mux [dict get $divided_mux $clock]
  puts [format "cts: %s divider clocked at %.1f to %.1f ps, its mux output at %.1f ps" \
    $clock $low $high [pin_arrival [$mux findITerm Y]]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins on their register trees
# -----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds a nearby leaf buffer of its tree. The pin (25 fF) would slow
# a shared leaf. Only leaves that no clock gate lies ahead of are taken, and
# of those the one whose edge comes nearest CTS_SRAM_LEAD ps ahead of the
# domain's mean, less 0.5 ps for every um away.
collect_domains
dict for {inst root} $sram_root {
  set mux [find_inst [string range $root 0 [expr {[string last / $root] - 1}]]]
  set root_net [[$mux findITerm Y] getNet]
  set leaves [ungated_leaves $root_net]
  if {[llength $leaves] == 0} {
    error "cts: no ungated leaf of $root for [$inst getName]"
  }
  lassign [domain_latency $root] low mean high
  set want [expr {$mean - $::env(CTS_SRAM_LEAD)}]
  set clock_pin [$inst findITerm clk]
  lassign [box_centre $clock_pin] px py
  set best ""
  foreach net $leaves {
    set driver [net_driver $net]
    lassign [box_centre [$driver getInst]] bx by
    set distance [microns [expr {abs($bx - $px) + abs($by - $py)}]]
    set arrival [pin_arrival $driver]
    if {$arrival eq "NA"} {
      continue
    }
    set score [expr {abs($arrival - $want) + 0.5 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_distance $distance
    }
  }
  set leaf_driver [[net_driver $best] getInst]
  set feed [input_net $leaf_driver]
  set flavor [cell_flavor [[$leaf_driver getMaster] getName]]
  set master [$db findMaster [flavor_of $::env(CTS_SRAM_BUF) $flavor]]
  set macro_box [$inst getBBox]
  if {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set bx [expr {[$macro_box xMin] - [dbu 2.0]}]
  } else {
    set bx [expr {[$macro_box xMax] + [dbu 1.0]}]
  }
  set name "[string map {\\/ _ / _ \\ {}} [$inst getName]]_clock"
  set buffer [new_buffer $master $name $bx $py]
  set net [new_clock_net ${name}_net]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  puts [format "cts: %s clocked from the feed of %s, %.1f um away" \
    [$inst getName] [$leaf_driver getName] $best_distance]
}

connect_supplies
detailed_placement {*}$detail_place_args
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Each tree held back into its window
# -----------------------------------------------------------------------------

# Delay buffers go at the root of a tree that comes out early: between the
# core clock mux and the clk_core tree, never on the taps, and between a
# divided mux and its tree. Each step tries every cell of CTS_DELAY_BUFS and
# keeps the one that brings the middle of the tree's spread nearest the
# middle of its window, with CTS_WINDOW_MARGIN ps kept clear at both ends
# for what repair and routing add; a step that does not help is taken back.
proc tree_score {clock} {
  estimate_parasitics -placement
  collect_domains
  lassign [clock_latency $clock] low mean high
  lassign [dict get $::clock_windows $clock] lo hi
  set margin $::env(CTS_WINDOW_MARGIN)
  set outside [expr {max(0.0, $high - ($hi - $margin)) + max(0.0, ($lo + $margin) - $low)}]
  return [expr {abs(($low + $high) / 2.0 - ($lo + $hi) / 2.0) + 4.0 * $outside}]
}

proc tree_middle {clock} {
  collect_domains
  lassign [clock_latency $clock] low mean high
  return [expr {($low + $high) / 2.0}]
}

set roots [dict create \
  clk_core    [list $core_net $tap_pins] \
  clk_half    [list [[[dict get $divided_mux clk_half] findITerm Y] getNet] {}] \
  clk_quarter [list [[[dict get $divided_mux clk_quarter] findITerm Y] getNet] {}]]
dict for {clock root} $roots {
  lassign $root net keep
  lassign [dict get $::clock_windows $clock] lo hi
  set want [expr {($lo + $hi) / 2.0}]
  set score [tree_score $clock]
  set added 0
  while {$added < 8 && [tree_middle $clock] < $want} {
    lassign [box_centre [[net_driver $net] getInst]] x y
    set buffer [buffer_loads $net [$db findMaster [lindex $::env(CTS_DELAY_BUFS) 0]] ${clock}_delay_$added $x $y $keep]
    set best ""
    foreach name $::env(CTS_DELAY_BUFS) {
      $buffer swapMaster [$db findMaster $name]
      set trial [tree_score $clock]
      if {$best eq "" || $trial < $best_score} {
        set best $name
        set best_score $trial
      }
    }
    if {$best_score >= $score} {
      remove_buffer $buffer
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [$db findMaster $best]
    lappend trunk_nets [[$buffer findITerm Y] getNet]
    set score $best_score
    incr added
  }
  detailed_placement {*}$detail_place_args
  estimate_parasitics -placement
  collect_domains
  lassign [clock_latency $clock] low mean high
  puts [format "cts: %d delay buffers ahead of the %s tree, its sinks at %.1f to %.1f ps, mean %.1f" \
    $added $clock $low $high $mean]
}

# -----------------------------------------------------------------------------
# clk_scan to the three muxes
# -----------------------------------------------------------------------------

# In shift mode clk_scan enters each mux at B1. It leaves a root buffer
# beside the core clock mux and reaches each divided mux by a repeater and
# delay buffers, so that every domain's registers see clk_scan at the mean
# clk_core arrival. The shift port budgets count from the mean over all
# registers, which clk_core's dominate: a divided domain clocked 30 ps late
# there took 3,400 hold buffers on in_data in the narrow input strip and
# overflowed its global route.
set scan_pins [lmap mux [concat $core_mux [dict values $divided_mux]] {$mux findITerm B1}]
set scan_port [$block findBTerm clk_scan]
set scan_port_net [$scan_port getNet]

# Placement left a chain of slew buffers from the port to the muxes, or of
# inverter pairs where its repair chose them. They come out, with their nets,
# so that the port reaches the muxes only by the buffers below. Each mux
# input saw clk_scan true through them, and sees it so after.
set open [list $scan_port_net 0]
set old_buffers {}
while {[llength $open] > 0} {
  lassign $open net inverted
  set open [lrange $open 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm in $scan_pins} {
      if {$inverted} {
        error "cts: [[$iterm getInst] getName] sees clk_scan inverted"
      }
      $iterm disconnect
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      error "cts: clk_scan also drives [$inst getName]"
    }
    lappend old_buffers $inst
    lappend open [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
$scan_port_net setSigType CLOCK

# A buffer at the port drives the way to the root beside the core mux.
lassign [box_centre $scan_port] px py
set core [$block getCoreArea]
set py [expr {min(max($py, [$core yMin]), [$core yMax] - [dbu 1.0])}]
set port_buffer [new_buffer $tap_master clk_scan_port $px $py]
set port_net [new_clock_net clk_scan_port_net]
[$port_buffer findITerm A] connect $scan_port_net
[$port_buffer findITerm Y] connect $port_net
set scan_root [new_buffer $tap_master clk_scan_root $mux_x $mux_y]
set scan_root_net [new_clock_net clk_scan_root_net]
[$scan_root findITerm A] connect $port_net
[$scan_root findITerm Y] connect $scan_root_net
[$core_mux findITerm B1] connect $scan_root_net
lappend trunk_nets $port_net
puts "cts: [llength $old_buffers] slew buffers taken off clk_scan"

# -----------------------------------------------------------------------------
# clk_scan branches to the divided muxes
# -----------------------------------------------------------------------------

# Each divided mux takes clk_scan from a strong repeater beside the core
# clock mux that drives the whole way, as the divider tap does in the
# functional mode, with delay cells ahead of it. The delay is chosen on the
# shift mode itself, from the mean register arrival of each divided tree
# against that of clk_core at SS and at FF, bringing the worse of the two
# nearest zero. Matching the mux inputs alone in the functional mode left
# clk_half 55 ps late at SS and 43 ps at FF (run route63j), because the
# last delay buffer drove the whole branch and the mux input's slow edge
# was not counted.
add_shift_mode
collect_domains

# Scan inputs of a sample of each tree's registers
proc scan_sample {clock count} {
  set pins {}
  foreach iterm [dict get $::domain_pins [domain_root $clock]] {
    set si [[$iterm getInst] findITerm SI]
    if {$si ne "NULL"} {
      lappend pins $si
    }
  }
  set step [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [timer_pin [lindex $pins $index]]
  }
  return $sample
}

proc shift_mean {pins scene} {
  set sum 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay min -to $pins -scenes $scene \
                      -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
    set sum [expr {$sum + [$path_end target_clk_delay] * 1e12}]
    incr count
  }
  if {$count == 0} {
    error "cts: no shift hold paths in $scene"
  }
  return [expr {$sum / $count}]
}

# Mean arrival of a tree less that of clk_core, at SS and FF
proc shift_offsets {clock} {
  estimate_parasitics -placement
  set offsets {}
  foreach scene {shift_slow shift_fast} {
    lappend offsets [expr {[shift_mean $::scan_sample_pins($clock) $scene] - [shift_mean $::scan_sample_pins(clk_core) $scene]}]
  }
  return $offsets
}

proc offset_score {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

foreach clock {clk_core clk_half clk_quarter} {
  set ::scan_sample_pins($clock) [scan_sample $clock 400]
}

dict for {clock mux} $divided_mux {
  lassign [box_centre $mux] dx dy
  lassign [repeater_chain $scan_root_net $mux_x $mux_y $dx $dy $tap_master ${clock}_scan] net nets
  [$mux findITerm B1] connect $net
  lappend trunk_nets {*}$nets
  set repeater_input [[$block findInst ${clock}_scan_0] findITerm A]
  set offsets [shift_offsets $clock]
  set score [offset_score $offsets]
  set added 0
  while {$added < 12} {
    set feed [$repeater_input getNet]
    set keep [lsearch -all -inline -not -exact [lsearch -all -inline [$feed getITerms] *] $repeater_input]
    set buffer [buffer_loads $feed [$db findMaster [lindex $::env(CTS_SCAN_DELAY_CELLS) 0]] \
      ${clock}_scan_delay_$added $mux_x $mux_y $keep]
    set best ""
    foreach name $::env(CTS_SCAN_DELAY_CELLS) {
      $buffer swapMaster [$db findMaster $name]
      set trial [shift_offsets $clock]
      if {$best eq "" || [offset_score $trial] < $best_score} {
        set best $name
        set best_score [offset_score $trial]
        set best_offsets $trial
      }
    }
    if {$best_score >= $score} {
      remove_buffer $buffer
      break
    }
    $buffer swapMaster [$db findMaster $best]
    set score $best_score
    set offsets $best_offsets
    incr added
  }
  estimate_parasitics -placement
  puts [format "cts: %d delay cells on the clk_scan branch to %s, its registers %+.1f ps from clk_core at SS, %+.1f at FF" \
    $added $clock {*}$offsets]
}
detailed_placement {*}$detail_place_args
detailed_placement {*}$detail_place_args

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

# The chains were stitched by location before the trees stood, so most hops
# joined two leaves, and the skew between them took a hold cell on the
# scan input (2,600 in run route63j). Each chain keeps its ports and its
# flops, and now runs through one leaf's flops before the next.
reorder_scan_chains $::env(SCAN_CHAINS)
detailed_placement {*}$detail_place_args

# Taps, delay chains, the clk_scan branches and the tree's ruled upper levels
# go on the trunk layers.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set trunk_names [lsort -unique [lmap net $trunk_nets {$net getName}]]
keep_nets_on_layers [join $::env(CTS_TRUNK_LAYERS) -] $trunk_names
puts "cts: [llength $trunk_names] trunk nets on $::env(CTS_TRUNK_LAYERS)"

estimate_parasitics -placement
dict for {inst root} $sram_root {
  puts [format "cts: %s clock pin at %.1f ps" [$inst getName] [pin_arrival [$inst findITerm clk]]]
}
lassign [budget_lines] lines misses
foreach line $lines {
  puts "cts: $line"
}

# The router and later repairs take the trunk layers from this list.
set file [open [file join [stage_dir cts_tree] trunk_nets.txt] w]
puts $file [join $trunk_names \n]
close $file

connect_supplies
check_placement -verbose
save_stage cts_tree
