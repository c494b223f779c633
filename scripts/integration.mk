INTEGRATION_DIR := $(BUILD)/integration

# hand-off views; the committed pin order wins over the built one
INTEGRATION_VIEWS ?= $(BUILD)/views
INTEGRATION_LEF ?= $(INTEGRATION_VIEWS)/$(TOP).lef
INTEGRATION_NETLIST ?= $(INTEGRATION_VIEWS)/$(TOP).v
INTEGRATION_PINS ?= $(firstword $(wildcard views/$(TOP)_pins.csv) $(INTEGRATION_VIEWS)/$(TOP)_pins.csv)
INTEGRATION_DEF ?= $(FINAL_DIR)/$(TOP).def

# release 2.0 is a drop-in for release 1.3, whose hand-off LEF and pin order are kept here
INTEGRATION_RELEASE ?= 1.3
INTEGRATION_RELEASE_VIEWS ?= views/release-$(INTEGRATION_RELEASE)
INTEGRATION_RELEASE_ARGS = --release $(INTEGRATION_RELEASE) \
    --release-lef $(INTEGRATION_RELEASE_VIEWS)/$(TOP).lef --release-pins $(INTEGRATION_RELEASE_VIEWS)/$(TOP)_pins.csv
INTEGRATION_LIBERTY_ss ?= $(INTEGRATION_VIEWS)/$(TOP)_ss.lib
INTEGRATION_LIBERTY_ff ?= $(INTEGRATION_VIEWS)/$(TOP)_ff.lib
INTEGRATION_SPEF_ss ?= $(INTEGRATION_VIEWS)/$(TOP)_ss.spef
INTEGRATION_SPEF_ff ?= $(INTEGRATION_VIEWS)/$(TOP)_ff.spef
INTEGRATION_LIBS_ss = $(LIB_FILES)
INTEGRATION_LIBS_ff = $(FAST_LIB_FILES)

# The Liberty model must time every boundary path within 5 ps of the flat netlist. That is
# well under the 8 ps hold uncertainty, so a model error within it still leaves the top part
# of its hold margin, and above the 1 ps that table interpolation costs where a port's first
# cell sits near its pin.
INTEGRATION_TOLERANCE ?= 5

# the top's flops stand for the neighbors' port registers
INTEGRATION_FLOP ?= DFFHQNx2_ASAP7_75t_L

TOP_DIR := $(INTEGRATION_DIR)/top

.PHONY: check-integration check-integration-cases

check-integration: $(INTEGRATION_DIR)/ss/liberty.csv $(INTEGRATION_DIR)/ff/liberty.csv
	@status=0; \
	python3 scripts/check_lef.py --lef $(INTEGRATION_LEF) --def $(INTEGRATION_DEF) --pins $(INTEGRATION_PINS) \
	    $(INTEGRATION_RELEASE_ARGS) || status=1; \
	python3 scripts/compare_integration.py --tolerance $(INTEGRATION_TOLERANCE) \
	    --table $(INTEGRATION_DIR)/comparison.txt \
	    --corner ss $(INTEGRATION_DIR)/ss/liberty.csv $(INTEGRATION_DIR)/ss/flat.csv \
	    --corner ff $(INTEGRATION_DIR)/ff/liberty.csv $(INTEGRATION_DIR)/ff/flat.csv || status=1; \
	exit $$status

$(addprefix $(TOP_DIR)/,top.v top.sdc ports.tcl flops.csv) &: $(INTEGRATION_NETLIST) $(INTEGRATION_PINS) \
    $(SDC_FUNC) scripts/integration_top.tcl
	@mkdir -p $(TOP_DIR)
	tclsh scripts/integration_top.tcl $(INTEGRATION_NETLIST) $(INTEGRATION_PINS) $(SDC_FUNC) $(TOP_DIR) $(INTEGRATION_FLOP)

# one session for each corner and view, so that no corner's delays leak into another
define integration_run
INTEGRATION_MODE=$(1) INTEGRATION_TOP_DIR=$(TOP_DIR) INTEGRATION_LIBS="$(INTEGRATION_LIBS_$(2))" \
    INTEGRATION_BLOCK_LIBERTY=$(3) INTEGRATION_BLOCK_NETLIST=$(INTEGRATION_NETLIST) \
    INTEGRATION_BLOCK_SPEF=$(INTEGRATION_DIR)/$(2)/top.spef INTEGRATION_LATENCY=$(INTEGRATION_DIR)/$(2)/latency.txt \
    INTEGRATION_SLACKS=$(4) $(PNR) scripts/integration_timing.tcl > $(basename $(4)).log 2>&1 || \
    { tail -n 20 $(basename $(4)).log; exit 1; }
