# Hand-off of one outline to chip integration

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUTLINE ?= a
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
include $(FLOW_ROOT)/flow/views.mk

HANDOFF_WORK ?= $(FLOW_ROOT)/build/handoff
HANDOFF_VARIANT ?= outline_$(OUTLINE)
HANDOFF_DIR ?= $(HANDOFF_WORK)/$(HANDOFF_VARIANT)
HANDOFF_FROM = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/$(HANDOFF_VARIANT)
HANDOFF_VIEWS = $(HANDOFF_FROM)/views
HANDOFF_MACRO_LIBS = $(foreach master,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
	$(FLOW_WORK)/sram_views/$(master)_TT_1p8V_25C.lib)

# The sign-off run that the hand-off comes from, such as r14, its report, and the ECO that the layout carries
HANDOFF_RUN ?=
HANDOFF_REPORT = $(FLOW_ROOT)/build/signoff/rainfall_hdp-$(OUTLINE)/report.json
HANDOFF_ECO ?=

# Files of the hand-off
HANDOFF_LAYOUT = 6_final.odb 6_final.def 6_final.gds
HANDOFF_VIEW_FILES = rainfall_hdp.lef rainfall_hdp_slow.lib rainfall_hdp_fast.lib rainfall_hdp.v \
	rainfall_hdp_slow.spef rainfall_hdp_fast.spef
HANDOFF_BUILT = rainfall_hdp_pg.v rainfall_hdp_pins.csv \
	$(foreach mode,func scan,$(foreach corner,slow fast,rainfall_hdp_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LAYOUT) $(HANDOFF_VIEW_FILES) $(HANDOFF_BUILT))

# View check against flat timing of both modes, whose functional one also times the models
HANDOFF_CHECK = python3 $(FLOW_ROOT)/scripts/check_views.py --cell-lib slow=$(VIEW_LIBS_slow) \
	--cell-lib fast=$(VIEW_LIBS_fast) $(addprefix --macro-lib ,$(HANDOFF_MACRO_LIBS)) \
	--mode-sdc func=$(FLOW_ROOT)/constraints/func.sdc --mode-sdc scan=$(FLOW_ROOT)/constraints/scan.sdc

.PHONY: handoff-sources handoff-files handoff-extra handoff-check handoff-compare handoff-outline handoff-manifest-bad FORCE
FORCE:

# Copy the routed layout and its views as they stand. A hand-off never rebuilds the layout, which would then
# differ from the one signed off, so a missing or stale view stops it instead.
HANDOFF_SOURCE = $(if $(filter 6_final.%,$(@F)),$(HANDOFF_FROM),$(HANDOFF_VIEWS))/$(@F)

handoff-sources:
	@for name in $(HANDOFF_LAYOUT); do test -f $(HANDOFF_FROM)/$$name \
	|| { echo "handoff: no $(HANDOFF_FROM)/$$name, which the layout of $(HANDOFF_VARIANT) builds"; exit 1; }; done
	@for name in $(HANDOFF_VIEW_FILES); do test $(HANDOFF_VIEWS)/$$name -nt $(HANDOFF_FROM)/6_final.odb \
	|| { echo "handoff: $$name is missing or older than 6_final.odb, build the views of $(HANDOFF_VARIANT)"; exit 1; }; done

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LAYOUT) $(HANDOFF_VIEW_FILES)): FORCE | handoff-sources
	@mkdir -p $(@D)
	@if ! cmp -s $(HANDOFF_SOURCE) $@; then echo "handoff: copying $(HANDOFF_SOURCE)"; \
	cp $(HANDOFF_SOURCE) $@.tmp && mv $@.tmp $@; fi

# Pin table of the routed layout
$(HANDOFF_DIR)/rainfall_hdp_pins.csv: $(HANDOFF_DIR)/6_final.def $(FLOW_ROOT)/scripts/handoff_pins.py
	python3 $(FLOW_ROOT)/scripts/handoff_pins.py $< $@

handoff-files: $(HANDOFF_FILES)

# Files that a variant adds to its hand-off, such as release 1.2's spare cell table, copied by content
HANDOFF_EXTRA ?=

handoff-extra: handoff-files
	@for source in $(HANDOFF_EXTRA); do test -s $$source || { echo "handoff: no $$source"; exit 1; }; \
	  cmp -s $$source $(HANDOFF_DIR)/$$(basename $$source) || { echo "handoff: copying $$source"; cp $$source $(HANDOFF_DIR)/; }; done

