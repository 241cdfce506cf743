# Rainfall-HDP build

SHELL := /bin/bash
OUTLINE ?= a
SIGNOFF_CONFIG_a = signoff/rainfall_hdp.toml
SIGNOFF_CONFIG_b = signoff/rainfall_hdp_b.toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(OUTLINE))
SIGNOFF = signoff run $(SIGNOFF_CONFIG)

include tools/build.mk
include flow/check.mk
include flow/handoff.mk
include model/murphi/model.mk
include flow/spares.mk
include releases.mk
include scripts/power.mk

.PHONY: handoff handoff-a handoff-b check-views check-views-bad compare-pins compare-pins-bad runs-picture help setup cases model-test bench bench-ci bench-mutants bench-taps bench-bad latency extra-bench extra-bench-taps extra-bench-bad place early early-gpl eq-place eq-gpl ci signoff signoff-outline signoff-both signoff-only

help:
	@echo "make setup        install the Debian packages that the project uses"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   run the reference model's own checks"
	@echo "make bench        run the testbench on the RTL through the sign-off command"
	@echo "make bench-taps   run the testbench at 6 and 8 taps"
	@echo "make bench-bad    the testbench at 6, 8 and 12 taps on RTL whose CFAR statistic is read a cycle late, which must fail"
	@echo "make latency      the worst link, summary and echo latency of the RTL at 6, 8 and 12 taps"
	@echo "make extra-bench  run the second testbench (tb_extra) at 12 taps, extra-bench-taps at 6 and 8"
	@echo "make extra-bench-bad  the second testbench on RTL with each fault of tests/cases/faults that it must catch"
	@echo "make model        check the protocol models (outside CI)"
	@echo "make syn          synthesize build/syn/rainfall_hdp.v"
	@echo "make flow-gpl     lay out outline \$$OUTLINE through global placement"
	@echo "make flow-place   lay out outline \$$OUTLINE through detailed placement"
	@echo "make flow-route   clock trees, routing, fill and GDS of outline \$$OUTLINE"
	@echo "make flow-views   LEF, Liberty by corner, netlist, SPEF and SDC of outline \$$OUTLINE"
	@echo "make spares-check the spare cells of outline \$$OUTLINE (spares-check-bad breaks a copy)"
	@echo "make spares-case  the spare check on a small two-cluster layout, good and broken (in CI)"
	@echo "make four-state   the reset runs of the bench from unknown register values"
	@echo "make compare-pins compare the pins of outlines a and b after routing"
	@echo "make signoff      release 2.0 on both outlines from the RTL, each with its sign-off, and their pins (outside CI)"
	@echo "make signoff-outline  release 2.0's outline \$$OUTLINE from the RTL with the whole sign-off (outside CI)"
	@echo "make handoff      checked hand-off files and manifests of release 2.0's two outlines in build/handoff/ (HANDOFF_RUN=rNN)"
	@echo "make check-views  check the hand-off views of outline \$$OUTLINE against each other and the layout"
	@echo "make scan-shift   shift through every scan chain of outline \$$OUTLINE's final netlist"
	@echo "make check-revision  the eight revision tie cells in outline \$$OUTLINE's final netlist (check-revision-bad moves a bit)"
	@echo "make ci           what CI runs"
	@echo "make power-budget the workload's power of outline \$$OUTLINE by group, unit, clock gate, SRAM and clock tree, from its sign-off run"
	@echo "make power-clock-paths  the cells in which register clock paths differ, at the clock tree step and in the final DEF"
	@echo "make release-1.0  release 1.0 from its commit in build/release/1.0: sign-off of both outlines, then hand-off (HANDOFF_RUN=rNN)"
	@echo "make release-1.1  the same for release 1.1"
	@echo "make release-1.2  the same for release 1.2 (RELEASE_COMMAND=.ci/run runs the tree's CI instead)"
	@echo "make release-2.0  the same for release 2.0, the 84 MHz grade"
	@echo "make release-bench-1.2  release 1.2's bench and cases on the new RTL, which must fail at the INFO read (outside CI)"

