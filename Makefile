# =============================================================================
# Makefile  Hagondange-FBC build, flow and checks
# =============================================================================

BUILD ?= build
export BUILD

# Tool-specific targets and settings
include $(wildcard tools/*.mk)

.PHONY: test model-check cases

# Model and cases
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# Landing checks, as CI runs them
test:
	tests/landing.sh

# -----------------------------------------------------------------------------
# Routed-stage gate
# -----------------------------------------------------------------------------

.PHONY: check-route check-route-bad check-route-overflow-bad

ROUTE_REPORT = $(BUILD)/flow/final/report.txt
ROUTE_STAGE  = $(BUILD)/flow/route/report.txt
ROUTE_BAD    = $(BUILD)/flow/route_bad

check-route:
	python3 checks/route_gate.py --report $(ROUTE_REPORT) --route-report $(ROUTE_STAGE) --pending signoff/pending

# The gate must fail on a copy of the report with one hold slack below zero.
check-route-bad:
	@mkdir -p $(ROUTE_BAD)
	sed -E '0,/^(func +clk_core +fast +hold +)[0-9.]+/s//\1-1.0/' $(ROUTE_REPORT) > $(ROUTE_BAD)/report.txt
	@if cmp -s $(ROUTE_REPORT) $(ROUTE_BAD)/report.txt; then echo "check-route-bad: no slack was changed"; exit 1; fi
	@python3 checks/route_gate.py --report $(ROUTE_BAD)/report.txt --route-report $(ROUTE_STAGE) --pending signoff/pending \
	  > $(ROUTE_BAD)/gate.log 2>&1; status=$$?; grep -E '^(FAIL|route gate)' $(ROUTE_BAD)/gate.log; \
	  if [ $$status -ne 1 ]; then echo "check-route-bad: the gate ended $$status, not 1"; exit 1; fi; \
	  echo "check-route-bad: the gate failed on a negative hold slack, as it must"

# Counts of the overflow row whose name starts with the argument, after
# repair and at the first global route, and both figures of a route stage's
# report raised to the counts given
OVERFLOW_COUNTS = s/^$(1)route_overflow +([0-9]+) gcell edges? one track over after .* repair \(([0-9]+) at its first global route\).*/\1 \2/p
OVERFLOW_RAISE  = $$1 == "global_route_overflow" { $$2 = global; raised++ } \
                  $$1 == "repaired_route_overflow" { $$2 = repaired; raised++ } { print } END { exit raised != 2 }

# The gate must fail on a copy of the route stage's report with each
# overflow figure one over the count of the row flow-route_overflow.
check-route-overflow-bad:
	@mkdir -p $(ROUTE_BAD)
	@set -- $$(sed -nE '$(call OVERFLOW_COUNTS,flow-)' signoff/pending); \
	  if [ $$# -ne 2 ]; then echo "$@: no counts in the row flow-route_overflow of signoff/pending"; exit 1; fi; \
	  awk -v repaired=$$(($$1 + 1)) -v global=$$(($$2 + 1)) '$(OVERFLOW_RAISE)' $(ROUTE_STAGE) > $(ROUTE_BAD)/route_stage.txt || \
	    { echo "$@: $(ROUTE_STAGE) does not hold both overflow figures"; exit 1; }; \
	  grep -E '^(global|repaired)_route_overflow' $(ROUTE_BAD)/route_stage.txt
	@python3 checks/route_gate.py --report $(ROUTE_REPORT) --route-report $(ROUTE_BAD)/route_stage.txt --pending signoff/pending \
	  > $(ROUTE_BAD)/overflow_gate.log 2>&1; status=$$?; grep -E '^(FAIL|route gate)' $(ROUTE_BAD)/overflow_gate.log; \
	  if [ $$status -ne 1 ]; then echo "$@: the gate ended $$status, not 1"; exit 1; fi; \
	  if [ $$(grep -c '^FAIL  flow-route_overflow ' $(ROUTE_BAD)/overflow_gate.log) -ne 2 ]; then \
	    echo "$@: the gate failed, but not on both overflow figures"; exit 1; fi; \
	  echo "$@: the gate failed on both overflow figures over their row, as it must"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole build from the sources, the specification's own scripts that the
# sign-off command does not cover, and the hold account with release 1.1's
# cell target, then the sign-off command on the final layout. Own scripts and sign-off run even when an earlier one misses, and
# the target fails if any did. Give SIGNOFF_ARGS=--record to record the run.
.PHONY: signoff signoff-build own-checks flat-check flat-check-bad

SIGNOFF_ARGS ?=
OWN_DIR       = $(BUILD)/own
OWN_CHECKS    = sim-scan sim-reset4 sim-divider sim-shift checks checks-skew-bad hold-account flat-check views-sdc-compare

signoff-build:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views

# Own scripts of each configuration, run in turn with a log each. The
# configurations and their lists are given once, here and in the sections
# of the ECO, the derivative and the speed grade.
CONFIGS = release eco1 fbc8 fbc8_1250 fbc8_1250_eco2

release_OWN_CHECKS   = $(OWN_CHECKS)
release_OWN_DIR      = $(OWN_DIR)
eco1_OWN_CHECKS      = $(ECO1_OWN_CHECKS)
eco1_OWN_DIR         = $(ECO1_OWN_DIR)
fbc8_OWN_CHECKS      = $(FBC8_OWN_CHECKS)
fbc8_OWN_DIR         = $(FBC8_OWN_DIR)
fbc8_1250_OWN_CHECKS = $(G1250_OWN_CHECKS)
fbc8_1250_OWN_DIR    = $(G1250_OWN_DIR)
fbc8_1250_eco2_OWN_CHECKS = $(ECO2_OWN_CHECKS)
fbc8_1250_eco2_OWN_DIR    = $(ECO2_OWN_DIR)

.PHONY: $(addprefix own-checks-,$(CONFIGS))

$(addprefix own-checks-,$(CONFIGS)): own-checks-%:
	@mkdir -p $($*_OWN_DIR)
	@failed=""; \
	for target in $($*_OWN_CHECKS); do \
	  echo "=== $$target"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target > $($*_OWN_DIR)/$$target.log 2>&1; status=$$?; \
	  tail -n 12 $($*_OWN_DIR)/$$target.log; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$target"; verdict=FAIL; else verdict=PASS; fi; \
	  echo "=== $$target $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$* own checks: FAIL:$$failed"; exit 1; fi; \
	echo "$* own checks: all pass"

own-checks: own-checks-release

# The final netlist must hold the top module alone, so the block is timed
# flat and no cross-level timing applies.
flat-check:
	@modules=$$(grep -c '^module ' $(FINAL)/fbc.v) || true; \
	if [ "$$modules" != 1 ]; then echo "flat-check FAIL: $(FINAL)/fbc.v holds $$modules modules"; exit 1; fi; \
	echo "flat-check PASS: $(FINAL)/fbc.v holds one module ($$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(FINAL)/fbc.v)), the block is flat and no cross-level timing applies"

# The same check on a copy of the netlist with a second module must fail.
flat-check-bad:
	@mkdir -p $(OWN_DIR)/bad/final
	@{ cat $(FINAL)/fbc.v; printf 'module fbc_partition ();\nendmodule\n'; } > $(OWN_DIR)/bad/final/fbc.v
	@$(MAKE) --no-print-directory flat-check FINAL=$(OWN_DIR)/bad/final > $(OWN_DIR)/bad/flat.log 2>&1; status=$$?; \
	  cat $(OWN_DIR)/bad/flat.log; \
	  if [ $$status -eq 0 ]; then echo "flat-check-bad: two modules passed"; exit 1; fi; \
	  echo "flat-check-bad: the check failed on two modules, as it must"

# Every configuration is built and checked by its own scripts, and the
# sign-off runs come one at a time: release 1.1, ECO 1 on its final
# database, the derivative fbc8 and its speed grade fbc8_1250. Once fbc8's
# netlist stands, the derivative's and the grade's layouts are built beside
# the release's, the grade on fbc8's netlist as it stands, and their own
# scripts follow. ECO 1 is built and checked beside the release's own
# scripts and sign-off run. Each job leaves its exit code in a status file.
FBC8_BUILD_LOG  = $(FBC8_BUILD)/build.log
G1250_BUILD_LOG = $(G1250_BUILD)/build.log
ECO2_BUILD_LOG  = $(ECO2_BUILD)/build.log
SIGNOFF_STATUS  = $(BUILD)/signoff_status

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS) $(FBC8_BUILD) $(G1250_BUILD) $(ECO2_BUILD) $(ECO1_BUILD)
	@{ if $(MAKE) --no-print-directory fbc8-synth > $(FBC8_BUILD)/synth_run.log 2>&1; then \
	     { $(MAKE) --no-print-directory fbc8-build > $(FBC8_BUILD_LOG) 2>&1; echo $$? > $(SIGNOFF_STATUS)/fbc8.build; } & \
	     { $(MAKE) --no-print-directory fbc8_1250-build G1250_NETLIST= > $(G1250_BUILD_LOG) 2>&1; \
	       echo $$? > $(SIGNOFF_STATUS)/fbc8_1250.build; } & \
	     wait; \
	   else echo 1 > $(SIGNOFF_STATUS)/fbc8.build; echo 1 > $(SIGNOFF_STATUS)/fbc8_1250.build; fi; \
	   if [ "$$(cat $(SIGNOFF_STATUS)/fbc8_1250.build)" = 0 ]; then \
	     $(MAKE) --no-print-directory fbc8_1250_eco2-build G1250_NETLIST= > $(ECO2_BUILD_LOG) 2>&1; \
	     echo $$? > $(SIGNOFF_STATUS)/fbc8_1250_eco2.build; \
	   else echo 1 > $(SIGNOFF_STATUS)/fbc8_1250_eco2.build; fi; \
	   for config in fbc8 fbc8_1250 fbc8_1250_eco2; do \
	     if [ "$$(cat $(SIGNOFF_STATUS)/$$config.build)" = 0 ]; then \
	       $(MAKE) --no-print-directory own-checks-$$config G1250_NETLIST= > $(BUILD)/$$config/own_checks.log 2>&1; \
	       echo $$? > $(SIGNOFF_STATUS)/$$config.own; \
	     fi; \
	   done; } & \
	derivatives=$$!; \
	status=0; \
	if $(MAKE) --no-print-directory signoff-build; then \
	  { if $(MAKE) --no-print-directory eco1 eco1-views > $(ECO1_BUILD)/build.log 2>&1; then \
	      echo 0 > $(SIGNOFF_STATUS)/eco1.build; \
	      $(MAKE) --no-print-directory own-checks-eco1 > $(ECO1_BUILD)/own_checks.log 2>&1; \
	      echo $$? > $(SIGNOFF_STATUS)/eco1.own; \
	    else echo 1 > $(SIGNOFF_STATUS)/eco1.build; fi; } & \
	  eco1=$$!; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  signoff run signoff/fbc.toml $(SIGNOFF_ARGS) || status=1; \
	  wait $$eco1; \
	  tail -n 40 $(ECO1_BUILD)/own_checks.log 2>/dev/null; \
	  if [ "$$(cat $(SIGNOFF_STATUS)/eco1.build)" = 0 ]; then \
	    [ "$$(cat $(SIGNOFF_STATUS)/eco1.own)" = 0 ] || { echo "signoff: an own check of eco1 missed"; status=1; }; \
	    signoff run signoff/fbc_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	  else echo "signoff: the ECO 1 build failed, see $(ECO1_BUILD)/build.log"; status=1; fi; \
	else echo "signoff: the build failed"; status=1; fi; \
	wait $$derivatives; \
	for config in fbc8 fbc8_1250 fbc8_1250_eco2; do \
	  folder=$(BUILD)/$$config; \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$config.build 2>/dev/null)" = 0 ]; then \
	    tail -n 40 $$folder/own_checks.log; \
	    [ "$$(cat $(SIGNOFF_STATUS)/$$config.own)" = 0 ] || { echo "signoff: an own check of $$config missed"; status=1; }; \
	    signoff run signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	  else echo "signoff: the $$config build failed, see $$folder/build.log and $(FBC8_BUILD)/synth_run.log"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: an own check or a sign-off run missed"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spares by function and region, used and free, on a layout with spare
