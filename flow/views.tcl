# =============================================================================
# views.tcl  Hand-off views of the routed block, one corner a session
# =============================================================================

source flow/setup.tcl

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

# -----------------------------------------------------------------------------
# One corner alone
# -----------------------------------------------------------------------------

# With several corners loaded, the fast model took the slow corner's
# clock-to-output, which hides hold misses at the chip level.
define_corners $corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db [file join [stage_dir final] fbc.odb]

# The constraints come without set_driving_cell, because the model would
# count the clock driver into every arc. The clocks are propagated through
# the routed trees.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef [file join [stage_dir final] fbc.spef]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name fbc_$corner [file join $out fbc_$corner.lib]
puts "views: wrote fbc_$corner.lib"

# -----------------------------------------------------------------------------
# Corner-free views, written with the slow corner
# -----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out fbc.lef]
  write_verilog [file join $out fbc.v]
  puts "views: wrote fbc.lef and fbc.v"
}
