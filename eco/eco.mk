# Functional ECO 1, the CFAR reset values

ECO_NAME = eco1
# Fixed, since later ECOs call the shared rules with their own ECO_NAME
ECO_WORK = build/eco1
ECO_SOURCE = $(ECO_WORK)/src
ECO_PATCH = eco/reset_values.patch
ECO_TREES = rtl tb model tests/cases
ECO_NETLIST = $(ECO_WORK)/syn/rainfall_hdp.v
ECO_CONFIG_a = signoff/rainfall_hdp_eco1.toml
ECO_CONFIG_b = signoff/rainfall_hdp_b_eco1.toml
ECO_SIGNOFF = signoff run $(ECO_CONFIG_$(OUTLINE))

.PHONY: eco-source eco-syn eco-bench eco-bench-taps eco-changes eco-changes-bad eco-layout eco-signoff eco-signoff-both eco-four-state FORCE

# Record the content of the patch and of the trees that it applies to
$(ECO_WORK)/source.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCH) design.json; find $(ECO_TREES) -type f ! -name '*.pyc' | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: sources changed"; fi

# Patch a copy of the RTL, bench, model and cases, write the cases again from the patched model and run
# the model's checks on it. The model keeps one known miss, which release 1.0 lists too.
$(ECO_SOURCE)/design.json: $(ECO_WORK)/source.sha256
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_TREES) design.json $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -s -p1 < $(CURDIR)/$(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 model/make_cases.py > $(CURDIR)/$(ECO_WORK)/cases.log
	cd $(ECO_SOURCE) && python3 model/test_model.py > $(CURDIR)/$(ECO_WORK)/model_test.log; \
	tail -n 1 $(CURDIR)/$(ECO_WORK)/model_test.log | grep -q ", 0 failed, 1 known miss" \
	|| { cat $(CURDIR)/$(ECO_WORK)/model_test.log; echo "eco: the patched model fails its checks"; exit 1; }
	@grep "test_reset" $(ECO_WORK)/model_test.log
	@echo "eco: case files that differ from release 1.0's:"
	@diff -rq tests/cases $(ECO_SOURCE)/tests/cases | sed 's/^/  /' || true
	touch $@

eco-source: $(ECO_SOURCE)/design.json

# Synthesis of the patched copy, with the description that names its files. Synthesis redoes its work
# only when the content of its inputs changes.
eco-syn: eco-source
	$(MAKE) --no-print-directory syn DESIGN_JSON=eco/design.json SYN_DIR=$(ECO_WORK)/syn

# The sign-off bench on the patched copy, once it synthesizes
eco-bench: eco-syn
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/$(ECO_NAME)_bench

# The bench at 6 and 8 taps on the patched copy
eco-bench-taps: eco-source
	cd $(ECO_SOURCE) && bash $(CURDIR)/scripts/bench_taps.sh 6 8

# Registers whose reset value changes, found by comparing the two netlists. The list keeps its date
# while its content stays, so that the layout ECO is not redone.
$(ECO_WORK)/changes.tsv: $(SYN_DIR)/rainfall_hdp.v eco/changes.py eco-syn
	python3 eco/changes.py --frozen $(SYN_DIR)/rainfall_hdp.v --patched $(ECO_NETLIST) \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --out $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

eco-changes: $(ECO_WORK)/changes.tsv

# The comparison must fail on a copy of the patched netlist whose cfar_rank[3] takes bit 2 of the value
ECO_BAD = $(ECO_WORK)/bad
eco-changes-bad: eco-syn
	@mkdir -p $(ECO_BAD)
	@awk '/u_config.cfar_rank\[3\]\$$_DFFE/ {cell = 1} cell && /\.D\(/ {sub(/value\[3\]/, "value[2]"); cell = 0} {print}' \
	  $(ECO_NETLIST) > $(ECO_BAD)/rainfall_hdp.v
	@if cmp -s $(ECO_NETLIST) $(ECO_BAD)/rainfall_hdp.v; then echo "eco: the bad copy was not changed"; exit 1; fi
	@if python3 eco/changes.py --frozen $(SYN_DIR)/rainfall_hdp.v --patched $(ECO_BAD)/rainfall_hdp.v \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --out $(ECO_BAD)/changes.tsv > $(ECO_BAD).log 2>&1; then \
	  cat $(ECO_BAD).log; echo "eco: the comparison passed a changed fan-in"; exit 1; fi
	@grep "u_config.cfar_rank\[3\]/D over 2 leaves: CHANGED" $(ECO_BAD).log || { cat $(ECO_BAD).log; exit 1; }
	@echo "eco: the bad case failed as it must"

# The four-state reset check on the patched copy, with its own bench and cases
eco-four-state: eco-source
	cd $(ECO_SOURCE) && bash $(CURDIR)/tools/four_state.sh $(CURDIR)/build/sim/four_state_$(ECO_NAME)

# The ECO on outline's routed database, to GDS and views
eco-layout: eco-changes
	$(MAKE) --no-print-directory flow-route OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco-route eco-views OUTLINE=$(OUTLINE)

# Sign-off of one outline with the ECO, from a clean build: release 1.0's layout of the outline, the ECO,
# the project's own scripts on the patched copy and the new layout, then the sign-off command
ECO_STAGE_RESULTS = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE)_$(ECO_NAME)