# groups (SPARE_GROUP of the variant). With SPARE_REPORT_START set to the
# base's DEF, a spare removed, added or moved since then fails too.
SPARE_REPORT_DEF   ?= $(FLOW_BUILD)/final/fbc.def
SPARE_REPORT_DIR   ?= $(BUILD)/spare_report
SPARE_REPORT_NAME  ?= final
SPARE_REPORT_START ?=
SPARE_REPORT_ARGS   = --regions $(FLOW_BUILD)/floorplan/regions.json --lefs $(PICTURE_LEFS) --group "$(SPARE_GROUP)" \
                      --tie-pin $(SPARE_TIE_PIN) --min-groups $(SPARE_MIN_GROUPS) --skip-fences '$(SPARE_SKIP_FENCES)'

.PHONY: spare-report spare-report-bad

spare-report:
	@test -n "$(SPARE_GROUP)" || { echo "$@: the variant has no SPARE_GROUP"; exit 1; }
	@mkdir -p $(SPARE_REPORT_DIR)
	@python3 checks/spare_report.py --def $(SPARE_REPORT_DEF) $(SPARE_REPORT_ARGS) \
	  $(if $(SPARE_REPORT_START),--start $(SPARE_REPORT_START)) > $(SPARE_REPORT_DIR)/$(SPARE_REPORT_NAME).txt; \
	  status=$$?; cat $(SPARE_REPORT_DIR)/$(SPARE_REPORT_NAME).txt; exit $$status

