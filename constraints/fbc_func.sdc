# =============================================================================
# fbc_func.sdc  Functional mode constraints
# =============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Periods and setup uncertainties of the functional clocks (ps). Each comes
# from a Tcl or environment variable of the same name, which a sign-off
# configuration's modes and a layout's settings give; without one it is
# the release's figure. The divided clocks take two and four times the
# core clock's figures, and the setup uncertainty stays at 3% of a period.
foreach {fbc_name fbc_default} {FBC_CORE_PERIOD 900 FBC_CORE_SETUP_UNCERTAINTY 27} {
    if {[info exists ::$fbc_name]} {
        set fbc_value [set ::$fbc_name]
    } elseif {[info exists ::env($fbc_name)]} {
        set fbc_value $::env($fbc_name)
    } else {
        set fbc_value $fbc_default
    }
    if {![string is double -strict $fbc_value] || $fbc_value <= 0} {
        error "fbc_func.sdc: $fbc_name is '$fbc_value', not a positive number of ps"
    }
    set $fbc_name $fbc_value
}
set core_period      $FBC_CORE_PERIOD
set core_uncertainty $FBC_CORE_SETUP_UNCERTAINTY

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# The divided clocks start at their clock mux outputs, behind the divider
# flops, so that the divider and the mux are in their source latency.
create_generated_clock -name clk_half -source [get_ports clk_core] \
    -master_clock clk_core -divide_by 2 [get_pins u_clocks/u_mux_half/u_mux/Y]

# Same for the quarter clock
create_generated_clock -name clk_quarter -source [get_ports clk_core] \
    -master_clock clk_core -divide_by 4 [get_pins u_clocks/u_mux_quarter/u_mux/Y]

# Latencies after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup $core_uncertainty                 [get_clocks clk_core]
set_clock_uncertainty -setup [expr {2 * $core_uncertainty}] [get_clocks clk_half]
set_clock_uncertainty -setup [expr {4 * $core_uncertainty}] [get_clocks clk_quarter]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_half clk_quarter}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds scan_mode low, so every clock mux selects its
# functional clock and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode holds scan_en low, so the flops load their D inputs and
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have one typical view for every corner, so their delays
# carry a 10% derate in place of the 5% of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The chip's clock controller drives both clock pins with a BUFx8. Every
# other input comes from the edge repeater of a neighbour block (BUFx4).
# Each output sees one such repeater input (0.5 fF) at the end of at most
# 50 um of M4 or M5 (0.17 fF/um), which is 9 fF, rounded up to 10 fF.
set clock_ports [get_ports {clk_core clk_scan}]
set data_inputs [get_ports {rst_n div_sync scan_mode scan_en scan_in[*] in_valid in_cfg in_data[*] out_ready}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Compositor input, west edge (clk_half)
set half_edge [at_mean_arrival clk_half]
set compositor_inputs [get_ports {in_valid in_cfg in_data[*]}]

set_input_delay  {*}$half_edge -max 800 $compositor_inputs
set_input_delay  {*}$half_edge -min 0   $compositor_inputs
set_output_delay {*}$half_edge -max 900 [get_ports in_ready]
set_output_delay {*}$half_edge -min 0   [get_ports in_ready]

# Memory write port, east edge (clk_quarter)
set quarter_edge [at_mean_arrival clk_quarter]
set memory_outputs [get_ports {out_valid out_last out_data[*]}]

set_output_delay {*}$quarter_edge -max 1550 $memory_outputs
set_output_delay {*}$quarter_edge -min 0    $memory_outputs
set_input_delay  {*}$quarter_edge -max 1700 [get_ports out_ready]
set_input_delay  {*}$quarter_edge -min 0    [get_ports out_ready]

# Divider sync, north edge (clk_core)
set core_edge [at_mean_arrival clk_core]

set_input_delay {*}$core_edge -max 400 [get_ports div_sync]
set_input_delay {*}$core_edge -min 0   [get_ports div_sync]

# Scan ports, north edge. The chains carry no data while scan_en is low,
# but the stitched ports still reach the scan flops, so they take the
# north edge budget of div_sync on clk_core.
set_input_delay  {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# rst_n is asynchronous. It must reach the first stage of each reset
# synchronizer within one core period, wherever the tree places that stage,
# and it has no hold relation to any clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

