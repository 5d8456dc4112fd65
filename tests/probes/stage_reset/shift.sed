# =============================================================================
# shift.sed  stage_last without its reset, as the netlist mutant
# =============================================================================

160s/^      stage_last   <= '0;$/      stage_last   <= fbc_stage_reset_pick::chosen($sformatf("%m")) ? {stage_last[5:2], active \&\& (slot == 6'd63)} : '0;/
