# layout targets that the project's own check holds the database to
export SLVT_MAX_PCT        = 35
export SIGNAL_TOP_LAYER    = M7
export SUPPLY_STRAP_LAYERS = M8 M9
export SUPPLY_RAIL_LAYERS  = M1 M2

# the routed chains may end in a gate that holds scan_out low outside test mode
TEST_MODE_PORT ?= test_mode
export TEST_MODE_PORT
export SCAN_OUT_GATE_MASTERS = AND2x*

ROUTED_DB := $(PLACE_DIR)/12_final.odb
CHECK_DIR := $(BUILD)/checks

# the project's own checks, which run after the sign-off command, and the cases that each
# must fail on. A check from another file joins with a rule of its own, such as own-checks: NAME.
.PHONY: own-checks own-check-cases check-layout check-layout-cases check-spares check-spares-cases

own-checks: check-layout check-spares scan-shift scan-shift-final

own-check-cases: eco-metal-cases check-floorplan-cases check-layout-cases check-spares-cases \
    scan-shift-cases scan-shift-final-cases

check-layout: $(ROUTED_DB)
	@mkdir -p $(CHECK_DIR)
	@status=0; CHECK_STAGE=routed CHECK_DB=$< $(PNR) scripts/check_layout.tcl > $(CHECK_DIR)/layout.log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|INFO|layout check)' $(CHECK_DIR)/layout.log || true; \
	    if [ $$status -ne 0 ] || ! grep -q '^layout check (routed): all passed' $(CHECK_DIR)/layout.log; then \
	        grep -E '^Error' $(CHECK_DIR)/layout.log || true; exit 1; \
	    fi

# each case damages a copy of the routed design, and the check item named after it (a dot for
# a space) must then give the verdict named. The floorplan cases run here too, and a chain
# through gates and buffers must pass.
LAYOUT_CASES = \
    floorplan_bank_flipped:FAIL:macro.u_bank2.orientation \
    floorplan_pins_swapped:FAIL:pins.east.order \
    layout_pin_moved:FAIL:pins.west.side \
    layout_port_buffer_moved:FAIL:port_buffers \
    layout_die_shortened:FAIL:die_aspect \
    layout_netlist_grown:FAIL:utilization \
    layout_band_crowded:FAIL:band_density \
    layout_slvt_swapped:FAIL:slvt_share \
    layout_signal_on_m8:FAIL:routing_layers \
    layout_supply_on_m4:FAIL:supply_layers \
    layout_slice_register_moved:FAIL:slices \
    layout_chain_relinked:FAIL:scan_chains \
    layout_scan_out_misgated:FAIL:scan_chains \
    layout_chain_gated:PASS:scan_chains

check-layout-cases: $(ROUTED_DB) $(SCAN_LISTING)
	@unlisted="$(filter-out $(foreach entry,$(LAYOUT_CASES),$(firstword $(subst :, ,$(entry)))),\
	    $(basename $(notdir $(wildcard tests/cases/layout_*.tcl))))"; \
	    test -z "$$unlisted" || { echo "cases without a verdict: $$unlisted"; exit 1; }
	@mkdir -p $(CHECK_DIR)/cases
	@for entry in $(LAYOUT_CASES); do \
	    IFS=: read -r name expected item <<< "$$entry"; \
	    CASE_IN=$< CASE_LISTING=$(SCAN_LISTING) CASE_OUT=$(CHECK_DIR)/cases/$$name.odb \
	        $(PNR) tests/cases/$$name.tcl > $(CHECK_DIR)/cases/$$name.make.log 2>&1 || \
	        { echo "$$name: the damaged design was not written"; tail -n 5 $(CHECK_DIR)/cases/$$name.make.log; exit 1; }; \
	    status=0; CHECK_STAGE=routed CHECK_DB=$(CHECK_DIR)/cases/$$name.odb $(PNR) scripts/check_layout.tcl \
	        > $(CHECK_DIR)/cases/$$name.log 2>&1 || status=$$?; \
	    rm -f $(CHECK_DIR)/cases/$$name.odb; \
	    grep -q '^layout check (routed)' $(CHECK_DIR)/cases/$$name.log || \
	        { echo "$$name: the check stopped without a verdict"; tail -n 5 $(CHECK_DIR)/cases/$$name.log; exit 1; }; \
	    if [ $$expected = FAIL ] && [ $$status -eq 0 ]; then \
	        echo "$$name: the check passed a damaged design"; exit 1; \
	    fi; \
	    echo "$$name:"; \
	    grep -E "^$$expected $$item:" $(CHECK_DIR)/cases/$$name.log || \
	        { echo "$$name: $$item did not give $$expected"; grep '^FAIL' $(CHECK_DIR)/cases/$$name.log; exit 1; }; \
	done

