# =============================================================================
# pnr.mk  Layout stages from floorplan to GDS, on laypnr
# =============================================================================

BUILD     ?= build

include flow/config.mk

export FLOW_BUILD = $(BUILD)/flow
export PNR_STEPS  = tools/pnr_steps.tcl
PNR               = laypnr
OPENROAD          = openroad
PYTHON           ?= python3

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# A stage reruns when the hash of its own scripts, settings and predecessor
# changes, never on a file date alone. Every stage sources the router's own
# steps through setup.tcl.
LIB_VARS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES CORNERS DONT_USE_CELLS SET_RC_TCL

floorplan_SCRIPT    = flow/floorplan.tcl
floorplan_INPUTS    = flow/setup.tcl $(PNR_STEPS) flow/units.tcl $(SYNTH_NETLIST_FILES) $(SDC_FILE)
floorplan_VARS      = $(LIB_VARS) DESIGN_NAME PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN \
                      REGION_DENSITY FENCE_DENSITY GATHER_DENSITY SRAM_HOLD_BUFFERS SRAM_CHANNEL_MIN MACRO_ROWS_HALO_X \
                      MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
                      TAP_CELL_NAME HOLD_BUF_CELL SCAN_SWAP_MAP
# A derivative's own floorplan settings, none in the release
floorplan_VARS     += $(VARIANT_FLOORPLAN_VARS)

# Variables that a speed grade gives the functional SDC (its periods and
# uncertainties), none in the release, whose SDC then takes its defaults.
# Every stage that reads the SDC hashes them.
SDC_STAGES          = floorplan global_place place cts_trial cts_tree cts route eco

macros_SCRIPT       = flow/macro_place.tcl
macros_INPUTS       = flow/setup.tcl $(PNR_STEPS) flow/pin_place.tcl $(FLOW_BUILD)/floorplan/fbc.odb $(FLOW_BUILD)/floorplan/regions.tcl
macros_VARS         = MACRO_PLACE_HALO IO_PLACER_H IO_PLACER_V NORTH_PIN_PITCH PDN_STRAP_PITCH PDN_M5_OFFSET

grid_SCRIPT         = $(PDN_TCL)
grid_INPUTS         = flow/setup.tcl $(PNR_STEPS) $(TAPCELL_TCL) $(FLOW_BUILD)/macros/fbc.odb $(FLOW_BUILD)/floorplan/regions.tcl
grid_VARS           = TAP_CELL_NAME TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_STRAP_PITCH PDN_M5_OFFSET PDN_CHANNEL_STACKS

scan_swap_SCRIPT    = flow/scan_swap.tcl
scan_swap_INPUTS    = flow/setup.tcl $(PNR_STEPS) $(FLOW_BUILD)/grid/fbc.odb
scan_swap_VARS      = SCAN_SWAP_MAP

global_place_SCRIPT = flow/global_place.tcl
global_place_INPUTS = flow/setup.tcl $(PNR_STEPS) flow/units.tcl flow/fences.tcl flow/placement.tcl $(SDC_FILE) \
                      $(FLOW_BUILD)/scan_swap/fbc.odb $(FLOW_BUILD)/floorplan/regions.tcl
global_place_VARS   = $(LIB_VARS) PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN OR_SEED

# Spare groups go in after global placement where a variant lists them, and
# scan stitching then starts from that stage.
spares_SCRIPT       = flow/spares.tcl
spares_INPUTS       = flow/setup.tcl $(PNR_STEPS) flow/clock_roots.tcl $(FLOW_BUILD)/global_place/fbc.odb \
                      $(FLOW_BUILD)/floorplan/regions.tcl
spares_VARS         = $(LIB_VARS) SPARE_GROUP SPARE_PITCH SPARE_MIN_GROUPS SPARE_MIN_CELLS SPARE_SKIP_FENCES \
                      SPARE_FAST_REGIONS SPARE_TIE_CELL SPARE_TIE_PIN

export SCAN_STITCH_FROM = $(if $(SPARE_GROUP),spares,global_place)

scan_stitch_SCRIPT  = flow/scan_stitch.tcl
scan_stitch_INPUTS  = flow/setup.tcl $(PNR_STEPS) flow/clock_roots.tcl $(FLOW_BUILD)/$(SCAN_STITCH_FROM)/fbc.odb
scan_stitch_VARS    = SCAN_CHAINS SCAN_NO_TAIL SCAN_BUF_CELL SCAN_BUF_FANOUT SCAN_STITCH_FROM

place_SCRIPT        = flow/detail_place.tcl
place_INPUTS        = flow/setup.tcl $(PNR_STEPS) flow/placement.tcl flow/timing_report.tcl $(SDC_FILE) \
                      $(FLOW_BUILD)/scan_stitch/fbc.odb
place_VARS          = $(LIB_VARS) DONT_BUFFER_PORTS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN PLACE_REPAIR_TIMING

cts_trial_SCRIPT    = flow/cts_trial.tcl
cts_trial_INPUTS    = flow/setup.tcl $(PNR_STEPS) flow/clock_roots.tcl flow/units.tcl flow/placement.tcl flow/timing_report.tcl \
                      $(SDC_FILE) $(FLOW_BUILD)/place/fbc.odb
cts_trial_VARS      = $(LIB_VARS) CTS_BUF_LIST CTS_ROOT_BUF CTS_CLOCK_RC_LAYERS CTS_TRUNK_LAYERS CTS_MAX_SKEW

CTS_VARS            = CTS_BUF_LIST CTS_ROOT_BUF CTS_CLOCK_RC_LAYERS CTS_TRUNK_LAYERS CTS_MAX_SKEW CTS_ARGS CTS_TAP_BUF \
                      CTS_TAP_SEGMENT CTS_DIVIDED_FLAVOR CTS_DIVIDER_CELLS CTS_SRAM_BUF CTS_SRAM_LEAD CTS_DELAY_BUFS CTS_SCAN_DELAY_CELLS CTS_WINDOW_MARGIN

