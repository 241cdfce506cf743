# Power budget of a signed-off outline

OUTLINE ?= a
POWER_RUN ?= build/signoff/rainfall_hdp-$(OUTLINE)
POWER_DEF ?= build/flow/results/sky130hd/rainfall_hdp/outline_$(OUTLINE)/6_final.def
POWER_CTS_DEF ?= $(dir $(POWER_DEF))4_cts.def
POWER_OUT ?= build/power/outline_$(OUTLINE)
POWER_LABEL ?= outline $(OUTLINE)
POWER_BAD ?= build/power/bad
POWER_REGISTERS_BASE ?= runs/r25_registers.tsv
POWER_BUDGET = python3 scripts/power_budget.py --limits signoff/rainfall_hdp.limits.toml --cases tests/cases/t12

.PHONY: power-budget power-budget-bad power-clock-paths power-registers-base

power-budget:
	$(POWER_BUDGET) --run $(POWER_RUN) --def $(POWER_DEF) --out $(POWER_OUT) --label "$(POWER_LABEL)" \
	  --registers-base $(POWER_REGISTERS_BASE)

# Register count by unit of a release, the base of later budgets: POWER_LABEL names the release and run,
# such as "2.0, outline A, run 25", and POWER_RUN and POWER_DEF point at that release's outline A
power-registers-base:
	$(POWER_BUDGET) --run $(POWER_RUN) --def $(POWER_DEF) --out $(POWER_OUT) --label "$(POWER_LABEL)" \
	  --registers-out $(POWER_REGISTERS_BASE)
	python3 scripts/power_measures.py --budget $(POWER_OUT)

# Clock path depth at the clock tree step and in the final layout
power-clock-paths:
	python3 scripts/power_clock_paths.py --run $(POWER_RUN) --def $(POWER_CTS_DEF) --def $(POWER_DEF) \
	  --out $(POWER_OUT) --label "$(POWER_LABEL)"

# A copy of the run whose instance table has one unreadable line must fail on that line,
# a copy whose report lacks the power figures must fail on them, a DEF cut after its header
# must stop the clock path count, and figures without the link beats or without the tree power
# of each first gate must stop the savings
power-budget-bad:
	@test -d $(POWER_RUN) || { echo "power budget: no run folder $(POWER_RUN)"; exit 1; }
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/run
	@for entry in $(abspath $(POWER_RUN))/*; do ln -s $$entry $(POWER_BAD)/run/; done
	@rm $(POWER_BAD)/run/power && mkdir $(POWER_BAD)/run/power
	@for entry in $(abspath $(POWER_RUN))/power/*; do ln -s $$entry $(POWER_BAD)/run/power/; done
	@rm $(POWER_BAD)/run/power/instances.tsv
	@awk -F'\t' 'BEGIN {OFS = "\t"} NR == 1000 {$$6 = "0.0.1"} {print}' $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_BAD)/run/power/instances.tsv
	@echo "power budget on a copy with a broken instance table, which must fail"
	@if $(POWER_BUDGET) --run $(POWER_BAD)/run --def $(POWER_DEF) --out $(POWER_BAD)/out > $(POWER_BAD)/table.log 2>&1; \
	then cat $(POWER_BAD)/table.log; echo "power budget: passed a broken instance table"; exit 1; fi
	@grep "cannot read line 1000 of" $(POWER_BAD)/table.log || { cat $(POWER_BAD)/table.log; exit 1; }
	@rm $(POWER_BAD)/run/report.json
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['figures']['clock_power_mw']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(POWER_RUN)/report.json $(POWER_BAD)/run/report.json
	@echo "power budget on a copy whose report lacks clock_power_mw, which must fail"
	@if $(POWER_BUDGET) --run $(POWER_BAD)/run --def $(POWER_DEF) --out $(POWER_BAD)/out > $(POWER_BAD)/report.log 2>&1; \
	then cat $(POWER_BAD)/report.log; echo "power budget: passed a report without clock power"; exit 1; fi
	@grep "lacks the power figures clock_power_mw" $(POWER_BAD)/report.log || { cat $(POWER_BAD)/report.log; exit 1; }
	@sed '/^COMPONENTS /q' $(POWER_DEF) > $(POWER_BAD)/cut.def
	@echo "clock paths on a DEF cut after its header, which must fail"
	@if python3 scripts/power_clock_paths.py --run $(POWER_RUN) --def $(POWER_BAD)/cut.def --out $(POWER_BAD)/out \
	  > $(POWER_BAD)/paths.log 2>&1; then cat $(POWER_BAD)/paths.log; echo "clock paths: passed a cut DEF"; exit 1; fi
	@grep "has no complete COMPONENTS section" $(POWER_BAD)/paths.log || { cat $(POWER_BAD)/paths.log; exit 1; }
	@test -f $(POWER_OUT)/figures.json || { echo "power budget: no $(POWER_OUT)/figures.json, run make power-budget first"; exit 1; }
	@mkdir -p $(POWER_BAD)/budget
	@python3 -c "import json, sys; facts = json.load(open(sys.argv[1])); del facts['beats']; \
	  json.dump(facts, open(sys.argv[2], 'w'))" $(POWER_OUT)/figures.json $(POWER_BAD)/budget/figures.json
	@echo "measures on figures without the link beats, which must fail"
	@if python3 scripts/power_measures.py --budget $(POWER_BAD)/budget > $(POWER_BAD)/measures.log 2>&1; \
	then cat $(POWER_BAD)/measures.log; echo "power measures: passed figures without the link beats"; exit 1; fi
	@grep "figures.json lacks beats" $(POWER_BAD)/measures.log || { cat $(POWER_BAD)/measures.log; exit 1; }
	@python3 -c "import json, sys; facts = json.load(open(sys.argv[1])); del facts['first_gate_tree_mw']; \
	  json.dump(facts, open(sys.argv[2], 'w'))" $(POWER_OUT)/figures.json $(POWER_BAD)/budget/figures.json
	@echo "measures on figures without the tree power of each first gate, which must fail"
	@if python3 scripts/power_measures.py --budget $(POWER_BAD)/budget > $(POWER_BAD)/gates.log 2>&1; \
	then cat $(POWER_BAD)/gates.log; echo "power measures: passed figures without the first gates' tree power"; exit 1; fi
	@grep "figures.json lacks first_gate_tree_mw" $(POWER_BAD)/gates.log || { cat $(POWER_BAD)/gates.log; exit 1; }
	@sed '3s/\t[0-9]*$$/\tmany/' $(POWER_REGISTERS_BASE) > $(POWER_BAD)/registers.tsv
	@echo "power budget with a register base whose third line has no count, which must fail"
	@if $(POWER_BUDGET) --run $(POWER_RUN) --def $(POWER_DEF) --out $(POWER_BAD)/out --registers-base $(POWER_BAD)/registers.tsv \
	  > $(POWER_BAD)/registers.log 2>&1; then cat $(POWER_BAD)/registers.log; echo "power budget: passed a broken register base"; exit 1; fi
	@grep "cannot read line 3 of" $(POWER_BAD)/registers.log || { cat $(POWER_BAD)/registers.log; exit 1; }
	@echo "power budget: all six bad inputs failed as they must"
