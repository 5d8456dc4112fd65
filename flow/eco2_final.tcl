# =============================================================================
# eco2_final.tcl  ECO 2's spliced layout as a stage database
# =============================================================================

source flow/setup.tcl
source flow/route_steps.tcl

read_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO2_SPLICED_DEF)
read_timing

# Figures of the routed stage, from its own checker and wiring check
set dir [stage_dir eco2]
file mkdir $dir
set drc [file join $dir drc.rpt]
count_route_violations $drc
save_stage eco2 def verilog
write_figures eco2 [route_figures eco2 $drc]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $dir fbc.spef]