cts_tree_SCRIPT     = flow/cts_tree.tcl
cts_tree_INPUTS     = flow/setup.tcl $(PNR_STEPS) flow/clock_roots.tcl flow/units.tcl flow/placement.tcl flow/clock_budget.tcl \
                      flow/clock_cells.tcl flow/scan_order.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_BUILD)/place/fbc.odb
cts_tree_VARS       = $(LIB_VARS) $(CTS_VARS) SCAN_CHAINS SCAN_NO_TAIL SCAN_TAIL_INVERTER $(VARIANT_CTS_VARS)

cts_SCRIPT          = flow/cts.tcl
cts_INPUTS          = flow/setup.tcl $(PNR_STEPS) flow/placement.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_BUILD)/cts_tree/fbc.odb
cts_VARS            = $(LIB_VARS) CTS_CLOCK_RC_LAYERS CTS_TRUNK_LAYERS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_DELAY_CELLS \
                      HOLD_BUFFER_PERCENT

ROUTE_VARS          = $(LIB_VARS) CTS_CLOCK_RC_LAYERS CTS_TRUNK_LAYERS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                      HOLD_BUFFER_PERCENT HOLD_DELAY_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
                      GRT_LAYER_ADJUSTMENT GRT_OVERFLOW_LIMIT DRT_THREADS DRT_TIME_LIMIT FILL_CELLS RCX_RULES

route_SCRIPT        = flow/route.tcl
route_INPUTS        = flow/setup.tcl $(PNR_STEPS) flow/placement.tcl flow/route_steps.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) \
                      $(FLOW_BUILD)/cts/fbc.odb
route_VARS          = $(ROUTE_VARS)

eco_SCRIPT          = flow/eco.tcl
eco_INPUTS          = flow/setup.tcl $(PNR_STEPS) flow/clock_roots.tcl flow/units.tcl flow/placement.tcl flow/clock_budget.tcl \
                      flow/clock_cells.tcl flow/route_steps.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) \
                      $(FLOW_BUILD)/route/fbc.odb
eco_VARS            = $(ROUTE_VARS) ECO_CLOCK_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SRAM_HOLD_MARGIN ECO_SRAM_HOLD_CELL CTS_WINDOW_MARGIN
# A derivative's own ECO settings, none in the release
eco_VARS           += $(VARIANT_ECO_VARS)

PNR_STAGES = floorplan macros grid scan_swap global_place spares scan_stitch place cts_trial cts_tree cts route eco

$(foreach stage,$(SDC_STAGES),$(eval $(stage)_VARS += $$(VARIANT_SDC_VARS)))

# -----------------------------------------------------------------------------
# Stamps and stage rules
# -----------------------------------------------------------------------------

.PHONY: pnr-force
pnr-force:

