CLOCK_TREE_DB ?= $(PLACE_DIR)/12_final.odb
CLOCK_TREE_DIR := $(BUILD)/checks
CLOCK_TREE_CORNERS = ss ff
export BANK_CLOCK_LATE_MAX = 55

# insertion delay, skew and tree cells of both clocks on the routed layout, one session a corner
.PHONY: clock-tree clock-tree-cases

clock-tree: $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/clock_tree_$(corner).json)

$(CLOCK_TREE_DIR)/clock_tree.sha256: $(CLOCK_TREE_DB) FORCE
	$(call stamp,$(CLOCK_TREE_DB) scripts/clock_tree.tcl scripts/clock.mk flow/common.tcl $(SDC_FILE),$(PNR_STAMP) $(LIB_FILES) $(FAST_LIB_FILES) $(RCX_RULES))

# $(1) database, $(2) corner, $(3) output folder
define clock_tree
CLOCK_TREE_DB=$(1) CLOCK_CORNER=$(2) CLOCK_TREE_DIR=$(3) $(PNR) scripts/clock_tree.tcl > $(3)/clock_tree_$(2).log 2>&1
endef

$(CLOCK_TREE_DIR)/clock_tree_%.json: $(CLOCK_TREE_DIR)/clock_tree.sha256
	@rm -f $@ $(@D)/clock_tree_$*.txt
	@status=0; $(call clock_tree,$(CLOCK_TREE_DB),$*,$(@D)) || status=$$?; \
	    grep -E '^(FAIL|INFO)' $(@D)/clock_tree_$*.log || true; \
	    if [ $$status -ne 0 ] || [ ! -s $@ ]; then \
	        grep -q '^FAIL' $(@D)/clock_tree_$*.log || tail -n 5 $(@D)/clock_tree_$*.log; exit 1; \
	    fi
	@cat $(@D)/clock_tree_$*.txt

$(CLOCK_TREE_DIR)/clock_tree_%.txt: $(CLOCK_TREE_DIR)/clock_tree_%.json ;

# the measurement must refuse a database that it can't read, and each case's damaged copy
CLOCK_TREE_CASES = $(wildcard tests/cases/clock_*.tcl)

clock-tree-cases: $(CLOCK_TREE_DB)
	@test -n "$(CLOCK_TREE_CASES)" || { echo "no clock tree cases found"; exit 1; }
	@mkdir -p $(CLOCK_TREE_DIR)/cases/missing_database
	@if $(call clock_tree,$(CLOCK_TREE_DIR)/cases/missing.odb,ss,$(CLOCK_TREE_DIR)/cases/missing_database); then \
	    echo "missing_database: the measurement ran without a database"; exit 1; \
	fi
	@echo "missing_database:"
	@grep '^FAIL' $(CLOCK_TREE_DIR)/cases/missing_database/clock_tree_ss.log || \
	    { echo "missing_database: the measurement stopped without a verdict"; exit 1; }
	@for case in $(CLOCK_TREE_CASES); do \
	    name=$$(basename $$case .tcl); \
	    mkdir -p $(CLOCK_TREE_DIR)/cases/$$name; \
	    CASE_IN=$< CASE_OUT=$(CLOCK_TREE_DIR)/cases/$$name.odb \
	        $(PNR) $$case > $(CLOCK_TREE_DIR)/cases/$$name.make.log 2>&1 || \
	        { echo "$$name: the damaged design was not written"; tail -n 5 $(CLOCK_TREE_DIR)/cases/$$name.make.log; exit 1; }; \
	    status=0; $(call clock_tree,$(CLOCK_TREE_DIR)/cases/$$name.odb,ss,$(CLOCK_TREE_DIR)/cases/$$name) || status=$$?; \
	    rm -f $(CLOCK_TREE_DIR)/cases/$$name.odb; \
	    if [ $$status -eq 0 ]; then echo "$$name: the measurement passed a damaged design"; exit 1; fi; \
	    echo "$$name:"; \
	    grep '^FAIL' $(CLOCK_TREE_DIR)/cases/$$name/clock_tree_ss.log || \
	        { echo "$$name: the measurement stopped without a verdict"; tail -n 5 $(CLOCK_TREE_DIR)/cases/$$name/clock_tree_ss.log; exit 1; }; \
	done

own-checks: clock-tree

own-check-cases: clock-tree-cases
