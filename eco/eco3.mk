# Functional ECO 3, the block revision in INFO

ECO3_NAME = eco3
ECO3_WORK = build/$(ECO3_NAME)
ECO3_SOURCE = $(ECO3_WORK)/src
ECO3_PATCHES = $(ECO_PATCH) eco/revision.patch
ECO3_DESIGN = eco/design_eco3.json
ECO3_CONFIG_a = signoff/rainfall_hdp_eco3.toml
ECO3_CONFIG_b = signoff/rainfall_hdp_b_eco3.toml
ECO3_SIGNOFF = signoff run $(ECO3_CONFIG_$(OUTLINE))

.PHONY: eco3-source eco3-syn eco3-bench eco3-bench-old eco3-bench-taps eco3-four-state

# Record the content of both patches and of the trees that they apply to
$(ECO3_WORK)/source.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO3_PATCHES) design.json; find $(ECO_TREES) -type f ! -name '*.pyc' | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco3: sources changed"; fi

# Count the INFO echoes (type 3, address 0x052) in a copy's records by their revision byte
ECO3_CASE_REVISIONS = grep -hoE '^[c-f][0-9a-f]{3}052[0-9a-f]{6}000$$' $(1)/tests/cases/t*/*.records.hex \
	| cut -c8-9 | sort | uniq -c

# Apply ECO 1 and then the revision to a copy, write the cases again and run the model's checks on it.
# Release 1.1's copy must exist, because its cases are listed against these.
$(ECO3_SOURCE)/design.json: $(ECO3_WORK)/source.sha256 | $(ECO_SOURCE)/design.json
	rm -rf $(ECO3_SOURCE) && mkdir -p $(ECO3_SOURCE)
	cp -r --parents $(ECO_TREES) design.json $(ECO3_SOURCE)/
	for patch in $(ECO3_PATCHES); do (cd $(ECO3_SOURCE) && patch -s -p1 --fuzz=0 < $(CURDIR)/$$patch) || exit 1; done
	cd $(ECO3_SOURCE) && python3 model/make_cases.py > $(CURDIR)/$(ECO3_WORK)/cases.log
	cd $(ECO3_SOURCE) && python3 model/test_model.py > $(CURDIR)/$(ECO3_WORK)/model_test.log; \
	tail -n 1 $(CURDIR)/$(ECO3_WORK)/model_test.log | grep -q ", 0 failed, 1 known miss" \
	|| { cat $(CURDIR)/$(ECO3_WORK)/model_test.log; echo "eco3: the patched model fails its checks"; exit 1; }
	@grep -E "^test_(reset_values|info_follows_parameters|ignored_and_unmapped_writes) " $(ECO3_WORK)/model_test.log
	@tail -n 1 $(ECO3_WORK)/model_test.log
	@$(call ECO3_CASE_REVISIONS,$(ECO3_SOURCE)) > $(ECO3_WORK)/case_revisions.txt
	@echo "eco3: INFO echoes in the cases, by revision:" && cat $(ECO3_WORK)/case_revisions.txt
	@test "$$(awk '{print $$2}' $(ECO3_WORK)/case_revisions.txt)" = "12" \
	|| { echo "eco3: the cases do not carry revision 12 alone"; exit 1; }
	@echo "eco3: case files that differ from release 1.1's:"
	@diff -rq $(ECO_SOURCE)/tests/cases $(ECO3_SOURCE)/tests/cases | sed 's/^/  /' || true
	touch $@

eco3-source: $(ECO3_SOURCE)/design.json

# Synthesis of the patched copy, by the same rule as release 1.1's
eco3-syn: eco3-source
	$(MAKE) --no-print-directory syn DESIGN_JSON=$(ECO3_DESIGN) SYN_DIR=$(ECO3_WORK)/syn

# The sign-off bench on the patched copy, once it synthesizes
eco3-bench: eco3-syn
	$(ECO3_SIGNOFF) --only lock,design,bench --out build/signoff/$(ECO3_NAME)_bench

# Release 1.1's bench and cases on release 1.2's RTL. Every run must fail, and only at the INFO
# read-back that opens it, since the old bench expects revision 0x01 there.
ECO3_OLD_OUT = build/signoff/$(ECO3_NAME)_bench_old
ECO3_OLD_LOG = $(ECO3_WORK)/bench_old.log
ECO3_OLD_FAIL = BENCH FAIL: the echo of the INFO read shows INFO = 12[0-9a-f]{4}, outside the allowed sizes

eco3-bench-old: eco3-source
	@echo "eco3: release 1.1's bench on release 1.2's RTL, which must fail"
	@if signoff run signoff/rainfall_hdp_eco3_bench_old.toml --only bench --out $(ECO3_OLD_OUT) > $(ECO3_OLD_LOG) 2>&1; then \
	  cat $(ECO3_OLD_LOG); echo "eco3: release 1.1's bench passed release 1.2's RTL"; exit 1; fi
	@tail -n 1 $(ECO3_OLD_LOG) | grep -q "^SIGNOFF FAIL" || { cat $(ECO3_OLD_LOG); echo "eco3: the run gave no verdict"; exit 1; }
	@runs=$$(ls $(ECO3_OLD_OUT)/bench/run.*.log | wc -l); \
	plusargs=$$(python3 -c 'import json; print(len(json.load(open("eco/design_eco3_bench_old.json"))["bench"]["plusargs"]))'); \
	fails=$$(grep -c "BENCH FAIL" $(ECO3_OLD_OUT)/bench/run.*.log | grep -c ":1$$"); \
	info=$$(grep -lE "^$(ECO3_OLD_FAIL)" $(ECO3_OLD_OUT)/bench/run.*.log | wc -l); \
	grep -hE "^$(ECO3_OLD_FAIL)" $(ECO3_OLD_OUT)/bench/run.*.log | sort | uniq -c | tee -a $(ECO3_OLD_LOG); \
	echo "eco3: $$runs of $$plusargs runs, $$fails with one failure, $$info at the INFO read-back" | tee -a $(ECO3_OLD_LOG); \
	test "$$runs" -eq "$$plusargs" -a "$$fails" -eq "$$runs" -a "$$info" -eq "$$runs" \
	|| { grep -h "BENCH FAIL" $(ECO3_OLD_OUT)/bench/run.*.log; echo "eco3: the old bench failed elsewhere"; exit 1; }
	@echo "eco3: the old bench failed at the INFO read-back as it must"

# The bench at 6 and 8 taps on the patched copy
eco3-bench-taps: eco3-source
	cd $(ECO3_SOURCE) && bash $(CURDIR)/scripts/bench_taps.sh 6 8

# The four-state reset check on the patched copy, with its own bench and cases
eco3-four-state: eco3-source
	cd $(ECO3_SOURCE) && bash $(CURDIR)/tools/four_state.sh $(CURDIR)/build/sim/four_state_$(ECO3_NAME)

# Layout: the revision byte on spare multiplexers of ECO 2's database, metal only

REVISION_RESULTS = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE)_eco3
REVISION_REPORTS = $(FLOW_WORK)/reports/sky130hd/rainfall_hdp/outline_$(OUTLINE)_eco3
REVISION_START = $(SPARE_RESULTS)/6_final.odb
REVISION_MAP = $(CURDIR)/$(ECO3_WORK)/revision_map_$(OUTLINE).tsv
ECO3_NETLIST = $(ECO3_WORK)/syn/rainfall_hdp.v
REVISION_CONFIG_a = signoff/rainfall_hdp_eco3.toml
REVISION_CONFIG_b = signoff/rainfall_hdp_b_eco3.toml
REVISION_SIGNOFF = signoff run $(REVISION_CONFIG_$(OUTLINE))
REVISION_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The ECO's own settings for the shared ECO rules
REVISION_ECO = ECO_NAME=eco3 ECO_SCRIPT=$(CURDIR)/eco/revision.tcl ECO_START=$(REVISION_START) \
	ECO_INPUTS=$(REVISION_MAP) ECO_CHAINS=cp \
	ECO_ENV="REVISION_MAP=$(REVISION_MAP) ECO_TOUCHED=$(REVISION_REPORTS)/touched_nets.txt" \
	ECO_MARKS="{ grep -o '^spare_[0-9]*_tie' $(SPARE_PLAN); tail -n +2 $(REVISION_MAP) | cut -f10,16,19 | tr '\t ' '\n\n' | cut -d: -f1 | grep -vxF -e - | sort -u; }"

.PHONY: eco3-layout eco3-map eco3-spares eco3-signoff eco3-signoff-both eco3-compare-pins

# Map the changed bits onto the nearest free spare multiplexers. The map keeps its date while its
# content stays, so that the layout ECO is not redone.
$(REVISION_MAP): $(SPARE_RESULTS)/6_final.def $(SPARE_REPORTS)/spares.tsv $(ECO3_NETLIST) $(ECO_NETLIST) eco/revision_map.py
	set -o pipefail; python3 eco/revision_map.py --layout $(SPARE_RESULTS)/6_final.v --def $(SPARE_RESULTS)/6_final.def \
	  --spares $(SPARE_REPORTS)/spares.tsv --frozen $(ECO_NETLIST) --patched $(ECO3_NETLIST) \
	  --liberty $(REVISION_LIBERTY) --out $@.tmp | tee $(ECO3_WORK)/revision_map_$(OUTLINE).log
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(SPARE_REPORTS)/spares.tsv: $(SPARE_RESULTS)/6_final.def $(SPARE_PLAN) eco/spare_report.py
	$(MAKE) --no-print-directory eco2-spares OUTLINE=$(OUTLINE)

eco3-map: $(REVISION_MAP)

# The revision byte on ECO 2's database, to GDS and views
eco3-layout:
	$(MAKE) --no-print-directory eco2-layout OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco3-syn eco3-map OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco-route eco-views OUTLINE=$(OUTLINE) $(REVISION_ECO)

# The spares after the ECO: the same plan, with the multiplexers of the revision byte in use
REVISION_SPARES = $(REVISION_REPORTS)/rainfall_hdp_spares.tsv

eco3-spares:
	set -o pipefail; $(SPARE_CHECK) --def $(REVISION_RESULTS)/6_final.def --table $(REVISION_SPARES) | tee $(REVISION_REPORTS)/spares.log

# Sign-off of one outline with the revision byte, from a clean build: releases 1.0 and 1.1, the spares and
# the revision byte of the outline, the project's own scripts on the patched copy and the new layout, then
# the sign-off command
eco3-signoff:
	@test -n "$(REVISION_CONFIG_$(OUTLINE))" || { echo "eco3: no configuration for outline $(OUTLINE)"; exit 1; }
	$(MAKE) --no-print-directory syn
	$(if $(filter b,$(OUTLINE)),$(MAKE) --no-print-directory flow-route OUTLINE=a)
	$(MAKE) --no-print-directory eco3-layout OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco3-spares OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory eco3-four-state
	SCAN_RESULTS=$(REVISION_RESULTS) $(MAKE) --no-print-directory scan-shift scan-shift-bad OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory check-floorplan OUTLINE=$(OUTLINE) FLOORPLAN_STAGE=routed STAGE_RESULTS=$(REVISION_RESULTS)
	$(MAKE) --no-print-directory check-abstract OUTLINE=$(OUTLINE) STAGE_RESULTS=$(REVISION_RESULTS)
	$(REVISION_SIGNOFF) $(SIGNOFF_ARGS)

eco3-signoff-both:
	$(MAKE) --no-print-directory eco3-signoff OUTLINE=a
	$(MAKE) --no-print-directory eco3-signoff OUTLINE=b
	$(MAKE) --no-print-directory eco3-compare-pins

eco3-compare-pins:
	python3 scripts/compare_pins.py --a $(PIN_RESULTS)/outline_a_eco3/6_final.def \
	  --b $(PIN_RESULTS)/outline_b_eco3/6_final.def --report $(FLOW_WORK)/pins_a_eco3.csv

# Hand-off of release 1.2 on both outlines, outline A first, since outline B's manifest compares the two.
# Each manifest names the sign-off run of its configuration, which make signoff runs with the release bars
# (SIGNOFF_RELEASE=eco3), and the folder carries the spare cell table for later metal-only changes.
REVISION_TITLE = ECOs 1 to 3 of release 1.2: the CFAR reset values, the spare cells and the block revision (eco/README.rst)
REVISION_HANDOFF = HANDOFF_VARIANT=outline_$(1)_eco3 HANDOFF_ECO="$(REVISION_TITLE)" \
	HANDOFF_REPORT=$(CURDIR)/build/signoff/rainfall_hdp-$(1)-eco3/report.json \
	HANDOFF_A_DEF=$(CURDIR)/build/handoff/outline_a_eco3/6_final.def \
	HANDOFF_EXTRA=$(FLOW_WORK)/reports/sky130hd/rainfall_hdp/outline_$(1)_eco3/rainfall_hdp_spares.tsv

.PHONY: eco3-handoff eco3-check-views
eco3-handoff:
	$(MAKE) --no-print-directory eco3-spares OUTLINE=a
	$(MAKE) --no-print-directory eco3-spares OUTLINE=b
	$(MAKE) --no-print-directory handoff-outline OUTLINE=a $(call REVISION_HANDOFF,a)
	$(MAKE) --no-print-directory handoff-outline OUTLINE=b $(call REVISION_HANDOFF,b)

eco3-check-views:
	$(MAKE) --no-print-directory handoff-check OUTLINE=$(OUTLINE) $(call REVISION_HANDOFF,$(OUTLINE))
