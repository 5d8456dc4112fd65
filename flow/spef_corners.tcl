# =============================================================================
# spef_corners.tcl  One SPEF read against one read per corner
# =============================================================================

# The stages behind routing read their extraction with one read_spef for
# both corners. This probe times a routed stage five ways: without
# parasitics, after a read for the first corner alone, after that one read,
# after one read_spef -corner for each corner, and after an extraction in
# the session. It prints the worst setup and hold slack of every scene for
# each, and ends with an error when a figure is missing. It judges nothing:
# the three lines of a scene are read side by side.

source flow/setup.tcl
source flow/route_steps.tcl

set stage    $::env(SPEF_CORNERS_STAGE)
set out_file $::env(SPEF_CORNERS_REPORT)
set spef     [file join [stage_dir $stage] fbc.spef]
if {![file exists $spef]} {
  error "spef_corners: no $spef"
}

set ::clock_tree_built 1
load_modes $stage

set lines {}
proc scene_slacks {label} {
  global lines
  foreach scene [get_scenes] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        error "spef_corners: no $delay path in [get_name $scene] after $label"
      }
      lappend lines [format "%-12s %-8s %-6s %10.2f  %s" $label [get_name $scene] \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Without parasitics, and with the slow corner's alone, the fast lines show
# what an unannotated fast corner reads.
reread_constraints
scene_slacks none

read_spef -corner [lindex $::env(CORNERS) 0] $spef
reread_constraints
scene_slacks first_only

read_spef $spef
reread_constraints
scene_slacks one_read

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
reread_constraints
scene_slacks per_corner

extract_for_timing
reread_constraints
scene_slacks extracted

set file [open $out_file w]
puts $file "Worst slack by scene of stage $stage (ps): no parasitics, the first corner's alone, one read_spef for all corners, one read_spef -corner each, extraction in the session"
puts $file ""
puts $file [format "%-12s %-8s %-6s %10s  %s" read scene check slack endpoint]
foreach line $lines {
  puts $file $line
}
close $file
puts "spef_corners: wrote $out_file"
