# =============================================================================
# eco2_route.tcl  Route of ECO 2's changed nets alone, in a scratch session
# =============================================================================

# Every other net is special wiring in the DEF that this session reads, so
# the router takes it as fixed metal and routes only the changed nets. The
# session reads the DEF, since a database that holds the routed nets would
# let the router move them.
source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO2_HELD_DEF)

set top $::env(ECO2_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
global_route -verbose

set_thread_count $::env(DRT_THREADS)
detailed_route \
  -output_drc $::env(ECO2_ROUTE_DRC) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $top \
  -verbose 1 \
  {*}[detail_route_args]
set_thread_count $::env(NUM_CORES)

write_def $::env(ECO2_ROUTED_DEF)
