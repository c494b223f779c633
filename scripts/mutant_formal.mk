# mutants as patches of the sources; none is the control, the unchanged sources through the same steps
MUTANTS ?= none release11_seed2_26 release11_seed2_98 release11_seed2_109

MUTANT_FORMAL_DIR := $(BUILD)/mutant-formal
MUTANT_UNIT_FILES := rtl/clock_gate.sv rtl/twiddle_rom.sv rtl/correlator_lane.sv rtl/profile_correlator.sv rtl/echo_detector.sv
MUTANT_MODELS := scripts/mutant_pair.sv scripts/mutant_clock_gate.v scripts/mutant_clock_enable.v
MUTANT_LANES ?= 3

# an undecided miter stops after this many seconds
MUTANT_MITER_BUDGET ?= 1200

.PHONY: mutant-miters

mutant-miters: $(foreach name,$(MUTANTS),$(MUTANT_FORMAL_DIR)/$(name)/miter.verdict)
	@cat $^

# a copy of the sources and the pair with every module renamed, patched for a mutant;
# the patches of the draws on the gated sources are kept beside their invariants
$(MUTANT_FORMAL_DIR)/%/copy/mutant_pair.sv: tests/cases/mutant_%.patch $(RTL) scripts/mutant_pair.sv scripts/mutant_copy.py
	python3 scripts/mutant_copy.py --patch $< --output $(@D) $(RTL) scripts/mutant_pair.sv

$(MUTANT_FORMAL_DIR)/%/copy/mutant_pair.sv: tests/mutants/%.patch $(RTL) scripts/mutant_pair.sv scripts/mutant_copy.py
	python3 scripts/mutant_copy.py --patch $< --output $(@D) $(RTL) scripts/mutant_pair.sv

$(MUTANT_FORMAL_DIR)/none/copy/mutant_pair.sv: $(RTL) scripts/mutant_pair.sv scripts/mutant_copy.py
	python3 scripts/mutant_copy.py --output $(@D) $(RTL) scripts/mutant_pair.sv

# the pair of the sources against the pair of the copy, as one AIGER miter
$(MUTANT_FORMAL_DIR)/%/miter.aig: $(MUTANT_FORMAL_DIR)/%/copy/mutant_pair.sv $(MUTANT_UNIT_FILES) $(MUTANT_MODELS) scripts/mutant_miter.tcl
	TMPDIR=/tmp MUTANT_LANES=$(MUTANT_LANES) MUTANT_COPY=$(<D) MUTANT_AIGER=$@ \
	    yosys -q -l $(@D)/miter.log -c scripts/mutant_miter.tcl > /dev/null 2>&1 || { tail -n 20 $(@D)/miter.log; exit 1; }
	yosys-abc -c "read_aiger $@; print_stats" | tail -n 1

# only a proof passes; a trace or the budget fails
$(MUTANT_FORMAL_DIR)/%/miter.verdict: $(MUTANT_FORMAL_DIR)/%/miter.aig
	rm -f $@
	status=0; start=$$SECONDS; \
	    TMPDIR=/tmp timeout $(MUTANT_MITER_BUDGET) yosys-abc -c "read_aiger $<; dprove -v" > $(@D)/dprove.log 2>&1 || status=$$?; \
	    seconds=$$((SECONDS - start)); \
	    if grep -q 'Networks are equivalent' $(@D)/dprove.log; then verdict=proved; \
	    elif grep -q 'NOT EQUIVALENT' $(@D)/dprove.log; then verdict=failed; \
	    elif [ $$status -eq 124 ]; then verdict="undecided at the $(MUTANT_MITER_BUDGET) s budget"; \
	    else verdict="undecided, exit $$status"; fi; \
	    echo "$*: miter $$verdict after $$seconds s" > $(@D)/miter.result; \
	    grep -h -E 'Networks are|^Output .* was asserted|K-step|Latch-corr' $(@D)/dprove.log | tail -n 3 >> $(@D)/miter.result || true; \
	    cat $(@D)/miter.result; test "$$verdict" = proved
	cp $(@D)/miter.result $@

.PRECIOUS: $(MUTANT_FORMAL_DIR)/%/copy/mutant_pair.sv $(MUTANT_FORMAL_DIR)/%/miter.aig

# k-induction of the miter, the twin registers merged and the others held by the mutant's own invariants
MUTANT_INDUCTION_DEPTH ?= 2
MUTANT_PROPERTIES ?= tests/mutants
MUTANT_INDUCTION_BUDGET ?= 1200
MUTANT_INDUCTION_SCRIPTS := scripts/mutant_induction.tcl scripts/mutant_induction.sv scripts/mutant_registers.py \
    scripts/mutant_equiv.v scripts/mutant_induction.sby

.PHONY: mutant-induction

mutant-induction: $(foreach name,$(MUTANTS),$(MUTANT_FORMAL_DIR)/$(name)/induction.verdict)
	@cat $^

