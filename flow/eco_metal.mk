# metal-only change of a routed layout: its database and parasitics, and a connection list. The
# base is this build's own routed layout, and the variant lies in a folder of its own beside it.
ECO_NAME       ?= trial
ECO_DIR        ?= $(BUILD)/eco_$(ECO_NAME)
ECO_PATCH      ?= eco/$(ECO_NAME)/connections.txt
ECO_BASE_PLACE ?= $(PLACE_DIR)
ECO_BASE_DB    := $(ECO_BASE_PLACE)/12_final.odb
ECO_BASE_SPEF  := $(ECO_BASE_PLACE)/11_eco.spef
ECO_BASE_DEF   ?= $(FINAL_DIR)/$(DESIGN_NAME).def
ECO_PLACE      := $(ECO_DIR)/place
ECO_FINAL      := $(ECO_DIR)/final
ECO_DB         := $(ECO_PLACE)/12_final.odb
ECO_DEF        := $(ECO_FINAL)/$(DESIGN_NAME).def
ECO_NETS       := $(ECO_PLACE)/eco_nets.txt
ECO_RECORD     := $(ECO_PLACE)/reports/eco_metal_record.txt

# the change's RTL is a patch, applied to a copy of the sources and synthesized as the
# reference of the equivalence check; rtl/ stays as released
ECO_RTL_PATCH ?= eco/$(ECO_NAME)/rtl.patch
ECO_REGISTERS ?= $(wildcard eco/$(ECO_NAME)/registers.txt)
ECO_SOURCES   := $(ECO_DIR)/sources
ECO_RTL       := $(addprefix $(ECO_SOURCES)/,$(RTL))

.PHONY: eco-trial eco-rtl eco-metal eco-metal-views eco-metal-cases eco-metal-shape-cases

eco-trial: eco-rtl eco-metal eco-metal-views

eco-metal: $(ECO_DB)

define run_eco_metal
PLACE_DIR=$(ECO_BASE_PLACE) REPORTS_DIR=$(2)/reports ECO_PLACE_DIR=$(2) ECO_FINAL_DIR=$(3) \
    ECO_PATCH=$(1) ECO_BASE_SPEF=$(ECO_BASE_SPEF) $(PNR) flow/eco_metal.tcl
endef

# the make of the variant's GDS and views has the variant as PLACE_DIR and takes its database
# as built, so the rules of the stage stay out of it
ifneq ($(abspath $(PLACE_DIR)),$(abspath $(ECO_PLACE)))

ifeq ($(abspath $(ECO_PLACE)),$(abspath $(ECO_BASE_PLACE)))
$(error the variant would overwrite the base in $(ECO_BASE_PLACE))
endif

$(ECO_PLACE)/eco_metal.sha256: $(ECO_BASE_DB) $(ECO_BASE_DEF) FORCE
	$(call stamp,$(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_BASE_DEF) $(ECO_PATCH) $(SDC_FILE) $(SHIFT_SDC_FILE) flow/eco_metal.tcl flow/corners.tcl flow/common.tcl flow/flow.mk scripts/def_net_diff.py,$(PNR_STAMP))

# the GDS and views of an older variant go first, because the variant's make takes the
# database as old. The record ends with every net whose shapes differ from the base's final
# DEF, since a net that the router moved at equal length keeps its wire length.
$(ECO_DB): $(ECO_PLACE)/eco_metal.sha256
	@mkdir -p $(ECO_PLACE)/reports $(ECO_PLACE)/logs $(ECO_FINAL)
	rm -rf $(ECO_FINAL)/$(DESIGN_NAME).gds $(ECO_DIR)/views
	$(call run_eco_metal,$(ECO_PATCH),$(ECO_PLACE),$(ECO_FINAL)) > $(ECO_PLACE)/logs/eco_metal.log 2>&1 || \
	    { tail -n 30 $(ECO_PLACE)/logs/eco_metal.log; exit 1; }
	grep -E '^(rerouting|detailed routing left|metal-only change took)' $(ECO_PLACE)/logs/eco_metal.log
	python3 scripts/def_net_diff.py $(ECO_BASE_DEF) $(ECO_DEF) $(ECO_NETS) >> $(ECO_RECORD)
	grep -E '^(touched nets|untouched net|nets whose shapes)' $(ECO_RECORD)