# spare islands, against the settings and the places that the spare stage listed; the
# routed design in the own checks, and the placed one in CI
SPARE_LISTING := $(PLACE_DIR)/spares.csv
PLACED_DB := $(PLACE_DIR)/9_scan_stitch.odb

# spares that a metal-only change took into use, as the change lists them beside its
# database; the layout check reads the list too, for the chains. A release without the file
# has none in use. The list is looked up by each make anew: a make that started before the
# change wrote it would otherwise pass an empty value down to the makes that it starts.
SPARE_USED_LIST := $(wildcard $(PLACE_DIR)/spares_used.txt)
export SPARE_USED_LIST

.PHONY: check-spares-placed check-spares-placed-cases

define check_spares
CHECK_DB=$(1) SPARE_LISTING=$(SPARE_LISTING) SCAN_LISTING=$(SCAN_LISTING) $(PNR) scripts/check_spares.tcl
endef

# the placed design is the base's before any metal-only change: its own chains, no spare in use
check-spares-placed check-spares-placed-cases: SPARE_USED_LIST =
check-spares-placed check-spares-placed-cases: SCAN_LISTING = $(SCAN_PLACED_LISTING)

define spare_verdict
@mkdir -p $(CHECK_DIR)
@status=0; $(call check_spares,$<) > $(CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
    grep -E '^(PASS|FAIL|INFO|spare check)' $(CHECK_DIR)/$(1).log | grep -v '^PASS island' || true; \
    if [ $$status -ne 0 ] || ! grep -q '^spare check: all passed' $(CHECK_DIR)/$(1).log; then \
        grep -E '^Error' $(CHECK_DIR)/$(1).log || true; exit 1; \
    fi
endef

check-spares: $(ROUTED_DB) $(SPARE_LISTING) $(SCAN_LISTING)
	$(call spare_verdict,spares)

check-spares-placed: $(PLACED_DB) $(SPARE_LISTING) $(SCAN_PLACED_LISTING)
	$(call spare_verdict,spares_placed)

# each case damages a copy of the design or of the list of spares in use (an empty list where
# none is given), and the item named (a dot for a space) must fail
SPARE_CASES = \
    spares_island_emptied:island.24.contents \
    spares_island_removed:reach \
    spares_renamed:names \
    spares_resized:island.30.sizes \
    spares_moved:island.45.place \
    spares_input_retied:ties \
    spares_output_connected:outputs \
    spares_flop_clocked:clocks \
    spares_flop_chained:outputs \
    spares_used_unlisted:outputs \
    spares_used_idle:used \
    spares_used_moved:island.1.place \
    spares_used_list_missing:inputs

define spare_cases
@unlisted="$(filter-out $(foreach entry,$(SPARE_CASES),$(firstword $(subst :, ,$(entry)))),\
    $(basename $(notdir $(wildcard tests/cases/spares_*.tcl))))"; \
    test -z "$$unlisted" || { echo "cases without a verdict: $$unlisted"; exit 1; }
@mkdir -p $(1)
@for entry in $(SPARE_CASES); do \
    IFS=: read -r name item <<< "$$entry"; \
    list=$(1)/$$name.used; \
    if [ -n "$(SPARE_USED_LIST)" ]; then cp $(SPARE_USED_LIST) $$list; else : > $$list; fi; \
    CASE_IN=$< CASE_OUT=$(1)/$$name.odb CASE_USED_LIST=$$list \
        $(PNR) tests/cases/$$name.tcl > $(1)/$$name.make.log 2>&1 || \
        { echo "$$name: the damaged design was not written"; tail -n 5 $(1)/$$name.make.log; exit 1; }; \
    status=0; SPARE_USED_LIST=$$list $(call check_spares,$(1)/$$name.odb) > $(1)/$$name.log 2>&1 || status=$$?; \
    rm -f $(1)/$$name.odb; \
    grep -q '^spare check' $(1)/$$name.log || \
        { echo "$$name: the check stopped without a verdict"; tail -n 5 $(1)/$$name.log; exit 1; }; \
    if [ $$status -eq 0 ]; then echo "$$name: the check passed a damaged design"; exit 1; fi; \
    echo "$$name:"; \
    grep -E "^FAIL $$item:" $(1)/$$name.log || \
        { echo "$$name: $$item did not fail"; grep '^FAIL' $(1)/$$name.log; exit 1; }; \
done
endef

check-spares-cases: $(ROUTED_DB) $(SPARE_LISTING) $(SCAN_LISTING)
	$(call spare_cases,$(CHECK_DIR)/cases)

check-spares-placed-cases: $(PLACED_DB) $(SPARE_LISTING) $(SCAN_PLACED_LISTING)
	$(call spare_cases,$(CHECK_DIR)/cases_placed)
