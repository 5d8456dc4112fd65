# =============================================================================
# eco2.edits  ECO 2 difference on the speed grade's final netlist
# =============================================================================

# A packet loads the pending width, its release count and the beat count of
# a band that starts with it only when P is not 0. The input strip's decode
# already has packet & !b14 & P[13:8] != 0, the load term of the release
# lookup (u_in_port/_0995_), and bit 14 from the inverter behind its
# register (_5069_), so the new select needs no net of the input
# register's outputs, whose wires reach M6 and M7 (ECO 2's held layers).
#
#   hold = !(packet & P != 0)
#        = !(_0995_ | packet & b14)        AOI22 with its first pair joined
#   load = !hold                           INV
#   keep = hold & !reset = !(load | reset) NOR2
#
# Reset comes from its buffer beside the strip (the net on u_in_port/_2142_
# A), since the not-reset net also reaches the engines on M6 and M7. A
# buffer takes the hold select's seven mux pins off the AOI22, and a second
# one drives the keep term's ten pins, which the NOR2 left at 622 ps of
# slew at SS in run eco2-s1.

# gate   name            function  place and inputs                                               output
gate     eco2_hold       aoi22     near=u_in_port/_2099_ A1=u_in_port/_0995_ A2=u_in_port/_0995_ B1=u_in_port/_0948_ B2=_5069_ Y=eco2_hold
gate     eco2_load       inv       near=u_in_port/_2099_ A=eco2_hold                                            Y=eco2_load
gate     eco2_keep_low   nor2      near=u_in_port/_2196_ A=eco2_load B=pin:u_in_port/_2142_/A                   Y=eco2_keep_low
gate     eco2_keep       buf       near=u_in_port/_2196_ A=eco2_keep_low                                        Y=eco2_keep
gate     eco2_hold_buf   buf       near=u_in_port/_2099_ A=eco2_hold                                            Y=eco2_hold_buf

# The width muxes of pending_band_pairs, which also give pending_after,
# take the new load select. The release lookup's own load term keeps the
# packet, since it is false for P = 0 already.
move     u_in_port/_2101_   A1   eco2_load
move     u_in_port/_2105_   A1   eco2_load
move     u_in_port/_2111_   A1   eco2_load
move     u_in_port/_2117_   A1   eco2_load
move     u_in_port/_2123_   A2   eco2_load
move     u_in_port/_2133_   A1   eco2_load

# Their hold terms take the new hold select
move     u_in_port/_2101_   B2   eco2_hold_buf
move     u_in_port/_2105_   B2   eco2_hold_buf
move     u_in_port/_2111_   B2   eco2_hold_buf
move     u_in_port/_2117_   B2   eco2_hold_buf
move     u_in_port/_2123_   B1   eco2_hold_buf
move     u_in_port/_2133_   B2   eco2_hold_buf
move     u_in_port/_2191_   C1   eco2_hold_buf

# The hold-and-not-reset terms of pending_band_pairs and pending_release;
# pending_cfg keeps the packet's own term, with the slew buffer behind it.
move     u_in_port/_2148_   A1   eco2_keep
move     u_in_port/_2188_   B    eco2_keep
move     u_in_port/_2193_   B2   eco2_keep
move     u_in_port/_2194_   B2   eco2_keep
move     u_in_port/_2195_   B2   eco2_keep
move     u_in_port/_2196_   A2   eco2_keep
move     u_in_port/_2196_   A3   eco2_keep
move     u_in_port/_2200_   B2   eco2_keep
move     u_in_port/_2201_   A1   eco2_keep
move     u_in_port/_2203_   B    eco2_keep
