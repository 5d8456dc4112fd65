# =============================================================================
# cts_trial.tcl  Trial clock trees and their latency budget
# =============================================================================

source flow/setup.tcl
source flow/clock_roots.tcl
source flow/units.tcl
source flow/placement.tcl
source flow/timing_report.tcl

load_stage place
set db    [ord::get_db]
set block [ord::get_db_block]

set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_name {root} {
  set pin [get_pins -quiet $root]
  if {[llength $pin] == 0} {
    return $root
  }
  return [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value > 1e20} {
    return NA
  }
  return $value
}

# Register and SRAM clock pins by tree. The divider flops sit on their taps
# on purpose and are left out.
proc collect_domains {} {
  global domain_pins sram_root
  array unset ::root_of
  set domain_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[unit_of_name [$inst getName]] in {half_divider quarter_divider}} {
      continue
    }
    if {[string match SDFH* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[dict exists $sram_root $inst]} {
      set iterm [$inst findITerm clk]
    } else {
      continue
    }
    dict lappend domain_pins [clock_root [$iterm getNet]] $iterm
  }
}

# Late clock arrival at a database pin. The database escapes names as the
# timer spells them, so the name is passed as it stands.
proc pin_arrival {iterm} {
  return [late_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc domain_latency {root} {
  set values {}
  foreach iterm [dict get $::domain_pins $root] {
    set value [pin_arrival $iterm]
    if {$value ne "NA"} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {NA NA NA 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins come off before the tree is built
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They go back onto a leaf of their domain's
# register tree afterwards.
set sram_root [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set sram_root $inst [clock_root [$iterm getNet]]
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The clock muxes stay single: copies would split clk_core over several
# roots and leave the wrappers' cells behind.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) \
  {*}[tree_builder_args]

array unset root_of
set core_root [[$block findInst {u_clocks/u_mux_core/u_mux}] findITerm Y]
if {$core_root eq "NULL"} {
  error "cts_trial: no core clock mux"
}

# Leaf nets: driven by a tree buffer, loading register clock pins
set leaves [dict create]
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    continue
  }
  if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$sinks > 0} {
    dict lappend leaves [clock_root $net] $net
  } elseif {$buffers > 0} {
    lappend trunk $net
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of its tree, so that it sees the leaf
# latency without a long leaf wire.
proc nearest_leaf {root x y} {
  global leaves
  set best ""
  set best_distance 0
  foreach net [dict get $leaves $root] {
    lassign [centre [[net_driver $net] getInst]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set sram_buffer [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
dict for {inst root} $sram_root {
  if {![dict exists $leaves $root]} {
    error "cts_trial: no leaf of $root for [$inst getName]"
  }
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [nearest_leaf $root $px $py] leaf distance
  set leaf_driver [[net_driver $leaf] getInst]
  set feed NULL
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer "[string map {\\/ _ \\ {}} [$inst getName]]_clock"]
  set macro_box [$inst getBBox]
  if {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set bx [expr {[$macro_box xMin] - [dbu 2.0]}]
  } else {
    set bx [expr {[$macro_box xMax] + [dbu 1.0]}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  puts [format "cts_trial: %s clocked beside its pin from the net of %s (%.1f um away)" \
    [$inst getName] [$leaf_driver getName] [microns $distance]]
}

set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Dividers tapped from the clk_core trunk
# -----------------------------------------------------------------------------

# A root buffer takes the load off the core clock mux, so that the mux only
# drives one cell and the taps to both dividers hang on a strong net.
set mux_inst [$block findInst {u_clocks/u_mux_core/u_mux}]
set mux_net [$core_root getNet]
lassign [centre $mux_inst] mx my
set root_buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUF)] clk_core_root]
$root_buffer setLocation $mx $my
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_core_root_net]
$root_net setSigType CLOCK
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net

# The divider output flops and the divided clock muxes go to LVT and the
# flops to the strongest size: their delay adds to both divided trees.
foreach {pattern cell} {
  {u_clocks/u_divider_half/clk_div*}    SDFHx4_ASAP7_75t_L
  {u_clocks/u_divider_quarter/clk_div*} SDFHx4_ASAP7_75t_L
  {u_clocks/u_mux_half/u_mux}           AO22x2_ASAP7_75t_L
  {u_clocks/u_mux_quarter/u_mux}        AO22x2_ASAP7_75t_L
} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst swapMaster [$db findMaster $cell]
      puts "cts_trial: [$inst getName] now $cell"
    }
  }
}
estimate_parasitics -placement

# Insertion windows from the clk_core port, in ps
set budget [dict create clk_core {350 380} clk_half {370 410} clk_quarter {370 410}]
set ::budget_core [dict get $budget clk_core]
set skew_limit 60.0

set tap_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 1]]
set divider_mux [dict create \
  half_divider    {u_clocks/u_mux_half/u_mux} \
  quarter_divider {u_clocks/u_mux_quarter/u_mux}]


collect_domains
set core_key [clock_root [$core_root getNet]]

dict for {divider mux_name} $divider_mux {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [unit_of_name [$inst getName]] eq $divider} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "cts_trial: no flops of the $divider"
  }
  set mux [$block findInst $mux_name]
  set tree_root [clock_root [[$mux findITerm Y] getNet]]
  lassign [domain_latency $tree_root] leaf_min leaf_mean leaf_max

  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $flops]}]
  set cy [expr {$sum_y / [llength $flops]}]

  # Both taps hang on the root net, the earliest point of the trunk, so the
  # divided clocks start as soon as clk_core can give them.
  set tap_arrival [pin_arrival [$root_buffer findITerm Y]]

  set tap [odb::dbInst_create $block $tap_master "${divider}_tap"]
  $tap setLocation $cx $cy
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${divider}_tap_clock"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm Y] connect $tap_net
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $tap_net
  }
  puts [format "cts_trial: %s (%d flops) tapped from %s at %.1f ps; its leaves were at %.1f to %.1f ps" \
    $divider [llength $flops] [$root_net getName] $tap_arrival $leaf_min $leaf_max]
}

