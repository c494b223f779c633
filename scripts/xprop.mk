XPROP_DIR := $(BUILD)/xprop
XPROP_NETLIST ?= $(FINAL_DIR)/$(TOP).v
XPROP_BENCH := scripts/xprop_tb.sv
XPROP_OWN_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_2048x39.v
XPROP_WATCH := $(XPROP_DIR)/xprop_watch.sv
XPROP_SPARES_USED = $(or $(wildcard $(PLACE_DIR)/spares_used.txt),-)

# core cycles watched after each core reset's sweep
XPROP_WINDOW ?= 4096

# the routed netlist adds fill and decap cells to the taps, and none of them has a signal pin
XPROP_PHYSICAL_CELLS := TAPCELL_* FILLER* DECAP*

.PHONY: check-xprop check-xprop-cases

own-checks: check-xprop

own-check-cases: check-xprop-cases

check-xprop: $(XPROP_DIR)/verdict

$(XPROP_DIR)/cells.v: $(XPROP_NETLIST) scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --netlist $< --output $@ \
	    --skip ICGx1_ASAP7_75t_L $(foreach cell,$(XPROP_PHYSICAL_CELLS),--physical '$(cell)') $(SS_LIBERTY)

# the flip-flops that a metal-only change took into use must be known after each reset
$(XPROP_WATCH): $(XPROP_NETLIST) scripts/xprop_watch.py FORCE
	@mkdir -p $(@D)
	python3 scripts/xprop_watch.py $(XPROP_SPARES_USED) $(XPROP_NETLIST) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the simulation of netlist $(1) must end on its verdict line, and pass
define xprop_run
printf '%s\n' $(XPROP_DIR)/cells.v $(XPROP_OWN_MODELS) $(1) $(XPROP_WATCH) $(XPROP_BENCH) > $(2).f && \
    echo '+window=$(XPROP_WINDOW)' > $(2).args && \
    $(call simulate,xprop_tb,$(2).f,$(2).args) > $(2).log 2>&1 && \
    grep -q '^xprop: .*, PASS$$' $(2).log
endef

$(XPROP_DIR)/verdict: $(XPROP_DIR)/cells.v $(XPROP_NETLIST) $(XPROP_WATCH) $(XPROP_BENCH) $(XPROP_OWN_MODELS) tools/tools.mk
	rm -f $@
	status=0; start=$$SECONDS; { $(call xprop_run,$(XPROP_NETLIST),$(XPROP_DIR)/run); } || status=$$?; \
	    grep -E '^(xprop:|[^ ]+: [0-9]+ unknown samples|.* was never checked|.*: read of|.* did not rise|.*: unknown after|FATAL|Error)' \
	        $(XPROP_DIR)/run.log || true; \
	    echo "simulated in $$((SECONDS - start)) s"; \
	    if [ $$status -ne 0 ]; then grep -q '^xprop:' $(XPROP_DIR)/run.log || tail -n 20 $(XPROP_DIR)/run.log; exit 1; fi
	grep '^xprop:' $(XPROP_DIR)/run.log > $@

# Each case writes a broken copy of the netlist and names the output that it spoils
# ("output NAME"). The check must fail, and must fail on that output, since the routed
# netlist can show other unknown outputs of its own.
XPROP_CASES = $(wildcard tests/cases/xprop_*.py)

check-xprop-cases: $(XPROP_DIR)/cells.v $(XPROP_NETLIST) $(XPROP_WATCH)
	@test -n "$(XPROP_CASES)" || { echo "no xprop cases found"; exit 1; }
	@mkdir -p $(XPROP_DIR)/cases
	@for case in $(XPROP_CASES); do \
	    name=$$(basename $$case .py); \
	    python3 $$case $(XPROP_NETLIST) $(XPROP_DIR)/cases/$$name.v > $(XPROP_DIR)/cases/$$name.make.log 2>&1 || \
	        { echo "$$name: the broken netlist was not written"; tail -n 5 $(XPROP_DIR)/cases/$$name.make.log; exit 1; }; \
	    output=$$(sed -n 's/^output //p' $(XPROP_DIR)/cases/$$name.make.log); \
	    watched=$$(sed -n 's/^watch //p' $(XPROP_DIR)/cases/$$name.make.log); \
	    test -n "$$output$$watched" || { echo "$$name: the case names no output or flip-flop"; exit 1; }; \
	    if { $(call xprop_run,$(XPROP_DIR)/cases/$$name.v,$(XPROP_DIR)/cases/$$name); }; then \
	        echo "$$name: the check passed a broken netlist"; exit 1; \
	    fi; \
	    rm -f $(XPROP_DIR)/cases/$$name.v; \
	    echo "$$name:"; \
	    grep -E "^xprop:" $(XPROP_DIR)/cases/$$name.log || \
	        { echo "$$name: the simulation stopped without a verdict"; tail -n 5 $(XPROP_DIR)/cases/$$name.log; exit 1; }; \
	    if [ -n "$$watched" ]; then \
	        grep -F "$$watched: unknown after" $(XPROP_DIR)/cases/$$name.log || \
	            { echo "$$name: $$watched was not reported unknown"; exit 1; }; \
	    else \
	        grep -F "$$output: " $(XPROP_DIR)/cases/$$name.log | grep 'unknown samples' || \
	            { echo "$$name: $$output was not reported unknown"; exit 1; }; \
	    fi; \
	done
