# metal-only change of a routed layout: its database and parasitics, and a connection list. The
# base is this build's own routed layout, and the variant lies in a folder of its own beside it.
ECO_NAME       ?= trial
ECO_DIR        ?= $(BUILD)/eco_$(ECO_NAME)
ECO_PATCH      ?= eco/$(ECO_NAME)/connections.txt
ECO_BASE_PLACE ?= $(PLACE_DIR)
ECO_BASE_DB    := $(ECO_BASE_PLACE)/12_final.odb
ECO_BASE_SPEF  := $(ECO_BASE_PLACE)/11_eco.spef
ECO_PLACE      := $(ECO_DIR)/place
ECO_FINAL      := $(ECO_DIR)/final

ifeq ($(abspath $(ECO_PLACE)),$(abspath $(ECO_BASE_PLACE)))
$(error the variant would overwrite the base in $(ECO_BASE_PLACE))
endif

.PHONY: eco-metal eco-metal-cases

eco-metal: $(ECO_PLACE)/12_final.odb

define run_eco_metal
PLACE_DIR=$(ECO_BASE_PLACE) REPORTS_DIR=$(2)/reports ECO_PLACE_DIR=$(2) ECO_FINAL_DIR=$(3) \
    ECO_PATCH=$(1) ECO_BASE_SPEF=$(ECO_BASE_SPEF) $(PNR) flow/eco_metal.tcl
endef

$(ECO_PLACE)/eco_metal.sha256: $(ECO_BASE_DB) FORCE
	$(call stamp,$(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_PATCH) $(SDC_FILE) $(SHIFT_SDC_FILE) flow/eco_metal.tcl flow/corners.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(ECO_PLACE)/12_final.odb: $(ECO_PLACE)/eco_metal.sha256
	@mkdir -p $(ECO_PLACE)/reports $(ECO_PLACE)/logs $(ECO_FINAL)
	rm -f $(ECO_FINAL)/$(DESIGN_NAME).gds
	$(call run_eco_metal,$(ECO_PATCH),$(ECO_PLACE),$(ECO_FINAL)) > $(ECO_PLACE)/logs/eco_metal.log 2>&1 || \
	    { tail -n 30 $(ECO_PLACE)/logs/eco_metal.log; exit 1; }
	grep -E '^(rerouting|detailed routing left|metal-only change took)' $(ECO_PLACE)/logs/eco_metal.log

$(ECO_FINAL)/$(DESIGN_NAME).def $(ECO_FINAL)/$(DESIGN_NAME).v $(ECO_PLACE)/scan_chains.csv \
    $(ECO_PLACE)/spares_used.txt $(ECO_PLACE)/eco_nets.txt: $(ECO_PLACE)/12_final.odb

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
