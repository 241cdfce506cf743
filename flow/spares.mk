# Spare cell checks

SPARES_PLAN = $(FLOW_REPORTS)/spare_plan.tsv
SPARES_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach master,$(FLOW_SRAMS),$(FLOW_WORK)/sram_views/$(master).lef)

# Standard cells of synthesis, the base of the spare share
SPARES_SYNTH_CELLS = $(dir $(FLOW_NETLIST))cells.txt
SPARES_BASE_CELLS = $(shell awk '/ cells$$/ {total = $$1} /sky130_sram_/ {macros += $$1} END {print total - macros}' \
	$(SPARES_SYNTH_CELLS) 2> /dev/null)

SPARES_CHECK = python3 scripts/spare_report.py --lef $(SPARES_LEFS) --plan $(SPARES_PLAN) --cells $(SPARES_BASE_CELLS)

.PHONY: spares-check spares-check-bad spares-case

# Count, mix, ties, padding and reach of the spares on the final layout, with their table
spares-check:
	@test -f $(SPARES_SYNTH_CELLS) || { echo "spares: no cell count at $(SPARES_SYNTH_CELLS)"; exit 1; }
	set -o pipefail; $(SPARES_CHECK) --def $(FLOW_RESULTS)/6_final.def --table $(FLOW_REPORTS)/spares.tsv \
	  | tee $(FLOW_REPORTS)/spares.log

# The check must fail on a copy of the final layout without cluster 01
SPARES_BAD = $(FLOW_REPORTS)/spares_bad
spares-check-bad:
	@test -f $(SPARES_SYNTH_CELLS) || { echo "spares: no cell count at $(SPARES_SYNTH_CELLS)"; exit 1; }
	@mkdir -p $(SPARES_BAD)
	@awk '/^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} inside && /^ *- spare_01_/ {skip = 1} \
	  skip {if (/;/) skip = 0; next} {print}' $(FLOW_RESULTS)/6_final.def > $(SPARES_BAD)/6_final.def
	@if cmp -s $(FLOW_RESULTS)/6_final.def $(SPARES_BAD)/6_final.def; then echo "spares: the bad copy was not changed"; exit 1; fi
	@if $(SPARES_CHECK) --def $(SPARES_BAD)/6_final.def > $(SPARES_BAD).log 2>&1; then \
	  cat $(SPARES_BAD).log; echo "spares: the check passed a layout without cluster 01"; exit 1; fi
	@grep "spare_01_tie (sky130_fd_sc_hd__conb_1) is planned but missing" $(SPARES_BAD).log || { cat $(SPARES_BAD).log; exit 1; }
	@echo "spares: the bad case failed as it must"

# The check on a small layout of two clusters, which must pass, and on a copy without cluster 01, which
# must fail for the missing cells and the reach. CI runs both, since it builds no routed layout.
SPARES_CASE = tests/cases/spares
SPARES_CASE_CHECK = python3 scripts/spare_report.py --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	--plan $(SPARES_CASE)/plan.tsv --cells 1000

spares-case:
	$(SPARES_CASE_CHECK) --def $(SPARES_CASE)/case.def
	@mkdir -p build/spares_case
	@grep -v "^ *- spare_01_" $(SPARES_CASE)/case.def > build/spares_case/bad.def
	@if $(SPARES_CASE_CHECK) --def build/spares_case/bad.def > build/spares_case/bad.log 2>&1; then \
	  cat build/spares_case/bad.log; echo "spares: the check passed a layout without cluster 01"; exit 1; fi
	@grep "spare_01_tie (sky130_fd_sc_hd__conb_1) is planned but missing" build/spares_case/bad.log
	@grep "from the nearest cluster (02), over 300 um" build/spares_case/bad.log || { cat build/spares_case/bad.log; exit 1; }
	@echo "spares: the bad case failed as it must"
