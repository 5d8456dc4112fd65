# =============================================================================
# hold.sed  Wrong edit: stage_last held through reset
# =============================================================================

160s/^      stage_last   <= '0;$/      stage_last   <= fbc_stage_reset_pick::chosen($sformatf("%m")) ? stage_last : '0;/
