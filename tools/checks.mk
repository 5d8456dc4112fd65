# =============================================================================
# checks.mk  Clock and layout measurements of the specification
# =============================================================================

# The including Makefile keeps its own default goal.
CHECKS_OUTER_GOAL := $(.DEFAULT_GOAL)

ifndef DESIGN_NAME
include flow/config.mk
endif

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

CHECK_THREADS        = 4
CHECK_OPENROAD      ?= openroad
CHECK_PYTHON        ?= python3

CHECK_STAGE         ?= final
CHECK_FLOW          ?= $(BUILD)/flow
CHECK_DIR           ?= $(BUILD)/checks
CHECK_OUT           ?= $(CHECK_DIR)/$(CHECK_STAGE)

CHECK_DEF           ?= $(CHECK_FLOW)/$(CHECK_STAGE)/fbc.def
# A routed stage must have its SPEF; the others are estimated.
CHECK_ROUTED_STAGES  = route eco final
CHECK_SPEF          ?= $(if $(filter $(CHECK_STAGE),$(CHECK_ROUTED_STAGES)),$(CHECK_FLOW)/$(CHECK_STAGE)/fbc.spef)
CHECK_FLOORPLAN_DEF ?= $(CHECK_FLOW)/floorplan/fbc.def
CHECK_GLOBAL_DEF    ?= $(CHECK_FLOW)/global_place/fbc.def
CHECK_REGIONS       ?= $(CHECK_FLOW)/floorplan/regions.json

CHECK_FUNC_SDC      ?= $(SDC_FILE)
CHECK_SHIFT_SDC     ?= $(SHIFT_SDC_FILE)

# Clock wires are estimated on the layers that the trees are routed on,
# until a SPEF of the routed layout is given.
CHECK_CLOCK_RC_LAYERS ?= $(CTS_CLOCK_RC_LAYERS)

# The divider registers hang on their own taps ahead of the clk_core tree.
CHECK_DIVIDERS      ?= u_clocks/u_divider_*
CHECK_CROSSINGS     ?= clk_core:clk_half clk_core:clk_quarter
CHECK_PATHS_PER_ENDPOINT ?= 10000
CHECK_CROSSING_FANIN ?= 0

# Limits of the specification, and the design windows reported beside them
CHECK_SKEW_LIMIT     ?= 60
CHECK_CORE_CEILING   ?= 380
CHECK_DIVIDED_CEILING ?= 450
CHECK_CORE_WINDOW    ?= 350:380
CHECK_DIVIDED_WINDOW ?= 370:410
CHECK_SLVT_LIMIT     ?= 35
CHECK_ASPECT         ?= 1.4
CHECK_ASPECT_TOLERANCE ?= 2
CHECK_UTILIZATION    ?= 63
CHECK_UTILIZATION_TOLERANCE ?= 1
CHECK_DENSITY_LIMIT  ?= 65

# The crossing-skew report of the final layout goes to the top of the
# checks folder; any other stage keeps its own.
CROSSING_DIR ?= $(if $(filter final,$(CHECK_STAGE)),$(CHECK_DIR),$(CHECK_OUT))

CHECK_CLOCKS   = clk_core clk_half clk_quarter
CHECK_MEASURES = func_ss func_ff
CHECK_SLEW_MEASURES ?= func_ss func_ff shift_ss shift_ff
CHECK_LAYOUT_ENV = TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
                   CHECK_THREADS=$(CHECK_THREADS)

# -----------------------------------------------------------------------------
# Clock measurements, one corner and mode a session
# -----------------------------------------------------------------------------

check_mode    = $(word 1,$(subst _, ,$(1)))
check_corner  = $(if $(filter ss,$(word 2,$(subst _, ,$(1)))),slow,fast)
check_sdc     = $(if $(filter func,$(call check_mode,$(1))),$(CHECK_FUNC_SDC),$(CHECK_SHIFT_SDC))
check_root    = $(if $(filter func,$(call check_mode,$(1))),clk_core,clk_scan)
check_pairs   = $(if $(filter func,$(call check_mode,$(1))),$(CHECK_CROSSINGS),)
check_libs    = $(if $(filter slow,$(call check_corner,$(1))),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))

CHECK_SCRIPTS = checks/clock_measure.tcl

# A measurement reruns when a hash of its inputs or a setting changes.
.PHONY: checks-force
checks-force:

