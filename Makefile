SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := quemado_ce
BUILD ?= build
THREADS ?= 4

# top parameters for trial builds, such as LANES=3; the RTL's defaults stand otherwise
PARAMETERS ?=

# sources
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
REGISTER_NAMES := constraints/registers.txt
SIGNOFF_CONFIG := signoff/$(TOP).toml

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM)/lib/NLDM
SS_LIBERTY := $(foreach vt,LVT RVT SLVT,\
    $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2[12]*.lib.gz)) \
    $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram7_2048x39.lib
KIT_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeram7_2048x39.lef
KIT_RC := $(PLATFORM)/setRC.tcl

# stage outputs
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# synthesis and the equivalence reference read one copy of the sources, so an edit during a run can't split them
RTL_COPY := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL)))

PLACE_DIR ?= $(BUILD)/place
PLACED_NETLIST ?= $(PLACE_DIR)/9_scan_stitch.v
EARLY_INPUT ?= $(PLACE_DIR)/9_scan_stitch.def

# a stamp holds the digest of a stage's inputs and settings, and is rewritten only when that changes,
# so a stage is redone for new content and never for a new date alone
define stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
include flow/eco_metal.mk
include scripts/scan.mk
include scripts/xprop.mk
include scripts/checks.mk
include scripts/faults.mk
include scripts/integration.mk
include scripts/clock.mk
include scripts/power.mk
include scripts/sram.mk
include scripts/mutant_formal.mk
include scripts/trial.mk
include scripts/gating.mk
-include tools/mutants.mk

.PHONY: synth register-names equiv equiv-placed bench early signoff ci ci-bench ci-flow routed-picture clean FORCE

synth: $(SYNTH_NETLIST)

equiv: $(BUILD)/equiv/synth/verdict

equiv-placed: $(BUILD)/equiv/place/verdict

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# the whole layout from the sources, then the whole sign-off run and the project's own checks;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: gds views
	@mkdir -p $(BUILD) && rm -f $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || echo $$? > $(BUILD)/signoff.failed
	$(MAKE) -k own-checks
	@test ! -e $(BUILD)/signoff.failed

# the testbench with its mutants and coverage, and the flow through placement, run side by side
ci:
	$(MAKE) -j2 ci-bench ci-flow

# coverage joined at RTL freeze
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# the flow through placement with its checks and their damaged cases, the equivalence of the
# synthesized and placed netlists, the early sign-off of the placed layout, and the gating tests
ci-flow: equiv equiv-placed early check-floorplan check-floorplan-cases check-spares-placed \
    check-spares-placed-cases scan-shift scan-shift-cases gating gating-cases

# input stamps
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL) $(SDC_FUNC) $(REGISTER_NAMES) $(SYNTH_SCRIPT) tools/tools.mk,$(PARAMETERS) $(SS_LIBERTY) $(MACRO_LIBERTY) $(KIT_LEF) $(KIT_RC) $(SYNTH_EFFORT) $(SYNTH_SEEDS) $(SYNTH_VERSION))

$(BUILD)/equiv/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(RTL_COPY) $(SYNTH_NETLIST) $(EQUIV_SCRIPT) tools/tools.mk,$(PARAMETERS) $(EQUIV_VERSION))

$(BUILD)/equiv/place/inputs.sha256: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(RTL_COPY) $(SYNTH_NETLIST) $(PLACED_NETLIST) $(EQUIV_SCRIPT) tools/tools.mk,$(PARAMETERS) $(EQUIV_VERSION))

# the routed layout, for runs/layout.png
routed-picture: $(FINAL_DIR)/layout.png

# a metal-only variant's picture marks its spares in use and the nets of the change
PICTURE_MARKS = $(if $(wildcard $(PLACE_DIR)/spares_used.txt),$(PLACE_DIR)/spares_used.txt $(PLACE_DIR)/eco_nets.txt)

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/$(TOP).def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(PICTURE_MARKS) \
	    > $(LOG_DIR)/routed_picture.log 2>&1 || \
	    { tail -n 30 $(LOG_DIR)/routed_picture.log; exit 1; }
	test -s $@

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/equiv

FORCE:
