# =============================================================================
# config.mk  Layout settings of the fbc block
# =============================================================================

# -----------------------------------------------------------------------------
# Design and inputs
# -----------------------------------------------------------------------------

export DESIGN_NAME         = fbc
export PLATFORM            = asap7
export PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/$(PLATFORM)

export SYNTH_NETLIST_FILES ?= $(BUILD)/synth/fbc.v
export SDC_FILE            ?= constraints/fbc_func.sdc
export SHIFT_SDC_FILE      ?= constraints/fbc_shift.sdc

export NUM_CORES           ?= 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# RVT comes first: the wrappers instantiate RVT cells, and the first flavor
# gives taps, ties and hold buffers.
export ASAP7_USE_VT        = RVT LVT SLVT

LIB_DIR                    = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS                    = $(patsubst %VT,%,$(ASAP7_USE_VT))

export TECH_LEF            = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF              = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS     = $(foreach tag,$(filter-out R,$(VT_TAGS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                             $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# The SRAMs have one typical view only, so it stands in both corners.
MACRO_LIB_FILES            = $(LIB_DIR)/fakeram_256x128.lib \
                             $(LIB_DIR)/fakeram7_64x256.lib

corner_libs                = $(foreach vt,$(ASAP7_USE_VT), \
                               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(strip $(call corner_libs,SS) $(MACRO_LIB_FILES))
export FAST_LIB_FILES      = $(strip $(call corner_libs,FF) $(MACRO_LIB_FILES))

# The typical corner is used for the hand-off views alone.
export TYPICAL_LIB_FILES   = $(strip $(call corner_libs,TT) $(MACRO_LIB_FILES))

# DFFHQx4 has no scan twin, and the SDFH cells come in only by the swap.
export DONT_USE_CELLS      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export SET_RC_TCL          = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES           = $(PLATFORM_DIR)/rcx_patterns.rules
export TAP_CELL_NAME       = TAPCELL_ASAP7_75t_R
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export HOLD_BUF_CELL       = BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PLACE_SITE          = asap7sc7p5t
export CORE_UTILIZATION   ?= 63
export CORE_ASPECT_RATIO   = 0.7143
export CORE_MARGIN         = 1.08

# Largest cell density of a region after global placement, and the density
# at which fences are sized, in percent
export REGION_DENSITY      = 65
export FENCE_DENSITY       = 62

# Density of the first gather stage in the central channel, in percent.
# Every engine's two tiles (1,024 wires) end there, and at the fence
# density the channel overflowed the global route.
export GATHER_DENSITY      = 40

# Hold buffers expected on each SRAM input, counted into the channels
export SRAM_HOLD_BUFFERS   = 4

# -----------------------------------------------------------------------------
# Macros and pins
# -----------------------------------------------------------------------------

export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Free width between two facing SRAM pin edges, without halos
export SRAM_CHANNEL_MIN    = 4

export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5
export NORTH_PIN_PITCH     = 1.08

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Power grid and taps
# -----------------------------------------------------------------------------

export PDN_TCL             = flow/power_grid.tcl
export TAPCELL_TCL         = flow/tapcell.tcl
export TAP_DISTANCE        = 25
# M5 and M6 straps at 10.8 um: at 5.4 um the static drop was 0.39%, and
# the M2-to-M5 via stacks and the M6 straps took the tracks of 91 gcell
# edges that overflowed the global route at 63% utilization.
export PDN_STRAP_PITCH     = 10.8
export PDN_M5_OFFSET       = 0.3
# Stacked vias from the rails to the M5 straps inside the gather channel
# stand on every PDN_CHANNEL_STACKS-th strap column (1 all, 0 none). Every
# third column keeps the rails fed at 32.4 um at most.
export PDN_CHANNEL_STACKS ?= 3

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

export SCAN_CHAINS         = 16
export SCAN_SWAP_MAP       = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_NO_TAIL        = stage_q\[0\]
export SCAN_BUF_CELL       = BUFx4_ASAP7_75t_R
export SCAN_BUF_FANOUT     = 24
# Inverter that keeps a chain's polarity where the reorder moves its tail
export SCAN_TAIL_INVERTER  = INVx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.61
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS   = 0
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 5
export PLACE_REPAIR_TIMING = 1
export OR_SEED             = 1

# -----------------------------------------------------------------------------
# Trial clock tree
# -----------------------------------------------------------------------------

# LVT clock buffers: the RVT tree of 31,000 sinks came out 40 ps over the
# clk_core window.
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF        = BUFx16f_ASAP7_75t_L
export CTS_CLOCK_RC_LAYERS = M5 M6 M7
export CTS_TRUNK_LAYERS    = M6 M7
export CTS_MAX_SKEW        = 20

# Sign-off trees: smaller sink clusters of at most 40 um cut a level from
# the divided trees (clk_half 185 to 157 ps, clk_quarter 214 to 196 ps at
# the trial placement), whose latency adds to the divider's.
export CTS_ARGS            = -sink_clustering_size 48 -sink_clustering_max_diameter 40


# -----------------------------------------------------------------------------
# Sign-off clock trees
# -----------------------------------------------------------------------------

# Divider taps and clk_scan branches: repeaters from the core clock mux,
# one every segment (um)
export CTS_TAP_BUF         = BUFx16f_ASAP7_75t_SL
export CTS_TAP_SEGMENT     = 120

# Flavour of the divided trees' buffers
export CTS_DIVIDED_FLAVOR  = SL

# Cells of the way from each divider's output flop to its clock mux, by kind
export CTS_DIVIDER_CELLS   = SDFH SDFHx4_ASAP7_75t_SL INV INVx4_ASAP7_75t_SL BUF BUFx4_ASAP7_75t_SL AO22 AO22x2_ASAP7_75t_SL

# Leaf buffer of each SRAM clock pin, in the flavour of its tree, and how far
# ahead of the registers of its domain the SRAM is clocked (ps), which eases
# the SRAMs' 50 ps of hold
export CTS_SRAM_BUF        = BUFx12f_ASAP7_75t_L
export CTS_SRAM_LEAD       = 10

# Delay buffers at the roots of early trees, tried in this order; the first
# also delays the clk_scan branches. The trees are kept this far (ps) inside
# their windows, for what repair and routing add.
export CTS_WINDOW_MARGIN   = 5
export CTS_DELAY_BUFS      = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_R

# Delay cells of the clk_scan branches to the divided muxes, tried at each
# step. Flavours scale apart between SS and FF, so the mix is chosen on both.
export CTS_SCAN_DELAY_CELLS ?= BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R

# Hold repair may add buffers up to this share of the cells, in percent
export HOLD_BUFFER_PERCENT = 40
# Delay cells that hold repair may use beside the buffers. In shift mode the
# compositor inputs need about 56 ps of hold delay at FF, which took five to
# nine BUFx2 or BUFx4 an input in the input strip (run route63f).
export HOLD_DELAY_CELLS   ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps free for the
# detailed router. The platform's 0.25 left 3,000 overflowing gcell edges
# around the gather channel, where every engine's two tiles end; 0.15 with
# the channel at a lower density left 140 at the engines' borders.
export GRT_LAYER_ADJUSTMENT = 0.10

# Gcell edges that may overflow the global route before the stage stops.
# 42 stay at one track over: in two gcell columns inside the south engines,
# where the stacked vias from the M2 rails to an M5 strap cross the densest
# horizontal demand (moving the straps by 2.7 um moved the columns with
# them), and at the top edge over the north-west SRAM. 15 stay with no
# adjustment at all, and the detailed route closes them without a marker.
export GRT_OVERFLOW_LIMIT  = 60

# The detailed route runs on more threads than the other steps, and stops
# after this many seconds with what it has left.
export DRT_THREADS         = 8
export DRT_TIME_LIMIT      = 5400

# Fill cells of every flavour placed, with decaps
FILL_FLAVORS               = R L SL
export FILL_CELLS          = $(foreach flavor,$(FILL_FLAVORS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavor)))

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

export KLAYOUT_TECH_FILE   = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES           = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export GDS_ALLOW_EMPTY     = fakeram.*


# Rounds of the router's clock tree repair in the ECO stage, and the setup
# slack (ps) under which its timing round runs. At 40 ps the round also
# runs on a block that meets, and keeps setup and hold margin for the
# sign-off extraction (setup 25 to 40 ps, hold 2.6 to 4.8 ps).
export ECO_CLOCK_ROUNDS    = 3
export ECO_SETUP_MARGIN    = 40

# Hold margin (ps) of the ECO stage's repair. The sign-off extraction gave
# 2.1 ps less hold than the flow's on the same layout (run route63l, 4.7
# against 2.6 ps in shift mode at FF), and hold repair pads nothing beyond
# its margin.
export ECO_HOLD_MARGIN     = 7.5

# SRAM inputs get a delay cell where their hold slack is under this margin
# (ps), for the sign-off timing of the SRAM clock pins.
export ECO_SRAM_HOLD_MARGIN = 20
export ECO_SRAM_HOLD_CELL  = HB1xp67_ASAP7_75t_R

# -----------------------------------------------------------------------------
# ECO 1
# -----------------------------------------------------------------------------

# Names of the cells and nets that the ECO adds start with this, and rounds
# of routing and repair stop after this many.
export ECO1_PREFIX         = eco1
export ECO1_ROUNDS         = 3

# The ECO's build folder: the patched copy of the tree, its synthesis, the
# cones and the layout stage
ECO1_BUILD                ?= $(BUILD)/eco1
ECO1_SRC                   = $(ECO1_BUILD)/src
ECO1_SYNTH                 = $(ECO1_BUILD)/synth/fbc.v
ECO1_CONES                 = $(ECO1_BUILD)/cones
ECO1_EDITS                 = $(ECO1_CONES)/edits.tcl

# -----------------------------------------------------------------------------
# Derivatives
# -----------------------------------------------------------------------------

# A derivative's copy of the tree names its variant in variant.mk, and its
# own settings then come on top of these from flow/<variant>.mk. The release
# has no variant.mk.
-include variant.mk
ifneq ($(FBC_VARIANT),)
include flow/$(FBC_VARIANT).mk
endif