$(CHECK_OUT)/%/inputs.txt: checks-force
	@mkdir -p $(@D)
	@{ printf '%s\n' 'def=$(CHECK_DEF)' 'spef=$(CHECK_SPEF)' 'sdc=$(call check_sdc,$*)' \
	     'rc=$(CHECK_CLOCK_RC_LAYERS)' 'dividers=$(CHECK_DIVIDERS)' 'crossings=$(call check_pairs,$*)' \
	     'paths=$(CHECK_PATHS_PER_ENDPOINT)' 'fanin=$(CHECK_CROSSING_FANIN)' 'libs=$(call check_libs,$*)'; \
	   sha256sum $(CHECK_DEF) $(CHECK_SPEF) $(call check_sdc,$*) $(CHECK_SCRIPTS); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_OUT)/%/measure.done: $(CHECK_OUT)/%/inputs.txt
	@echo "checks: measuring clocks of $(CHECK_DEF), $(call check_mode,$*) mode at $(call check_corner,$*)"
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF="$(CHECK_SPEF)" CHECK_SDC=$(call check_sdc,$*) \
	  CHECK_MODE=$(call check_mode,$*) CHECK_CORNER=$(call check_corner,$*) CHECK_OUT=$(@D) \
	  CHECK_ROOT_PORT=$(call check_root,$*) CHECK_CROSSINGS="$(call check_pairs,$*)" \
	  CHECK_CLOCK_RC_LAYERS="$(CHECK_CLOCK_RC_LAYERS)" CHECK_DIVIDERS="$(CHECK_DIVIDERS)" \
	  CHECK_PATHS_PER_ENDPOINT=$(CHECK_PATHS_PER_ENDPOINT) CHECK_CROSSING_FANIN=$(CHECK_CROSSING_FANIN) $(CHECK_LAYOUT_ENV) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" SET_RC_TCL=$(SET_RC_TCL) \
	  $(CHECK_OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit checks/clock_measure.tcl \
	  > $(@D)/measure.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(@D)/measure.log; \
	    echo "checks: clock measurement failed, see $(@D)/measure.log"; rm -f $@; exit 1; fi
	@grep -h '^crossings ' $(@D)/measure.log || true
	@echo "checks: $* measured in $$(awk '$$1 == "seconds" {print $$2}' $@) s"

.PRECIOUS: $(CHECK_OUT)/%/measure.done $(CHECK_OUT)/%/inputs.txt

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: checks checks-skew checks-insertion checks-slew checks-slvt checks-outline checks-density \
        crossing-skew checks-bad

CHECK_CLOCK_PY = $(CHECK_PYTHON) checks/clock_checks.py
CHECK_LAYOUT_PY = $(CHECK_PYTHON) checks/layout_checks.py

# A skew miss stands in the pending list under PREFIXskew_CLOCK, each
# configuration with a prefix of its own.
CHECK_PENDING        ?= signoff/pending
CHECK_PENDING_PREFIX ?= checks-

checks-skew: $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)/measure.done)
	$(CHECK_CLOCK_PY) skew --def $(CHECK_DEF) --measure $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)) \
	  --clocks $(CHECK_CLOCKS) --crossings $(CHECK_CROSSINGS) --limit $(CHECK_SKEW_LIMIT) \
	  --pending $(CHECK_PENDING) --prefix $(CHECK_PENDING_PREFIX)

checks-insertion: $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)/measure.done)
	$(CHECK_CLOCK_PY) insertion --def $(CHECK_DEF) --measure $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)) \
	  --ceiling clk_core=$(CHECK_CORE_CEILING) clk_half=$(CHECK_DIVIDED_CEILING) clk_quarter=$(CHECK_DIVIDED_CEILING) \
	  --window clk_core=$(CHECK_CORE_WINDOW) clk_half=$(CHECK_DIVIDED_WINDOW) clk_quarter=$(CHECK_DIVIDED_WINDOW)

checks-slew: $(foreach m,$(CHECK_SLEW_MEASURES),$(CHECK_OUT)/$(m)/measure.done)
	$(CHECK_CLOCK_PY) slew --def $(CHECK_DEF) --measure $(foreach m,$(CHECK_SLEW_MEASURES),$(CHECK_OUT)/$(m))

crossing-skew: $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)/measure.done)
	$(CHECK_CLOCK_PY) crossing --def $(CHECK_DEF) --measure $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)) \
	  --crossings $(CHECK_CROSSINGS) --limit $(CHECK_SKEW_LIMIT) --out-dir $(CROSSING_DIR) --clocks $(CHECK_CLOCKS)

# Data between the two divided clocks, which the specification's limit does
# not cover, reported beside it. Endpoints with more paths than the limit
# take their launch registers from their fan-in.
.PHONY: crossing-skew-divided
DIVIDED_DIR = $(CHECK_DIR)/divided