$(FLOW_BUILD)/%/inputs.sha: pnr-force
	@mkdir -p $(@D)
	@{ $(foreach var,$($*_VARS),printf '%s=%s\n' '$(var)' '$($(var))';) \
	   sha256sum $($*_SCRIPT) $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# The netlist is made by synthesis when its sources are newer; give make
# -o with its path to keep the one that is there.
$(FLOW_BUILD)/floorplan/inputs.sha:    $(SYNTH_NETLIST_FILES)
$(FLOW_BUILD)/macros/inputs.sha:       $(FLOW_BUILD)/floorplan/fbc.odb
$(FLOW_BUILD)/grid/inputs.sha:         $(FLOW_BUILD)/macros/fbc.odb
$(FLOW_BUILD)/scan_swap/inputs.sha:    $(FLOW_BUILD)/grid/fbc.odb
$(FLOW_BUILD)/global_place/inputs.sha: $(FLOW_BUILD)/scan_swap/fbc.odb
$(FLOW_BUILD)/spares/inputs.sha:       $(FLOW_BUILD)/global_place/fbc.odb
$(FLOW_BUILD)/scan_stitch/inputs.sha:  $(FLOW_BUILD)/$(SCAN_STITCH_FROM)/fbc.odb
$(FLOW_BUILD)/place/inputs.sha:        $(FLOW_BUILD)/scan_stitch/fbc.odb
$(FLOW_BUILD)/cts_trial/inputs.sha:    $(FLOW_BUILD)/place/fbc.odb
$(FLOW_BUILD)/cts_tree/inputs.sha:     $(FLOW_BUILD)/place/fbc.odb
$(FLOW_BUILD)/cts/inputs.sha:          $(FLOW_BUILD)/cts_tree/fbc.odb
$(FLOW_BUILD)/route/inputs.sha:        $(FLOW_BUILD)/cts/fbc.odb
$(FLOW_BUILD)/eco/inputs.sha:          $(FLOW_BUILD)/route/fbc.odb

# The log keeps the tool's whole output; the run time goes beside it.
$(FLOW_BUILD)/%/fbc.odb: $(FLOW_BUILD)/%/inputs.sha
	@echo "$*: running $($*_SCRIPT)"
	@start=$$(date +%s); \
	$(PNR) -threads $(NUM_CORES) -exit $($*_SCRIPT) > $(@D)/$*.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/$*.log; echo "$*: failed, see $(@D)/$*.log"; rm -f $@; exit 1; fi
	@echo "$*: done in $$(cat $(@D)/runtime.txt)"

# The detailed route runs on DRT_THREADS and sets them itself; the session
# starts on NUM_CORES like every other.

.PRECIOUS: $(FLOW_BUILD)/%/fbc.odb $(FLOW_BUILD)/%/inputs.sha

# Figures of a stage behind the clock tree, in a session of their own: the
# latency budget is read with the functional mode alone, since a pin's
# arrival in a session with both modes is the later of the two.
REPORT_INPUTS = flow/report.tcl flow/setup.tcl $(PNR_STEPS) flow/clock_roots.tcl flow/units.tcl flow/clock_budget.tcl \
                flow/timing_report.tcl flow/stage_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

$(FLOW_BUILD)/%/report.txt: $(FLOW_BUILD)/%/fbc.odb $(REPORT_INPUTS)
	@echo "$*: report"
	@REPORT_STAGE=$* $(PNR) -threads $(NUM_CORES) -exit flow/report.tcl > $(@D)/report.log 2>&1 || \
	  { tail -20 $(@D)/report.log; echo "$*: report failed, see $(@D)/report.log"; rm -f $@; exit 1; }
	@cat $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: floorplan place cts-trial cts-tree cts route eco final layout-picture layout-picture-routed check-floorplan check-floorplan-bad \
        check-floorplan-setting-bad

floorplan: $(FLOW_BUILD)/scan_swap/fbc.odb

place: $(FLOW_BUILD)/place/fbc.odb

cts-trial: $(FLOW_BUILD)/cts_trial/fbc.odb

cts-tree: $(FLOW_BUILD)/cts_tree/report.txt

cts: $(FLOW_BUILD)/cts/report.txt

# -----------------------------------------------------------------------------
# GDS and the final database
# -----------------------------------------------------------------------------

# KLayout streams the DEF with the platform's layer map and keeps every cell
# as an instance of its library layout.
KLAYOUT   = klayout
GDS_LEFS  = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(FLOW_BUILD)/%/fbc.gds: $(FLOW_BUILD)/%/fbc.odb flow/stream_gds.py
	@echo "$*: streaming GDS"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(FLOW_BUILD)/$*/fbc.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd top=$(DESIGN_NAME) -rd lefs="$(GDS_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(@D)/gds.log 2>&1 || \
	  { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@grep '^stream_gds' $(@D)/gds.log | tail -9

# build/flow/final holds the last stage that was asked for: the routed
# block after make route, the same after make eco once the ECO has run.
FINAL = $(FLOW_BUILD)/final

define publish
	@mkdir -p $(FINAL)
	@for file in fbc.odb fbc.def fbc.v fbc.spef fbc.gds report.txt; do cp $(FLOW_BUILD)/$(1)/$$file $(FINAL)/$$file; done
	@echo "$(1)" > $(FINAL)/stage.txt
	@echo "final: from $(1)"
endef

route: $(FLOW_BUILD)/route/report.txt $(FLOW_BUILD)/route/fbc.gds
	$(call publish,route)

# The route stage's report carries the global route overflow, which the
# ECO stage's report does not repeat.
eco: $(FLOW_BUILD)/route/report.txt $(FLOW_BUILD)/eco/report.txt $(FLOW_BUILD)/eco/fbc.gds
	$(call publish,eco)

final: eco

PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

layout-picture: $(FLOW_BUILD)/picture/fbc.png

$(FLOW_BUILD)/picture/fbc.png: $(FLOW_BUILD)/place/fbc.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/place/fbc.def PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_FILE=$@ $(OPENROAD) -threads $(NUM_CORES) -no_splash -exit flow/picture.tcl \
	  > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# The routed block, from the final DEF: cells by unit, fences, M5 to M7
# straps, no signal wires. The viewer writes a full-colour picture, which is
# cut to 64 colours to keep the committed file small.
MAGICK ?= magick

layout-picture-routed: $(FLOW_BUILD)/picture/fbc_routed.png

$(FLOW_BUILD)/picture/fbc_routed.png: $(FINAL)/stage.txt $(FLOW_BUILD)/floorplan/regions.tcl \
                                      flow/picture_routed.tcl flow/units.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/fbc.def PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_REGIONS=$(FLOW_BUILD)/floorplan/regions.tcl PICTURE_FILE=$(@D)/fbc_routed_full.png \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -exit flow/picture_routed.tcl \
	  > $(@D)/picture_routed.log 2>&1 || { tail -20 $(@D)/picture_routed.log; exit 1; }
	$(MAGICK) $(@D)/fbc_routed_full.png -limit thread $(NUM_CORES) +dither -colors 64 PNG8:$@

CHECK_DEFS = --floorplan $(FLOW_BUILD)/floorplan/fbc.def \
             --global $(FLOW_BUILD)/$(SCAN_STITCH_FROM)/fbc.def \
             --placed $(FLOW_BUILD)/place/fbc.def

# With FLOORPLAN_ROUTED set to a routed DEF, its wiring layers are checked too.
FLOORPLAN_ROUTED ?=

check-floorplan: $(FLOW_BUILD)/place/fbc.odb
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk $(if $(FBC_VARIANT),flow/$(FBC_VARIANT).mk) --regions $(FLOW_BUILD)/floorplan/regions.json \
	  --lefs $(PICTURE_LEFS) $(CHECK_DEFS) $(if $(FLOORPLAN_ROUTED),--routed $(FLOORPLAN_ROUTED))

# The same check on a copy of the placed DEF with one SRAM turned R180 (S)
# must fail.
CHECK_BAD = $(FLOW_BUILD)/check_bad

check-floorplan-bad: $(FLOW_BUILD)/place/fbc.odb
	@mkdir -p $(CHECK_BAD)
	sed -E '0,/fakeram_256x128 \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) (N|FN)/s//fakeram_256x128 + \1 ( \2 \3 ) S/' \
	  $(FLOW_BUILD)/place/fbc.def > $(CHECK_BAD)/fbc.def
	@if cmp -s $(FLOW_BUILD)/place/fbc.def $(CHECK_BAD)/fbc.def; then echo "check-floorplan-bad: no macro was turned"; exit 1; fi
	@$(PYTHON) flow/check_floorplan.py --config flow/config.mk $(if $(FBC_VARIANT),flow/$(FBC_VARIANT).mk) --regions $(FLOW_BUILD)/floorplan/regions.json \
	  --lefs $(PICTURE_LEFS) --floorplan $(FLOW_BUILD)/floorplan/fbc.def \
	  --global $(FLOW_BUILD)/$(SCAN_STITCH_FROM)/fbc.def --placed $(CHECK_BAD)/fbc.def \
	  > $(CHECK_BAD)/check.log 2>&1; status=$$?; cat $(CHECK_BAD)/check.log; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-bad: the check ended $$status on a turned macro, not 1"; exit 1; fi; \
	  echo "check-floorplan-bad: the check failed on the turned macro, as it must"

# The same check on the same placed design, with CORE_UTILIZATION at 58 in
# its environment, must fail on that setting.
check-floorplan-setting-bad: $(FLOW_BUILD)/place/fbc.odb
	@mkdir -p $(CHECK_BAD)
	@CORE_UTILIZATION=58 $(PYTHON) flow/check_floorplan.py --config flow/config.mk $(if $(FBC_VARIANT),flow/$(FBC_VARIANT).mk) \
	  --regions $(FLOW_BUILD)/floorplan/regions.json --lefs $(PICTURE_LEFS) $(CHECK_DEFS) \
	  > $(CHECK_BAD)/setting.log 2>&1; status=$$?; grep -E '^(FAIL|check_floorplan)|environment' $(CHECK_BAD)/setting.log; \
	  if [ $$status -ne 1 ]; then echo "$@: the check ended $$status with CORE_UTILIZATION at 58, not 1"; exit 1; fi; \
	  if ! grep -q '^FAIL  CORE_UTILIZATION ' $(CHECK_BAD)/setting.log; then \
	    echo "$@: the check failed, but not on CORE_UTILIZATION"; exit 1; fi; \
	  echo "$@: the check failed on CORE_UTILIZATION at 58, as it must"

# Hold paths from the compositor inputs at FF, with the buffers behind each
# input, for the stage INPUT_HOLD_STAGE
.PHONY: input-hold
INPUT_HOLD_STAGE ?= eco

input-hold: $(FLOW_BUILD)/$(INPUT_HOLD_STAGE)/fbc.odb
	INPUT_HOLD_STAGE=$(INPUT_HOLD_STAGE) INPUT_HOLD_CORNERS=fast INPUT_HOLD_REPORT=$(FLOW_BUILD)/$(INPUT_HOLD_STAGE)/input_hold.txt \
	  $(PNR) -threads $(NUM_CORES) -exit flow/input_hold.tcl > $(FLOW_BUILD)/$(INPUT_HOLD_STAGE)/input_hold.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/$(INPUT_HOLD_STAGE)/input_hold.log; exit 1; }
	@sed -n '1,/^=== scene/p' $(FLOW_BUILD)/$(INPUT_HOLD_STAGE)/input_hold.txt

