# spacing and obstructions at the SRAM abstracts, which the sign-off DRC takes as black boxes
SRAM_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
SRAM_CHECK = $(PYTHON_EXE) scripts/sram_spacing.py

.PHONY: check-sram-spacing check-sram-spacing-cases

check-sram-spacing: $(SRAM_DEF)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(SRAM_CHECK) $< > $(CHECK_DIR)/sram_spacing.log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|INFO|sram spacing check)' $(CHECK_DIR)/sram_spacing.log || true; \
	    if [ $$status -ne 0 ] || ! grep -q '^sram spacing check: all passed' $(CHECK_DIR)/sram_spacing.log; then \
	        tail -n 5 $(CHECK_DIR)/sram_spacing.log; exit 1; \
	    fi

# each case damages a copy of the routed DEF, and the check must then fail with the fault named
SRAM_CASES = \
    sram_wire_past_pin:spacing \
    sram_wire_into_obstruction:obstruction \
    sram_wire_beside_pin:spacing \
    sram_wire_off_corner:corner \
    sram_wire_off_pin_corner:corner \
    sram_wire_short_of_edge:edge

check-sram-spacing-cases: $(SRAM_DEF)
	@unlisted="$(filter-out $(foreach entry,$(SRAM_CASES),$(firstword $(subst :, ,$(entry)))),\
	    $(basename $(notdir $(wildcard tests/cases/sram_*.py))))"; \
	    test -z "$$unlisted" || { echo "cases without a verdict: $$unlisted"; exit 1; }
	@mkdir -p $(CHECK_DIR)/cases
	@for entry in $(SRAM_CASES); do \
	    IFS=: read -r name fault <<< "$$entry"; \
	    $(PYTHON_EXE) tests/cases/$$name.py $< $(CHECK_DIR)/cases/$$name.def > $(CHECK_DIR)/cases/$$name.make.log 2>&1 || \
	        { echo "$$name: the damaged DEF was not written"; tail -n 5 $(CHECK_DIR)/cases/$$name.make.log; exit 1; }; \
	    status=0; $(SRAM_CHECK) $(CHECK_DIR)/cases/$$name.def > $(CHECK_DIR)/cases/$$name.log 2>&1 || status=$$?; \
	    rm -f $(CHECK_DIR)/cases/$$name.def; \
	    if [ $$status -eq 0 ]; then echo "$$name: the check passed a damaged DEF"; exit 1; fi; \
	    echo "$$name: $$(cat $(CHECK_DIR)/cases/$$name.make.log)"; \
	    grep -E "^FAIL \S+ \S+ $$fault:" $(CHECK_DIR)/cases/$$name.log || \
	        { echo "$$name: no $$fault fault"; grep '^FAIL' $(CHECK_DIR)/cases/$$name.log; exit 1; }; \
	done

own-checks: check-sram-spacing

own-check-cases: check-sram-spacing-cases

# windows of the routed layout that the deck has checked in the sign-off runs named in DRC_RUNS
.PHONY: drc-coverage

# and whether the windows crossed by the nets of a metal-only change were among them
drc-coverage:
	@test -n "$(DRC_RUNS)" || { echo "DRC_RUNS names no sign-off run folder"; exit 1; }
	$(PYTHON_EXE) scripts/drc_coverage.py $(FINAL_DIR)/$(DESIGN_NAME).def \
	    $(if $(wildcard $(PLACE_DIR)/eco_nets.txt),--nets $(PLACE_DIR)/eco_nets.txt) $(DRC_RUNS)