# Debian packages of the checks that run outside the installed tools
setup:
	apt-get update -qq
	apt-get install -y -qq rumur python3-pytest

# Reference model
cases:
	python3 model/make_cases.py

model-test:
	python3 model/test_model.py

# Testbench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# CI's bench: mutants join once the bench passes
bench-ci:
	$(SIGNOFF) --only $(CI_CHECKS) --out build/signoff/ci

CI_CHECKS ?= lock,design,bench,mutants,coverage

bench-mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

# The sign-off bench cannot set parameters, so the other template lengths run on a copy of the top
bench-taps:
	bash scripts/bench_taps.sh 6 8

# The fault is applied to a copy of the RTL, and at every length at least one run must fail
bench-bad:
	bash scripts/bench_taps.sh -o build/bench_bad -p tests/cases/faults/cfar_late_statistic.patch 6 8 12

# Worst link, summary and echo latency of the RTL, with each packet sent alone
latency:
	bash scripts/latency.sh 6 8 12

# Second testbench, with the runs that the power measures' hazards need
extra-bench:
	bash scripts/extra_bench.sh 12

extra-bench-taps:
	bash scripts/extra_bench.sh 6 8

# Each fault is applied to a copy of the RTL, in which its runs must fail at every length
extra-bench-bad:
	bash scripts/extra_bench.sh -o build/extra_bench/coefficient_stage_held \
	  -p tests/cases/faults/coefficient_stage_held.patch -f template_rewrite -f reset_core_reuse 6 8 12
	bash scripts/extra_bench.sh -o build/extra_bench/irq_write_clock \
	  -p tests/cases/faults/irq_write_clock.patch -f irq_follow 6 8 12
	bash scripts/extra_bench.sh -o build/extra_bench/irq_one_cycle_late \
	  -p tests/cases/faults/irq_one_cycle_late.patch -f irq_follow 6 8 12
	bash scripts/extra_bench.sh -o build/extra_bench/mutant_19 \
	  -p tests/cases/faults/mutant_19_walk_select_active.patch -f scan_walk_hold 6 8 12
	bash scripts/extra_bench.sh -o build/extra_bench/parser_hold_without_hunt \
	  -p tests/cases/faults/parser_hold_without_hunt.patch \
	  -f hunt_write -f hunt_read -f hunt_full -f hunt_late -f echo_once 6 8 12
	bash scripts/extra_bench.sh -o build/extra_bench/link_reset_asynchronous \
	  -p tests/cases/faults/link_reset_asynchronous.patch -f reset_edges 6 8 12
	bash scripts/extra_bench.sh -o build/extra_bench/flush_answer_kept \
	  -p tests/cases/faults/flush_answer_kept.patch -f reset_twice 6 8 12

# Layout up to placement
place: flow-place

early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early_$(OUTLINE)