# The same report on a copy of the DEF in which one input of a spare NAND2
# has left its tie net and joined no other must fail on that spare.
SPARE_BAD_CELL = spare_in_port_00_nand2_0

spare-report-bad:
	@test -n "$(SPARE_GROUP)" || { echo "$@: the variant has no SPARE_GROUP"; exit 1; }
	@mkdir -p $(SPARE_REPORT_DIR)/bad
	sed 's/( $(SPARE_BAD_CELL) A )//' $(SPARE_REPORT_DEF) > $(SPARE_REPORT_DIR)/bad/fbc.def
	@if cmp -s $(SPARE_REPORT_DEF) $(SPARE_REPORT_DIR)/bad/fbc.def; then echo "$@: no pin was taken off"; exit 1; fi
	@python3 checks/spare_report.py --def $(SPARE_REPORT_DIR)/bad/fbc.def $(SPARE_REPORT_ARGS) \
	  > $(SPARE_REPORT_DIR)/bad/report.txt 2>&1; status=$$?; grep -E '^(FAIL|spare_report)' $(SPARE_REPORT_DIR)/bad/report.txt; \
	  if [ $$status -ne 1 ]; then echo "$@: the report ended $$status, not 1"; exit 1; fi; \
	  if ! grep -q '^FAIL  $(SPARE_BAD_CELL): inputs 1 tied, 0 driven of 2' $(SPARE_REPORT_DIR)/bad/report.txt; then \
	    echo "$@: the report failed, but not on $(SPARE_BAD_CELL)"; exit 1; fi; \
	  echo "$@: the report failed on the half-tied spare, as it must"

# -----------------------------------------------------------------------------
# ECO 1: frame-first flag on the release 1.1 layout
# -----------------------------------------------------------------------------

# The patch applies to a copy of the tree in the ECO's own build folder, so
# that rtl/, model/ and tb/ stay those of release 1.1. The copy's cases are
# made by its own model, and a second design.json names its files from the
# project's root for the sign-off command. The bench runs from the project's
# root, so that design.json also points its default case folder at the copy.
.PHONY: eco1-tree

ECO1_PATCH    = eco/eco1.patch
ECO1_COPY     = Makefile design.json rtl model tb tests constraints tools flow checks
ECO1_SOURCES := $(shell git ls-files $(ECO1_COPY) 2>/dev/null | grep -v '^tests/cases/')

eco1-tree: $(ECO1_BUILD)/design.json

$(ECO1_BUILD)/tree.sha: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCH) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1-tree: sources changed"; fi

$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/tree.sha
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	tar -cf - $(ECO1_SOURCES) | tar -xf - -C $(ECO1_SRC)
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	cd $(ECO1_SRC) && mkdir -p tests/cases && python3 model/gen_cases.py > /dev/null && python3 model/check_model.py --quick
	$(call tree_design_json,$(ECO1_SRC),$@)
	@echo "eco1-tree: $(ECO1_SRC) holds release 1.1 with $(ECO1_PATCH)"

# The patched RTL is synthesized in the copy, with the release's scripts.
.PHONY: eco1-synth eco1-cones

ECO1_LEFS  = $(SC_LEF) $(ADDITIONAL_LEFS)

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_BUILD)/design.json
	$(MAKE) --no-print-directory -C $(ECO1_SRC) synth BUILD=$(abspath $(ECO1_BUILD))

# Fan-in cones of the changed registers, with the cell count of the trial
eco1-cones: $(ECO1_EDITS)

$(ECO1_EDITS): $(ECO1_SYNTH) $(SYNTH_NETLIST_FILES) flow/eco_cones.py
	@mkdir -p $(ECO1_CONES)
	python3 flow/eco_cones.py --release $(SYNTH_NETLIST_FILES) --patched $(ECO1_SYNTH) --lef $(ECO1_LEFS) \
	  --prefix $(ECO1_PREFIX) --json $(ECO1_CONES)/cones.json --tcl $@ --report $(ECO1_CONES)/cones.txt

# Own scripts of release 1.1 on the ECO's netlist and layout. The
# simulations run in the patched copy, on its RTL and bench; the layout
# checks read the ECO's stages beside the release's copied files.
.PHONY: eco1-own-checks eco1-views eco1-views-sdc-compare eco1-sim-scan eco1-sim-reset4 eco1-sim-divider eco1-sim-shift \
        eco1-checks eco1-checks-skew-bad eco1-hold-account \
        eco1-hold-account-bad eco1-flat-check eco1-route-gate eco1-equiv

ECO1_OWN_DIR    = $(ECO1_BUILD)/own
ECO1_OWN_CHECKS = eco1-sim-scan eco1-sim-reset4 eco1-sim-divider eco1-sim-shift eco1-checks eco1-checks-skew-bad \
                  eco1-hold-account eco1-hold-account-bad \
                  eco1-flat-check eco1-route-gate eco1-equiv eco1-clock-bad eco1-views-sdc-compare
ECO1_ABS        = $(abspath $(ECO1_BUILD))

eco1-views:
	$(MAKE) --no-print-directory views BUILD=$(ECO1_BUILD)

eco1-views-sdc-compare:
	$(MAKE) --no-print-directory views-sdc-compare BUILD=$(ECO1_BUILD)

eco1-sim-scan:
	$(MAKE) --no-print-directory -C $(ECO1_SRC) sim-scan SCAN_NETLIST=$(ECO1_ABS)/flow/final/fbc.v \
	  SCAN_REFERENCE=$(ECO1_ABS)/flow/final/fbc.v SCAN_STITCH=$(ECO1_ABS)/flow/final/chains.txt

