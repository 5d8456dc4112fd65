# =============================================================================
# sram_inputs.tcl  Setup and hold slack at the SRAM inputs
# =============================================================================

source flow/setup.tcl
source flow/clock_budget.tcl
source flow/clock_roots.tcl
source flow/clock_cells.tcl

set stage    $::env(SRAM_INPUTS_STAGE)
set margin   $::env(SRAM_INPUTS_MARGIN)
set out_file $::env(SRAM_INPUTS_REPORT)
set spef     [file join [stage_dir $stage] fbc.spef]
if {![file exists $spef]} {
  error "sram_inputs: no $spef"
}

# The SPEF is read once both modes stand, so that it serves the shift
# scenes as well as the functional ones.
set ::clock_tree_built 1
load_modes $stage
add_shift_mode
read_spef $spef
reread_constraints

# -----------------------------------------------------------------------------
# Input pins by macro and bus
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

set groups [dict create]
set pins {}
foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
    if {$bus eq "clk"} {
      continue
    }
    set pin [timer_pin $iterm]
    if {[llength $pin] != 1} {
      error "sram_inputs: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend groups [list $name $bus] $iterm
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "sram_inputs: no SRAM input pins in stage $stage"
}

# -----------------------------------------------------------------------------
# Worst slack of each pin
# -----------------------------------------------------------------------------

proc worst_by_pin {pins delay scenes} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -to $pins -scenes $scenes \
                      -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

set setup [worst_by_pin $pins max {slow shift_slow}]
set hold  [worst_by_pin $pins min {fast shift_fast}]

# -----------------------------------------------------------------------------
# Delay cells ahead of each pin
# -----------------------------------------------------------------------------

# Hold repair may put its own cells between an SRAM input and the ECO
# stage's delay cell, so the walk goes up through every hold cell and
# counts the delay cells on the way. A cell shared by two pins of a bus
# counts once.
proc delay_cells_ahead {iterm} {
  set cells {}
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(hold[0-9]+|sram_hold_[0-9]+)$} [$inst getName]]} {
      break
    }
    if {[string match sram_hold_* [$inst getName]]} {
      lappend cells [$inst getName]
    }
    set net [input_net $inst]
  }
  return $cells
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

proc slack_text {value} {
  if {$value eq "NA"} {
    return NA
  }
  return [format %.1f $value]
}

proc least {a b} {
  if {$a eq "NA"} {
    return $b
  }
  if {$b eq "NA"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

set lines {}
lappend lines "SRAM inputs of [stage_dir $stage], timed from fbc.spef: worst setup at SS and hold at FF over modes func and shift (ps)"
lappend lines ""
set header_format "%-38s %-10s %5s %9s %9s %8s %9s %7s %8s %10s"
set row_format    "%-38s %-10s %5d %9s %9s %8d %9d %7d %8d %10d"
lappend lines [format $header_format instance bus pins setup_ss hold_ff "setup<0" "setup<$margin" "hold<0" "hold<$margin" sram_hold]

set by_macro [dict create]
set total [dict create pins 0 untimed 0 setup NA hold NA setup_0 0 setup_margin 0 hold_0 0 hold_margin 0]
foreach key [lsort [dict keys $groups]] {
  lassign $key inst bus
  set iterms [dict get $groups $key]
  set worst_setup NA
  set worst_hold NA
  set counts [dict create setup_0 0 setup_margin 0 hold_0 0 hold_margin 0]
  set untimed 0
  set cells {}
  foreach iterm $iterms {
    set name [get_full_name [timer_pin $iterm]]
    set pin_setup [expr {[dict exists $setup $name] ? [dict get $setup $name] : "NA"}]
    set pin_hold  [expr {[dict exists $hold $name] ? [dict get $hold $name] : "NA"}]
    if {$pin_setup eq "NA" && $pin_hold eq "NA"} {
      incr untimed
    }
    set worst_setup [least $worst_setup $pin_setup]
    set worst_hold  [least $worst_hold $pin_hold]
    foreach {check value} [list setup $pin_setup hold $pin_hold] {
      if {$value ne "NA" && $value < 0} {
        dict incr counts ${check}_0
      }
      if {$value ne "NA" && $value < $margin} {
        dict incr counts ${check}_margin
      }
    }
    lappend cells {*}[delay_cells_ahead $iterm]
  }
  set cells [lsort -unique $cells]
  set shown [string map {\\ {}} $inst]
  lappend lines [format $row_format $shown $bus [llength $iterms] [slack_text $worst_setup] [slack_text $worst_hold] \
    [dict get $counts setup_0] [dict get $counts setup_margin] [dict get $counts hold_0] [dict get $counts hold_margin] \
    [llength $cells]]

  dict update by_macro $shown macro {
    if {![info exists macro]} {
      set macro [dict create pins 0 untimed 0 setup NA hold NA cells 0 hold_margin 0]
    }
    dict incr macro pins [llength $iterms]
    dict incr macro untimed $untimed
    dict set macro setup [least [dict get $macro setup] $worst_setup]
    dict set macro hold [least [dict get $macro hold] $worst_hold]
    dict incr macro cells [llength $cells]
    dict incr macro hold_margin [dict get $counts hold_margin]
  }
  dict incr total pins [llength $iterms]
  dict incr total untimed $untimed
  dict set total setup [least [dict get $total setup] $worst_setup]
  dict set total hold [least [dict get $total hold] $worst_hold]
  foreach count {setup_0 setup_margin hold_0 hold_margin} {
    dict incr total $count [dict get $counts $count]
  }
}

lappend lines ""
lappend lines [format "%-38s %5s %7s %9s %9s %8s %10s" instance pins untimed setup_ss hold_ff "hold<$margin" sram_hold]
dict for {shown macro} $by_macro {
  lappend lines [format "%-38s %5d %7d %9s %9s %8d %10d" $shown [dict get $macro pins] [dict get $macro untimed] \
    [slack_text [dict get $macro setup]] [slack_text [dict get $macro hold]] [dict get $macro hold_margin] [dict get $macro cells]]
}

lappend lines ""
lappend lines [format "%d pins, %d untimed, worst setup %s ps, worst hold %s ps, setup under 0 at %d and under %s ps at %d, hold under 0 at %d and under %s ps at %d" \
  [dict get $total pins] [dict get $total untimed] [slack_text [dict get $total setup]] [slack_text [dict get $total hold]] \
  [dict get $total setup_0] $margin [dict get $total setup_margin] [dict get $total hold_0] $margin [dict get $total hold_margin]]

set file [open $out_file w]
foreach line $lines {
  puts $file $line
  puts "sram_inputs: $line"
}
close $file
