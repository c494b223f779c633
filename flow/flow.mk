# platform
export DESIGN_NAME   = quemado_ce
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES    ?= 4

PNR ?= $(error PNR must name the command that runs a Tcl script in the place-and-route tool (tools/))

# results are the same at any thread count, so a stamp leaves it out and a change of THREADS redoes nothing
PNR_STAMP = $(filter-out -threads $(THREADS),$(PNR))

export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF          = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export MAKE_TRACKS     = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl

# the standard-cell libraries set the units, so the SRAM's view comes last; it is typical only
LIB_CORNER = SS
export LIB_FILES = $(foreach vt,LVT RVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(LIB_CORNER)_nldm_2[12]*.lib*)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# inputs
export SYNTH_NETLIST ?= build/synth/$(DESIGN_NAME).v
export SDC_FILE      ?= constraints/func.sdc

# outputs
export PLACE_DIR  ?= build/place
export REPORTS_DIR = $(PLACE_DIR)/reports
export LOG_DIR     = $(PLACE_DIR)/logs

# floorplan; the margin is 4 rows and 20 sites, so the core stays on the site grid
export CORE_UTILIZATION  = 54
export UTIL_TOLERANCE    = 0.5
export CORE_ASPECT_RATIO = 5
export DIE_ASPECT_LIMITS = 4.99 5.01
export CORE_MARGIN       = 1.08

# the outline that 54% gave at RTL freeze, in sites of 0.054 um
export DIE_WIDTH         = 89.262
export PLACE_SITE        = asap7sc7p5t

# macros; the halo is 8 rows, room for the hold buffers that the bank inputs need.
# Pilot m lives in bank m mod 4, so with the even banks west and the odd banks east a
# refill pair (pilots m and m + 1) always reads one west and one east bank, and the window
# of four consecutive pilots takes one word from each corner.
export MACRO_MASTER      = fakeram7_2048x39
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export READ_DATA_PINS    = rd_out
export BANK_SLOTS = \
    u_bank0:south_west:R180 \
    u_bank1:south_east:MX \
    u_bank2:north_west:MY \
    u_bank3:north_east:R0

# pins, north to south on the long edges and west to east on the south edge, a bar
# between interfaces
export IO_PIN_LAYERS_EAST_WEST = M4 M6
export IO_PIN_LAYERS_SOUTH     = M5 M7
export IO_PIN_PITCH            = 0.384
export IO_GROUP_GAP            = 4
export PINS_EAST = \
    fft_valid fft_ready fft_channel fft_phase fft_carrier fft_re fft_im | \
    offset_valid offset_channel offset_value
export PINS_WEST = \
    eq_req_valid eq_req_ready eq_req_channel eq_req_carrier | \
    eq_est_valid eq_est_re eq_est_im
export PINS_SOUTH = \
    test_mode scan_en scan_in scan_out | \
    core_rst_n core_clk fabric_clk | \
    ahb_hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hready ahb_hwdata | \
    ahb_hreadyout ahb_hresp ahb_hrdata

# taps and layers
export TAP_CELL_NAME         = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE      = 25
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# power grid: the budget is 2% of 0.7 V, 14 mV a rail. At an estimated 0.2 W (12 mW in
# the banks) the rows draw about 7 uA per um of VDD rail, and M1 and M2 in parallel give
# 28 ohm/um. With a strap of each net every 10.8 um a rail drops j r P^2 / 8 = 2.8 mV
# between stacks, and a two-cut stack from M2 to M9 (40 ohm, 76 uA) drops 3.1 mV, about
# 6 mV in all. The same pitch puts at least one strap of each net over every bank.
# M8 straps run halfway between two rails, where the rail stacks leave them room.
export PDN_RAIL_WIDTH    = 0.018
export PDN_M8_WIDTH      = 0.08
export PDN_M8_PITCH      = 21.6
export PDN_M8_OFFSET     = 5.535
export PDN_M9_WIDTH      = 1.6
export PDN_M9_PITCH      = 10.8
export PDN_M9_OFFSET     = 2.7
export PDN_STACK_COLUMNS = 2
export PDN_BANK_STACK_COLUMNS = 4

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORTS    = scan_in
export SCAN_OUT_PORTS   = scan_out
export SCAN_CHAINS      = 8
export SCAN_BALANCE_PCT = 5
export SCAN_FLOP_MAP    = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_L
export TEST_MODE_PORT = test_mode
export SCAN_SYNC_FIRST_STAGES = u_*sync*.first_stage*