eq-place: $(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(FLOW_RESULTS)/3_place.v EQ_NAME=place_$(OUTLINE)

# CI stops at global placement, so it judges that stage's netlist and DEF
eq-gpl: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(FLOW_RESULTS)/3_3_place_gp.v EQ_NAME=gpl_$(OUTLINE)

early-gpl: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff/early_gpl_$(OUTLINE)

# Small picture of the placed layout for runs/ and the README
runs-picture: $(FLOW_RESULTS)/3_place.odb
	STAGE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE=$(CURDIR)/runs/placed_$(OUTLINE).png PICTURE_RESOLUTION=2 \
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(foreach master,$(FLOW_SRAMS),$(FLOW_WORK)/sram_views/$(master).lef)" \
	openroad -no_splash -exit flow/picture.tcl

# Pins of outline b against outline a: the west, south and east edges and the straps below the band stay
PIN_RESULTS = $(FLOW_WORK)/results/sky130hd/rainfall_hdp
compare-pins:
	python3 scripts/compare_pins.py --a $(PIN_RESULTS)/outline_a/6_final.def --b $(PIN_RESULTS)/outline_b/6_final.def \
	  --report $(FLOW_WORK)/pins_a.csv

# The comparison must fail on a pair whose east pin moved
compare-pins-bad:
	@if python3 scripts/compare_pins.py --a tests/cases/pins/bad_a.def --b tests/cases/pins/bad_b.def > build/compare_pins_bad.log 2>&1; then \
	  cat build/compare_pins_bad.log; echo "pins: the comparison passed a moved pin"; exit 1; fi
	@grep "rec_valid on the east edge moved" build/compare_pins_bad.log
	@echo "pins: the bad case failed as it must"

# Hand-off to chip integration, outline A first, since outline B's manifest compares the two
handoff:
	$(MAKE) --no-print-directory handoff-a
	$(MAKE) --no-print-directory handoff-b

handoff-a handoff-b:
	$(MAKE) --no-print-directory handoff-outline OUTLINE=$(subst handoff-,,$@)

check-views: handoff-check

# The check must fail on a copy of the views whose LEF moves irq[1] 5 um east and whose fast Liberty lacks rec_valid
HANDOFF_BAD = $(HANDOFF_WORK)/bad_$(OUTLINE)
check-views-bad: handoff-files
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for file in $(HANDOFF_FILES); do ln -s $$file $(HANDOFF_BAD)/; done
	@rm $(HANDOFF_BAD)/rainfall_hdp.lef $(HANDOFF_BAD)/rainfall_hdp_fast.lib
	@awk '/^  PIN irq\[1\]$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 5; $$4 += 5} /^  END irq\[1\]$$/ {pin = 0} {print}' \
	  $(HANDOFF_DIR)/rainfall_hdp.lef > $(HANDOFF_BAD)/rainfall_hdp.lef
	@awk '/pin\("rec_valid"\)/ {skip = 1} skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next} {print}' \
	  $(HANDOFF_DIR)/rainfall_hdp_fast.lib > $(HANDOFF_BAD)/rainfall_hdp_fast.lib
	@if $(HANDOFF_CHECK) --views $(HANDOFF_BAD) --work $(HANDOFF_BAD)/work > $(HANDOFF_BAD).log 2>&1; then \
	  cat $(HANDOFF_BAD).log; echo "views: the check passed a broken copy"; exit 1; fi
	@grep "rec_valid is in the LEF but missing from the fast Liberty" $(HANDOFF_BAD).log || { cat $(HANDOFF_BAD).log; exit 1; }
	@grep "irq\[1\]: LEF shape .* is not in the DEF" $(HANDOFF_BAD).log || { cat $(HANDOFF_BAD).log; exit 1; }
	@echo "views: the broken copy failed as it must"

# CI: each step is counted, and the summary closes the log
ci:
	bash scripts/ci.sh

# Release 2.0 on both outlines from a clean build, outside CI
signoff: signoff-both

# Full sign-off of one outline from a clean build: synthesis, layout to GDS and views, the project's own
# scripts, then the sign-off command
signoff-outline:
	@test -n "$(SIGNOFF_CONFIG)" || { echo "signoff: no configuration for outline $(OUTLINE)"; exit 1; }
	$(MAKE) --no-print-directory syn
	$(if $(filter b,$(OUTLINE)),$(MAKE) --no-print-directory flow-route OUTLINE=a)
	$(MAKE) --no-print-directory flow-route flow-views OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory spares-check spares-check-bad OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory check-revision check-revision-bad OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory four-state four-state-bad
	$(MAKE) --no-print-directory scan-shift scan-shift-bad OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory check-floorplan OUTLINE=$(OUTLINE) FLOORPLAN_STAGE=routed
	$(MAKE) --no-print-directory check-abstract check-abstract-bad OUTLINE=$(OUTLINE)
	$(SIGNOFF) $(SIGNOFF_ARGS)

# Both outlines and the pin comparison between them
signoff-both:
	$(MAKE) --no-print-directory bench-taps bench-bad extra-bench-taps extra-bench-bad
	$(MAKE) --no-print-directory signoff-outline OUTLINE=a
	$(MAKE) --no-print-directory signoff-outline OUTLINE=b
	$(MAKE) --no-print-directory compare-pins compare-pins-bad

signoff-only:
	$(SIGNOFF) --only $(ONLY) --out build/signoff/only_$(subst $(comma),_,$(ONLY))

comma := ,
