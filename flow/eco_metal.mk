# variant of a routed release, beside it and never over it
ECO_NAME       ?= trial
ECO_BASE_PLACE ?= $(PLACE_DIR)
ECO_DIR        ?= $(BUILD)/eco_$(ECO_NAME)
ECO_PATCH      ?= tests/eco_$(ECO_NAME)/connections.txt
ECO_PLACE      := $(ECO_DIR)/place
ECO_FINAL      := $(ECO_DIR)/final
ECO_DB         := $(ECO_PLACE)/12_final.odb
ECO_BASE_DB    := $(ECO_BASE_PLACE)/12_final.odb
ECO_BASE_SPEF  := $(ECO_BASE_PLACE)/11_eco.spef

# the RTL change is applied to a copy of the sources and synthesized again
ECO_RTL_PATCH ?= tests/eco_$(ECO_NAME)/rtl.patch
ECO_REGISTERS ?= tests/eco_$(ECO_NAME)/registers.txt
ECO_SOURCES   := $(ECO_DIR)/sources
ECO_RTL       := $(addprefix $(ECO_SOURCES)/,$(RTL))

.PHONY: eco-metal eco-metal-views eco-rtl eco-trial

eco-trial: eco-rtl eco-metal eco-metal-views

eco-metal: $(ECO_DB)

# the make of the variant's GDS and views has the variant as PLACE_DIR and takes its database
# as built, so the rules of the stage stay out of it
ifneq ($(abspath $(PLACE_DIR)),$(abspath $(ECO_PLACE)))

ifeq ($(abspath $(ECO_PLACE)),$(abspath $(ECO_BASE_PLACE)))
$(error the variant would overwrite the base in $(ECO_BASE_PLACE))
endif

$(ECO_PLACE)/eco_metal.sha256: $(ECO_BASE_DB) FORCE
	$(call stamp,$(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_PATCH) $(SDC_FILE) $(SHIFT_SDC_FILE) flow/eco_metal.tcl flow/corners.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

# the GDS and views of an older run go first, because the variant's make takes the database as old
$(ECO_DB): $(ECO_PLACE)/eco_metal.sha256
	@mkdir -p $(ECO_PLACE)/reports $(ECO_PLACE)/logs
	rm -rf $(ECO_FINAL) $(ECO_DIR)/views
	PLACE_DIR=$(ECO_BASE_PLACE) REPORTS_DIR=$(ECO_PLACE)/reports ECO_DIR=$(ECO_DIR) \
	    ECO_PATCH=$(ECO_PATCH) ECO_BASE_SPEF=$(ECO_BASE_SPEF) \
	    $(PNR) flow/eco_metal.tcl > $(ECO_PLACE)/logs/eco_metal.log 2>&1 || \
	    { tail -n 30 $(ECO_PLACE)/logs/eco_metal.log; exit 1; }
	grep -E '^(rerouting|detailed routing left|metal-only change took)' $(ECO_PLACE)/logs/eco_metal.log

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

endif

# each damaged patch must stop the stage with the message named, a dot for a space
ECO_CASES = \
    eco_stale_net:is.on.net.*not.on \
    eco_two_drivers:has.2.drivers

.PHONY: eco-metal-cases

eco-metal-cases: $(ECO_BASE_DB)
	@for entry in $(ECO_CASES); do \
	    name=$${entry%%:*}; message=$${entry#*:}; folder=$(BUILD)/eco_cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/place/reports; \
	    if PLACE_DIR=$(ECO_BASE_PLACE) REPORTS_DIR=$$folder/place/reports ECO_DIR=$$folder \
	        ECO_PATCH=tests/cases/$$name.txt ECO_BASE_SPEF=$(ECO_BASE_SPEF) \
	        $(PNR) flow/eco_metal.tcl > $$folder/eco_metal.log 2>&1; then \
	        echo "$$name: the stage took a damaged patch"; exit 1; \
	    fi; \
	    grep -E "$$message" $$folder/eco_metal.log | sed "s/^/$$name: /" | head -n 1 | grep . || \
	        { echo "$$name: the stage stopped without the expected message"; tail -n 5 $$folder/eco_metal.log; exit 1; }; \
	    test ! -e $$folder/place/12_final.odb || { echo "$$name: a database was written"; exit 1; }; \
	done