$(MUTANT_FORMAL_DIR)/%/merged.il: $(MUTANT_FORMAL_DIR)/%/copy/mutant_pair.sv $(MUTANT_UNIT_FILES) $(MUTANT_MODELS) \
    $(MUTANT_INDUCTION_SCRIPTS) $(wildcard $(MUTANT_PROPERTIES)/*)
	MUTANT_LANES=$(MUTANT_LANES) MUTANT_COPY=$(<D) MUTANT_OUTPUT=$@ \
	    MUTANT_INVARIANTS="$(if $(wildcard $(MUTANT_PROPERTIES)/$*.sv),$(MUTANT_PROPERTIES)/correlator_pass.sv $(MUTANT_PROPERTIES)/$*.sv)" \
	    MUTANT_DIFFERS=$(wildcard $(MUTANT_PROPERTIES)/$*.differs) \
	    yosys -q -l $(@D)/merged.log -c scripts/mutant_induction.tcl > $(@D)/merged.out 2>&1 || { tail -n 20 $(@D)/merged.log; exit 1; }
	grep -h 'registers paired' $(@D)/merged.out

# only a proof passes; a failed base case is a trace from the start of zeros, a failed step is not
$(MUTANT_FORMAL_DIR)/%/induction.verdict: $(MUTANT_FORMAL_DIR)/%/merged.il scripts/mutant_induction.sby
	rm -rf $@ $(@D)/induction
	sed -e 's/@DEPTH@/$(MUTANT_INDUCTION_DEPTH)/' -e 's/@BUDGET@/$(MUTANT_INDUCTION_BUDGET)/' -e 's#@MERGED@#$(abspath $<)#' \
	    scripts/mutant_induction.sby > $(@D)/induction.sby
	status=0; start=$$SECONDS; \
	    sby -j 1 -f $(@D)/induction.sby > $(@D)/induction.log 2>&1 || status=$$?; \
	    seconds=$$((SECONDS - start)); \
	    if [ $$status -eq 0 ]; then verdict=proved; \
	    elif grep -q 'returned FAIL for basecase' $(@D)/induction.log; then verdict="failed, with a trace from the start"; \
	    elif grep -q 'returned FAIL for induction' $(@D)/induction.log; then verdict="failed, the step is not inductive"; \
	    else verdict="undecided, exit $$status"; fi; \
	    if [ $$status -eq 0 ] && grep -qs 'PROVE (1.b0)' $(MUTANT_PROPERTIES)/$*.sv && \
	        ! grep -qs 'pass rules: proved' $(MUTANT_FORMAL_DIR)/pass-rules/verdict; then \
	        verdict="proved only under the correlator's pass rules, which are not proved"; status=1; fi; \
	    echo "$*: induction $$verdict after $$seconds s" > $(@D)/induction.result; \
	    grep -h 'registers paired' $(@D)/merged.out >> $(@D)/induction.result; \
	    grep -h -E 'summary: (engine_0 .*returned|  failed assertion)|timeout' $(@D)/induction.log | \
	        sed -e 's/^.*summary: *//' -e 's/ at .*$$//' >> $(@D)/induction.result || true; \
	    cat $(@D)/induction.result; test $$status -eq 0
	cp $(@D)/induction.result $@

.PRECIOUS: $(MUTANT_FORMAL_DIR)/%/merged.il

# the correlator's pass rules, which some invariants assume, proved on the unchanged correlator alone
MUTANT_PASS_BUDGET ?= 900

.PHONY: mutant-pass-rules

mutant-pass-rules: $(MUTANT_FORMAL_DIR)/pass-rules/verdict

$(MUTANT_FORMAL_DIR)/pass-rules/verdict: $(MUTANT_UNIT_FILES) $(MUTANT_MODELS) scripts/mutant_pass_rules.sby $(MUTANT_PROPERTIES)/correlator_pass.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -e 's/@BUDGET@/$(MUTANT_PASS_BUDGET)/' -e 's/@LANES@/$(MUTANT_LANES)/' -e 's#@ROOT@#$(CURDIR)#' \
	    -e 's#@PROPERTIES@#$(abspath $(MUTANT_PROPERTIES))#' scripts/mutant_pass_rules.sby > $(@D)/rules.sby
	status=0; start=$$SECONDS; \
	    sby -j 1 -f $(@D)/rules.sby > $(@D)/rules.log 2>&1 || status=$$?; \
	    seconds=$$((SECONDS - start)); \
	    if [ $$status -eq 0 ]; then verdict=proved; \
	    elif grep -q 'returned FAIL' $(@D)/rules.log; then verdict=failed; \
	    else verdict="undecided, exit $$status"; fi; \
	    echo "pass rules: $$verdict after $$seconds s" > $(@D)/result; \
	    grep -h -E 'summary: (engine_0 .*returned|  failed assertion)|timeout' $(@D)/rules.log | \
	        sed -e 's/^.*summary: *//' -e 's/ at .*$$//' >> $(@D)/result || true; \
	    cat $(@D)/result; test $$status -eq 0
	cp $(@D)/result $@