# slices and units
export SLICE_FAMILIES_BAND  = u_interp.*derot_ u_interp.*fir_ u_interp.*rerot_
export SLICE_FAMILIES_NORTH = u_correlator.*acc_re u_correlator.*acc_im
export SLICE_HEIGHT_NORTH   = 60
export UNITS_BAND           = u_interp
export UNITS_NORTH          = u_correlator u_detector
export UNITS_NORTH_REGION   = u_detector
export UNITS_SOUTH          = u_extractor
export UNITS_SOUTH_END      = u_registers
export SOUTH_END_HEIGHT     = 40
export UNIT_REGION_FILL     = 0.6
export BAND_MAX_DENSITY     = 0.60
export BAND_PLACE_DENSITY   = 0.55

# spare cells, placed and fixed ahead of global placement. A kind is name:master:count for
# each island. An island zone is zone:columns:rows:reach, with its islands on a grid of that
# many columns and rows and every logic cell of the zone within reach um of an island's
# center; slices_north is the correlator's slice zone at the foot of the north channel.
# Logic spares are tied to the island's high tie cell and flip-flops to its low one.
export SPARE_KINDS = \
    inv:INVx2_ASAP7_75t_L:2 buf:BUFx4_ASAP7_75t_L:2 nand2:NAND2x1_ASAP7_75t_L:3 \
    nor2:NOR2x1_ASAP7_75t_L:2 aoi21:AOI21x1_ASAP7_75t_L:2 oai21:OAI21x1_ASAP7_75t_L:2 \
    xor2:XOR2x2_ASAP7_75t_L:1 aoi22:AOI22x1_ASAP7_75t_L:1 sdff:SDFHx1_ASAP7_75t_L:2
export SPARE_FLOP_KINDS = sdff
export SPARE_TIE_HIGH   = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW    = TIELOx1_ASAP7_75t_L
export SPARE_ISLANDS    = south:2:6:20 band:5:6:15 slices_north:3:3:15 north:2:4:20
export SPARE_REACH      = 20
export SPARE_ROWS       = 2
export SPARE_SHIFT_MAX  = 4
export SPARE_PATTERN    = spare_*

# global placement; flip-flops stay LVT, and of them only the scan flops may be resized
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* \
    SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1

