# ECO 2, spare cells on the routed databases of release 1.1

SPARE_RESULTS = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE)_eco2
SPARE_REPORTS = $(FLOW_WORK)/reports/sky130hd/rainfall_hdp/outline_$(OUTLINE)_eco2
SPARE_START = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE)_eco1/6_final.odb
SPARE_PLAN = $(SPARE_REPORTS)/spare_plan.tsv
SPARE_CONFIG_a = signoff/rainfall_hdp_eco2.toml
SPARE_CONFIG_b = signoff/rainfall_hdp_b_eco2.toml
SPARE_SIGNOFF = signoff run $(SPARE_CONFIG_$(OUTLINE))
SPARE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach master,$(FLOW_SRAMS),$(FLOW_WORK)/sram_views/$(master).lef)

# Standard cells of release 1.1's synthesis, the base of the spare share
SPARE_BASE_CELLS = 28143

# The ECO's own settings for the shared ECO rules
SPARE_ECO = ECO_NAME=eco2 ECO_SCRIPT=$(CURDIR)/eco/spares.tcl ECO_START=$(SPARE_START) ECO_INPUTS= \
	ECO_ENV="SPARE_TABLE=$(SPARE_PLAN)" ECO_CHAINS=cp \
	ECO_MARKS="grep -o '^spare_[0-9]*_tie' $(SPARE_PLAN)"

.PHONY: eco2-layout eco2-spares eco2-spares-bad eco2-signoff eco2-signoff-both eco2-compare-pins

# Spares on release 1.1's routed database, to GDS and views
eco2-layout:
	$(MAKE) --no-print-directory eco-layout OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco-route eco-views OUTLINE=$(OUTLINE) $(SPARE_ECO)

# Count, mix, ties and reach of the spares, and their table for the hand-off
SPARE_CHECK = python3 eco/spare_report.py --lef $(SPARE_LEFS) --plan $(SPARE_PLAN) --cells $(SPARE_BASE_CELLS)

# The table keeps its date while its content stays, so that ECO 3's map is not made again
eco2-spares:
	set -o pipefail; $(SPARE_CHECK) --def $(SPARE_RESULTS)/6_final.def --table $(SPARE_REPORTS)/spares.tsv.tmp | tee $(SPARE_REPORTS)/spares.log
	if cmp -s $(SPARE_REPORTS)/spares.tsv.tmp $(SPARE_REPORTS)/spares.tsv; then rm $(SPARE_REPORTS)/spares.tsv.tmp; \
	else mv $(SPARE_REPORTS)/spares.tsv.tmp $(SPARE_REPORTS)/spares.tsv; fi

# The check must fail on a copy of the layout without cluster 01
SPARE_BAD = $(SPARE_REPORTS)/bad
eco2-spares-bad:
	@mkdir -p $(SPARE_BAD)
	@awk '/^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} inside && /^ *- spare_01_/ {skip = 1} \
	  skip {if (/;/) skip = 0; next} {print}' $(SPARE_RESULTS)/6_final.def > $(SPARE_BAD)/6_final.def
	@if cmp -s $(SPARE_RESULTS)/6_final.def $(SPARE_BAD)/6_final.def; then echo "spares: the bad copy was not changed"; exit 1; fi
	@if $(SPARE_CHECK) --def $(SPARE_BAD)/6_final.def > $(SPARE_BAD).log 2>&1; then \
	  cat $(SPARE_BAD).log; echo "spares: the check passed a layout without cluster 01"; exit 1; fi
	@grep "spare_01_tie (sky130_fd_sc_hd__conb_1) is planned but missing" $(SPARE_BAD).log || { cat $(SPARE_BAD).log; exit 1; }
	@echo "spares: the bad case failed as it must"

# Sign-off of one outline with the spares, from a clean build: releases 1.0 and 1.1 of the outline, the
# spares, the project's own scripts on the new layout, then the sign-off command
eco2-signoff:
	@test -n "$(SPARE_CONFIG_$(OUTLINE))" || { echo "eco2: no configuration for outline $(OUTLINE)"; exit 1; }
	$(MAKE) --no-print-directory syn
	$(if $(filter b,$(OUTLINE)),$(MAKE) --no-print-directory flow-route OUTLINE=a)
	$(MAKE) --no-print-directory eco2-layout OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco2-spares eco2-spares-bad OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco-four-state
	SCAN_RESULTS=$(SPARE_RESULTS) $(MAKE) --no-print-directory scan-shift scan-shift-bad OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory check-floorplan OUTLINE=$(OUTLINE) FLOORPLAN_STAGE=routed STAGE_RESULTS=$(SPARE_RESULTS)
	$(MAKE) --no-print-directory check-abstract OUTLINE=$(OUTLINE) STAGE_RESULTS=$(SPARE_RESULTS)
	$(SPARE_SIGNOFF) $(SIGNOFF_ARGS)

eco2-signoff-both:
	$(MAKE) --no-print-directory eco2-signoff OUTLINE=a
	$(MAKE) --no-print-directory eco2-signoff OUTLINE=b
	$(MAKE) --no-print-directory eco2-compare-pins

eco2-compare-pins:
	python3 scripts/compare_pins.py --a $(PIN_RESULTS)/outline_a_eco2/6_final.def \
	  --b $(PIN_RESULTS)/outline_b_eco2/6_final.def --report $(FLOW_WORK)/pins_a_eco2.csv

# The spare check on a small layout of two clusters, which must pass, and on a copy without cluster 01,
# which must fail for the missing cells and the reach. CI runs both, since it builds no routed layout.
SPARE_CASE = tests/cases/spares
SPARE_CASE_CHECK = python3 eco/spare_report.py --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	--plan $(SPARE_CASE)/plan.tsv --cells 1000

.PHONY: spares-case
spares-case:
	$(SPARE_CASE_CHECK) --def $(SPARE_CASE)/case.def
	@mkdir -p build/spares_case
	@grep -v "^ *- spare_01_" $(SPARE_CASE)/case.def > build/spares_case/bad.def
	@if $(SPARE_CASE_CHECK) --def build/spares_case/bad.def > build/spares_case/bad.log 2>&1; then \
	  cat build/spares_case/bad.log; echo "spares: the check passed a layout without cluster 01"; exit 1; fi
	@grep "spare_01_tie (sky130_fd_sc_hd__conb_1) is planned but missing" build/spares_case/bad.log
	@grep "from the nearest cluster (02), over 300 um" build/spares_case/bad.log || { cat build/spares_case/bad.log; exit 1; }
	@echo "spares: the bad case failed as it must"
