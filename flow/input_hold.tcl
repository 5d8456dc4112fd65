# =============================================================================
# input_hold.tcl  Hold paths from the compositor inputs, at the fast corner
# =============================================================================

# Reads a stage in both modes with the corners that INPUT_HOLD_CORNERS
# names, times its wires as the stage report does, and writes the worst hold
# paths from the compositor inputs with the clock path expanded, and the
# buffers that stand between each input and its register. The capture clock path of each report gives the arrival
# at the register.

source flow/setup.tcl
source flow/timing_report.tcl

set stage $::env(INPUT_HOLD_STAGE)
set out_file $::env(INPUT_HOLD_REPORT)
set ::env(CORNERS) $::env(INPUT_HOLD_CORNERS)
set ::clock_tree_built 1
load_modes $stage
add_shift_mode
set_wire_rc -clock -layers $::env(CTS_CLOCK_RC_LAYERS)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
reread_constraints

set inputs [get_ports {in_valid in_cfg in_data[*]}]
set out [open $out_file w]
puts $out "stage $stage, corners $::env(CORNERS), parasitics $parasitics"

# Buffers between each input and the first register or gate that is no buffer
set chains [dict create]
set masters [dict create]
foreach port $inputs {
  set count 0
  set net [$block findNet [get_full_name $port]]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set sinks [llength [lsearch -all -inline -not [lmap term [$net getITerms] {$term isInputSignal}] 0]]
      if {$sinks == 1 && [regexp {^(BUF|HB)} [$master getName]]} {
        dict incr masters [$master getName]
        incr count
        foreach term [[$iterm getInst] getITerms] {
          if {[$term isOutputSignal]} {
            set next [$term getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  dict incr chains $count
}
puts $out "\nbuffers in series behind an input, inputs"
foreach count [lsort -integer [dict keys $chains]] {
  puts $out [format "%3d %6d" $count [dict get $chains $count]]
}
puts $out "\nbuffer masters on those chains"
dict for {name count} $masters {
  puts $out [format "%-24s %6d" $name $count]
}

close $out

# Each corner of each mode, the shift mode in its own scenes
foreach corner $::env(CORNERS) {
  foreach scene [list $corner shift_$corner] {
    set file [open $out_file a]
    puts $file "\n=== scene $scene"
    close $file
    report_checks -path_delay min -from $inputs -scenes $scene -group_path_count 2 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $out_file
  }
}