# Hold cells of a stage by the check that needs them, with the clock arrival
# of each tree in both modes. The stage is read as it stands, never rebuilt,
# so that another build's layout can be accounted with FLOW_BUILD. It fails on a hold cell that feeds no timed
# pin, and on more hold cells than HOLD_ACCOUNT_MAX: release 1.1 keeps at
# most half of release 1.0's 13,280 (run full4).
.PHONY: hold-account hold-account-bad
HOLD_ACCOUNT_STAGE ?= eco
HOLD_ACCOUNT_DIR   ?= $(FLOW_BUILD)/$(HOLD_ACCOUNT_STAGE)/hold_account
HOLD_ACCOUNT_MAX   ?= 6640
# The margin that the stage's own hold repair aimed at
HOLD_ACCOUNT_MARGIN ?= $(if $(filter eco,$(HOLD_ACCOUNT_STAGE)),$(ECO_HOLD_MARGIN),$(HOLD_SLACK_MARGIN))
HOLD_ACCOUNT_STAGES ?= cts=$(FLOW_BUILD)/cts/fbc.def route=$(FLOW_BUILD)/route/fbc.v
HOLD_ACCOUNT_ARGS   = --stage $(HOLD_ACCOUNT_STAGE) --margin $(HOLD_ACCOUNT_MARGIN) --max $(HOLD_ACCOUNT_MAX) \
                      --stages $(HOLD_ACCOUNT_STAGES)

hold-account:
	@test -s $(FLOW_BUILD)/$(HOLD_ACCOUNT_STAGE)/fbc.odb || { echo "hold-account: no stage $(HOLD_ACCOUNT_STAGE) in $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(HOLD_ACCOUNT_DIR)
	HOLD_ACCOUNT_STAGE=$(HOLD_ACCOUNT_STAGE) HOLD_ACCOUNT_DIR=$(HOLD_ACCOUNT_DIR) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/hold_account.tcl > $(HOLD_ACCOUNT_DIR)/account.log 2>&1 || \
	  { tail -20 $(HOLD_ACCOUNT_DIR)/account.log; exit 1; }
	TREE_ARRIVALS_STAGE=$(HOLD_ACCOUNT_STAGE) TREE_ARRIVALS_REPORT=$(HOLD_ACCOUNT_DIR)/trees.txt \
	  $(PNR) -threads $(NUM_CORES) -exit flow/tree_arrivals.tcl > $(HOLD_ACCOUNT_DIR)/trees.log 2>&1 || \
	  { tail -20 $(HOLD_ACCOUNT_DIR)/trees.log; exit 1; }
	$(PYTHON) checks/hold_account.py --dir $(HOLD_ACCOUNT_DIR) $(HOLD_ACCOUNT_ARGS) \
	  --trees $(HOLD_ACCOUNT_DIR)/trees.txt --out $(HOLD_ACCOUNT_DIR)/account.txt

# The account of a copy in which one hold cell feeds no pin must fail, and
# fail on that cell: the copy holds every input of the good account, and any
# other failure (a missing file, a crash) fails this target too.
HOLD_ACCOUNT_FILES = cells.tsv paths.tsv clocks.tsv sample.rpt wires.txt
hold-account-bad:
	@for file in $(HOLD_ACCOUNT_FILES); do \
	  test -s $(HOLD_ACCOUNT_DIR)/$$file || { echo "hold-account-bad: no $(HOLD_ACCOUNT_DIR)/$$file, run make hold-account first"; exit 1; }; \
	done
	@rm -rf $(HOLD_ACCOUNT_DIR)/bad && mkdir -p $(HOLD_ACCOUNT_DIR)/bad
	@cd $(HOLD_ACCOUNT_DIR) && cp $(filter-out cells.tsv,$(HOLD_ACCOUNT_FILES)) bad/
	@awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $$3 = "" } { print }' $(HOLD_ACCOUNT_DIR)/cells.tsv > $(HOLD_ACCOUNT_DIR)/bad/cells.tsv
	@cell=$$(awk -F '\t' 'NR == 2 { print $$1 }' $(HOLD_ACCOUNT_DIR)/cells.tsv); \
	  $(PYTHON) checks/hold_account.py --dir $(HOLD_ACCOUNT_DIR)/bad $(HOLD_ACCOUNT_ARGS) \
	  --trees $(HOLD_ACCOUNT_DIR)/trees.txt --out $(HOLD_ACCOUNT_DIR)/bad/account.txt > $(HOLD_ACCOUNT_DIR)/bad/account.log 2>&1; \
	  status=$$?; tail -1 $(HOLD_ACCOUNT_DIR)/bad/account.log; \
	  if [ $$status -eq 0 ]; then echo "hold-account-bad: a cell that feeds no pin passed"; exit 1; fi; \
	  if [ "$$(tail -1 $(HOLD_ACCOUNT_DIR)/bad/account.log)" != "hold account FAIL: $$cell feeds no pin" ]; then \
	    echo "hold-account-bad: the account failed, but not on $$cell feeding no pin"; exit 1; fi; \
	  echo "hold-account-bad: the account failed on $$cell, which feeds no pin, as it must"