$(ECO_DEF) $(ECO_FINAL)/$(DESIGN_NAME).v $(ECO_PLACE)/scan_chains.csv $(ECO_PLACE)/spares_used.txt \
    $(ECO_NETS) $(ECO_RECORD): $(ECO_DB)

eco-metal-views: $(ECO_DB)
	$(MAKE) -o $(ECO_DB) gds views PLACE_DIR=$(ECO_PLACE) FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_DIR)/views

# the changed sources, their design file and their synthesis
eco-rtl: $(ECO_DIR)/synth/$(TOP).v

$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(RTL) $(ECO_RTL_PATCH) design.json,)

$(ECO_RTL) $(ECO_DIR)/design.json &: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(RTL) $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCES) $(ECO_DIR)/design.json

$(ECO_DIR)/registers.txt: $(REGISTER_NAMES) $(ECO_REGISTERS)
	cat $^ > $@

$(ECO_DIR)/synth/$(TOP).v: $(ECO_RTL) $(ECO_DIR)/registers.txt FORCE
	$(MAKE) synth BUILD=$(ECO_DIR) RTL="$(ECO_RTL)" REGISTER_NAMES=$(ECO_DIR)/registers.txt

# a copy of the variant's final DEF with one jog of an untouched net moved by one track at
# equal length; the comparison must list that net among the untouched nets that changed
own-check-cases: eco-metal-shape-cases

eco-metal-shape-cases: $(ECO_BASE_DEF) $(ECO_DEF) $(ECO_NETS)
	@folder=$(BUILD)/eco_cases/eco_jog_moved; rm -rf $$folder; mkdir -p $$folder; \
	    python3 tests/cases/eco_jog_moved.py $(ECO_BASE_DEF) $(ECO_DEF) $(ECO_NETS) $$folder/damaged.def \
	        > $$folder/case.log 2>&1 || { echo "eco_jog_moved: the damaged DEF was not written"; cat $$folder/case.log; exit 1; }; \
	    net=$$(sed -n 's/^moved net \([^:]*\):.*/\1/p' $$folder/case.log); \
	    test -n "$$net" || { echo "eco_jog_moved: the case named no net"; exit 1; }; \
	    sed 's/^/eco_jog_moved: /' $$folder/case.log; \
	    python3 scripts/def_net_diff.py $(ECO_BASE_DEF) $$folder/damaged.def $(ECO_NETS) > $$folder/diff.log || \
	        { echo "eco_jog_moved: the comparison stopped"; tail -n 5 $$folder/diff.log; exit 1; }; \
	    awk -v net="$$net" 'index($$0, "untouched net " net ":") == 1 { found = 1; print; next } \
	        found && /^  / { print; next } { found = 0 }' $$folder/diff.log > $$folder/listed.txt; \
	    test -s $$folder/listed.txt || { echo "eco_jog_moved: the comparison did not list $$net"; exit 1; }; \
	    sed 's/^/eco_jog_moved: /' $$folder/listed.txt

endif

# each damaged list must stop the stage with the message named, a dot for a space
ECO_CASES = \
    eco_stale_net:is.on.net.*not.on \
    eco_two_drivers:has.2.drivers

eco-metal-cases: $(ECO_BASE_DB)
	@for entry in $(ECO_CASES); do \
	    name=$${entry%%:*}; message=$${entry#*:}; folder=$(BUILD)/eco_cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/place/reports; \
	    if $(call run_eco_metal,tests/cases/$$name.txt,$$folder/place,$$folder/final) \
	        > $$folder/eco_metal.log 2>&1; then \
	        echo "$$name: the stage took a damaged list"; exit 1; \
	    fi; \
	    grep -E "$$message" $$folder/eco_metal.log | sed "s/^/$$name: /" | head -n 1 | grep . || \
	        { echo "$$name: the stage stopped without the expected message"; tail -n 5 $$folder/eco_metal.log; exit 1; }; \
	    test ! -e $$folder/place/12_final.odb || { echo "$$name: a database was written"; exit 1; }; \
	done