crossing-skew-divided:
	$(MAKE) --no-print-directory crossing-skew CHECK_CROSSINGS="clk_half:clk_quarter" CHECK_CROSSING_FANIN=1 \
	  CHECK_OUT=$(DIVIDED_DIR) CROSSING_DIR=$(DIVIDED_DIR)

# Layout dumps are quick, so they are made afresh for every check.
check_dump = mkdir -p $(CHECK_OUT) && CHECK_DEF=$(1) CHECK_DUMP=$(2) $(CHECK_LAYOUT_ENV) \
  $(CHECK_OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit checks/layout_dump.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; echo "checks: cannot dump $(1)"; exit 1; }

checks-slvt:
	@$(call check_dump,$(CHECK_DEF),$(CHECK_OUT)/layout.tsv)
	$(CHECK_LAYOUT_PY) slvt --dump $(CHECK_OUT)/layout.tsv --limit $(CHECK_SLVT_LIMIT)

checks-outline:
	@$(call check_dump,$(CHECK_FLOORPLAN_DEF),$(CHECK_OUT)/layout_start.tsv)
	@$(call check_dump,$(CHECK_DEF),$(CHECK_OUT)/layout.tsv)
	$(CHECK_LAYOUT_PY) outline --start $(CHECK_OUT)/layout_start.tsv --final $(CHECK_OUT)/layout.tsv \
	  --aspect $(CHECK_ASPECT) --aspect-tolerance $(CHECK_ASPECT_TOLERANCE) \
	  --utilization $(CHECK_UTILIZATION) --utilization-tolerance $(CHECK_UTILIZATION_TOLERANCE)

checks-density:
	@$(call check_dump,$(CHECK_GLOBAL_DEF),$(CHECK_OUT)/layout_global.tsv)
	@$(call check_dump,$(CHECK_DEF),$(CHECK_OUT)/layout.tsv)
	$(CHECK_LAYOUT_PY) density --regions $(CHECK_REGIONS) --global-place $(CHECK_OUT)/layout_global.tsv \
	  --final $(CHECK_OUT)/layout.tsv --limit $(CHECK_DENSITY_LIMIT)

# Every check runs, and the target fails after the last if any missed.
CHECK_TARGETS = checks-skew checks-insertion checks-slew checks-slvt checks-outline checks-density crossing-skew

checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "=== $$target ($(CHECK_STAGE))"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "=== $$target done in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: all pass on $(CHECK_STAGE)"

# -----------------------------------------------------------------------------
# Each check seen to fail once
# -----------------------------------------------------------------------------

# Every run below must end with exit 1, a miss, and not with 2, an input
# that could not be read. The item named must be among the misses, and it is
# one that passes on the layout as built. Tampered copies go to their own
# folder.
CHECK_BAD_DIR = $(CHECK_DIR)/bad/$(CHECK_STAGE)

check_expect_miss = $(MAKE) --no-print-directory $(1) > $(CHECK_BAD_DIR)/$(2).log 2>&1; \
  grep -E '^(FAIL|pass) ' $(CHECK_BAD_DIR)/$(2).log | cut -c1-150; \
  if grep -q 'cannot be read' $(CHECK_BAD_DIR)/$(2).log; then echo "checks-bad: $(2) could not run"; exit 1; fi; \
  if ! grep -q '^FAIL  $(3)' $(CHECK_BAD_DIR)/$(2).log || ! grep -q ': FAIL (' $(CHECK_BAD_DIR)/$(2).log; then \
    echo "checks-bad: $(2) did not miss $(3)"; exit 1; fi; \
  echo "checks-bad: $(2) missed $(3), as it must"

# A measurement that cannot run must end non-zero and name its cause.
check_expect_error = $(MAKE) --no-print-directory $(1) > $(CHECK_BAD_DIR)/$(2).log 2>&1; status=$$?; \
  grep -E 'No such file|no SPEF|failed' $(CHECK_BAD_DIR)/$(2).log | head -3 | cut -c1-150; \
  if [ $$status -eq 0 ]; then echo "checks-bad: $(2) passed without its parasitics"; exit 1; fi; \
  if ! grep -q '$(3)' $(CHECK_BAD_DIR)/$(2).log; then echo "checks-bad: $(2) failed, but not on $(3)"; exit 1; fi; \
  echo "checks-bad: $(2) failed without its parasitics, as it must"