# Runs one script of one's own in the flow's settings, for a look at a stage
.PHONY: pnr-script
pnr-script:
	$(PNR) -threads $(NUM_CORES) -exit $(SCRIPT)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
# at each corner, all of the final stage. Each Liberty view and each SDC is
# written in a session of its own.
VIEW_DIR     = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift
VIEW_SDC     = $(VIEW_DIR)/model.sdc

view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
view_libs   = $($(shell echo $(call view_corner,$(1)) | tr a-z A-Z)_LIB_FILES)
view_source = $(if $(filter func,$(call view_mode,$(1))),$(SDC_FILE),$(SHIFT_SDC_FILE))

VIEW_HANDOFF_SDC = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/fbc_$(mode)_$(corner).sdc))

.PHONY: views views-sdc-compare views-sdc-compare-bad

# Copies of the committed SDC left by earlier runs are removed, because
# they do not read without the sign-off helper.
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/fbc_$(corner).lib) $(VIEW_DIR)/fbc.lef $(VIEW_HANDOFF_SDC)
	@cp $(FINAL)/fbc.gds $(FINAL)/fbc.def $(FINAL)/fbc.spef $(VIEW_DIR)/
	@rm -f $(VIEW_DIR)/$(notdir $(SDC_FILE)) $(VIEW_DIR)/$(notdir $(SHIFT_SDC_FILE))
	@echo "views: from $$(cat $(FINAL)/stage.txt)"
	@ls -l $(VIEW_DIR)

# A clean checkout has no final stage yet.
$(FINAL)/stage.txt:
	$(MAKE) --no-print-directory final

$(VIEW_SDC): $(SDC_FILE) $(FINAL)/stage.txt
	@mkdir -p $(@D)
	{ $(foreach var,$(VARIANT_SDC_VARS),echo 'set ::$(var) $($(var))';) grep -v '^set_driving_cell' $(SDC_FILE); } > $@

$(VIEW_DIR)/fbc_%.lib: $(FINAL)/stage.txt $(VIEW_SDC) flow/views.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) VIEW_LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	  $(PNR) -threads $(NUM_CORES) -exit flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 || \
	  { tail -20 $(VIEW_DIR)/views_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "views: no $@"; exit 1; }

$(VIEW_DIR)/fbc.lef: $(VIEW_DIR)/fbc_slow.lib
	@test -s $@ || { echo "views: no $@"; exit 1; }

# The committed SDC takes its port budgets from the sign-off helper, which
# picks a reference register near the mean clock arrival as it is read. The
# hand-off SDC is that reading written out. It is made by OpenROAD, as the
# sign-off timing is: laypnr runs the helper's other branch, which picks
# other registers, and its SDC missed the committed port slacks by up to
# 0.8 ps (functional mode, slow corner).
$(VIEW_DIR)/fbc_%.sdc: $(FINAL)/stage.txt flow/handoff_sdc.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_SDC_IN=$(call view_source,$*) \
	  VIEW_SDC_OUT=$@ VIEW_LIB_FILES="$(call view_libs,$*)" \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -exit flow/handoff_sdc.tcl > $(VIEW_DIR)/handoff_$*.log 2>&1 || \
	  { tail -20 $(VIEW_DIR)/handoff_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "views: no $@"; exit 1; }

# Both SDCs of a mode and corner are timed on the routed block, each in a
# session of its own. The worst slack of every path group and through every
# port must agree within VIEW_COMPARE_TOLERANCE (ps).
VIEW_COMPARE_DIR       = $(dir $(VIEW_DIR))views_compare
VIEW_COMPARE_CORNERS   = $(VIEW_CORNERS)
VIEW_COMPARE_TOLERANCE = 0.1
VIEW_FUNC_CLOCKS       = clk_core clk_half clk_quarter
VIEW_SHIFT_CLOCKS      = clk_scan

view_clocks = $(if $(filter func,$(call view_mode,$(1))),$(VIEW_FUNC_CLOCKS),$(VIEW_SHIFT_CLOCKS))

VIEW_COMPARISONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_COMPARE_CORNERS),\
                     $(VIEW_COMPARE_DIR)/$(mode)_$(corner)/handoff/compare.txt))

.PRECIOUS: $(VIEW_DIR)/fbc_%.sdc $(VIEW_COMPARE_DIR)/%/committed/slack.tsv

# Arguments: mode and corner (func_slow), SDC, output folder, reference folder
view_compare = mkdir -p $(3) && COMPARE_MODE=$(call view_mode,$(1)) COMPARE_CORNER=$(call view_corner,$(1)) \
  COMPARE_SDC=$(2) COMPARE_OUT=$(3) COMPARE_REFERENCE=$(4) COMPARE_CLOCKS="$(call view_clocks,$(1))" \
  COMPARE_LIB_FILES="$(call view_libs,$(1))" COMPARE_DEF=$(FINAL)/fbc.def COMPARE_SPEF=$(FINAL)/fbc.spef \
  COMPARE_TOLERANCE_PS=$(VIEW_COMPARE_TOLERANCE) \
  $(OPENROAD) -threads $(NUM_CORES) -no_splash -exit flow/compare_sdc.tcl > $(3)/compare.log 2>&1

