# hand-off views of the routed block
VIEWS_DIR  ?= $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_STEM  := $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_CORNERS := ss ff
ROUTED_DB  ?= $(PLACE_DIR)/12_final.odb

# the constraint views without a corner in their name count from the slow corner's arrivals
VIEW_SDC := $(addprefix $(VIEW_STEM)_,func.sdc func_ff.sdc shift.sdc shift_ff.sdc)
VIEWS_COMMITTED := $(VIEW_STEM).lef $(VIEW_STEM)_pins.csv $(VIEW_STEM)_ss.lib $(VIEW_STEM)_ff.lib $(VIEW_SDC)
VIEWS_BUILT := $(VIEWS_COMMITTED) $(VIEW_STEM).gds $(VIEW_STEM).v $(VIEW_STEM)_physical.v \
    $(VIEW_STEM)_ss.spef $(VIEW_STEM)_ff.spef

.PHONY: views views-commit

views: $(VIEWS_BUILT)

views-commit: $(VIEWS_COMMITTED)
	@mkdir -p views
	cp $^ views/

define run_view
@mkdir -p $(VIEWS_WORK)
NUM_CORES=$(THREADS) VIEWS_DIR=$(VIEWS_DIR) $(3) $(PNR) $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || \
    { tail -n 30 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# parasitics and mean clock arrivals, one session for each corner
EXTRACT_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/extract_$(corner).sha256)

$(EXTRACT_STAMPS): $(VIEWS_WORK)/extract_%.sha256: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) $(SDC_FILE) $(SHIFT_SDC_FILE) flow/views_extract.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP) $* $(LIB_FILES) $(FAST_LIB_FILES) $(RCX_RULES))

$(VIEW_STEM)_%.spef $(VIEWS_WORK)/arrival_%.txt: $(VIEWS_WORK)/extract_%.sha256
	$(call run_view,flow/views_extract.tcl,extract_$*,VIEW_CORNER=$*)
	grep '^mean arrival' $(VIEWS_WORK)/extract_$*.log

# parasitics and mean clock arrivals as the sign-off reads them
# The sign-off extracts the final DEF again with the open extractor, which couples the clock
# nets more than the flow's extraction, and counts the port budgets from the mean arrival on
# those parasitics. The constraint views take their arrivals from the same extraction and the
# same arrival procedure, in the open timer.
VIEW_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
SIGNOFF_SPEF := $(VIEWS_WORK)/signoff.spef
OPEN_TIMER = openroad -no_splash -threads $(THREADS) -exit

define run_open_view
@mkdir -p $(VIEWS_WORK)
NUM_CORES=$(THREADS) VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(SIGNOFF_SPEF) $(2) $(OPEN_TIMER) flow/views_arrival.tcl \
    > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

$(VIEWS_WORK)/signoff_extract.sha256: $(VIEW_DEF) FORCE
	$(call stamp,$(VIEW_DEF) flow/views_arrival.tcl flow/common.tcl flow/flow.mk,openroad $(LIB_FILES) $(RCX_RULES) $(SET_RC_TCL))

$(SIGNOFF_SPEF): $(VIEWS_WORK)/signoff_extract.sha256
	$(call run_open_view,signoff_extract,VIEW_CORNER=ss VIEW_STEP=extract)

SIGNOFF_ARRIVAL_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/signoff_arrival_$(corner).sha256)

$(SIGNOFF_ARRIVAL_STAMPS): $(VIEWS_WORK)/signoff_arrival_%.sha256: $(SIGNOFF_SPEF) FORCE
	$(call stamp,$(SIGNOFF_SPEF) $(SDC_FILE) flow/views_arrival.tcl flow/common.tcl flow/flow.mk,openroad $* $(LIB_FILES) $(FAST_LIB_FILES))

$(VIEWS_WORK)/signoff_arrival_%.txt: $(VIEWS_WORK)/signoff_arrival_%.sha256
	$(call run_open_view,signoff_arrival_$*,VIEW_CORNER=$* VIEW_STEP=arrival VIEW_ARRIVAL_FILE=$@)
	grep '^sign-off arrival' $(VIEWS_WORK)/signoff_arrival_$*.log

# constraints with the arrivals as numbers
VIEW_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/arrival_$(corner).txt $(VIEWS_WORK)/signoff_arrival_$(corner).txt)
write_view_sdc = tclsh flow/views_sdc.tcl $(1) $(2) $(3) $(VIEWS_WORK) $@

$(VIEW_STEM)_func.sdc: $(SDC_FILE) $(VIEW_ARRIVALS) flow/views_sdc.tcl
	$(call write_view_sdc,$(SDC_FILE),func,ss)

$(VIEW_STEM)_func_ff.sdc: $(SDC_FILE) $(VIEW_ARRIVALS) flow/views_sdc.tcl
	$(call write_view_sdc,$(SDC_FILE),func,ff)

$(VIEW_STEM)_shift.sdc: $(SHIFT_SDC_FILE) $(VIEW_ARRIVALS) flow/views_sdc.tcl
	$(call write_view_sdc,$(SHIFT_SDC_FILE),shift,ss)

$(VIEW_STEM)_shift_ff.sdc: $(SHIFT_SDC_FILE) $(VIEW_ARRIVALS) flow/views_sdc.tcl
	$(call write_view_sdc,$(SHIFT_SDC_FILE),shift,ff)

# timing models, one session for each corner, from the functional constraints without the
# driving cell, which the model would otherwise add to every arc
$(VIEWS_WORK)/model_ss.sdc: $(VIEW_STEM)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_WORK)/model_ff.sdc: $(VIEW_STEM)_func_ff.sdc
	grep -v '^set_driving_cell' $< > $@

MODEL_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_$(corner).sha256)

$(MODEL_STAMPS): $(VIEWS_WORK)/model_%.sha256: $(VIEWS_WORK)/model_%.sdc $(VIEW_STEM)_%.spef FORCE
	$(call stamp,$(ROUTED_DB) $(VIEWS_WORK)/model_$*.sdc $(VIEW_STEM)_$*.spef flow/views_model.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP) $* $(LIB_FILES) $(FAST_LIB_FILES))

$(VIEW_STEM)_%.lib: $(VIEWS_WORK)/model_%.sha256
	$(call run_view,flow/views_model.tcl,model_$*,VIEW_CORNER=$*)

# netlists, abstract and pin order
$(VIEWS_WORK)/abstract.sha256: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) flow/views_abstract.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM)_physical.v $(VIEW_STEM)_pins.csv &: $(VIEWS_WORK)/abstract.sha256
	$(call run_view,flow/views_abstract.tcl,abstract)

$(VIEW_STEM).gds: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	cp $< $@
