GATING_DIR := $(BUILD)/gating
GATING_GATES := 11

# the reference whose outputs the current sources must match in every cycle: the last release
# before the new gates, with the function changes made since then
GATING_RELEASE := 334ec97
GATING_FUNCTION_CHANGES := 00a91bc
# a function change whose context lines differ too much from the release's is kept as a patch
# against the release with the commits above, merged by hand
GATING_FUNCTION_PATCHES := tests/gating/function-2.1.patch

GATING_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_2048x39.v
GATING_MONITORS := tests/gating/release_lockstep.sv tests/gating/bank_monitor.sv tests/gating/gate_duty.sv
GATING_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
GATING_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATING_NETLIST ?= $(SYNTH_NETLIST)
GATING_DUTY_LIMITS := tests/gating/duty_limits.txt
GATING_FINAL_NETLIST ?= $(FINAL_NETLIST)

# broken versions in tests/gating/broken, by the check that must fail on them
GATING_RESET_CASES := detector_reset_term_removed extractor_reset_term_removed copy_reset_term_removed
GATING_BENCH_CASES := detector_enable_term_removed:output-differences bank_enable_early:bank-faults \
    lane_enable_held:duty-over detector_enable_held:duty-over copy_enable_widened:duty-over
GATING_NETLIST_CASES := netlist_sync_gated netlist_se_tied netlist_clock_tied
GATING_BENCH_CASE_NAMES := $(foreach entry,$(GATING_BENCH_CASES),$(firstword $(subst :, ,$(entry))))

.PHONY: gating-release-patch gating gating-cases gating-reset gating-reset-cases gating-lockstep gating-lockstep-cases \
    gating-netlist gating-netlist-final gating-netlist-cases

gating: gating-reset gating-lockstep gating-netlist

gating-cases: gating-reset-cases gating-lockstep-cases gating-netlist-cases
	@unlisted="$(filter-out $(GATING_RESET_CASES) $(GATING_BENCH_CASE_NAMES) $(GATING_NETLIST_CASES),\
	    $(basename $(notdir $(wildcard tests/gating/broken/*))))"; \
	    test -z "$$unlisted" || { echo "broken versions without a check: $$unlisted"; exit 1; }

# source lists
$(GATING_DIR)/rtl.f: $(RTL)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL) > $@

$(GATING_DIR)/broken/%/rtl.f: tests/gating/broken/%.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL) $(@D)/rtl/
	patch --silent --forward -p1 -d $(@D) < $<
	printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(RTL))) > $@

# the reference's sources are the current ones taken back by a committed patch, so that a
# checkout without history can build them; make gating-release-patch writes the patch again
GATING_RELEASE_PATCH := tests/gating/release-1.0.1-function-2.1.patch