$(VIEW_COMPARE_DIR)/%/committed/slack.tsv: $(FINAL)/stage.txt flow/compare_sdc.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	@echo "views-sdc-compare: $(call view_source,$*) at $(call view_corner,$*)"
	@$(call view_compare,$*,$(call view_source,$*),$(@D),) || \
	  { tail -20 $(@D)/compare.log; echo "views-sdc-compare: $* not timed, see $(@D)/compare.log"; rm -f $@; exit 1; }
	@test -s $@ || { echo "views-sdc-compare: no $@"; exit 1; }

# A session ends 0 with a pass and 1 with a difference, both written to
# compare.txt. Any other end means that the comparison could not run.
$(VIEW_COMPARE_DIR)/%/handoff/compare.txt: $(VIEW_COMPARE_DIR)/%/committed/slack.tsv $(VIEW_DIR)/fbc_%.sdc
	@echo "views-sdc-compare: $(VIEW_DIR)/fbc_$*.sdc"
	@$(call view_compare,$*,$(VIEW_DIR)/fbc_$*.sdc,$(@D),$(VIEW_COMPARE_DIR)/$*/committed); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^compare_sdc: pass' $@ 2>/dev/null; then exit 0; fi; \
	  if [ $$status -eq 1 ] && grep -q '^compare_sdc: FAIL' $@ 2>/dev/null; then exit 0; fi; \
	  tail -20 $(@D)/compare.log; echo "views-sdc-compare: $* not compared, see $(@D)/compare.log"; rm -f $@; exit 1

views-sdc-compare: $(VIEW_COMPARISONS)
	@{ head -1 $(firstword $(VIEW_COMPARISONS)); \
	   for file in $(VIEW_COMPARISONS); do sed -n '2,/^$$/p' $$file | sed '/^$$/d'; done; echo; \
	   grep -h -A21 '^ports ' $(VIEW_COMPARISONS) | grep -v '^--$$'; } | tee $(VIEW_COMPARE_DIR)/compare.txt
	@failed=$$(grep -L '^compare_sdc: pass' $(VIEW_COMPARISONS)); \
	  if [ -n "$$failed" ]; then echo "views-sdc-compare: FAIL in" $$failed; exit 1; fi; \
	  echo "views-sdc-compare: every hand-off SDC times as its committed SDC"

# The comparison must fail on a copy of the functional SDC at the slow
# corner whose in_cfg input delay is 50 ps later.
VIEW_BAD = $(VIEW_COMPARE_DIR)/bad

views-sdc-compare-bad: $(VIEW_COMPARE_DIR)/func_slow/committed/slack.tsv $(VIEW_DIR)/fbc_func_slow.sdc
	@mkdir -p $(VIEW_BAD)
	sed -E 's/^set_input_delay 800\.0000 (.* -max .*\[get_ports \{in_cfg\}\])$$/set_input_delay 850.0000 \1/' \
	  $(VIEW_DIR)/fbc_func_slow.sdc > $(VIEW_BAD)/fbc_func_slow.sdc
	@if cmp -s $(VIEW_DIR)/fbc_func_slow.sdc $(VIEW_BAD)/fbc_func_slow.sdc; then \
	  echo "views-sdc-compare-bad: no delay was changed"; exit 1; fi
	@$(call view_compare,func_slow,$(VIEW_BAD)/fbc_func_slow.sdc,$(VIEW_BAD),$(VIEW_COMPARE_DIR)/func_slow/committed); \
	  status=$$?; cat $(VIEW_BAD)/compare.txt 2>/dev/null; \
	  if [ $$status -ne 1 ] || ! grep -q '^compare_sdc: FAIL' $(VIEW_BAD)/compare.txt 2>/dev/null; then \
	    tail -20 $(VIEW_BAD)/compare.log; echo "views-sdc-compare-bad: the comparison ended $$status without a difference"; exit 1; fi; \
	  if ! grep -q '^  in_cfg ' $(VIEW_BAD)/compare.txt; then \
	    echo "views-sdc-compare-bad: in_cfg is not among the differences"; exit 1; fi; \
	  echo "views-sdc-compare-bad: the comparison failed on the later in_cfg delay, as it must"

# -----------------------------------------------------------------------------
# ECO 1 on the release's final database
# -----------------------------------------------------------------------------

# The stage reads the release's final stage and writes only into the ECO's
# own build folder. Files that later steps read from the release's stages
# are copied beside it, so that no step of the ECO writes into the release.
ECO1_FLOW    = $(ECO1_BUILD)/flow
ECO1_STAGE   = $(ECO1_FLOW)/eco1
ECO1_FINAL   = $(ECO1_FLOW)/final
ECO1_SHARED  = floorplan/regions.tcl floorplan/regions.json floorplan/fbc.def global_place/fbc.def place/fbc.v \
               scan_stitch/chains.txt cts_tree/trunk_nets.txt cts/fbc.def route/fbc.v route/report.txt eco/fbc.v

eco1_INPUTS  = flow/eco1.tcl flow/setup.tcl $(PNR_STEPS) flow/clock_roots.tcl flow/units.tcl flow/placement.tcl \
               flow/clock_budget.tcl flow/route_steps.tcl flow/scan_order.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) \
               $(ECO1_EDITS) $(FINAL)/fbc.odb $(FINAL)/fbc.spef $(FLOW_BUILD)/floorplan/regions.tcl