# -----------------------------------------------------------------------------
# clk_core delayed behind the divider taps into its window
# -----------------------------------------------------------------------------

# The divided clocks carry the divider and their mux on top of the trunk, so
# the clk_core registers are held back by buffers between the taps and the
# root of their own tree, never the dividers.
estimate_parasitics -placement
set tree_root ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match *_tap [$inst getName]]} {
    set tree_root $iterm
  }
}
if {$tree_root eq ""} {
  error "cts_trial: no tree behind the core clock mux"
}
set core_want [expr {([lindex [dict get $::budget_core] 0] + [lindex [dict get $::budget_core] 1]) / 2.0}]
set added 0
collect_domains
lassign [domain_latency $core_key] core_min core_mean core_max
while {$core_mean < $core_want - 10.0 && $added < 8} {
  lassign [centre [$tree_root getInst]] x y
  set delay [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUF)] "clk_core_delay_$added"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_core_delay_net_$added"]
  $net setSigType CLOCK
  set feed [$tree_root getNet]
  $tree_root disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $tree_root connect $net
  set tree_root [$delay findITerm A]
  incr added
  estimate_parasitics -placement
  lassign [domain_latency $core_key] core_min core_mean core_max
}
puts [format "cts_trial: %d delay buffers ahead of the clk_core tree, leaf mean %.1f ps" $added $core_mean]

# Trunk nets, the root and the delay chain go on the top two layers
set trunk_names [lmap net $trunk {$net getName}]
lappend trunk_names [$root_net getName]
for {set index 0} {$index < $added} {incr index} {
  lappend trunk_names clk_core_delay_net_$index
}
keep_nets_on_layers [join $::env(CTS_TRUNK_LAYERS) -] $trunk_names
puts "cts_trial: [llength $trunk_names] trunk nets on $::env(CTS_TRUNK_LAYERS)"

connect_supplies
detailed_placement {*}$detail_place_args
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Budget
# -----------------------------------------------------------------------------

collect_domains
set lines {}
lappend lines [format "%-12s %6s %8s %8s %8s %7s  %-11s %s" clock sinks min_ps mean_ps max_ps skew_ps budget_ps result]
dict for {root pins} $domain_pins {
  set clock [clock_name $root]
  lassign [domain_latency $root] low mean high count
  if {$low eq "NA"} {
    lappend lines [format "%-12s %6d  no arrivals  miss" $clock $count]
    continue
  }
  set skew [expr {$high - $low}]
  set ok "miss"
  if {[dict exists $budget $clock]} {
    lassign [dict get $budget $clock] lo hi
    if {$low >= $lo && $high <= $hi && $skew <= $skew_limit} {
      set ok "meets"
    }
    set window "$lo-$hi"
  } else {
    set window "none"
  }
  lappend lines [format "%-12s %6d %8.1f %8.1f %8.1f %7.1f  %-11s %s" $clock $count $low $mean $high $skew $window $ok]
}

# Skew at registers where clk_core meets a divided clock, both ways; clock
# gates and SRAMs are left out
lappend lines ""
lappend lines [format "%-26s %6s %10s %10s  %s" crossing paths worst_ps mean_ps result]
foreach other {clk_half clk_quarter} {
  foreach {from to} [list clk_core $other $other clk_core] {
    set ends [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
      -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]
    set worst 0.0
    set sum 0.0
    set count 0
    foreach end $ends {
      set launch_cell [get_property [get_property $end startpoint] instance]
      set launch [get_pins -quiet -of_objects $launch_cell -filter "is_register_clock == 1"]
      set capture_cell [get_property [get_property $end endpoint] instance]
      if {![string match SDFH* [get_property $capture_cell ref_name]]} {
        continue
      }
      set capture_clock [get_pins -quiet -of_objects $capture_cell -filter "is_register_clock == 1"]
      if {[llength $capture_clock] != 1 || [llength $launch] != 1} {
        continue
      }
      set a [late_arrival $launch]
      set b [late_arrival $capture_clock]
      if {$a eq "NA" || $b eq "NA"} {
        continue
      }
      set skew [expr {$b - $a}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
      }
      set sum [expr {$sum + $skew}]
      incr count
    }
    set mean [expr {$count ? $sum / $count : 0.0}]
    if {$count == 0} {
      set ok "no paths"
    } else {
      set ok [expr {abs($worst) <= $skew_limit ? "meets" : "miss"}]
    }
    lappend lines [format "%-26s %6d %10.1f %10.1f  %s" "$from -> $to" $count $worst $mean $ok]
  }
}

set file [open [file join [stage_dir cts_trial] budget.txt] w]
foreach line $lines {
  puts $file $line
  puts "cts_trial: $line"
}
close $file

report_stage_timing [file join [stage_dir cts_trial] timing.txt]
report_clock_skew -corner slow

save_stage cts_trial def