$(GATING_DIR)/release/quemado_ce.sv: $(GATING_RELEASE_PATCH) $(RTL) scripts/mutant_copy.py
	rm -rf $(@D)
	mkdir -p $(@D)/source/rtl
	cp $(RTL) $(@D)/source/rtl/
	patch --silent --forward -p1 -d $(@D)/source < $(GATING_RELEASE_PATCH)
	python3 scripts/mutant_copy.py --suffix _release --output $(@D) $(@D)/source/rtl/*.sv
	test -s $@

# the function changes are merged onto the release's rtl in a scratch index, three-way because
# their context lines hold gated clocks that the release does not have
gating-release-patch:
	mkdir -p $(GATING_DIR)
	rm -f $(GATING_DIR)/release.index
	export GIT_INDEX_FILE=$(abspath $(GATING_DIR)/release.index); \
	    git read-tree $(GATING_RELEASE); \
	    for commit in $(GATING_FUNCTION_CHANGES); do git diff $$commit^ $$commit -- rtl | git apply --cached --3way; done; \
	    for patch in $(GATING_FUNCTION_PATCHES); do git apply --cached $$patch; done; \
	    git write-tree > $(GATING_DIR)/release.tree
	git diff -R $$(cat $(GATING_DIR)/release.tree) -- rtl > $(GATING_RELEASE_PATCH)
	test -s $(GATING_RELEASE_PATCH)

.PRECIOUS: $(GATING_DIR)/broken/%/rtl.f

# core reset behind closed gates
define gating_reset
rm -rf $(1)
mkdir -p $(1)
{ printf '%s\n' $(GATING_MODELS); cat $(2); echo tests/gating/reset_tb.sv; } > $(1)/files.f
: > $(1)/none.args
status=0; $(call simulate,gating_reset_tb,$(1)/files.f,$(1)/none.args) < /dev/null > $(1)/reset.log 2>&1 || status=$$?; \
    echo $$status > $(1)/status; \
    grep -E '^(FAIL|gating reset)' $(1)/reset.log || true
endef

gating-reset: $(GATING_DIR)/reset/verdict

$(GATING_DIR)/reset/verdict: $(GATING_DIR)/rtl.f $(RTL) $(GATING_MODELS) tests/gating/reset_tb.sv tools/tools.mk
	$(call gating_reset,$(@D)/run,$<)
	test "$$(cat $(@D)/run/status)" = 0 || { tail -n 20 $(@D)/run/reset.log; exit 1; }
	grep -qx 'gating reset: [1-9][0-9]* passed, 0 failed' $(@D)/run/reset.log
	grep -x 'gating reset: .*' $(@D)/run/reset.log > $@

gating-reset-cases: $(foreach name,$(GATING_RESET_CASES),$(GATING_DIR)/broken/$(name)/reset.verdict)

$(GATING_DIR)/broken/%/reset.verdict: $(GATING_DIR)/broken/%/rtl.f $(GATING_MODELS) tests/gating/reset_tb.sv tools/tools.mk
	$(call gating_reset,$(@D)/reset,$<)
	grep -q '^gating reset: [0-9]* passed, [1-9][0-9]* failed$$' $(@D)/reset/reset.log || \
	    { echo "$*: the reset test did not fail"; tail -n 20 $(@D)/reset/reset.log; exit 1; }
	grep -E '^(FAIL|gating reset)' $(@D)/reset/reset.log > $@

# every run of the testbench, with the release copy, the bank monitors and the gate counters bound in
define gating_bench
rm -rf $(1)
mkdir -p $(1)
{ printf '%s\n' $(GATING_MODELS); cat $(2); printf '%s\n' $(GATING_DIR)/release/*.sv $(GATING_BENCH_FILES) $(GATING_MONITORS); } > $(1)/files.f
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(1)/runs
start=$$SECONDS; \
    while read -r arguments; do \
        name=$$(echo $$arguments | tr -d '+' | tr ' =' '_-'); \
        printf '%s\n' $$arguments > $(1)/$$name.args; \
        status=0; $(call simulate,$(GATING_BENCH_TOP),$(1)/files.f,$(1)/$$name.args) < /dev/null > $(1)/$$name.log 2>&1 || status=$$?; \
        echo "simulator exit status $$status" >> $(1)/$$name.log; \
    done < $(1)/runs; \
    echo "$$(wc -l < $(1)/runs) runs simulated in $$((SECONDS - start)) s"
endef

define gating_summary
status=0; python3 scripts/gating_summary.py --gates $(GATING_GATES) $(1) $(@D)/runs/*.log > $(@D)/summary || status=$$?; \
    cat $(@D)/summary; exit $$status
cp $(@D)/summary $@
endef

gating-lockstep: $(GATING_DIR)/lockstep/verdict

$(GATING_DIR)/lockstep/verdict: $(GATING_DIR)/rtl.f $(GATING_DIR)/release/quemado_ce.sv $(RTL) $(GATING_BENCH_FILES) \
    $(GATING_MODELS) $(GATING_MONITORS) scripts/gating_summary.py $(GATING_DUTY_LIMITS) design.json tools/tools.mk
	$(call gating_bench,$(@D)/runs,$<)
	$(call gating_summary,--duty test-workload --duty-limits $(GATING_DUTY_LIMITS))

gating-lockstep-cases: $(foreach name,$(GATING_BENCH_CASE_NAMES),$(GATING_DIR)/broken/$(name)/bench.verdict)

$(GATING_DIR)/broken/%/bench.verdict: $(GATING_DIR)/broken/%/rtl.f $(GATING_DIR)/release/quemado_ce.sv $(GATING_BENCH_FILES) \
    $(GATING_MODELS) $(GATING_MONITORS) scripts/gating_summary.py $(GATING_DUTY_LIMITS) design.json tools/tools.mk
	$(call gating_bench,$(@D)/runs,$<)
	$(call gating_summary,--duty test-workload --duty-limits $(GATING_DUTY_LIMITS) --expect $(or $(word 2,$(subst :, ,$(filter $*:%,$(GATING_BENCH_CASES)))),unlisted))

# clock paths of the netlists
define gating_netlist
@mkdir -p $(@D)
status=0; python3 scripts/gating_netlist.py --gates $(GATING_GATES) $(1) > $(@D)/check.log 2>&1 || status=$$?; \
    cat $(@D)/check.log; exit $$status
cp $(@D)/check.log $@
endef

gating-netlist: $(GATING_DIR)/netlist/verdict

gating-netlist-final: $(GATING_DIR)/netlist-final/verdict

$(GATING_DIR)/netlist/verdict: $(GATING_NETLIST) scripts/gating_netlist.py
	$(call gating_netlist,$<)

$(GATING_DIR)/netlist-final/verdict: $(GATING_FINAL_NETLIST) scripts/gating_netlist.py
	$(call gating_netlist,$<)

gating-netlist-cases: $(foreach name,$(GATING_NETLIST_CASES),$(GATING_DIR)/broken/$(name)/netlist.verdict)

$(GATING_DIR)/broken/%/netlist.verdict: tests/gating/broken/%.py $(GATING_NETLIST) scripts/gating_netlist.py
	@mkdir -p $(@D)
	python3 $< $(GATING_NETLIST) $(@D)/netlist.v
	status=0; python3 scripts/gating_netlist.py --gates $(GATING_GATES) $(@D)/netlist.v > $(@D)/check.log 2>&1 || status=$$?; \
	    rm -f $(@D)/netlist.v; \
	    grep -q '^gating netlist check: [0-9]* failures$$' $(@D)/check.log || \
	        { echo "$*: the check passed a broken netlist or stopped without a verdict"; tail -n 5 $(@D)/check.log; exit 1; }; \
	    echo "$*:"; grep -E '^FAIL' $(@D)/check.log
	grep -E '^FAIL' $(@D)/check.log > $@

own-checks: gating-netlist-final

own-check-cases: gating-netlist-cases
