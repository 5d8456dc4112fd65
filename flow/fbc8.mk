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
# busiest cut needs 3,644 wires against 2,108 (track count, runs/fbc8.rst).
export ENGINE_ARRANGEMENT  = groups

# The distributor goes into the gap between the line buffer's macro rows,
# and its strip's 2.9 um go to the middle engines, whose fences came out at
# 65.6% with the strip, over the 65% rule.
export DISTRIBUTOR_PLACE   = west

VARIANT_FLOORPLAN_VARS     = ENGINE_ARRANGEMENT DISTRIBUTOR_PLACE
