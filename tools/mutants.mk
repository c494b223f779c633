# mutants as patches of the sources, each proved against the unchanged sources
# none is the control, the unchanged sources through the same steps
MUTANTS ?= none default_100 seed2_14 seed2_29 seed2_96 seed2_108
MUTANT_DIR := $(BUILD)/mutants
MUTANT_BUDGET ?= 1200
MUTANT_EFFORT ?= medium

# both resets are held at the start, as the checker asks, since a mutant may power up in a state the sources lack
MUTANT_RESET_CYCLES ?= 8

.PHONY: mutant-proofs

mutant-proofs: $(foreach name,$(MUTANTS),$(MUTANT_DIR)/$(name)/verdict)
	@cat $^

$(MUTANT_DIR)/reference.v: $(RTL)
	mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBERTY) $(MACRO_LIBERTY)) $(addprefix -G ,$(PARAMETERS)) \
	    --remove-port scan_out --threads $(THREADS) -o $@ --findings $(@D)/reference.findings \
	    $(RTL) > $(@D)/reference.log 2>&1 || { tail -n 30 $(@D)/reference.log; exit 1; }

# a copy of the sources with the patch of mutant $(1) applied, or with none for the control
define synth_mutant
rm -rf $(MUTANT_DIR)/$(1)/rtl $(@D)
mkdir -p $(MUTANT_DIR)/$(1)/rtl $(@D)
cp $(RTL) $(MUTANT_DIR)/$(1)/rtl/
$(if $(filter-out none,$(1)),patch --silent --forward -p1 -d $(MUTANT_DIR)/$(1) < $<)
$(SYNTH) $(SYNTH_SCRIPT) out $(@D) top $(TOP) threads $(THREADS) effort $(MUTANT_EFFORT) \
    libs "$(SS_LIBERTY)" macro_libs "$(MACRO_LIBERTY)" lefs "$(KIT_LEF)" rc $(KIT_RC) \
    parameters "$(PARAMETERS)" files "$(addprefix $(MUTANT_DIR)/$(1)/,$(RTL))" sdc $(SDC_FUNC) sdc_dir /opt/signoff \
    > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
test -s $@
endef

$(MUTANT_DIR)/%/synth/$(TOP).v: tests/cases/mutant_%.patch $(RTL) $(SYNTH_SCRIPT)
	$(call synth_mutant,$*)

# the control runs the unchanged sources through the same steps, and must be proved
$(MUTANT_DIR)/none/synth/$(TOP).v: $(RTL) $(SYNTH_SCRIPT)
	$(call synth_mutant,none)

# the checker runs in the real folder with its inputs one below, as for the block's netlist
$(MUTANT_DIR)/%/verdict: $(MUTANT_DIR)/%/synth/$(TOP).v $(MUTANT_DIR)/reference.v $(EQUIV_SCRIPT)
	rm -rf $(@D)/in $@ $(@D)/result
	mkdir -p $(@D)/in
	cp $(MUTANT_DIR)/reference.v $(MUTANT_DIR)/reference.v.boxes $(@D)/in/
	tclsh $(EQUIV_SCRIPT) dir $(@D) top $(TOP) netlist $< ports scan_out hints "$(@D)/synth/stages" \
	    libs "$(SS_LIBERTY) $(MACRO_LIBERTY)" clocks "core_clk fabric_clk" constants "scan_en 0" \
	    threads $(THREADS) budget $(MUTANT_BUDGET)
	printf 'reset: {core_rst_n: 0, ahb_hresetn: 0}\nreset_cycles: %d\n' $(MUTANT_RESET_CYCLES) >> $(@D)/job.yaml
	status=0; start=$$(date +%s); \
	    cd $$(realpath $(@D)) && { $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; }; \
	    echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" > result; \
	    grep -h -m 1 Verdict run.log >> result || true; \
	    cat result; exit $$status
	cp $(@D)/result $@
