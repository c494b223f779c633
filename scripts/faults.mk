# the built databases count as up to date here, so that no stage of the copied project runs
# again and overwrites the planted fault
BUILT_LAYOUT := $(PLACE_DIR)/9_scan_stitch.odb $(ROUTED_DB)

.PHONY: plant-fault check-layout-built scan-shift-final-built

# case FAULT_CASE damages the routed database in place, and the final netlist follows it
plant-fault:
	test -f tests/cases/$(FAULT_CASE).tcl
	CASE_IN=$(ROUTED_DB) CASE_LISTING=$(SCAN_LISTING) CASE_OUT=$(ROUTED_DB) \
	    FAULT_CASE=tests/cases/$(FAULT_CASE).tcl FAULT_NETLIST=$(FINAL_NETLIST) \
	    $(PNR) tests/faults/plant.tcl

check-layout-built:
	$(MAKE) $(addprefix -o ,$(BUILT_LAYOUT)) check-layout

scan-shift-final-built:
	$(MAKE) $(addprefix -o ,$(BUILT_LAYOUT)) scan-shift-final
