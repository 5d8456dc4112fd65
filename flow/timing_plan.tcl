# =============================================================================
# timing_plan.tcl  Setup slack by path group on a placed stage
# =============================================================================

# Times a stage of some layout (TIMING_PLAN_FLOW, TIMING_PLAN_STAGE, placed
# and not yet clocked) with the functional SDC at the clock figures of the
# session (a speed grade's FBC_CORE_PERIOD), wires estimated from the
# placement and clocks ideal. For each group of paths it writes the worst
# setup slack at SS, the total negative slack and the failing endpoints, and
# where the worst path's time goes: its cells by threshold flavour, cell and
# wire delay, and its start and end. Written to TIMING_PLAN_OUT.

source flow/setup.tcl

set stage $::env(TIMING_PLAN_STAGE)
set ::env(FLOW_BUILD) $::env(TIMING_PLAN_FLOW)
load_stage $stage
estimate_parasitics -placement

proc port_list {pattern} {
  return [get_ports -quiet $pattern]
}

proc register_pins {clock} {
  return [all_registers -clock [get_clocks $clock] -edge_triggered]
}

proc macro_inputs {pattern} {
  set pins {}
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc flavour {cell_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell_name -> tag]} {
    return $tag
  }
  return macro
}

# Cells of a path by flavour, and its delay split into cells and wires (ps)
proc path_profile {path_end} {
  set counts [dict create R 0 L 0 SL 0 macro 0]
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        set cell [lindex [get_cells -quiet -of_objects $pin] 0]
        if {$cell ne ""} {
          dict incr counts [flavour [get_property $cell ref_name]]
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  return [list $counts $cell_delay $wire_delay]
}

set out [open $::env(TIMING_PLAN_OUT) w]
proc emit {line} {
  puts $::plan_out $line
  puts $line
}
set ::plan_out $out

emit "Timing plan of [file join $::env(TIMING_PLAN_FLOW) $stage] at clk_core [get_property [get_clocks clk_core] period] ps"
emit "Setup at SS with wires estimated from the placement and ideal clocks, functional mode"
emit ""
emit [format "%-34s %9s %11s %6s  %-24s %9s %9s  %s" group wns_ps tns_ps fails "worst path cells R/L/SL" cells_ps wires_ps "start -> end"]

set core     [register_pins clk_core]
set half     [register_pins clk_half]
set quarter  [register_pins clk_quarter]
set groups [list \
  "loop stage 1 (loop_s1_*)"        [list -to [get_cells -hierarchical -quiet *loop_s1_*]] \
  "loop stage 2 (loop_s2_*)"        [list -to [get_cells -hierarchical -quiet *loop_s2_*]] \
  "within clk_core"                 [list -from $core -to $core] \
  "clk_core to clk_half"            [list -from $core -to $half] \
  "clk_core to clk_quarter"         [list -from $core -to $quarter] \
  "clk_half to clk_core"            [list -from $half -to $core] \
  "clk_quarter to clk_core"         [list -from $quarter -to $core] \
  "within clk_half"                 [list -from $half -to $half] \
  "within clk_quarter"              [list -from $quarter -to $quarter] \
  "clk_half to clk_quarter"         [list -from $half -to $quarter] \
  "clk_quarter to clk_half"         [list -from $quarter -to $half] \
  "in_* inputs"                     [list -from [port_list in_*]] \
  "in_ready output"                 [list -to [port_list in_ready]] \
  "out_ready input"                 [list -from [port_list out_ready]] \
  "out_* outputs"                   [list -to [port_list {out_valid out_last out_data[*]}]] \
  "div_sync input"                  [list -from [port_list div_sync]] \
  "line buffer SRAM inputs"         [list -to [macro_inputs u_line_buffer/*/u_macro]] \
  "output buffer SRAM inputs"       [list -to [macro_inputs u_out_buffer/*/u_macro]] \
]

foreach {name selection} $groups {
  set ends [find_timing_paths {*}$selection -path_delay max -corner slow \
              -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    emit [format "%-34s no paths" $name]
    continue
  }
  set total 0.0
  set fails 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr fails
    }
  }
  set worst [lindex $ends 0]
  lassign [path_profile $worst] counts cell_delay wire_delay
  set mix "[expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}] cells\
    [dict get $counts R]/[dict get $counts L]/[dict get $counts SL]"
  emit [format "%-34s %9.1f %11.1f %6d  %-24s %9.1f %9.1f  %s -> %s" $name [get_property $worst slack] $total $fails \
          $mix $cell_delay $wire_delay [get_full_name [get_property $worst startpoint]] \
          [get_full_name [get_property $worst endpoint]]]
}

# Cells of the block by threshold flavour
set counts [dict create R 0 L 0 SL 0 macro 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} || [string match CORE* [$master getType]]} {
    dict incr counts [flavour [$master getName]]
  }
}
emit ""
emit "cells by flavour: R [dict get $counts R], L [dict get $counts L], SL [dict get $counts SL], macros [dict get $counts macro]"
close $out