eco1_VARS    = $(ROUTE_VARS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO1_PREFIX ECO1_ROUNDS SCAN_SWAP_MAP SCAN_CHAINS $(VARIANT_SDC_VARS)

.PHONY: eco1 eco1-clock-bad

$(ECO1_STAGE)/inputs.sha: pnr-force $(FINAL)/stage.txt $(ECO1_EDITS)
	@mkdir -p $(@D)
	@{ $(foreach var,$(eco1_VARS),printf '%s=%s\n' '$(var)' '$($(var))';) sha256sum $(eco1_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: inputs changed"; fi

$(ECO1_STAGE)/fbc.odb: $(ECO1_STAGE)/inputs.sha
	@echo "eco1: running flow/eco1.tcl on $(FINAL)/fbc.odb"
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO1_FLOW) ECO1_BASE=$(FLOW_BUILD) ECO1_EDITS=$(ECO1_EDITS) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco1.tcl > $(@D)/eco1.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/eco1.log; echo "eco1: failed, see $(@D)/eco1.log"; rm -f $@; exit 1; fi
	@for file in $(ECO1_SHARED); do mkdir -p $(ECO1_FLOW)/$$(dirname $$file); cp $(FLOW_BUILD)/$$file $(ECO1_FLOW)/$$file; done
	@echo "eco1: done in $$(cat $(@D)/runtime.txt)"

$(ECO1_STAGE)/report.txt: $(ECO1_STAGE)/fbc.odb $(REPORT_INPUTS)
	@echo "eco1: report"
	@REPORT_STAGE=eco1 FLOW_BUILD=$(ECO1_FLOW) $(PNR) -threads $(NUM_CORES) -exit flow/report.tcl > $(@D)/report.log 2>&1 || \
	  { tail -20 $(@D)/report.log; echo "eco1: report failed, see $(@D)/report.log"; rm -f $@; exit 1; }
	@cat $@

$(ECO1_STAGE)/fbc.gds: $(ECO1_STAGE)/fbc.odb flow/stream_gds.py
	@echo "eco1: streaming GDS"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(ECO1_STAGE)/fbc.def -rd out=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd top=$(DESIGN_NAME) -rd lefs="$(GDS_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(@D)/gds.log 2>&1 || \
	  { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@grep '^stream_gds' $(@D)/gds.log | tail -9

eco1: $(ECO1_STAGE)/report.txt $(ECO1_STAGE)/fbc.gds
	@mkdir -p $(ECO1_FINAL)
	@for file in fbc.odb fbc.def fbc.v fbc.spef fbc.gds report.txt chains.txt; do cp $(ECO1_STAGE)/$$file $(ECO1_FINAL)/$$file; done
	@echo eco1 > $(ECO1_FINAL)/stage.txt
	@echo "eco1 final: from eco1"

# The stage must stop at its clock check when one new flop is moved to the
# clock of a neighbouring gate of the same tree: the configuration register
# of engine 0 onto the clock of a pack stage chunk.
ECO1_CLOCK_FAULT    = engine[0].u_engine/cfg_frame_first$$_DFF_P_
ECO1_CLOCK_FAULT_TO = engine[0].u_engine/u_pack/g_chunk[0].chunk_a[0]$$_DFF_P_

eco1-clock-bad: $(ECO1_EDITS) $(FINAL)/stage.txt
	@mkdir -p $(ECO1_BUILD)/clock_bad/eco1
	@FLOW_BUILD=$(ECO1_BUILD)/clock_bad ECO1_BASE=$(FLOW_BUILD) ECO1_EDITS=$(ECO1_EDITS) \
	  ECO1_CLOCK_FAULT='$(ECO1_CLOCK_FAULT)' ECO1_CLOCK_FAULT_TO='$(ECO1_CLOCK_FAULT_TO)' \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco1.tcl > $(ECO1_BUILD)/clock_bad/eco1.log 2>&1; status=$$?; \
	  grep -E 'eco1: (fault|clock)' $(ECO1_BUILD)/clock_bad/eco1.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'new registers on another clock' $(ECO1_BUILD)/clock_bad/eco1.log; then \
	    echo "eco1-clock-bad: the stage did not stop at its clock check"; exit 1; fi; \
	  echo "eco1-clock-bad: the clock check failed on the moved flop, as it must"

# Trial global route of a placed stage, for judging a floorplan before the
# clock trees (ROUTE_TRIAL_STAGE: place or cts)
.PHONY: route-trial
ROUTE_TRIAL_STAGE ?= place

route-trial: $(FLOW_BUILD)/$(ROUTE_TRIAL_STAGE)/fbc.odb flow/route_trial.tcl
	@mkdir -p $(FLOW_BUILD)/route_trial_$(ROUTE_TRIAL_STAGE)
	ROUTE_TRIAL_STAGE=$(ROUTE_TRIAL_STAGE) $(PNR) -threads $(NUM_CORES) -exit flow/route_trial.tcl \
	  > $(FLOW_BUILD)/route_trial_$(ROUTE_TRIAL_STAGE)/route_trial.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/route_trial_$(ROUTE_TRIAL_STAGE)/route_trial.log; exit 1; }
	@grep '^route_trial' $(FLOW_BUILD)/route_trial_$(ROUTE_TRIAL_STAGE)/route_trial.log

# -----------------------------------------------------------------------------
# Timing plan
# -----------------------------------------------------------------------------

# Setup slack by path group of a placed stage, of this layout or of another
# one (TIMING_PLAN_FLOW), at the clock figures of this tree's settings
TIMING_PLAN_FLOW  ?= $(FLOW_BUILD)
TIMING_PLAN_STAGE ?= place
TIMING_PLAN_OUT   ?= $(BUILD)/timing_plan/$(TIMING_PLAN_STAGE).txt

.PHONY: timing-plan
timing-plan:
	@mkdir -p $(dir $(TIMING_PLAN_OUT))
	TIMING_PLAN_FLOW=$(abspath $(TIMING_PLAN_FLOW)) TIMING_PLAN_STAGE=$(TIMING_PLAN_STAGE) TIMING_PLAN_OUT=$(abspath $(TIMING_PLAN_OUT)) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/timing_plan.tcl > $(basename $(TIMING_PLAN_OUT)).log 2>&1 || \
	  { tail -20 $(basename $(TIMING_PLAN_OUT)).log; echo "timing-plan: failed"; exit 1; }

# -----------------------------------------------------------------------------
# Picture by threshold flavour
# -----------------------------------------------------------------------------

layout-picture-vt: $(FLOW_BUILD)/picture/fbc_vt.png

$(FLOW_BUILD)/picture/fbc_vt.png: $(FINAL)/stage.txt flow/picture_vt.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/fbc.def PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_FILE=$(@D)/fbc_vt_full.png \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -exit flow/picture_vt.tcl > $(@D)/picture_vt.log 2>&1 || \
	  { tail -20 $(@D)/picture_vt.log; exit 1; }
	@grep '^picture_vt:' $(@D)/picture_vt.log
	$(MAGICK) $(@D)/fbc_vt_full.png -limit thread $(NUM_CORES) +dither -colors 32 PNG8:$@

.PHONY: layout-picture-vt

# -----------------------------------------------------------------------------
# ECO 2 on the speed grade's final database, metal only
# -----------------------------------------------------------------------------

# The edits connect spare cells of the base (ECO2_BASE, the grade's flow
# folder) and move loads; the changed nets are then routed alone in a
# scratch session that holds every other net as special wiring, and their
# wiring is spliced back into the edited DEF. The chain reruns when the
# hash of its scripts, settings, edits or base changes.
ECO2_BASE      ?=
ECO2_EDITS     ?=
ECO2_TOP_LAYER ?= M5
ECO2_STAGE      = $(FLOW_BUILD)/eco2
ECO2_SHARED     = floorplan/regions.tcl floorplan/regions.json floorplan/fbc.def global_place/fbc.def spares/fbc.def \
                  spares/spares.txt place/fbc.v place/fbc.def scan_stitch/chains.txt cts_tree/trunk_nets.txt cts/fbc.def \
                  route/fbc.v route/report.txt eco/fbc.v eco/hold_account

eco2_INPUTS = flow/eco2_edit.tcl flow/eco2_route.tcl flow/eco2_final.tcl flow/eco2_wiring.py flow/setup.tcl \
              flow/route_steps.tcl $(PNR_STEPS) $(SDC_FILE) $(ECO2_EDITS) $(ECO2_BASE)/final/fbc.odb
eco2_VARS   = $(LIB_VARS) MIN_ROUTING_LAYER ECO2_TOP_LAYER DRT_THREADS DRT_TIME_LIMIT RCX_RULES

.PHONY: eco2 eco2-check-base

eco2-check-base:
	@test -n "$(ECO2_BASE)" -a -n "$(ECO2_EDITS)" || { echo "eco2: give ECO2_BASE and ECO2_EDITS"; exit 1; }
	@test -s $(ECO2_BASE)/final/fbc.odb || { echo "eco2: no $(ECO2_BASE)/final/fbc.odb"; exit 1; }

$(ECO2_STAGE)/inputs.sha: pnr-force eco2-check-base
	@mkdir -p $(@D)
	@{ $(foreach var,$(eco2_VARS),printf '%s=%s\n' '$(var)' '$($(var))';) sha256sum $(eco2_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: inputs changed"; fi

$(ECO2_STAGE)/fbc.odb: $(ECO2_STAGE)/inputs.sha
	@echo "eco2: edits on $(ECO2_BASE)/final/fbc.odb"
	@start=$$(date +%s); mkdir -p $(FLOW_BUILD)/eco2_route; \
	ECO2_BASE=$(ECO2_BASE) ECO2_EDITS=$(ECO2_EDITS) $(PNR) -threads $(NUM_CORES) -exit flow/eco2_edit.tcl \
	  > $(FLOW_BUILD)/eco2_route/edit.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco2_route/edit.log; rm -f $@; exit 1; }; \
	grep '^eco2:' $(FLOW_BUILD)/eco2_route/edit.log; \
	$(PYTHON) flow/eco2_wiring.py hold --def $(FLOW_BUILD)/eco2_edit/fbc.def --changed $(FLOW_BUILD)/eco2_edit/changed_nets.txt \
	  --tech-lef $(TECH_LEF) --out $(FLOW_BUILD)/eco2_route/held.def || { rm -f $@; exit 1; }; \
	ECO2_HELD_DEF=$(FLOW_BUILD)/eco2_route/held.def ECO2_ROUTED_DEF=$(FLOW_BUILD)/eco2_route/routed.def \
	ECO2_ROUTE_DRC=$(FLOW_BUILD)/eco2_route/drc.rpt ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco2_route.tcl > $(FLOW_BUILD)/eco2_route/route.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/eco2_route/route.log; rm -f $@; exit 1; }; \
	$(PYTHON) flow/eco2_wiring.py splice --def $(FLOW_BUILD)/eco2_edit/fbc.def --routed $(FLOW_BUILD)/eco2_route/routed.def \
	  --changed $(FLOW_BUILD)/eco2_edit/changed_nets.txt --out $(FLOW_BUILD)/eco2_route/spliced.def || { rm -f $@; exit 1; }; \
	ECO2_SPLICED_DEF=$(FLOW_BUILD)/eco2_route/spliced.def $(PNR) -threads $(NUM_CORES) -exit flow/eco2_final.tcl \
	  > $(@D)/eco2.log 2>&1 || { tail -20 $(@D)/eco2.log; rm -f $@; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	@for file in $(ECO2_SHARED); do mkdir -p $(FLOW_BUILD)/$$(dirname $$file); cp -r $(ECO2_BASE)/$$file $(FLOW_BUILD)/$$file; done
	@echo "eco2: done in $$(cat $(@D)/runtime.txt)"

eco2: $(ECO2_STAGE)/report.txt $(ECO2_STAGE)/fbc.gds
	$(call publish,eco2)

# -----------------------------------------------------------------------------
# Spare cells picture
# -----------------------------------------------------------------------------

# Spares free and used on the final layout of a variant with spare groups,
# with a closer view of the first used group
.PHONY: layout-picture-spares

layout-picture-spares: $(FLOW_BUILD)/picture/fbc_spares.png

$(FLOW_BUILD)/picture/fbc_spares.png: $(FINAL)/fbc.def flow/picture_spares.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/fbc.def PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_REGIONS=$(FLOW_BUILD)/floorplan/regions.tcl PICTURE_FILE=$(@D)/fbc_spares_full.png \
	  PICTURE_ZOOM_FILE=$(@D)/fbc_spares_zoom_full.png \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -exit flow/picture_spares.tcl \
	  > $(@D)/picture_spares.log 2>&1 || { tail -20 $(@D)/picture_spares.log; exit 1; }
	$(MAGICK) $(@D)/fbc_spares_full.png -resize 1100x +dither -colors 64 PNG8:$@
	$(MAGICK) $(@D)/fbc_spares_zoom_full.png -resize 700x +dither -colors 64 PNG8:$(@D)/fbc_spares_zoom.png
