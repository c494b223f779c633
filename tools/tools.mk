SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM = poppy sim --threads $(THREADS)
EQUIV = eqcheck

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/equiv_job.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version)
EQUIV_VERSION = $(shell $(SYNTH) --version; $(EQUIV) --version)

SYNTH_EFFORT ?= high

# Any change of the sources draws the cells anew, and the draws of one text spread by about 2% of
# logic area, more than the outline's utilization leaves, so the sources are built from every
# seed below and the build with the least area (FLOW-040) is kept.
SYNTH_SEEDS ?= 0 1 2 3 4 5 6 7

# gate-level simulation of a top from a file list, with plusargs from a second list
simulate = $(SIM) --timescale 1ns/1ps --top $(1) -f $(2) -f $(3)

# an unproved equivalence check stops after this many seconds
EQUIV_BUDGET ?= 3600

# synthesis
define synth_build
$(SYNTH) $(SYNTH_SCRIPT) out $(1) top $(TOP) threads $(THREADS) effort $(SYNTH_EFFORT) seed $(2) \
    libs "$(SS_LIBERTY)" macro_libs "$(MACRO_LIBERTY)" lefs "$(KIT_LEF)" rc $(KIT_RC) \
    parameters "$(PARAMETERS)" files "$(RTL_COPY)" sdc $(SDC_FUNC) sdc_dir /opt/signoff \
    arrays bits registers $(REGISTER_NAMES) \
    > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(@D)/rtl $(@D)/seeds $(@D)/seeds.txt
	mkdir -p $(@D)/rtl
	cp $(RTL) $(@D)/rtl/
	for seed in $(SYNTH_SEEDS); do \
	    mkdir -p $(@D)/seeds/$$seed; \
	    $(call synth_build,$(@D)/seeds/$$seed,$$seed); \
	    sed -n 's/^Note: \[FLOW-040\] \([0-9]*\) cells.* area \([0-9.]*\);.*/'"$$seed"' \2 \1/p' \
	        $(@D)/seeds/$$seed/synth.log >> $(@D)/seeds.txt; \
	done
	test $$(wc -l < $(@D)/seeds.txt) -eq $(words $(SYNTH_SEEDS)) || { echo "a build gave no area"; cat $(@D)/seeds.txt; exit 1; }
	best=$$(sort -s -n -k2,2 $(@D)/seeds.txt | head -n 1 | cut -d' ' -f1); \
	    cp -r $(@D)/seeds/$$best/. $(@D)/ && echo $$best > $(@D)/seed.txt && \
	    echo "synthesis keeps seed $$best of these (seed, area, cells):" && cat $(@D)/seeds.txt
	rm -rf $(@D)/seeds
	grep -E '^(ERROR|Warning: \[SDC|Note: \[(FLOW-04|PROOF))' $(@D)/synth.log || true
	! grep -E '^Warning: \[SEQ-014\]' $(@D)/synth.log || { echo "$(REGISTER_NAMES) is out of date: make register-names"; rm -f $@; exit 1; }
	test -s $@

# the register list, from a synthesis that names every register by element
register-names:
	rm -rf $(BUILD)/register_names
	mkdir -p $(BUILD)/register_names
	$(SYNTH) $(SYNTH_SCRIPT) out $(BUILD)/register_names top $(TOP) threads $(THREADS) effort $(SYNTH_EFFORT) \
	    libs "$(SS_LIBERTY)" macro_libs "$(MACRO_LIBERTY)" lefs "$(KIT_LEF)" rc $(KIT_RC) \
	    parameters "$(PARAMETERS)" files "$(RTL)" sdc $(SDC_FUNC) sdc_dir /opt/signoff \
	    > $(BUILD)/register_names/synth.log 2>&1 || { tail -n 30 $(BUILD)/register_names/synth.log; exit 1; }
	python3 scripts/register_names.py $(BUILD)/register_names/registers.tsv $(REGISTER_NAMES)

# equivalence
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs one below
define run_equiv
rm -rf $(@D)/in $@
mkdir -p $(@D)/in
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBERTY) $(MACRO_LIBERTY)) $(addprefix -G ,$(PARAMETERS)) \
    --remove-port scan_out --threads $(THREADS) -o $(@D)/in/reference.v --findings $(@D)/in/reference.findings \
    $(RTL_COPY) > $(@D)/reference.log 2>&1 || { tail -n 30 $(@D)/reference.log; exit 1; }
tclsh $(EQUIV_SCRIPT) dir $(@D) top $(TOP) netlist $(1) ports scan_out hints "$(2)" \
    libs "$(SS_LIBERTY) $(MACRO_LIBERTY)" clocks "core_clk fabric_clk" constants "scan_en 0" \
    ignored "$(3)" golden "$(4)" threads $(THREADS) budget $(EQUIV_BUDGET)
status=0; cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
    grep -E 'Verdict|diagnosis' run.log || true; exit $$status
grep -h Verdict $(@D)/run.log > $@
endef

$(BUILD)/equiv/synth/verdict: $(BUILD)/equiv/synth/inputs.sha256
	$(call run_equiv,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

# the placed netlist is proved against the synthesized one, which the step above proves
# against the sources; against the sources directly the search found no answer in 13 minutes
$(BUILD)/equiv/place/verdict: $(BUILD)/equiv/place/inputs.sha256 $(BUILD)/equiv/synth/verdict
	$(call run_equiv,$(PLACED_NETLIST),,TAPCELL_* FILLER* DECAP*,$(SYNTH_NETLIST))