endef

# The block's SPEF is renamed into the top, with each east and west port node joined to its
# flop's pin. Read with -path instead, the boundary nets stayed apart from the top's drivers and
# their wire delay was lost, 13 ps of setup slack on fft_re.
define integration_corner
$(INTEGRATION_DIR)/$(1)/top.spef: $(INTEGRATION_SPEF_$(1)) $(TOP_DIR)/flops.csv scripts/integration_spef.py
	@mkdir -p $$(@D)
	python3 scripts/integration_spef.py --spef $(INTEGRATION_SPEF_$(1)) --flops $(TOP_DIR)/flops.csv \
	    --instance u_block --top $(TOP)_top --output $$@

$(INTEGRATION_DIR)/$(1)/flat.csv: $(TOP_DIR)/top.v $(INTEGRATION_DIR)/$(1)/top.spef scripts/integration_timing.tcl
	@mkdir -p $$(@D)
	$$(call integration_run,flat,$(1),,$$@)

$(INTEGRATION_DIR)/$(1)/latency.txt: $(INTEGRATION_DIR)/$(1)/flat.csv

$(INTEGRATION_DIR)/$(1)/liberty.csv: $(INTEGRATION_DIR)/$(1)/latency.txt $(INTEGRATION_LIBERTY_$(1)) \
    scripts/integration_timing.tcl
	$$(call integration_run,liberty,$(1),$(INTEGRATION_LIBERTY_$(1)),$$@)
endef

$(foreach corner,ss ff,$(eval $(call integration_corner,$(corner))))

# Each case writes a damaged copy of one view and names the item that must fail (expect ITEM
# [WORD], where WORD must stand in the failing line). A damaged Liberty is timed at SS and
# compared with the flat run.
INTEGRATION_CASES = $(wildcard tests/cases/integration_*.py)
INTEGRATION_CASE_DIR := $(INTEGRATION_DIR)/cases

check-integration-cases: $(INTEGRATION_DIR)/ss/flat.csv
	@test -n "$(INTEGRATION_CASES)" || { echo "no integration cases found"; exit 1; }
	@mkdir -p $(INTEGRATION_CASE_DIR)
	@for case in $(INTEGRATION_CASES); do \
	    name=$$(basename $$case .py); \
	    case $$name in \
	        integration_lef_*) kind=lef; view=$(INTEGRATION_LEF) ;; \
	        integration_lib_*) kind=lib; view=$(INTEGRATION_LIBERTY_ss) ;; \
	        *) echo "$$name: no view for this case"; exit 1 ;; \
	    esac; \
	    damaged=$(INTEGRATION_CASE_DIR)/$$name.$$kind; \
	    verdict=$(INTEGRATION_CASE_DIR)/$$name.verdict; \
	    python3 $$case $$view $$damaged > $(INTEGRATION_CASE_DIR)/$$name.make.log 2>&1 || \
	        { echo "$$name: the damaged view was not written"; tail -n 5 $(INTEGRATION_CASE_DIR)/$$name.make.log; exit 1; }; \
	    read -r item word <<< "$$(sed -n 's/^expect //p' $(INTEGRATION_CASE_DIR)/$$name.make.log)"; \
	    test -n "$$item" || { echo "$$name: the case names no item"; exit 1; }; \
	    status=0; \
	    if [ $$kind = lef ]; then \
	        python3 scripts/check_lef.py --lef $$damaged --def $(INTEGRATION_DEF) --pins $(INTEGRATION_PINS) \
	            $(INTEGRATION_RELEASE_ARGS) > $$verdict 2>&1 || status=$$?; \
	    else \
	        { $(call integration_run,liberty,ss,$$damaged,$(INTEGRATION_CASE_DIR)/$$name.csv); }; \
	        python3 scripts/compare_integration.py --tolerance $(INTEGRATION_TOLERANCE) \
	            --table $(INTEGRATION_CASE_DIR)/$$name.txt \
	            --corner ss $(INTEGRATION_CASE_DIR)/$$name.csv $(INTEGRATION_DIR)/ss/flat.csv > $$verdict 2>&1 || status=$$?; \
	    fi; \
	    if [ $$status -eq 0 ]; then echo "$$name: the check passed a damaged view"; exit 1; fi; \
	    echo "$$name:"; \
	    grep -E "^FAIL $$item:" $$verdict | grep -F -- "$$word" || \
	        { echo "$$name: $$item did not fail on $${word:-the damage}"; cat $$verdict; exit 1; }; \
	done

own-checks: check-integration

own-check-cases: check-integration-cases
