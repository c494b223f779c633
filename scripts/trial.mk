# failing setup endpoints of a stage by unit and pipeline stage, with the worst path of each unit
TRIAL_STAGE ?= 9_scan_stitch
TRIAL_SPEF  ?=
TRIAL_PATHS ?= 1

.PHONY: trial-endpoints

trial-endpoints: $(PLACE_DIR)/$(TRIAL_STAGE).odb scripts/trial_endpoints.tcl
	@mkdir -p $(REPORTS_DIR)
	TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_SPEF=$(TRIAL_SPEF) TRIAL_PATHS=$(TRIAL_PATHS) \
	    TRIAL_OUT=$(REPORTS_DIR)/trial_endpoints_$(TRIAL_STAGE).txt \
	    $(PNR) scripts/trial_endpoints.tcl > $(LOG_DIR)/trial_endpoints_$(TRIAL_STAGE).log 2>&1 || \
	    { tail -n 20 $(LOG_DIR)/trial_endpoints_$(TRIAL_STAGE).log; exit 1; }
	head -n 40 $(REPORTS_DIR)/trial_endpoints_$(TRIAL_STAGE).txt