eco1-sim-reset4:
	$(MAKE) --no-print-directory -C $(ECO1_SRC) sim-reset4

eco1-sim-divider:
	$(MAKE) --no-print-directory -C $(ECO1_SRC) sim-divider

eco1-sim-shift:
	$(MAKE) --no-print-directory -C $(ECO1_SRC) sim-shift

eco1-checks:
	$(MAKE) --no-print-directory checks CHECK_FLOW=$(ECO1_FLOW) CHECK_DIR=$(ECO1_BUILD)/checks CHECK_PENDING_PREFIX=fbc_eco1-checks-

eco1-checks-skew-bad:
	$(MAKE) --no-print-directory checks-skew-bad CHECK_FLOW=$(ECO1_FLOW) CHECK_DIR=$(ECO1_BUILD)/checks \
	  CHECK_PENDING_PREFIX=fbc_eco1-checks-

ECO1_HOLD_ARGS = FLOW_BUILD=$(ECO1_FLOW) HOLD_ACCOUNT_STAGE=eco1 HOLD_ACCOUNT_MARGIN=$(ECO_HOLD_MARGIN) \
  HOLD_ACCOUNT_STAGES="cts=$(ECO1_FLOW)/cts/fbc.def route=$(ECO1_FLOW)/route/fbc.v eco=$(ECO1_FLOW)/eco/fbc.v"

eco1-hold-account:
	$(MAKE) --no-print-directory hold-account $(ECO1_HOLD_ARGS)

eco1-hold-account-bad:
	$(MAKE) --no-print-directory hold-account-bad $(ECO1_HOLD_ARGS)

eco1-flat-check:
	$(MAKE) --no-print-directory flat-check FINAL=$(ECO1_FINAL)

eco1-route-gate:
	python3 checks/route_gate.py --report $(ECO1_FINAL)/report.txt --route-report $(ECO1_FLOW)/route/report.txt \
	  --pending signoff/pending

eco1-equiv:
	$(MAKE) --no-print-directory -C $(ECO1_SRC) equiv-place BUILD=$(ECO1_ABS) EQUIV_STAGE=final

eco1-own-checks: own-checks-eco1

# -----------------------------------------------------------------------------
# Derivative fbc8: eight engines (release 2.0)
# -----------------------------------------------------------------------------

# The derivative's tree is release 1.1 with the ECO 1 patch and then its own
# patch, which sets ENGINES = 8 in the package and may touch nothing else:
# the step fails before it copies anything when the patch goes beyond that.
# rtl/, tb/ and the ECO 1 patch stay as released. Its layout settings are
# those of flow/config.mk with flow/fbc8.mk on top (variant.mk in the copy
# names the variant), and its build folder is its own.
.PHONY: fbc8-tree fbc8-patch-scope fbc8-patch-scope-bad

FBC8_PATCH    = eco/fbc8.patch
FBC8_PACKAGE  = rtl/fbc_pkg.sv
FBC8_LINE     = \s*localparam int ENGINES = [0-9]+;
FBC8_BUILD   ?= $(BUILD)/fbc8
FBC8_SRC      = $(FBC8_BUILD)/src
FBC8_ABS      = $(abspath $(FBC8_BUILD))
FBC8_SOURCES := $(ECO1_SOURCES)

# design.json of a patched copy, with its files named from the project's
# root for the sign-off command, and the bench's case folder in the copy.
# Arguments: the copy's root, the file to write
define tree_design_json
python3 -c 'import json, sys; root = sys.argv[1]; d = json.load(open(root + "/design.json")); \
  fix = lambda paths: [root + "/" + p for p in paths]; \
  d["files"] = fix(d["files"]); d["inc"] = fix(d["inc"]); \
  d["bench"]["files"] = fix(d["bench"]["files"]); d["bench"]["inc"] = fix(d["bench"]["inc"]); \
  d["bench"]["data"] = fix(d["bench"]["data"]); d["model"] = root + "/" + d["model"]; \
  d["bench"]["defines"] = {"FBC_CASES": "\"%s/tests/cases\"" % root}; \
  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(1) $(2)
endef

fbc8-patch-scope:
	python3 checks/patch_scope.py --patch $(FBC8_PATCH) --allow-file $(FBC8_PACKAGE) --allow-line '$(FBC8_LINE)'

fbc8-tree: $(FBC8_BUILD)/design.json

