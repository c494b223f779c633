# mutants as patches of the sources, each proved against the unchanged sources;
# MUTANTS comes from scripts/mutant_formal.mk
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

$(MUTANT_DIR)/%/synth/$(TOP).v: tests/mutants/%.patch $(RTL) $(SYNTH_SCRIPT)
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

# lock-step simulation: the testbench drives the sources, and a mutated copy bound inside
# the design takes the same inputs while every output is compared
MUTANT_LOCKSTEP_DIR := $(BUILD)/mutant-lockstep
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LOCKSTEP_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_2048x39.v

.PHONY: mutant-lockstep

mutant-lockstep: $(foreach name,$(MUTANTS),$(MUTANT_LOCKSTEP_DIR)/$(name)/verdict)
	@cat $^

$(MUTANT_LOCKSTEP_DIR)/%/verdict: $(MUTANT_FORMAL_DIR)/%/copy/mutant_pair.sv $(RTL) $(BENCH_FILES) $(LOCKSTEP_MODELS) \
    scripts/mutant_lockstep.sv scripts/mutant_lockstep_summary.py design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(LOCKSTEP_MODELS) $(RTL) $(addprefix $(<D)/,$(notdir $(RTL))) $(BENCH_FILES) scripts/mutant_lockstep.sv > $(@D)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(@D)/runs
	start=$$SECONDS; \
	    while read -r arguments; do \
	        log=$(@D)/run-$$(echo $$arguments | tr -d '+' | tr ' =' ',-').log; \
	        $(SIM) --timescale 1ns/1ps --top $(BENCH_TOP) -f $(@D)/files.f $$arguments +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1 || true; \
	    done < $(@D)/runs; \
	    echo "$*: simulated in $$((SECONDS - start)) s" > $(@D)/result
	status=0; python3 scripts/mutant_lockstep_summary.py $* $(@D)/run-*.log >> $(@D)/result || status=$$?; \
	    cat $(@D)/result; exit $$status
	cp $(@D)/result $@
