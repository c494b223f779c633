SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_FINAL_DIR := $(BUILD)/scan_shift_final
SCAN_LISTING := $(PLACE_DIR)/scan_chains.csv
SCAN_PLACED_LISTING := $(SCAN_LISTING)
SCAN_BENCH := scripts/scan_shift.sv
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN_NAME).v

# the clock gate and the banks have models of their own, and taps and fill have no signal pins
SCAN_OWN_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_2048x39.v
SCAN_PHYSICAL_CELLS = $(TAP_CELL_NAME) $(FILL_CELLS)

.PHONY: scan-shift scan-shift-cases scan-shift-final scan-shift-final-cases

scan-shift: $(SCAN_SHIFT_DIR)/verdict

scan-shift-final: $(SCAN_SHIFT_FINAL_DIR)/verdict

define cell_models
@mkdir -p $(@D)
python3 scripts/cell_models.py --netlist $< --output $@ \
    --skip ICGx1_ASAP7_75t_L $(addprefix --physical ,$(SCAN_PHYSICAL_CELLS)) $(SS_LIBERTY)
endef

$(SCAN_SHIFT_DIR)/cells.v: $(PLACED_NETLIST) scripts/cell_models.py
	$(cell_models)

$(SCAN_SHIFT_FINAL_DIR)/cells.v: $(FINAL_NETLIST) scripts/cell_models.py
	$(cell_models)

# the placed netlist is held to the stitch listing, and the final one to the listing of the
# routed chains, which a metal-only change renews
define chain_lengths
@mkdir -p $(@D)
awk -F, 'NR > 1 { printf "+length%d=%d\n", $$1, $$4 }' $< > $@
test $$(wc -l < $@) -eq $(SCAN_CHAINS)
endef

$(SCAN_SHIFT_DIR)/lengths.f: $(SCAN_PLACED_LISTING)
	$(chain_lengths)

$(SCAN_SHIFT_FINAL_DIR)/lengths.f: $(SCAN_LISTING)
	$(chain_lengths)

# the simulation of netlist $(1) with the models in folder $(3) must report every chain, and report it good
define scan_shift
printf '%s\n' $(3)/cells.v $(SCAN_OWN_MODELS) $(1) $(SCAN_BENCH) > $(2).f && \
    $(call simulate,scan_shift_tb,$(2).f,$(3)/lengths.f) > $(2).log 2>&1 && \
    grep -qx '$(SCAN_CHAINS) passed, 0 failed' $(2).log
endef

define shift_verdict
rm -f $@
status=0; { $(call scan_shift,$(1),$(2)/shift,$(2)); } || status=$$?; \
    grep -E '^(chain|[0-9]+ passed|FATAL|Error)' $(2)/shift.log || true; \
    if [ $$status -ne 0 ]; then tail -n 20 $(2)/shift.log; exit 1; fi
grep -E '^[0-9]+ passed' $(2)/shift.log > $@
endef

$(SCAN_SHIFT_DIR)/verdict: $(SCAN_SHIFT_DIR)/cells.v $(SCAN_SHIFT_DIR)/lengths.f $(PLACED_NETLIST) \
    $(SCAN_BENCH) $(SCAN_OWN_MODELS) tools/tools.mk
	$(call shift_verdict,$(PLACED_NETLIST),$(SCAN_SHIFT_DIR))

$(SCAN_SHIFT_FINAL_DIR)/verdict: $(SCAN_SHIFT_FINAL_DIR)/cells.v $(SCAN_SHIFT_FINAL_DIR)/lengths.f $(FINAL_NETLIST) \
    $(SCAN_BENCH) $(SCAN_OWN_MODELS) tools/tools.mk
	$(call shift_verdict,$(FINAL_NETLIST),$(SCAN_SHIFT_FINAL_DIR))

# each case breaks a copy of database $(1) and writes its netlist, and the simulation must fail on it
SCAN_CASES = $(wildcard tests/cases/scan_*.tcl)

define shift_cases
@test -n "$(SCAN_CASES)" || { echo "no scan cases found"; exit 1; }
@mkdir -p $(2)/cases
@for case in $(SCAN_CASES); do \
    name=$$(basename $$case .tcl); \
    CASE_IN=$(1) CASE_LISTING=$(3) CASE_OUT=$(2)/cases/$$name.v \
        $(PNR) $$case > $(2)/cases/$$name.make.log 2>&1 || \
        { echo "$$name: the broken netlist was not written"; exit 1; }; \
    if { $(call scan_shift,$(2)/cases/$$name.v,$(2)/cases/$$name,$(2)); }; then \
        echo "$$name: the simulation passed a broken chain"; exit 1; \
    fi; \
    echo "$$name:"; \
    grep -E 'FAIL$$' $(2)/cases/$$name.log || \
        { echo "$$name: the simulation stopped without a verdict"; tail -n 5 $(2)/cases/$$name.log; exit 1; }; \
done
endef

scan-shift-cases: $(PLACE_DIR)/9_scan_stitch.odb $(SCAN_SHIFT_DIR)/cells.v $(SCAN_SHIFT_DIR)/lengths.f
	$(call shift_cases,$<,$(SCAN_SHIFT_DIR),$(SCAN_PLACED_LISTING))

scan-shift-final-cases: $(PLACE_DIR)/12_final.odb $(SCAN_SHIFT_FINAL_DIR)/cells.v $(SCAN_SHIFT_FINAL_DIR)/lengths.f
	$(call shift_cases,$<,$(SCAN_SHIFT_FINAL_DIR),$(SCAN_LISTING))