eco-signoff:
	@test -n "$(ECO_CONFIG_$(OUTLINE))" || { echo "eco: no configuration for outline $(OUTLINE)"; exit 1; }
	$(MAKE) --no-print-directory syn
	$(if $(filter b,$(OUTLINE)),$(MAKE) --no-print-directory flow-route OUTLINE=a)
	$(MAKE) --no-print-directory eco-layout OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco-four-state
	SCAN_RESULTS=$(ECO_STAGE_RESULTS) $(MAKE) --no-print-directory scan-shift scan-shift-bad OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory check-floorplan OUTLINE=$(OUTLINE) FLOORPLAN_STAGE=routed STAGE_RESULTS=$(ECO_STAGE_RESULTS)
	$(MAKE) --no-print-directory check-abstract OUTLINE=$(OUTLINE) STAGE_RESULTS=$(ECO_STAGE_RESULTS)
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS)

# Both outlines with the ECO, and the pin comparison between them
eco-signoff-both:
	$(MAKE) --no-print-directory eco-signoff OUTLINE=a
	$(MAKE) --no-print-directory eco-signoff OUTLINE=b
	$(MAKE) --no-print-directory eco-compare-pins

eco-compare-pins:
	python3 scripts/compare_pins.py --a $(PIN_RESULTS)/outline_a_$(ECO_NAME)/6_final.def \
	  --b $(PIN_RESULTS)/outline_b_$(ECO_NAME)/6_final.def --report $(FLOW_WORK)/pins_a_$(ECO_NAME).csv

# Hand-off of both outlines with the ECO, outline A first, since outline B's manifest compares the two.
# ECO_RELEASE=1 ties each manifest to the release run's report in build/signoff/release_a_eco1 or _b_eco1.
ECO_TITLE = eco1, the CFAR reset values of release 1.1 (eco/README.rst)
ECO_REPORT = build/signoff/$(if $(ECO_RELEASE),release_$(1)_$(ECO_NAME),rainfall_hdp-$(1)-$(ECO_NAME))/report.json
ECO_HANDOFF = HANDOFF_VARIANT=outline_$(1)_$(ECO_NAME) HANDOFF_ECO="$(ECO_TITLE)" \
	HANDOFF_REPORT=$(CURDIR)/$(call ECO_REPORT,$(1)) \
	HANDOFF_A_DEF=$(CURDIR)/build/handoff/outline_a_$(ECO_NAME)/6_final.def

.PHONY: eco-handoff eco-check-views
eco-handoff:
	$(MAKE) --no-print-directory handoff-outline OUTLINE=a $(call ECO_HANDOFF,a)
	$(MAKE) --no-print-directory handoff-outline OUTLINE=b $(call ECO_HANDOFF,b)

eco-check-views:
	$(MAKE) --no-print-directory handoff-check OUTLINE=$(OUTLINE) $(call ECO_HANDOFF,$(OUTLINE))
