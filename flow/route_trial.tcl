# =============================================================================
# route_trial.tcl  Trial global route of a placed stage
# =============================================================================

# A floorplan is judged here, at global route, before the clock trees and
# the detailed route are spent on it. The stage's database is read and
# never written.

source flow/setup.tcl
source flow/route_steps.tcl

set stage $::env(ROUTE_TRIAL_STAGE)
set out [stage_dir route_trial_$stage]
file mkdir $out

read_libraries
read_db [file join [stage_dir $stage] fbc.odb]
source $::env(SET_RC_TCL)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

set congestion [file join $out congestion.rpt]
global_route -congestion_report_file $congestion -verbose -allow_congestion
set overflow [global_overflow $congestion]
puts "route_trial: $stage global route overflow $overflow gcell edges, see $congestion"

set file [open [file join $out overflow.txt] w]
puts $file "global_route_overflow $overflow"
close $file