# clock tree; the SRAM view is typical only and joins both corners
export FAST_LIB_FILES = $(foreach vt,LVT RVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW         = 30
export CTS_MAX_SLEW         = 60
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export BANK_CLOCK_PIN       = clk
export BANK_CLOCK_LATE_TARGET = 40

# clocks get their tree, and the two test controls are constant in every mode
export PORT_BUFFER      = BUFx4_ASAP7_75t_R
export PORT_BUFFER_REACH = 5
export UNBUFFERED_PORTS = core_clk fabric_clk test_mode scan_en

# the platform estimates clock wires at 51 ohm/um, where the tree's M5 has 19
export CTS_WIRE_LAYER = M5

# timing repair after the tree, at global route and on the routed wires; the bank figure
# replaces the clock's 8 ps of hold uncertainty at the SRAM clock pins, and adds 50 ps for
# the typical-only view
export SETUP_MARGIN          = 5
export HOLD_MARGIN           = 10
export ECO_HOLD_MARGIN       = 5
export BANK_HOLD_UNCERTAINTY = 58
export SLEW_MARGIN           = 15
export CAP_MARGIN            = 10
export SHIFT_SDC_FILE        = constraints/shift.sdc

# routing
export GRT_LAYER_ADJUSTMENT = 0.25
export DRT_END_ITERATION    = 64
export RCX_RULES            = $(PLATFORM_DIR)/rcx_patterns.rules

# final; decaps carry M1 metal that can break spacing to finished wires, so only plain
# fill goes in after routing, in each threshold voltage, since a gap takes the implant of
# its neighbours
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export FINAL_DIR ?= $(BUILD)/final
export GDS_FILES  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYER_MAP  = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= /opt/eda/bin/python

define run_stage
@mkdir -p $(PLACE_DIR) $(REPORTS_DIR) $(LOG_DIR)
$(PNR) $(1) > $(LOG_DIR)/$(basename $(notdir $@)).log 2>&1 || \
    { tail -n 30 $(LOG_DIR)/$(basename $(notdir $@)).log; exit 1; }
endef

.PHONY: place floorplan pin-order layout-picture check-floorplan check-floorplan-cases

place: $(PLACE_DIR)/9_scan_stitch.odb $(PLACE_DIR)/pin_order.csv

floorplan: $(PLACE_DIR)/5_grid.odb

# each stage runs again when the digest of its inputs and of these settings changes (its
# .sha256 stamp), and never for a new date alone
$(PLACE_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl flow/common.tcl flow/flow.mk $(SYNTH_NETLIST) $(SDC_FILE),$(PNR_STAMP))

$(PLACE_DIR)/1_floorplan.odb: $(PLACE_DIR)/1_floorplan.sha256
	$(call run_stage,flow/floorplan.tcl)

$(PLACE_DIR)/2_macros.sha256: $(PLACE_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PLACE_DIR)/1_floorplan.odb flow/macros.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/2_macros.odb: $(PLACE_DIR)/2_macros.sha256
	$(call run_stage,flow/macros.tcl)

$(PLACE_DIR)/3_pins.sha256: $(PLACE_DIR)/2_macros.odb FORCE
	$(call stamp,$(PLACE_DIR)/2_macros.odb flow/pins.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/3_pins.odb: $(PLACE_DIR)/3_pins.sha256
	$(call run_stage,flow/pins.tcl)

$(PLACE_DIR)/4_taps.sha256: $(PLACE_DIR)/3_pins.odb FORCE
	$(call stamp,$(PLACE_DIR)/3_pins.odb flow/taps.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/4_taps.odb: $(PLACE_DIR)/4_taps.sha256
	$(call run_stage,flow/taps.tcl)

$(PLACE_DIR)/5_grid.sha256: $(PLACE_DIR)/4_taps.odb FORCE
	$(call stamp,$(PLACE_DIR)/4_taps.odb flow/grid.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/5_grid.odb: $(PLACE_DIR)/5_grid.sha256
	$(call run_stage,flow/grid.tcl)

$(PLACE_DIR)/6_scan.sha256: $(PLACE_DIR)/5_grid.odb FORCE
	$(call stamp,$(PLACE_DIR)/5_grid.odb flow/scan_swap.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/6_scan.odb: $(PLACE_DIR)/6_scan.sha256
	$(call run_stage,flow/scan_swap.tcl)

$(PLACE_DIR)/7_slices.sha256: $(PLACE_DIR)/6_scan.odb FORCE
	$(call stamp,$(PLACE_DIR)/6_scan.odb flow/slices.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/7_slices.odb: $(PLACE_DIR)/7_slices.sha256
	$(call run_stage,flow/slices.tcl)

$(PLACE_DIR)/7_spares.sha256: $(PLACE_DIR)/7_slices.odb FORCE
	$(call stamp,$(PLACE_DIR)/7_slices.odb flow/spares.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/7_spares.odb: $(PLACE_DIR)/7_spares.sha256
	$(call run_stage,flow/spares.tcl)

$(PLACE_DIR)/spares.csv: $(PLACE_DIR)/7_spares.odb

$(PLACE_DIR)/8_global_place.sha256: $(PLACE_DIR)/7_spares.odb FORCE
	$(call stamp,$(PLACE_DIR)/7_spares.odb flow/global_place.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/8_global_place.odb: $(PLACE_DIR)/8_global_place.sha256
	$(call run_stage,flow/global_place.tcl)

$(PLACE_DIR)/8_global_place.def $(PLACE_DIR)/8_global_place.v: $(PLACE_DIR)/8_global_place.odb

$(PLACE_DIR)/9_scan_stitch.sha256: $(PLACE_DIR)/8_global_place.odb FORCE
	$(call stamp,$(PLACE_DIR)/8_global_place.odb flow/scan_stitch.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/9_scan_stitch.odb: $(PLACE_DIR)/9_scan_stitch.sha256
	$(call run_stage,flow/scan_stitch.tcl)

$(PLACE_DIR)/9_scan_stitch.def $(PLACE_DIR)/9_scan_stitch.v $(PLACE_DIR)/scan_chains.csv: $(PLACE_DIR)/9_scan_stitch.odb

pin-order: $(PLACE_DIR)/pin_order.csv

$(PLACE_DIR)/pin_order.csv: $(PLACE_DIR)/8_global_place.def flow/pin_order.tcl
	tclsh flow/pin_order.tcl $< $@

layout-picture: $(PLACE_DIR)/layout.png

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/8_global_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	test -s $@

check-floorplan: $(PLACE_DIR)/9_scan_stitch.odb
	status=0; CHECK_DB=$< SPARE_USED_LIST= $(PNR) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|INFO)' $(LOG_DIR)/check_floorplan.log; exit $$status

# each case damages a copy of the placed design, and the check must fail on it; the placed
# design is the base's before any metal-only change, so no spare is in use there
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(PLACE_DIR)/9_scan_stitch.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases found"; exit 1; }
	@mkdir -p $(PLACE_DIR)/cases
	@for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case .tcl); \
	    CASE_IN=$< CASE_OUT=$(PLACE_DIR)/cases/$$name.odb \
	        $(PNR) $$case > $(PLACE_DIR)/cases/$$name.make.log 2>&1 || \
	        { echo "$$name: the damaged design was not written"; exit 1; }; \
	    if CHECK_DB=$(PLACE_DIR)/cases/$$name.odb SPARE_USED_LIST= $(PNR) scripts/check_floorplan.tcl \
	        > $(PLACE_DIR)/cases/$$name.log 2>&1; then \
	        echo "$$name: the check passed a damaged design"; exit 1; \
	    fi; \
	    echo "$$name:"; \
	    grep '^FAIL' $(PLACE_DIR)/cases/$$name.log || \
	        { echo "$$name: the check stopped without a verdict"; exit 1; }; \
	done

.PHONY: cts route eco final gds

cts: $(PLACE_DIR)/10_cts.odb

route: $(PLACE_DIR)/11_route.odb

eco: $(PLACE_DIR)/11_eco.odb

final: $(PLACE_DIR)/12_final.odb

gds: $(FINAL_DIR)/$(DESIGN_NAME).gds

$(PLACE_DIR)/10_cts.sha256: $(PLACE_DIR)/9_scan_stitch.odb FORCE
	$(call stamp,$(PLACE_DIR)/9_scan_stitch.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/clock_tree.tcl flow/corners.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/10_cts.odb: $(PLACE_DIR)/10_cts.sha256
	$(call run_stage,flow/clock_tree.tcl)

$(PLACE_DIR)/11_route.sha256: $(PLACE_DIR)/10_cts.odb FORCE
	$(call stamp,$(PLACE_DIR)/10_cts.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/route.tcl flow/corners.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/11_route.odb: $(PLACE_DIR)/11_route.sha256
	$(call run_stage,flow/route.tcl)

$(PLACE_DIR)/11_route.def $(PLACE_DIR)/11_route.spef: $(PLACE_DIR)/11_route.odb

$(PLACE_DIR)/11_eco.sha256: $(PLACE_DIR)/11_route.odb FORCE
	$(call stamp,$(PLACE_DIR)/11_route.odb $(PLACE_DIR)/11_route.spef $(SDC_FILE) $(SHIFT_SDC_FILE) flow/eco.tcl flow/corners.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/11_eco.odb: $(PLACE_DIR)/11_eco.sha256
	$(call run_stage,flow/eco.tcl)

$(PLACE_DIR)/12_final.sha256: $(PLACE_DIR)/11_eco.odb FORCE
	$(call stamp,$(PLACE_DIR)/11_eco.odb flow/final.tcl flow/common.tcl flow/flow.mk,$(PNR_STAMP))

$(PLACE_DIR)/12_final.odb: $(PLACE_DIR)/12_final.sha256
	@mkdir -p $(FINAL_DIR)
	$(call run_stage,flow/final.tcl)

$(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v: $(PLACE_DIR)/12_final.odb

# the merge reads the LEFs by the full paths that it is given, since the layer map's own
# paths count from the folder of the DEF, and a miss there only drops the vias with a warning
$(FINAL_DIR)/$(DESIGN_NAME).gds: $(PLACE_DIR)/12_final.odb flow/merge_gds.py flow/layout_reader.py
	$(PYTHON_EXE) flow/merge_gds.py $(FINAL_DIR)/$(DESIGN_NAME).def $@.tmp > $(LOG_DIR)/merge_gds.log 2>&1 || \
	    { tail -n 30 $(LOG_DIR)/merge_gds.log; exit 1; }
	mv $@.tmp $@
