# =============================================================================
# synth.mk  Synthesis with gatesyn and its timing report
# =============================================================================

# The including Makefile keeps its own default goal.
SYNTH_OUTER_GOAL := $(.DEFAULT_GOAL)

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_TOP     ?= fbc
SYNTH_SDC     ?= constraints/fbc_func.sdc
SYNTH_THREADS  = 4

# Every Vt flavor is offered, and synthesis takes the faster ones only
# where a path needs them (about 5% SLVT in an engine at 900 ps).
SYNTH_VT ?= RVT LVT SLVT

# The RTL in the order of design.json, package first
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The constraints source the sign-off helper, which lies beside the tool.
SIGNOFF_HOME := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))

# SS Liberty of the flavors and the macros, for the timer and the checker
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
    $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth synth-timing

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

# gatesyn draws every cell anew when the engine's port list changes, so it
# reads a copy of the RTL without the engine's scan_mode port, which only
# checks read (flow/synthesis_text.py).
SYNTH_TEXT = $(SYNTH_DIR)/text

$(SYNTH_DIR)/$(SYNTH_TOP).v: tools/synth.tcl $(SYNTH_SDC) design.json $(SYNTH_RTL) flow/synthesis_text.py
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_TEXT)
	python3 flow/synthesis_text.py --out $(SYNTH_TEXT) $(SYNTH_RTL)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    $(SYNTH_DIR) $(SIGNOFF_HOME) "$(SYNTH_VT)" $(SYNTH_TOP) $(SYNTH_SDC) $(addprefix $(SYNTH_TEXT)/,$(SYNTH_RTL)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-04[012]" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# -----------------------------------------------------------------------------
# Timing of the netlist at SS, ideal clocks and no wires
# -----------------------------------------------------------------------------

define SYNTH_TIMING_TCL
foreach lib {$(strip $(SYNTH_LIBS))} {
    read_liberty $$lib
}
read_verilog $(SYNTH_DIR)/$(SYNTH_TOP).v
link_design $(SYNTH_TOP)
read_sdc $(SYNTH_SDC)

check_setup -verbose
foreach clock [all_clocks] {
    puts "Worst setup paths captured by [get_name $$clock]"
    report_checks -path_delay max -group_path_count 5 -format end -to [all_registers -clock $$clock]
    report_checks -path_delay max -to [all_registers -clock $$clock] -fields {fanout cap slew}
}
report_checks -path_delay max -group_path_count 5 -format end -to [all_outputs]
report_worst_slack -max
report_tns
endef
export SYNTH_TIMING_TCL

synth-timing: $(SYNTH_DIR)/$(SYNTH_TOP).v
	printf '%s\n' "$$SYNTH_TIMING_TCL" > $(SYNTH_DIR)/timing.tcl
	sta -no_init -no_splash -exit -threads $(SYNTH_THREADS) $(SYNTH_DIR)/timing.tcl \
	    > $(SYNTH_DIR)/timing.txt 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/timing.txt; exit 1; }
	grep -A8 "^Worst setup paths\|^worst slack\|^tns" $(SYNTH_DIR)/timing.txt

.DEFAULT_GOAL := $(SYNTH_OUTER_GOAL)
