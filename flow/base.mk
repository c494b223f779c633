# Release 1.3 is a metal-only change on the base layers of release 1.2. The base is laid out
# again from that release's commit in a folder of its own, and its final DEF must equal the one
# that the release run of 1.2 wrote.
LAYOUT ?= metal

BASE_RELEASE := 1.2
BASE_COMMIT  := 87a23e01adc92495b4bf918428c91f654d565494
BASE_DEF_SHA256 := 97b3878da29e5bda8efa36251a8d4c90090479cca48f6c33b34e35dc480dfb0f

BASE_DIR    := $(BUILD)/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_PLACE  := $(BASE_SOURCE)/build/place
BASE_FINAL  := $(BASE_SOURCE)/build/final
BASE_DEF    := $(BASE_FINAL)/$(TOP).def

.PHONY: base base-sources check-base check-base-cases

base-sources: $(BASE_DIR)/sources.done

$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the sources are the commit's own tree, so this needs a checkout with its history; the files
# keep the commit's date, so a marker of their own says when they were taken
$(BASE_DIR)/sources.done: $(BASE_DIR)/commit
	git cat-file -e $(BASE_COMMIT)^{commit} || \
	    { echo "commit $(BASE_COMMIT) of release $(BASE_RELEASE) is not in this checkout"; exit 1; }
	rm -rf $(BASE_SOURCE) $@
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	test -s $(BASE_SOURCE)/design.json
	touch $@

# the base builds as a clean checkout of 1.2 would, with nothing of this make's settings but the
# thread count; its own stamps decide what runs again
base: $(BASE_DIR)/sources.done
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" LANG=C.UTF-8 \
	    $(MAKE) -C $(BASE_SOURCE) gds THREADS=$(THREADS)

$(BASE_PLACE)/12_final.odb $(BASE_PLACE)/11_eco.spef $(BASE_DEF): base

# the rebuilt base against the digest of release 1.2's final DEF
define check_digest
test -s $(1) || { echo "FAIL base: $(1) is missing"; exit 1; }; \
    digest=$$(sha256sum < $(1) | cut -d' ' -f1); \
    if [ "$$digest" = $(BASE_DEF_SHA256) ]; then \
        echo "PASS base: final DEF of the rebuilt base equals release $(BASE_RELEASE)'s ($(BASE_DEF_SHA256))"; \
    else \
        echo "FAIL base: final DEF of the rebuilt base has sha256 $$digest, release $(BASE_RELEASE)'s has $(BASE_DEF_SHA256)"; \
        exit 1; \
    fi
endef

check-base: $(BASE_DEF)
	@$(call check_digest,$<)

# a copy of the DEF with one coordinate moved by one unit must fail
check-base-cases: $(BASE_DEF)
	@mkdir -p $(BASE_DIR)/cases
	awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&1"); done = 1 } { print }' \
	    $< > $(BASE_DIR)/cases/moved_cell.def
	! cmp -s $< $(BASE_DIR)/cases/moved_cell.def
	@if ( $(call check_digest,$(BASE_DIR)/cases/moved_cell.def) ); then \
	    echo "base_cell_moved: the check passed a changed DEF"; exit 1; \
	else \
	    echo "base_cell_moved: failed as it must"; \
	fi

ifeq ($(LAYOUT),metal)

# the variant has the base's cells, so its placed design and listings are the base's
BASE_COPIES := 9_scan_stitch.odb 9_scan_stitch.v 9_scan_stitch.def 8_global_place.def spares.csv pin_order.csv

$(addprefix $(PLACE_DIR)/,$(BASE_COPIES)): $(PLACE_DIR)/%: base
	@mkdir -p $(@D)
	@cmp -s $(BASE_PLACE)/$* $@ || cp $(BASE_PLACE)/$* $@

# the scan chains of the placed base, apart from the variant's, which the stage renews
SCAN_PLACED_LISTING := $(PLACE_DIR)/9_scan_chains.csv

$(SCAN_PLACED_LISTING): base
	@mkdir -p $(@D)
	@cmp -s $(BASE_PLACE)/scan_chains.csv $@ || cp $(BASE_PLACE)/scan_chains.csv $@

endif
