# =============================================================================
# grade_checks.mk  Floorplan and SRAM input checks and the SPEF probe of a grade
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan held to fbc8
# -----------------------------------------------------------------------------

# fbc8's flow folder, which the grade's targets in the Makefile pass
FBC8_FLOW ?=

# The placed DEF has no fences, so they are read from global placement.
FBC8_REFERENCE = --reference $(FBC8_FLOW)/place/fbc.def --reference-global $(FBC8_FLOW)/global_place/fbc.def

.PHONY: check-floorplan-fbc8 check-floorplan-fbc8-bad check-fbc8-flow

check-fbc8-flow:
	@test -n "$(FBC8_FLOW)" || { echo "$@: FBC8_FLOW is not set, give fbc8's flow folder"; exit 1; }
	@for file in place/fbc.def global_place/fbc.def; do \
	  test -s $(FBC8_FLOW)/$$file || { echo "$@: no $(FBC8_FLOW)/$$file"; exit 1; }; \
	done

# This file is read ahead of pnr.mk, which sets FLOW_BUILD, so the placed
# stage is asked for by its target.
check-floorplan-fbc8: check-fbc8-flow place
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk $(if $(FBC_VARIANT),flow/$(FBC_VARIANT).mk) --regions $(FLOW_BUILD)/floorplan/regions.json \
	  --lefs $(PICTURE_LEFS) $(CHECK_DEFS) $(if $(FLOORPLAN_ROUTED),--routed $(FLOORPLAN_ROUTED)) $(FBC8_REFERENCE)

# The same check on a copy of the placed DEF whose die is 1.08 um wider
# must fail, and fail on the die.
CHECK_BAD_FBC8 ?= $(FLOW_BUILD)/check_bad_fbc8

check-floorplan-fbc8-bad: check-fbc8-flow place
	@mkdir -p $(CHECK_BAD_FBC8)
	awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ && !done { $$7 += int(1.08 * units + 0.5); done = 1 } { print }' \
	  $(FLOW_BUILD)/place/fbc.def > $(CHECK_BAD_FBC8)/fbc.def
	@if cmp -s $(FLOW_BUILD)/place/fbc.def $(CHECK_BAD_FBC8)/fbc.def; then echo "$@: no die was widened"; exit 1; fi
	@$(PYTHON) flow/check_floorplan.py --config flow/config.mk $(if $(FBC_VARIANT),flow/$(FBC_VARIANT).mk) --regions $(FLOW_BUILD)/floorplan/regions.json \
	  --lefs $(PICTURE_LEFS) --floorplan $(FLOW_BUILD)/floorplan/fbc.def \
	  --global $(FLOW_BUILD)/$(SCAN_STITCH_FROM)/fbc.def --placed $(CHECK_BAD_FBC8)/fbc.def $(FBC8_REFERENCE) \
	  > $(CHECK_BAD_FBC8)/check.log 2>&1; status=$$?; grep -E '^(FAIL|check_floorplan)' $(CHECK_BAD_FBC8)/check.log; \
	  if [ $$status -ne 1 ]; then echo "$@: the check ended $$status on a wider die, not 1"; exit 1; fi; \
	  if ! grep -q '^FAIL  reference die ' $(CHECK_BAD_FBC8)/check.log; then \
	    echo "$@: the check failed, but not on the die"; exit 1; fi; \
	  echo "$@: the check failed on the wider die, as it must"

# -----------------------------------------------------------------------------
# SRAM inputs
# -----------------------------------------------------------------------------

# Worst setup slack at SS and hold slack at FF of every SRAM input bus, in
# both modes, on the routed stage SRAM_INPUTS_STAGE as it stands, timed
# from the stage's own SPEF. Pins under 0 and under SRAM_INPUTS_MARGIN (ps)
# are counted.
SRAM_INPUTS_STAGE  ?= final
SRAM_INPUTS_MARGIN ?= 16
SRAM_INPUTS_DIR    ?= $(BUILD)/sram_inputs
SRAM_INPUTS_REPORT  = $(SRAM_INPUTS_DIR)/$(SRAM_INPUTS_STAGE).txt

.PHONY: sram-inputs

sram-inputs:
	@for file in fbc.odb fbc.spef; do \
	  test -s $(FLOW_BUILD)/$(SRAM_INPUTS_STAGE)/$$file || { echo "$@: no $(FLOW_BUILD)/$(SRAM_INPUTS_STAGE)/$$file"; exit 1; }; \
	done
	@mkdir -p $(SRAM_INPUTS_DIR)
	@rm -f $(SRAM_INPUTS_REPORT)
	SRAM_INPUTS_STAGE=$(SRAM_INPUTS_STAGE) SRAM_INPUTS_MARGIN=$(SRAM_INPUTS_MARGIN) SRAM_INPUTS_REPORT=$(SRAM_INPUTS_REPORT) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/sram_inputs.tcl > $(SRAM_INPUTS_DIR)/$(SRAM_INPUTS_STAGE).log 2>&1 || \
	  { tail -20 $(SRAM_INPUTS_DIR)/$(SRAM_INPUTS_STAGE).log; echo "$@: failed, see $(SRAM_INPUTS_DIR)/$(SRAM_INPUTS_STAGE).log"; \
	    rm -f $(SRAM_INPUTS_REPORT); exit 1; }
	@test -s $(SRAM_INPUTS_REPORT) || { echo "$@: no $(SRAM_INPUTS_REPORT)"; exit 1; }
	@cat $(SRAM_INPUTS_REPORT)

# -----------------------------------------------------------------------------
# One SPEF read for both corners
# -----------------------------------------------------------------------------

# Worst setup and hold of every scene of a routed stage after one read_spef,
# after a read for each corner and after an extraction in the session
# (flow/spef_corners.tcl), so that the stages' single read is seen to
# annotate the fast corner too. A probe: it prints, and judges nothing.
SPEF_CORNERS_STAGE  ?= eco
SPEF_CORNERS_DIR    ?= $(BUILD)/spef_corners
SPEF_CORNERS_REPORT  = $(SPEF_CORNERS_DIR)/$(SPEF_CORNERS_STAGE).txt

.PHONY: spef-corners

spef-corners:
	@for file in fbc.odb fbc.spef; do \
	  test -s $(FLOW_BUILD)/$(SPEF_CORNERS_STAGE)/$$file || { echo "$@: no $(FLOW_BUILD)/$(SPEF_CORNERS_STAGE)/$$file"; exit 1; }; \
	done
	@mkdir -p $(SPEF_CORNERS_DIR)
	@rm -f $(SPEF_CORNERS_REPORT)
	SPEF_CORNERS_STAGE=$(SPEF_CORNERS_STAGE) SPEF_CORNERS_REPORT=$(SPEF_CORNERS_REPORT) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/spef_corners.tcl > $(SPEF_CORNERS_DIR)/$(SPEF_CORNERS_STAGE).log 2>&1 || \
	  { tail -20 $(SPEF_CORNERS_DIR)/$(SPEF_CORNERS_STAGE).log; echo "$@: failed, see $(SPEF_CORNERS_DIR)/$(SPEF_CORNERS_STAGE).log"; \
	    rm -f $(SPEF_CORNERS_REPORT); exit 1; }
	@test -s $(SPEF_CORNERS_REPORT) || { echo "$@: no $(SPEF_CORNERS_REPORT)"; exit 1; }
	@cat $(SPEF_CORNERS_REPORT)
