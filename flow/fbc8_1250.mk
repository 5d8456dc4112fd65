# =============================================================================
# fbc8_1250.mk  Layout settings of the speed grade fbc8_1250
# =============================================================================

# Read in the grade's copy of the tree, whose variant.mk names it. The grade
# is fbc8 at a 1.25 GHz core clock (specification, section 14): fbc8's
# settings come first, and each setting below replaces one of them or adds
# one, with its reason.
include flow/fbc8.mk

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# clk_core 800 ps with 3% of setup uncertainty; the SDC derives the divided
# clocks from these, and the grade's sign-off modes give the same figures.
export FBC_CORE_PERIOD            = 800
export FBC_CORE_SETUP_UNCERTAINTY = 24

VARIANT_SDC_VARS = FBC_CORE_PERIOD FBC_CORE_SETUP_UNCERTAINTY

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chain order after the tree keeps the divider flops together, and at
# the grade's placement they came last in chain 1, so sign-off timed
# scan_out[1] from u_divider_half/sync_apply, which the divider clocks
# 199 ps ahead of the port registers' mean at SS, against the 40 ps port
# skew limit (run g1250-s2). No chain ends on a divider flop either.
export SCAN_NO_TAIL        = stage_q\[0\]|u_clocks/u_divider_

# -----------------------------------------------------------------------------
# Hold account
# -----------------------------------------------------------------------------

# fbc8 kept 4,219 hold cells (run fbc8-r8): 1,871 on SRAM inputs, 1,373 on
# D paths and scan hops within clk_core, and 975 elsewhere, mostly on the
# compositor inputs. Faster cells on the critical cones shorten their short
# paths as well, which adds to the D paths (a fifth more, about 280), and
# the SRAM inputs take delay cells by the rule below where fbc8 left them to
# the repair (a third more, about 620). That is 5,120, and the bound keeps
# 180 beside it: 5,300. Hold repair still pads nothing beyond its margin.
export HOLD_ACCOUNT_MAX    = 5300

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

# Setup aim of the ECO stage's repair. At 900 ps fbc8 repaired to 40 ps;
# at 800 ps the loop's stages and the crossings lose 88 to 97 ps, so the
# aim is half of that, which keeps 15 ps or more for the sign-off
# extraction, which read setup 5 to 6 ps better than the flow's.
export ECO_SETUP_MARGIN    = 20

# Delay cells ahead of SRAM inputs (review row G1). At 800 ps the packer's
# paths into the output buffer SRAMs keep about +74 ps of setup at SS, under
# fbc8's rule of four times the 30 ps hold margin, so most of fbc8's 891
# cells would drop out. Here a cell goes in where the pin keeps the setup
# aim at SS with the cell in place, timed again with it, so the rule
# follows from the cell's own delay (HB1xp67 at SS: about 35 to 50 ps at
# the SRAM inputs' slews and loads). A pin still under the 30 ps margin may
# take a second cell on the same rule: the margin covers the 7.5 ps of the
# repair plus the 8.4 ps by which sign-off read an SRAM clock pin later
# than the flow (fbc8's first sign-off), with room.
export ECO_SRAM_SETUP_AIM  = $(ECO_SETUP_MARGIN)
export ECO_SRAM_HOLD_CELLS = 2

VARIANT_ECO_VARS = ECO_SRAM_SETUP_AIM ECO_SRAM_HOLD_CELLS ECO_SLEW_MARGIN

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups for a later metal-only change (specification, section 15.1): the
# gates that a decode, control or datapath fix usually needs, a buffer and a
# delay cell for its repair, and a scan flop, all on one tie cell. @ takes
# the region's threshold. Sizes are the smallest of each function, so that a
# group is about 5 um of row.
export SPARE_GROUP        = nand2 NAND2xp5_ASAP7_75t_@ 2 nor2 NOR2xp33_ASAP7_75t_@ 2 inv INVx1_ASAP7_75t_@ 2 \
                            aoi22 AOI22xp5_ASAP7_75t_@ 1 oai22 OAI22xp5_ASAP7_75t_@ 1 xor2 XOR2xp5_ASAP7_75t_@ 1 \
                            ao22 AO22x1_ASAP7_75t_@ 1 buf BUFx4f_ASAP7_75t_@ 1 delay HB1xp67_ASAP7_75t_R 1 \
                            flop SDFHx1_ASAP7_75t_R 1
export SPARE_TIE_CELL     = TIELOx1_ASAP7_75t_R
export SPARE_TIE_PIN      = L

# A group a tile of about 25 x 25 um, and at least four a fence. Outside the
# fences a tile takes one where it holds 60 cells or more, which keeps four
# or more in each of the three zones and about 80 groups in all.
export SPARE_PITCH        = 25
export SPARE_MIN_GROUPS   = 4
export SPARE_MIN_CELLS    = 60
export SPARE_SKIP_FENCES  = _divider$$

# Regions timed on clk_core take LVT logic spares
export SPARE_FAST_REGIONS = engine0 engine1 engine2 engine3 engine4 engine5 engine6 engine7 gather packer

# Design-rule repair at the ECO stage, on the extracted wires and with the
# mode pins' nets timed too, with the slew limit taken 10% tighter. Run
# g1250-r5 left the clock muxes' select at 445 ps of slew at SS and run
# g1250-r6 a scan enable branch at 366 ps, against the Liberty's 320 ps
# (runs g1250-s5 and g1250-s6).
export ECO_SLEW_MARGIN = 10
