# =============================================================================
# compare_sdc.tcl  Worst slacks of the routed block under one SDC
# =============================================================================

set out_dir $::env(COMPARE_OUT)

set_thread_count $::env(NUM_CORES)
file mkdir $out_dir
foreach name {slack.tsv ports.tsv compare.txt} {
  file delete -force [file join $out_dir $name]
}

# -----------------------------------------------------------------------------
# Routed block at one corner
# -----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(COMPARE_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(COMPARE_DEF)
read_spef $::env(COMPARE_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SPEF goes in first, because the committed SDC picks the register
# behind each port budget from the extracted clock arrivals as it is read.
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clock_names ne [lsort $::env(COMPARE_CLOCKS)]} {
  error "compare_sdc: $::env(COMPARE_SDC) defines the clocks {$clock_names}, not {$::env(COMPARE_CLOCKS)}"
}

# -----------------------------------------------------------------------------
# Worst slack by path group
# -----------------------------------------------------------------------------

proc format_slack {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Clock groups hold the setup and hold checks, the asynchronous group the
# recovery and removal checks of the resets.
proc check_name {group delay} {
  if {$group eq "asynchronous"} {
    return [dict get {max recovery min removal} $delay]
  }
  if {$group in $::clock_names} {
    return [dict get {max setup min hold} $delay]
  }
  return $delay
}

set rows {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach delay {max min} {
    set path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    set slack none
    if {[llength $path]} {
      set slack [format_slack [get_property [lindex $path 0] slack]]
    }
    if {$group in $clock_names && $slack eq "none"} {
      error "compare_sdc: no [check_name $group $delay] path in clock $group"
    }
    lappend rows [list $group [check_name $group $delay] $slack]
  }
}

set file [open [file join $out_dir slack.tsv] w]
puts $file [join {group check slack_ps} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# -----------------------------------------------------------------------------
# Worst slack through each port
# -----------------------------------------------------------------------------

# Most port paths are far from the worst of their clock, so every port is
# compared on its own to catch a single changed delay.
set file [open [file join $out_dir ports.tsv] w]
puts $file [join {port setup_ps hold_ps} \t]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set pin [sta::get_port_pin [dict get $ports $name]]
  set setup [format_slack [get_property $pin slack_max]]
  set hold [format_slack [get_property $pin slack_min]]
  puts $file [join [list $name $setup $hold] \t]
}
close $file

foreach row $rows {
  puts [format "compare_sdc: %-14s %-9s %10s" {*}$row]
}

# -----------------------------------------------------------------------------
# Comparison with the reference tables
# -----------------------------------------------------------------------------

if {![info exists ::env(COMPARE_REFERENCE)] || $::env(COMPARE_REFERENCE) eq ""} {
  exit 0
}

set mode      $::env(COMPARE_MODE)
set corner    $::env(COMPARE_CORNER)
set reference $::env(COMPARE_REFERENCE)
set tolerance $::env(COMPARE_TOLERANCE_PS)
set old_label [file tail $reference]
set new_label [file tail $out_dir]

proc read_rows {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return [lmap line [lrange $lines 1 end] {split $line \t}]
}

# Tables map a key to a slack. Port rows give one key for each check.
proc group_table {dir} {
  set table {}
  foreach row [read_rows [file join $dir slack.tsv]] {
    lassign $row group check slack
    dict set table [list $group $check] $slack
  }
  return $table
}

proc port_table {dir} {
  set table {}
  foreach row [read_rows [file join $dir ports.tsv]] {
    lassign $row port setup hold
    dict set table [list $port setup] $setup
    dict set table [list $port hold] $hold
  }
  return $table
}

proc lookup {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return missing
}

# A row missing on either side, or a slack on one side only, differs.
proc differs {old new} {
  if {![string is double -strict $old] || ![string is double -strict $new]} {
    return [expr {$old ne $new || $old eq "missing"}]
  }
  return [expr {abs($new - $old) > $::tolerance}]
}

# Keys in the reference's order, then any that only the new table has
proc all_keys {old new} {
  set keys [dict keys $old]
  foreach key [dict keys $new] {
    if {![dict exists $old $key]} {
      lappend keys $key
    }
  }
  return $keys
}

proc compare_tables {old new} {
  set misses {}
  foreach key [all_keys $old $new] {
    set before [lookup $old $key]
    set after [lookup $new $key]
    if {[differs $before $after]} {
      lappend misses [list {*}$key $before $after]
    }
  }
  return $misses
}

set old_groups [group_table $reference]
set new_groups [group_table $out_dir]
set old_ports  [port_table $reference]
set new_ports  [port_table $out_dir]

set group_misses [compare_tables $old_groups $new_groups]
set port_misses  [compare_tables $old_ports $new_ports]

set row_format "%-6s %-8s %-14s %-9s %12s %12s %9s  %s"
set lines [list [format $row_format mode corner group check $old_label $new_label diff_ps result]]
foreach key [all_keys $old_groups $new_groups] {
  set before [lookup $old_groups $key]
  set after [lookup $new_groups $key]
  set diff -
  if {[string is double -strict $before] && [string is double -strict $after]} {
    set diff [format %.3f [expr {$after - $before}]]
  }
  set result [expr {[differs $before $after] ? "DIFFERS" : "same"}]
  lappend lines [format $row_format $mode $corner {*}$key $before $after $diff $result]
}

lappend lines "" "ports $mode $corner: [llength [dict keys $old_ports]] port slacks compared, [llength $port_misses] differ"
foreach miss [lrange $port_misses 0 19] {
  lappend lines [format "  %-16s %-5s %12s %12s" {*}$miss]
}

set misses [expr {[llength $group_misses] + [llength $port_misses]}]
if {$misses} {
  lappend lines "compare_sdc: FAIL, $misses slacks of $::env(COMPARE_SDC) differ from $old_label by more than $tolerance ps"
} else {
  lappend lines "compare_sdc: pass, every slack of $::env(COMPARE_SDC) within $tolerance ps of $old_label"
}

set file [open [file join $out_dir compare.txt] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

exit [expr {$misses ? 1 : 0}]
