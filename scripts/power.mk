# the power of a sign-off run split by part and unit, on that run's own inputs
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_SPLIT_DIR := $(BUILD)/power_split
POWER_LIMITS ?= signoff/$(TOP).limits.toml

# the router can't read the sign-off's database, so it reads the DEF that the sign-off
# wrote from it
POWER_LAYOUT ?= $(POWER_RUN)/layout/final.def
POWER_LIBERTY = $(foreach vt,LVT RVT SLVT,\
    $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2[12]*.lib.gz)) \
    $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
    $(POWER_RUN)/power/macro0.lib
POWER_INPUTS = $(POWER_LAYOUT) $(POWER_RUN)/parasitics/TT.spef $(POWER_RUN)/power/ports.sdc \
    $(POWER_RUN)/activity/activity.tcl

# $(1) activity file, $(2) output folder
define power_split
POWER_SPLIT_DIR=$(2) POWER_LAYOUT=$(POWER_LAYOUT) POWER_LIBERTY="$(POWER_LIBERTY)" POWER_LEF="$(KIT_LEF)" \
    POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef POWER_SDC=$(POWER_RUN)/power/ports.sdc POWER_ACTIVITY=$(1) \
    $(PNR) scripts/power_split.tcl > $(2)/power_split.log 2>&1
endef

# $(1) output folder, $(2) the sign-off's instance table
define power_sum
python3 scripts/power_split.py --split $(1) --signoff-instances $(2) --limits $(POWER_LIMITS) \
    --output $(1)/power_split.txt > $(1)/power_sum.log 2>&1
endef

.PHONY: power-split power-split-cases

power-split: $(POWER_SPLIT_DIR)/power_split.txt
	@cat $<

$(POWER_SPLIT_DIR)/inputs.sha256: FORCE
	$(call stamp,$(POWER_INPUTS) $(POWER_LIBERTY) $(KIT_LEF) scripts/power_split.tcl,$(PNR_STAMP))

$(POWER_SPLIT_DIR)/instances.tsv: $(POWER_SPLIT_DIR)/inputs.sha256
	@rm -f $@
	@status=0; $(call power_split,$(POWER_RUN)/activity/activity.tcl,$(@D)) || status=$$?; \
	    grep -E '^(FAIL|INFO)' $(@D)/power_split.log | sort -u || true; \
	    if [ $$status -ne 0 ] || [ ! -s $@ ]; then \
	        grep -q '^FAIL' $(@D)/power_split.log || tail -n 5 $(@D)/power_split.log; exit 1; \
	    fi

$(POWER_SPLIT_DIR)/power_split.txt: $(POWER_SPLIT_DIR)/instances.tsv $(POWER_RUN)/power/instances.tsv \
    $(POWER_LIMITS) scripts/power_split.py
	@status=0; $(call power_sum,$(@D),$(POWER_RUN)/power/instances.tsv) || status=$$?; \
	    if [ $$status -ne 0 ]; then cat $(@D)/power_sum.log; rm -f $@; exit 1; fi

# each case must end in a FAIL line: an activity file cut short, and a sign-off table
# whose total is off by one SRAM
power-split-cases: $(POWER_SPLIT_DIR)/instances.tsv
	@mkdir -p $(POWER_SPLIT_DIR)/cases/activity_truncated $(POWER_SPLIT_DIR)/cases/total_wrong
	@cases=$(POWER_SPLIT_DIR)/cases; \
	    : > $$cases/activity_truncated/power_sum.log; \
	    python3 tests/cases/power_split/activity_truncated.py $(POWER_RUN)/activity/activity.tcl \
	        $$cases/activity_truncated/activity.tcl; \
	    status=0; $(call power_split,$$cases/activity_truncated/activity.tcl,$$cases/activity_truncated) && \
	        $(call power_sum,$$cases/activity_truncated,$(POWER_RUN)/power/instances.tsv) || status=$$?; \
	    if [ $$status -eq 0 ]; then echo "activity_truncated: the split passed"; exit 1; fi; \
	    echo "activity_truncated:"; \
	    cat $$cases/activity_truncated/power_split.log $$cases/activity_truncated/power_sum.log 2> /dev/null | \
	        grep -E '^(FAIL|INFO pins|split)' | sort -u || \
	        { echo "activity_truncated: the split stopped without a verdict"; exit 1; }; \
	    cp $(POWER_SPLIT_DIR)/instances.tsv $(POWER_SPLIT_DIR)/nets.tsv $(POWER_SPLIT_DIR)/enables.tsv $$cases/total_wrong/; \
	    python3 tests/cases/power_split/total_wrong.py $(POWER_RUN)/power/instances.tsv $$cases/total_wrong/signoff.tsv; \
	    if $(call power_sum,$$cases/total_wrong,$$cases/total_wrong/signoff.tsv); then \
	        echo "total_wrong: the split passed"; exit 1; \
	    fi; \
	    echo "total_wrong:"; \
	    grep -E '^(FAIL|split)' $$cases/total_wrong/power_sum.log || \
	        { echo "total_wrong: the split stopped without a verdict"; exit 1; }
