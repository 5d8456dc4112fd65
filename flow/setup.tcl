# =============================================================================
# setup.tcl  Libraries, corners and stage databases
# =============================================================================

set_thread_count $::env(NUM_CORES)

# Steps that need the router's own commands come from a file of the tool's
source $::env(PNR_STEPS)

proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Run again after cells are added, so that they reach VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc stage_dir {stage} {
  return [file join $::env(FLOW_BUILD) $stage]
}

proc load_stage {stage} {
  read_libraries
  read_db [file join [stage_dir $stage] fbc.odb]
  read_timing
}

proc save_stage {stage args} {
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db [file join $dir fbc.odb]
  if {"def" in $args} {
    write_def [file join $dir fbc.def]
  }
  if {"verilog" in $args} {
    write_verilog [file join $dir fbc.v]
  }
}

proc read_layout {} {
  set file [open [file join [stage_dir floorplan] regions.tcl]]
  set layout [read $file]
  close $file
  return $layout
}

# Database units from microns, on the manufacturing grid
proc dbu {microns} {
  set block [ord::get_db_block]
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  set block [ord::get_db_block]
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Modes for the stages behind the clock tree
# -----------------------------------------------------------------------------

# Functional constraints go under the mode func, which keeps the corner
# scenes. The shift mode comes in beside it once the tree stands, with a
# scene for each corner, so that every repair and report sees both modes.
proc load_modes {stage} {
  read_libraries
  read_db [file join [stage_dir $stage] fbc.odb]
  read_sdc -mode func $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# The shift scenes must stand before its constraints are read, because the
# port budgets look up register arrivals by scene.
proc add_shift_mode {} {
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode func
}

# Port budgets count from register arrivals, so the constraints are read
# again once the wires are estimated or extracted.
proc reread_constraints {} {
  read_sdc -mode func $::env(SDC_FILE)
  if {"shift" in [lmap mode [get_modes] {get_name $mode}]} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  }
  set_mode func
}

# Trunk nets that the clock tree stage listed go on the trunk layers.
proc route_trunks {} {
  set file [open [file join [stage_dir cts_tree] trunk_nets.txt]]
  set names [split [string trim [read $file]] \n]
  close $file
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "route_trunks: no net $name"
    }
  }
  keep_nets_on_layers [join $::env(CTS_TRUNK_LAYERS) -] $names
  puts "route_trunks: [llength $names] nets on $::env(CTS_TRUNK_LAYERS)"
}