$(FBC8_BUILD)/tree.sha: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCH) $(FBC8_PATCH) $(FBC8_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fbc8-tree: sources changed"; fi

$(FBC8_BUILD)/design.json: $(FBC8_BUILD)/tree.sha checks/patch_scope.py
	$(MAKE) --no-print-directory fbc8-patch-scope
	rm -rf $(FBC8_SRC) && mkdir -p $(FBC8_SRC)
	tar -cf - $(FBC8_SOURCES) | tar -xf - -C $(FBC8_SRC)
	patch -d $(FBC8_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	patch -d $(FBC8_SRC) -p1 --no-backup-if-mismatch --quiet < $(FBC8_PATCH)
	echo 'FBC_VARIANT = fbc8' > $(FBC8_SRC)/variant.mk
	cd $(FBC8_SRC) && mkdir -p tests/cases && python3 model/gen_cases.py > /dev/null && python3 model/check_model.py --quick
	$(call tree_design_json,$(FBC8_SRC),$@)
	@echo "fbc8-tree: $(FBC8_SRC) holds release 1.1 with $(ECO1_PATCH) and $(FBC8_PATCH)"

# The tree step must fail, and copy nothing, on a patch that also touches
# the bench: here it widens the bench's latency limit by four cycles.
FBC8_BAD = $(FBC8_BUILD)/patch_bad

fbc8-patch-scope-bad:
	@rm -rf $(FBC8_BAD) && mkdir -p $(FBC8_BAD)/a/tb $(FBC8_BAD)/b/tb
	@cp tb/fbc_tb.sv $(FBC8_BAD)/a/tb/ && sed 's/= 76 + 1024 \/ ENGINES;/= 80 + 1024 \/ ENGINES;/' tb/fbc_tb.sv > $(FBC8_BAD)/b/tb/fbc_tb.sv
	@{ cat $(FBC8_PATCH); cd $(FBC8_BAD) && diff -u a/tb/fbc_tb.sv b/tb/fbc_tb.sv | sed -e '1s|^--- [^\t]*|--- a/tb/fbc_tb.sv|' -e '2s|^+++ [^\t]*|+++ b/tb/fbc_tb.sv|'; } \
	  > $(FBC8_BAD)/fbc8.patch || true
	@grep -q '^+++ b/tb/fbc_tb.sv' $(FBC8_BAD)/fbc8.patch || { echo "fbc8-patch-scope-bad: no bench hunk was made"; exit 1; }
	@$(MAKE) --no-print-directory fbc8-tree FBC8_PATCH=$(FBC8_BAD)/fbc8.patch FBC8_BUILD=$(FBC8_BAD)/build \
	  > $(FBC8_BAD)/tree.log 2>&1; status=$$?; \
	  grep '^patch-scope' $(FBC8_BAD)/tree.log; \
	  if [ $$status -eq 0 ]; then echo "fbc8-patch-scope-bad: the tree step passed a patch that touches the bench"; exit 1; fi; \
	  if [ -e $(FBC8_BAD)/build/src ]; then echo "fbc8-patch-scope-bad: the tree step copied the tree"; exit 1; fi; \
	  echo "fbc8-patch-scope-bad: the tree step failed on a patch that touches the bench, as it must"

# Synthesis of the derivative in its copy, with the release's scripts
.PHONY: fbc8-synth
FBC8_SYNTH = $(FBC8_BUILD)/synth/fbc.v

fbc8-synth: $(FBC8_SYNTH)

$(FBC8_SYNTH): $(FBC8_BUILD)/design.json
	$(MAKE) --no-print-directory -C $(FBC8_SRC) synth BUILD=$(FBC8_ABS)

# Layout, views and own scripts of the derivative run in its copy, on its
# netlist, into its build folder, with the release's scripts. Each target
# fbc8-NAME runs the release's target NAME there. The release's netlist
# path, which make exports, is replaced by the copy's.
FBC8_GOALS = floorplan place cts-trial cts-tree cts route eco final views layout-picture layout-picture-routed \
             check-floorplan check-floorplan-bad check-floorplan-setting-bad hold-account hold-account-bad equiv equiv-place \
             sim-bench sim-scan sim-scan-broken sim-reset4 sim-divider sim-shift checks checks-bad checks-skew-bad \
             flat-check flat-check-bad \
             crossing-skew-divided input-hold pnr-script route-trial views-sdc-compare views-sdc-compare-bad
FBC8_ARGS ?=

.PHONY: $(addprefix fbc8-,$(FBC8_GOALS)) fbc8-route-gate fbc8-route-gate-bad

$(addprefix fbc8-,$(FBC8_GOALS)): fbc8-%: $(FBC8_SYNTH)
	$(MAKE) --no-print-directory -C $(FBC8_SRC) $* BUILD=$(FBC8_ABS) SYNTH_NETLIST_FILES=$(FBC8_ABS)/synth/fbc.v \
	  CHECK_PENDING=$(abspath signoff/pending) CHECK_PENDING_PREFIX=fbc8-checks- $(FBC8_ARGS)

# A derivative's routed-stage gate names its items NAME-flow-*, so that only
# rows of its own in signoff/pending can stand for a miss of it. Its bad run
# sets the first fast clk_core hold slack of the final report to -1.0 ps and
# passes only when the gate then fails. The overflow bad run raises both
# overflow figures of the route stage's report one over the counts of the
# configuration's row and passes only when the gate fails on both.
# Arguments: the configuration's name and its build folder.
define route_gate_rules
$(1)-route-gate:
	python3 checks/route_gate.py --prefix $(1)-flow- --pending signoff/pending \
	  --report $(2)/flow/final/report.txt --route-report $(2)/flow/route/report.txt

$(1)-route-gate-bad:
	@mkdir -p $(2)/flow/route_bad
	sed -E '0,/^(func +clk_core +fast +hold +)[0-9.]+/s//\1-1.0/' $(2)/flow/final/report.txt > $(2)/flow/route_bad/report.txt
	@if cmp -s $(2)/flow/final/report.txt $(2)/flow/route_bad/report.txt; then echo "$(1)-route-gate-bad: no slack was changed"; exit 1; fi
	@python3 checks/route_gate.py --prefix $(1)-flow- --pending signoff/pending \
	  --report $(2)/flow/route_bad/report.txt --route-report $(2)/flow/route/report.txt \
	  > $(2)/flow/route_bad/gate.log 2>&1; status=$$$$?; grep -E '^(FAIL|route gate)' $(2)/flow/route_bad/gate.log; \
	  if [ $$$$status -ne 1 ]; then echo "$(1)-route-gate-bad: the gate ended $$$$status, not 1"; exit 1; fi; \
	  echo "$(1)-route-gate-bad: the gate failed on a negative hold slack, as it must"

.PHONY: $(1)-route-gate-overflow-bad
$(1)-route-gate-overflow-bad:
	@mkdir -p $(2)/flow/route_bad
	@set -- $$$$(sed -nE '$$(call OVERFLOW_COUNTS,$(1)-flow-)' signoff/pending); \
	  if [ $$$$# -ne 2 ]; then echo "$(1)-route-gate-overflow-bad: no counts in the row $(1)-flow-route_overflow of signoff/pending"; exit 1; fi; \
	  awk -v repaired=$$$$(($$$$1 + 1)) -v global=$$$$(($$$$2 + 1)) '$$(OVERFLOW_RAISE)' $(2)/flow/route/report.txt \
	    > $(2)/flow/route_bad/route_stage.txt || \
	    { echo "$(1)-route-gate-overflow-bad: $(2)/flow/route/report.txt does not hold both overflow figures"; exit 1; }; \
	  grep -E '^(global|repaired)_route_overflow' $(2)/flow/route_bad/route_stage.txt
	@python3 checks/route_gate.py --prefix $(1)-flow- --pending signoff/pending \
	  --report $(2)/flow/final/report.txt --route-report $(2)/flow/route_bad/route_stage.txt \
	  > $(2)/flow/route_bad/overflow_gate.log 2>&1; status=$$$$?; grep -E '^(FAIL|route gate)' $(2)/flow/route_bad/overflow_gate.log; \
	  if [ $$$$status -ne 1 ]; then echo "$(1)-route-gate-overflow-bad: the gate ended $$$$status, not 1"; exit 1; fi; \
	  if [ $$$$(grep -c '^FAIL  $(1)-flow-route_overflow ' $(2)/flow/route_bad/overflow_gate.log) -ne 2 ]; then \
	    echo "$(1)-route-gate-overflow-bad: the gate failed, but not on both overflow figures"; exit 1; fi; \
	  echo "$(1)-route-gate-overflow-bad: the gate failed on both overflow figures over their row, as it must"
endef

FBC8_FINAL = $(FBC8_BUILD)/flow/final
$(eval $(call route_gate_rules,fbc8,$(FBC8_BUILD)))

# Own scripts of the release on the derivative's netlist and layout: the
# simulations in its copy on its RTL and bench, the rest on its stages.
.PHONY: fbc8-own-checks fbc8-sim-scan-final fbc8-check-layout fbc8-flat-check-final fbc8-equiv-final fbc8-signoff \
        fbc8-build

FBC8_OWN_DIR    = $(FBC8_BUILD)/own
FBC8_OWN_CHECKS = fbc8-sim-scan-final fbc8-sim-reset4 fbc8-sim-divider fbc8-sim-shift fbc8-checks fbc8-checks-skew-bad \
                  fbc8-check-layout fbc8-check-floorplan-setting-bad fbc8-hold-account \
                  fbc8-hold-account-bad fbc8-flat-check-final fbc8-route-gate fbc8-route-gate-bad fbc8-route-gate-overflow-bad fbc8-equiv-final \
                  fbc8-views-sdc-compare

fbc8-sim-scan-final:
	$(MAKE) --no-print-directory fbc8-sim-scan FBC8_ARGS="SCAN_NETLIST=$(FBC8_ABS)/flow/final/fbc.v \
	  SCAN_REFERENCE=$(FBC8_ABS)/flow/place/fbc.v SCAN_STITCH=$(FBC8_ABS)/flow/scan_stitch/chains.txt"

fbc8-check-layout:
	$(MAKE) --no-print-directory fbc8-check-floorplan FBC8_ARGS="FLOORPLAN_ROUTED=$(FBC8_ABS)/flow/final/fbc.def"

fbc8-flat-check-final:
	$(MAKE) --no-print-directory flat-check FINAL=$(FBC8_FINAL)

fbc8-equiv-final:
	$(MAKE) --no-print-directory fbc8-equiv-place FBC8_ARGS="EQUIV_STAGE=final"

fbc8-own-checks: own-checks-fbc8

# Layout, views and picture of the derivative
fbc8-build:
	$(MAKE) --no-print-directory fbc8-final
	$(MAKE) --no-print-directory fbc8-views
	$(MAKE) --no-print-directory fbc8-layout-picture-routed

fbc8-signoff:
	signoff run signoff/fbc8.toml $(SIGNOFF_ARGS)

# Tile bus wires across the gather channel's cuts of the derivative's
# floorplan, against the busiest cut of release 1.1's layout (2,108 wires),
# which routed with 21 gcell edges over. The bad run swaps the fences of
# engines 3 and 6, so that both gather groups span the channel.
.PHONY: fbc8-track-count fbc8-track-count-bad
FBC8_TRACK_ARGS = --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl --row-bus-bits 572 --adjustment 0.10 \
                  --strap-pitch 10.8 --border 5.4 --reference 2108 \
                  --package $(FBC8_SRC)/rtl/fbc_pkg.sv --packer $(FBC8_SRC)/rtl/fbc_packer.sv

fbc8-track-count:
	python3 flow/track_count.py --regions $(FBC8_BUILD)/flow/floorplan/regions.json $(FBC8_TRACK_ARGS) --label fbc8

fbc8-track-count-bad:
	@mkdir -p $(FBC8_BUILD)/track_bad
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); f = d["fences"]; \
	  f["engine3"], f["engine6"] = f["engine6"], f["engine3"]; json.dump(d, open(sys.argv[2], "w"))' \
	  $(FBC8_BUILD)/flow/floorplan/regions.json $(FBC8_BUILD)/track_bad/regions.json
	@python3 flow/track_count.py --regions $(FBC8_BUILD)/track_bad/regions.json $(FBC8_TRACK_ARGS) --label swapped \
	  > $(FBC8_BUILD)/track_bad/count.log 2>&1; status=$$?; grep -E 'worst horizontal|^track-count' $(FBC8_BUILD)/track_bad/count.log; \
	  if [ $$status -ne 1 ]; then echo "fbc8-track-count-bad: the count ended $$status on swapped engines, not 1"; exit 1; fi; \
	  echo "fbc8-track-count-bad: the count failed with both groups across the channel, as it must"

# -----------------------------------------------------------------------------
# Speed grade fbc8_1250: fbc8 at 1.25 GHz (release 2.1)
# -----------------------------------------------------------------------------

# The grade's tree is fbc8's: release 1.1 with the ECO 1 patch and fbc8's
# patch, with its own variant (flow/fbc8_1250.mk on top of flow/fbc8.mk)
# and its clk_core period of 0.8 ns in both design descriptions, so that
# every bench run of the grade is at 0.8 ns. It takes fbc8's synthesized
# netlist as it stands, and its layout goes to its own build folder.
.PHONY: fbc8_1250-tree

G1250_BUILD   ?= $(BUILD)/fbc8_1250
G1250_SRC      = $(G1250_BUILD)/src
G1250_ABS      = $(abspath $(G1250_BUILD))
G1250_PERIOD   = 0.8

fbc8_1250-tree: $(G1250_BUILD)/design.json

$(G1250_BUILD)/tree.sha: pnr-force
	@mkdir -p $(@D)
	@{ echo "period $(G1250_PERIOD)"; sha256sum $(ECO1_PATCH) $(FBC8_PATCH) $(FBC8_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fbc8_1250-tree: sources changed"; fi

$(G1250_BUILD)/design.json: $(G1250_BUILD)/tree.sha checks/patch_scope.py
	$(MAKE) --no-print-directory fbc8-patch-scope
	rm -rf $(G1250_SRC) && mkdir -p $(G1250_SRC)
	tar -cf - $(FBC8_SOURCES) | tar -xf - -C $(G1250_SRC)
	patch -d $(G1250_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	patch -d $(G1250_SRC) -p1 --no-backup-if-mismatch --quiet < $(FBC8_PATCH)
	echo 'FBC_VARIANT = fbc8_1250' > $(G1250_SRC)/variant.mk
	python3 -c 'import json, sys; path = sys.argv[1]; d = json.load(open(path)); \
	  clocks = [c for c in d["clocks"] if c["port"] == "clk_core"]; assert len(clocks) == 1, "no clk_core entry"; \
	  clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(sys.argv[2]); \
	  json.dump(d, open(path, "w"), indent=2); open(path, "a").write("\n")' $(G1250_SRC)/design.json $(G1250_PERIOD)
	cd $(G1250_SRC) && mkdir -p tests/cases && python3 model/gen_cases.py > /dev/null && python3 model/check_model.py --quick
	$(call tree_design_json,$(G1250_SRC),$@)
	@echo "fbc8_1250-tree: $(G1250_SRC) holds fbc8's tree with clk_core at $(G1250_PERIOD) ns"

# Each target fbc8_1250-NAME runs the release's target NAME in the grade's
# copy, on fbc8's synthesized netlist, into the grade's build folder.
G1250_GOALS = $(FBC8_GOALS) timing-plan layout-picture-vt sram-inputs check-floorplan-fbc8 check-floorplan-fbc8-bad spef-corners \
              spare-report spare-report-bad
G1250_ARGS ?=

# fbc8's netlist is made first when its tree changed. Given empty on the
# command line, which sub-makes inherit, the netlist is taken as it stands,
# so that fbc8's tree is not made again under a run that reads it.
G1250_NETLIST ?= $(FBC8_SYNTH)

.PHONY: $(addprefix fbc8_1250-,$(G1250_GOALS)) fbc8_1250-route-gate fbc8_1250-route-gate-bad

$(addprefix fbc8_1250-,$(G1250_GOALS)): fbc8_1250-%: $(G1250_NETLIST) $(G1250_BUILD)/design.json
	$(MAKE) --no-print-directory -C $(G1250_SRC) $* BUILD=$(G1250_ABS) SYNTH_NETLIST_FILES=$(FBC8_ABS)/synth/fbc.v \
	  FBC8_FLOW=$(FBC8_ABS)/flow CHECK_PENDING=$(abspath signoff/pending) CHECK_PENDING_PREFIX=fbc8_1250-checks- $(G1250_ARGS)

G1250_FINAL = $(G1250_BUILD)/flow/final
$(eval $(call route_gate_rules,fbc8_1250,$(G1250_BUILD)))

.PHONY: fbc8_1250-sim-scan-final fbc8_1250-check-layout fbc8_1250-flat-check-final fbc8_1250-equiv-final \
        fbc8_1250-build fbc8_1250-signoff

fbc8_1250-sim-scan-final:
	$(MAKE) --no-print-directory fbc8_1250-sim-scan G1250_ARGS="SCAN_NETLIST=$(G1250_ABS)/flow/final/fbc.v \
	  SCAN_REFERENCE=$(G1250_ABS)/flow/place/fbc.v SCAN_STITCH=$(G1250_ABS)/flow/scan_stitch/chains.txt"

fbc8_1250-check-layout:
	$(MAKE) --no-print-directory fbc8_1250-check-floorplan-fbc8 G1250_ARGS="FLOORPLAN_ROUTED=$(G1250_ABS)/flow/final/fbc.def"

fbc8_1250-flat-check-final:
	$(MAKE) --no-print-directory flat-check FINAL=$(G1250_FINAL)

# The grade's final netlist against fbc8's RTL, which is its own. The proof
# takes its hints from the synthesis stages, which are fbc8's and go into
# the grade's folder, since the proof reads nothing outside it.
fbc8_1250-equiv-final:
	rm -rf $(G1250_BUILD)/synth/stages && mkdir -p $(G1250_BUILD)/synth
	cp -r $(FBC8_BUILD)/synth/stages $(G1250_BUILD)/synth/
	$(MAKE) --no-print-directory fbc8_1250-equiv-place G1250_ARGS="EQUIV_STAGE=final"

# Own scripts of fbc8 on the grade, with the floorplan held to fbc8's,
# the SRAM input report and the hand-off SDC comparison
G1250_OWN_DIR    = $(G1250_BUILD)/own
G1250_OWN_CHECKS = fbc8_1250-sim-scan-final fbc8_1250-sim-reset4 fbc8_1250-sim-divider fbc8_1250-sim-shift fbc8_1250-checks \
                   fbc8_1250-checks-skew-bad \
                   fbc8_1250-check-layout fbc8_1250-check-floorplan-fbc8-bad fbc8_1250-sram-inputs fbc8_1250-hold-account \
                   fbc8_1250-hold-account-bad fbc8_1250-flat-check-final fbc8_1250-route-gate fbc8_1250-route-gate-bad fbc8_1250-route-gate-overflow-bad \
                   fbc8_1250-equiv-final fbc8_1250-views-sdc-compare fbc8_1250-spare-report fbc8_1250-spare-report-bad

.PHONY: fbc8_1250-own-checks
fbc8_1250-own-checks: own-checks-fbc8_1250

# Layout, views and picture of the grade
fbc8_1250-build:
	$(MAKE) --no-print-directory fbc8_1250-final
	$(MAKE) --no-print-directory fbc8_1250-views
	$(MAKE) --no-print-directory fbc8_1250-layout-picture-routed

fbc8_1250-signoff:
	signoff run signoff/fbc8_1250.toml $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# ECO 2: P = 0 keeps the stripe width, metal-only on the grade (release 2.2)
# -----------------------------------------------------------------------------

# The patch applies to a copy of the grade's tree, so that the grade's
# sources, scripts and layout stay the base that ECO 2 starts from. The
# copy keeps the grade's variant and its 0.8 ns clock.
.PHONY: fbc8_1250_eco2-tree fbc8_1250_eco2-synth

ECO2_PATCH  = eco/eco2.patch
ECO2_BUILD ?= $(BUILD)/fbc8_1250_eco2
ECO2_SRC    = $(ECO2_BUILD)/src
ECO2_ABS    = $(abspath $(ECO2_BUILD))
ECO2_SYNTH  = $(ECO2_BUILD)/synth/fbc.v

fbc8_1250_eco2-tree: $(ECO2_BUILD)/design.json

$(ECO2_BUILD)/tree.sha: pnr-force $(G1250_BUILD)/tree.sha
	@mkdir -p $(@D)
	@sha256sum $(ECO2_PATCH) $(G1250_BUILD)/tree.sha > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fbc8_1250_eco2-tree: sources changed"; fi

$(ECO2_BUILD)/design.json: $(ECO2_BUILD)/tree.sha $(G1250_BUILD)/design.json
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	tar -C $(G1250_SRC) --exclude=./tests/cases --exclude=./build -cf - . | tar -xf - -C $(ECO2_SRC)
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	cd $(ECO2_SRC) && mkdir -p tests/cases && python3 model/gen_cases.py > /dev/null && python3 model/check_model.py --quick
	$(call tree_design_json,$(ECO2_SRC),$@)
	@echo "fbc8_1250_eco2-tree: $(ECO2_SRC) holds the grade's tree with $(ECO2_PATCH)"

# The patched RTL is synthesized in the copy with the grade's settings; the
# result is the reference that ECO 2's final netlist is proved equal to.
fbc8_1250_eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(ECO2_BUILD)/design.json
	$(MAKE) --no-print-directory -C $(ECO2_SRC) synth BUILD=$(ECO2_ABS)

# Each target fbc8_1250_eco2-NAME runs the target NAME in the patched copy,
# on its RTL and bench, with the grade's final database as the base of the
# ECO stage and the grade's settings.
ECO2_EDITS = eco/eco2.edits
ECO2_GOALS = sim-bench sim-verilator sim-reset4 sim-divider sim-shift sim-scan eco2 views layout-picture-routed layout-picture-spares \
             checks checks-skew-bad \
             equiv-place spare-report spare-report-bad views-sdc-compare sram-inputs
ECO2_ARGS ?=

.PHONY: $(addprefix fbc8_1250_eco2-,$(ECO2_GOALS))

$(addprefix fbc8_1250_eco2-,$(ECO2_GOALS)): fbc8_1250_eco2-%: $(ECO2_BUILD)/design.json
	$(MAKE) --no-print-directory -C $(ECO2_SRC) $* BUILD=$(ECO2_ABS) SYNTH_NETLIST_FILES=$(FBC8_ABS)/synth/fbc.v \
	  FBC8_FLOW=$(FBC8_ABS)/flow ECO2_BASE=$(G1250_ABS)/flow ECO2_EDITS=$(abspath $(ECO2_EDITS)) \
	  CHECK_PENDING=$(abspath signoff/pending) CHECK_PENDING_PREFIX=fbc8_1250_eco2-checks- $(ECO2_ARGS)

# Own scripts of the grade on ECO 2's layout, and the spare report of the
# base and of ECO 2, which must find every spare of the base in place. The
# hold account is the base's, since ECO 2 adds no cell.
ECO2_FLOW       = $(ECO2_BUILD)/flow
ECO2_FINAL      = $(ECO2_FLOW)/final
ECO2_OWN_DIR    = $(ECO2_BUILD)/own
ECO2_OWN_CHECKS = fbc8_1250_eco2-sim-stripe fbc8_1250_eco2-sim-scan-final fbc8_1250_eco2-sim-reset4 fbc8_1250_eco2-sim-divider \
                  fbc8_1250_eco2-sim-shift fbc8_1250_eco2-checks fbc8_1250_eco2-checks-skew-bad fbc8_1250_eco2-flat-check-final \
                  fbc8_1250_eco2-route-gate fbc8_1250_eco2-route-gate-bad fbc8_1250_eco2-route-gate-overflow-bad fbc8_1250_eco2-equiv-final \
                  fbc8_1250_eco2-views-sdc-compare fbc8_1250_eco2-spare-report-base fbc8_1250_eco2-spare-report-final \
                  fbc8_1250_eco2-spare-report-bad

.PHONY: fbc8_1250_eco2-sim-stripe fbc8_1250_eco2-sim-scan-final fbc8_1250_eco2-flat-check-final \
        fbc8_1250_eco2-equiv-final fbc8_1250_eco2-spare-report-base fbc8_1250_eco2-spare-report-final \
        fbc8_1250_eco2-own-checks fbc8_1250_eco2-build fbc8_1250_eco2-signoff

# ECO 2's directed run of P = 0 packets, outside design.json's twelve, in
# both simulators
ECO2_STRIPE_RUN = +test=stripe +seed=9

fbc8_1250_eco2-sim-stripe:
	$(MAKE) --no-print-directory fbc8_1250_eco2-sim-bench ECO2_ARGS='SIM_RUNS="$(ECO2_STRIPE_RUN)"'
	$(MAKE) --no-print-directory fbc8_1250_eco2-sim-verilator ECO2_ARGS='SIM_RUNS="$(ECO2_STRIPE_RUN)"'

fbc8_1250_eco2-sim-scan-final:
	$(MAKE) --no-print-directory fbc8_1250_eco2-sim-scan ECO2_ARGS="SCAN_NETLIST=$(ECO2_ABS)/flow/final/fbc.v \
	  SCAN_REFERENCE=$(ECO2_ABS)/flow/place/fbc.v SCAN_STITCH=$(ECO2_ABS)/flow/scan_stitch/chains.txt"

fbc8_1250_eco2-flat-check-final:
	$(MAKE) --no-print-directory flat-check FINAL=$(ECO2_FINAL)

fbc8_1250_eco2-equiv-final:
	$(MAKE) --no-print-directory fbc8_1250_eco2-equiv-place ECO2_ARGS="EQUIV_STAGE=final"

fbc8_1250_eco2-spare-report-base:
	$(MAKE) --no-print-directory fbc8_1250_eco2-spare-report ECO2_ARGS="SPARE_REPORT_DEF=$(G1250_ABS)/flow/final/fbc.def \
	  SPARE_REPORT_NAME=base"

fbc8_1250_eco2-spare-report-final:
	$(MAKE) --no-print-directory fbc8_1250_eco2-spare-report ECO2_ARGS="SPARE_REPORT_NAME=final \
	  SPARE_REPORT_START=$(G1250_ABS)/flow/final/fbc.def"

$(eval $(call route_gate_rules,fbc8_1250_eco2,$(ECO2_BUILD)))

fbc8_1250_eco2-own-checks: own-checks-fbc8_1250_eco2

# Tree, reference netlist, ECO stage, views and picture of ECO 2. The
# stage carries the base's hold account, so that account comes first.
fbc8_1250_eco2-build:
	$(MAKE) --no-print-directory fbc8_1250-hold-account
	$(MAKE) --no-print-directory fbc8_1250_eco2-synth
	$(MAKE) --no-print-directory fbc8_1250_eco2-eco2
	$(MAKE) --no-print-directory fbc8_1250_eco2-views
	$(MAKE) --no-print-directory fbc8_1250_eco2-layout-picture-routed
	$(MAKE) --no-print-directory fbc8_1250_eco2-layout-picture-spares

fbc8_1250_eco2-signoff:
	signoff run signoff/fbc8_1250_eco2.toml $(SIGNOFF_ARGS)
