# =============================================================================
# fbc8.mk  Layout settings of the eight-engine derivative fbc8
# =============================================================================

# Read after flow/config.mk in the derivative's copy of the tree only. Each
# setting here replaces the release's, with its reason.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Engines by gather group: engines 0 to 3 take the two west columns of the
# middle region and engines 4 to 7 the east column and the east pair, so
# that each group's tile wires meet in one stretch of the channel. In the
# release's arrangement by size, both groups span the whole channel and its
# busiest cut needs 2,620 wires against 2,108 (make fbc8-track-count).
export ENGINE_ARRANGEMENT  = groups

# The distributor goes into the gap between the line buffer's macro rows,
# and its strip's 2.9 um go to the middle engines, whose fences came out at
# 65.6% with the strip, over the 65% rule.
export DISTRIBUTOR_PLACE   = west

# Eight spare rows about the first gather stage, for its 1,024 OR gates
# (106 um2), which join no unit. With four rows they found no room in the
# channel and were placed west of it, where 20 to 95 gcell edges overflowed.
export BUS_FREE_ROWS       = 8

# Free width between facing line buffer macros, 3 um against the release's
# 4: the 2 um go to the middle engines, which the spare rows took 0.6% from.
# The channels need 1.9 um for the line buffer's cells and hold buffers.
export SRAM_CHANNEL_MIN    = 3

VARIANT_FLOORPLAN_VARS     = ENGINE_ARRANGEMENT DISTRIBUTOR_PLACE BUS_FREE_ROWS

# -----------------------------------------------------------------------------
# Hold account
# -----------------------------------------------------------------------------

# Release 1.1 kept 3,740 hold cells: 1,006 on the compositor inputs and
# 1,340 on SRAM inputs, which an eighth engine leaves as they are, and about
# 1,400 elsewhere, which grow with the engine count to 1,600. The bound is
# that 3,940 with a fifth more for a new floorplan.
export HOLD_ACCOUNT_MAX    = 4730

# -----------------------------------------------------------------------------
# Sign-off clock trees
# -----------------------------------------------------------------------------

# The clk_core tree of 30,578 sinks came out at 393.5 to 407.1 ps in LVT
# (run fbc8-r1), over its 350 to 380 ps window, and the divided trees late
# with it. SLVT buffers speed it up, and the delay buffers then hold it in
# its window.
export CTS_CORE_FLAVOR     = SL

# The builder left the clk_core port's buffer 30 um west of the port, which
# put 36 um more wire ahead of the core mux than in the release (mux input
# at 59.4 against 42.4 ps). It goes beside the port.
export CTS_PORT_BUFFER_NEAR = 1

# Each divider's tap is about 100 um long (94 in the release), and sign-off
# read 79.0 ps of slew at TT on the clk_quarter divider's clock pins, over
# the 60 ps limit (run fbc8-r2). Taps get a second repeater half way along.
# A single repeater half way, with the mux driving the first half, put the
# mux output 29 ps later and every tree with it (run fbc8-r6).
export CTS_TAP_SEGMENT     = 60

# The clk_half divider's output flop headed a scan chain, so sign-off timed
# scan_in[1] against its clock, 227 ps ahead of the other port registers'
# mean, against the 45 ps port skew limit (run fbc8-r2). No chain starts on
# a divider flop.
export SCAN_NO_HEAD        = u_clocks/u_divider_

VARIANT_CTS_VARS           = CTS_CORE_FLAVOR CTS_PORT_BUFFER_NEAR SCAN_NO_HEAD

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

# SRAM inputs under 30 ps of hold at FF get a delay cell ahead of hold
# repair, against 20 ps in the release. Sign-off read the clock pin of
# output buffer set 0 bank 1 8.4 ps later than the flow's extraction, and its
# input wd_in[78] at -2.6 ps of hold against the flow's +6.1 (run fbc8-r2).
# A second pass after the repair, at 12 ps, found no pin under it on the
# repair's own estimate (run fbc8-r4).
export ECO_SRAM_HOLD_MARGIN = 30