# Check the views against each other and the layout, and keep the log with them
handoff-check: handoff-files
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check_$(HANDOFF_VARIANT) | tee $(HANDOFF_DIR)/views_check.log.tmp; \
	test $${PIPESTATUS[0]} -eq 0
	mv $(HANDOFF_DIR)/views_check.log.tmp $(HANDOFF_DIR)/views_check.log

# Outline B's pins against outline A's hand-off
HANDOFF_A_DEF ?= $(HANDOFF_WORK)/outline_a/6_final.def

handoff-compare: handoff-files
	@test -f $(HANDOFF_A_DEF) || { echo "handoff: outline A is not handed off yet, make handoff-a"; exit 1; }
	python3 $(FLOW_ROOT)/scripts/compare_pins.py --a $(HANDOFF_A_DEF) --b $(HANDOFF_DIR)/6_final.def \
	> $(HANDOFF_WORK)/compare_pins_$(HANDOFF_VARIANT).log || { cat $(HANDOFF_WORK)/compare_pins_$(HANDOFF_VARIANT).log; exit 1; }
	cat $(HANDOFF_WORK)/compare_pins_$(HANDOFF_VARIANT).log

# Manifest of every file, written last
handoff-outline: handoff-check handoff-extra $(if $(filter b,$(OUTLINE)),handoff-compare)
	python3 $(FLOW_ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --outline $(OUTLINE) \
	--variant $(HANDOFF_VARIANT) --eco "$(HANDOFF_ECO)" --run "$(HANDOFF_RUN)" --report $(HANDOFF_REPORT) \
	$(if $(filter b,$(OUTLINE)),--outline-a-def $(HANDOFF_A_DEF) --compare-log $(HANDOFF_WORK)/compare_pins_$(HANDOFF_VARIANT).log)

# The manifest must fail on a GDS other than the one that the sign-off judged, and on a missing one
MANIFEST_BAD = $(HANDOFF_WORK)/bad_manifest
MANIFEST_BAD_FROM = build/flow/results/sky130hd/rainfall_hdp/outline_a
MANIFEST_BAD_RUN = python3 $(FLOW_ROOT)/scripts/handoff_manifest.py --dir $(MANIFEST_BAD)/outline_a --outline a \
	--report $(MANIFEST_BAD)/report.json

handoff-manifest-bad:
	@rm -rf $(MANIFEST_BAD) && mkdir -p $(MANIFEST_BAD)/outline_a
	@echo "routed" > $(MANIFEST_BAD)/outline_a/6_final.def
	@echo "merged again" > $(MANIFEST_BAD)/outline_a/6_final.gds
	@printf '{"name": "bad", "verdict": "PASS", "inputs": {"%s/6_final.def": "%s", "%s/6_final.gds": "%s"}}\n' \
	  $(MANIFEST_BAD_FROM) $$(sha256sum < $(MANIFEST_BAD)/outline_a/6_final.def | cut -c1-64) \
	  $(MANIFEST_BAD_FROM) $$(echo "judged" | sha256sum | cut -c1-64) > $(MANIFEST_BAD)/report.json
	@echo "manifest of a GDS merged again after its sign-off, which must fail"
	@if $(MANIFEST_BAD_RUN) > $(MANIFEST_BAD)/different.log 2>&1; then \
	  cat $(MANIFEST_BAD)/different.log; echo "handoff: the manifest passed a GDS that the sign-off did not judge"; exit 1; fi
	@grep "^6_final.gds: different" $(MANIFEST_BAD)/different.log || { cat $(MANIFEST_BAD)/different.log; exit 1; }
	@echo "manifest without a GDS, which must fail"
	@rm $(MANIFEST_BAD)/outline_a/6_final.gds
	@if $(MANIFEST_BAD_RUN) > $(MANIFEST_BAD)/missing.log 2>&1; then \
	  cat $(MANIFEST_BAD)/missing.log; echo "handoff: the manifest passed a missing GDS"; exit 1; fi
	@grep "6_final.gds is missing" $(MANIFEST_BAD)/missing.log || { cat $(MANIFEST_BAD)/missing.log; exit 1; }
	@test ! -f $(MANIFEST_BAD)/outline_a/MANIFEST.txt || { echo "handoff: a failed run left a manifest"; exit 1; }
	@echo "handoff: both bad manifests failed as they must"