# The skew check on its own: with no pending rows, and with the clk_core
# row's figures lowered below the measurement
.PHONY: checks-skew-bad
checks-skew-bad: $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)/measure.done)
	@mkdir -p $(CHECK_BAD_DIR)
	@echo "=== skew with a 5 ps limit and no pending rows"
	@: > $(CHECK_BAD_DIR)/pending_empty
	@$(call check_expect_miss,checks-skew CHECK_SKEW_LIMIT=5 CHECK_PENDING=$(CHECK_BAD_DIR)/pending_empty,skew,func ss clk_core skew)
	@echo "=== skew against a copy of the pending list whose clk_core row reads 1.0 ps"
	@sed -E 's/^($(CHECK_PENDING_PREFIX)skew_clk_core +)[0-9.]+ ps at SS and [0-9.]+ ps at FF/\11.0 ps at SS and 1.0 ps at FF/' \
	  $(CHECK_PENDING) > $(CHECK_BAD_DIR)/pending_low
	@if cmp -s $(CHECK_PENDING) $(CHECK_BAD_DIR)/pending_low; then echo "checks-bad: no $(CHECK_PENDING_PREFIX)skew_clk_core row to lower"; exit 1; fi
	@$(call check_expect_miss,checks-skew CHECK_PENDING=$(CHECK_BAD_DIR)/pending_low,skew_row,func ss clk_core skew)

checks-bad: $(foreach m,$(CHECK_MEASURES),$(CHECK_OUT)/$(m)/measure.done)
	@mkdir -p $(CHECK_BAD_DIR) $(CHECK_BAD_DIR)/nospef/$(CHECK_STAGE)
	@cp $(CHECK_DEF) $(CHECK_BAD_DIR)/nospef/$(CHECK_STAGE)/fbc.def
	@$(MAKE) --no-print-directory checks-skew-bad
	@echo "=== insertion with a 100 ps ceiling"
	@$(call check_expect_miss,checks-insertion CHECK_CORE_CEILING=100 CHECK_DIVIDED_CEILING=100,insertion,func ss clk_core insertion)
	@echo "=== slew with a copy of the SDC that limits clock slew to 5 ps"
	@cp $(CHECK_FUNC_SDC) $(CHECK_BAD_DIR)/fbc_func.sdc
	@printf '\n# Clock-path slew limit of the bad run\nset_max_transition -clock_path 5 [all_clocks]\n' >> $(CHECK_BAD_DIR)/fbc_func.sdc
	@$(call check_expect_miss,checks-slew CHECK_FUNC_SDC=$(CHECK_BAD_DIR)/fbc_func.sdc CHECK_SLEW_MEASURES=func_ss CHECK_OUT=$(CHECK_BAD_DIR)/slew,slew,func ss clk_core slew)
	@echo "=== SLVT share of a copy of the DEF with every RVT cell turned SLVT"
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/s/(_ASAP7_75t)_R /\1_SL /' $(CHECK_DEF) > $(CHECK_BAD_DIR)/slvt.def
	@$(call check_expect_miss,checks-slvt CHECK_DEF=$(CHECK_BAD_DIR)/slvt.def CHECK_OUT=$(CHECK_BAD_DIR)/slvt,slvt,slvt share)
	@echo "=== outline of a copy of the DEF with a square die"
	@awk '/^DIEAREA/ && !done { $$7 = $$8; done = 1 } { print }' $(CHECK_DEF) > $(CHECK_BAD_DIR)/outline.def
	@$(call check_expect_miss,checks-outline CHECK_DEF=$(CHECK_BAD_DIR)/outline.def CHECK_OUT=$(CHECK_BAD_DIR)/outline,outline,final die aspect)
	@echo "=== density with a 50% limit"
	@$(call check_expect_miss,checks-density CHECK_DENSITY_LIMIT=50 CHECK_OUT=$(CHECK_BAD_DIR)/density,density,global placement density)
	@echo "=== crossing skew with a 5 ps limit"
	@$(call check_expect_miss,crossing-skew CHECK_SKEW_LIMIT=5 CROSSING_DIR=$(CHECK_BAD_DIR)/crossing,crossing,ss clk_core->clk_half crossing)
	@echo "=== clock measurement of the routed DEF with its SPEF moved away"
	@$(call check_expect_error,checks-skew CHECK_FLOW=$(CHECK_BAD_DIR)/nospef CHECK_OUT=$(CHECK_BAD_DIR)/nospef/out,nospef,fbc.spef)
	@echo "=== clock measurement of the routed DEF with no SPEF given"
	@$(call check_expect_error,checks-skew CHECK_SPEF= CHECK_OUT=$(CHECK_BAD_DIR)/nospef/given,nospef_given,is routed and no SPEF was given)
	@echo "checks-bad: every check missed on its bad input"

.DEFAULT_GOAL := $(CHECKS_OUTER_GOAL)
