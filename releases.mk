# Releases 1.0 to 2.0

RELEASES = 1.0 1.1 1.2 2.0
RELEASE_COMMIT_1.0 = 764d3b5
RELEASE_COMMIT_1.1 = 26feabc
RELEASE_COMMIT_1.2 = 49efb01
RELEASE_COMMIT_2.0 = 9571884
RELEASE_WORK = build/release

# Each commit's own sign-off of both outlines and hand-off, as its README gives them
RELEASE_SIGNOFF_1.0 = make signoff-both
RELEASE_HANDOFF_1.0 = make handoff-a handoff-b
RELEASE_SIGNOFF_1.1 = make eco-signoff-both
RELEASE_HANDOFF_1.1 = make eco-handoff
# Commit 49efb01 holds no recorded figures of release 1.2, which its release bars compare with, so the
# release is recorded first and then judged with the bars, as its first sign-off was
RELEASE_SIGNOFF_1.2 = make eco3-signoff-both SIGNOFF_ARGS=--record && \
	signoff run signoff/rainfall_hdp_eco3.toml --release && signoff run signoff/rainfall_hdp_b_eco3.toml --release
RELEASE_HANDOFF_1.2 = make eco3-handoff
# Release 2.0 is the 84 MHz grade, signed off from its RTL with its own limits. Its make signoff starts
# with extra-bench-bad, which takes the faults' base RTL from the git history that an exported tree lacks,
# so the other steps of make signoff are named here. Commit 9571884 holds the baseline's recorded figures
# (run 22), so each outline is recorded, as in the release's own sign-off (run 25).
RELEASE_SIGNOFF_2.0 = make bench-taps extra-bench-taps && make signoff-outline OUTLINE=a SIGNOFF_ARGS=--record && \
	make signoff-outline OUTLINE=b SIGNOFF_ARGS=--record && make compare-pins compare-pins-bad
RELEASE_HANDOFF_2.0 = make handoff

# Another command of the tree in place of the sign-off and hand-off, such as .ci/run or "make ci"
RELEASE_COMMAND ?=
RELEASE_DEFAULT = $(RELEASE_SIGNOFF_$(1)) && $(RELEASE_HANDOFF_$(1)) $(if $(HANDOFF_RUN),HANDOFF_RUN=$(HANDOFF_RUN))

# The tree's commands run as from a shell, with the settings of its own .ci/run. Make puts the variables
# of this command line into the environment, where the tree's make would take them, so they are cleared.
RELEASE_OVERRIDES = $(foreach word,$(MAKEOVERRIDES),$(if $(findstring =,$(word)),$(firstword $(subst =, ,$(word)))))
RELEASE_SETUP = unset MAKEFLAGS MFLAGS MAKELEVEL $(RELEASE_OVERRIDES); \
	export TMPDIR=/tmp PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk) PDK=$(or $(PDK),sky130A) \
	FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

RELEASE_STAMPS = $(RELEASES:%=$(RELEASE_WORK)/%.commit)

.PHONY: $(RELEASES:%=release-%) release-bench-1.2

# Export the release's commit, again whenever the commit differs from the one the tree came from
$(RELEASE_STAMPS): $(RELEASE_WORK)/%.commit: FORCE
	@git rev-parse --git-dir > /dev/null 2>&1 \
	|| { echo "release $*: $(CURDIR) is no git clone, so commit $(RELEASE_COMMIT_$*) cannot be exported"; exit 1; }
	@commit=$$(git rev-parse --verify --quiet "$(RELEASE_COMMIT_$*)^{commit}") || { \
	  echo "release $*: commit $(RELEASE_COMMIT_$*) is not in this clone$$(test "$$(git rev-parse --is-shallow-repository)" = true && echo ', which is shallow')"; \
	  echo "release $*: the release targets need a clone with its history (git fetch --unshallow)"; exit 1; }; \
	if [ -d $(RELEASE_WORK)/$* ] && [ "$$(cat $@ 2> /dev/null)" = "$$commit" ]; then exit 0; fi; \
	set -o pipefail; echo "release $*: exporting $$commit to $(RELEASE_WORK)/$*"; \
	rm -rf $(RELEASE_WORK)/$* $(RELEASE_WORK)/$*.new $@ && mkdir -p $(RELEASE_WORK)/$*.new && \
	git archive --format=tar $$commit | tar -x -C $(RELEASE_WORK)/$*.new && \
	mv $(RELEASE_WORK)/$*.new $(RELEASE_WORK)/$* && echo $$commit > $@

# Build a release in its exported tree
$(RELEASES:%=release-%): release-%: $(RELEASE_WORK)/%.commit
	$(info release $*: $(or $(RELEASE_COMMAND),$(call RELEASE_DEFAULT,$*)) in $(RELEASE_WORK)/$*)
	@cd $(RELEASE_WORK)/$* && $(RELEASE_SETUP) && $(or $(RELEASE_COMMAND),$(call RELEASE_DEFAULT,$*))

# Release 1.2's bench and cases on the RTL of design.json. Every run must fail once, at the INFO read that
# opens it, because the old bench expects revision 0x12 there.
BENCH_1_2_SOURCE = $(RELEASE_WORK)/1.2/build/eco3/src
BENCH_1_2_DESIGN = design_bench_1_2.json
BENCH_1_2_OUT = build/signoff/bench_1_2
BENCH_1_2_LOG = $(RELEASE_WORK)/bench_1_2.log
BENCH_1_2_FAIL = BENCH FAIL: the echo of the INFO read shows INFO = [0-9a-f]{6}, whose revision is not 12

release-bench-1.2: $(RELEASE_WORK)/1.2.commit
	@echo "release 1.2: its cases and bench in $(BENCH_1_2_SOURCE)"
	@cd $(RELEASE_WORK)/1.2 && $(RELEASE_SETUP) && make --no-print-directory eco3-source > ../bench_1_2_source.log 2>&1 \
	|| { cat $(RELEASE_WORK)/bench_1_2_source.log; echo "release 1.2: make eco3-source failed"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open("design.json"))["files"] != json.load(open("$(BENCH_1_2_DESIGN)"))["files"])' \
	|| { echo "release 1.2: $(BENCH_1_2_DESIGN) lists other RTL files than design.json"; exit 1; }
	@echo "release 1.2: its bench on the RTL of design.json, which must fail"
	@if signoff run signoff/rainfall_hdp_bench_1_2.toml --only bench --out $(BENCH_1_2_OUT) > $(BENCH_1_2_LOG) 2>&1; then \
	  cat $(BENCH_1_2_LOG); echo "release 1.2: its bench passed the new RTL"; exit 1; fi
	@tail -n 1 $(BENCH_1_2_LOG) | grep -q "^SIGNOFF FAIL" || { cat $(BENCH_1_2_LOG); echo "release 1.2: the run gave no verdict"; exit 1; }
	@runs=$$(ls $(BENCH_1_2_OUT)/bench/run.*.log | wc -l); \
	plusargs=$$(python3 -c 'import json; print(len(json.load(open("$(BENCH_1_2_DESIGN)"))["bench"]["plusargs"]))'); \
	fails=$$(grep -c "BENCH FAIL" $(BENCH_1_2_OUT)/bench/run.*.log | grep -c ":1$$"); \
	info=$$(grep -lE "^$(BENCH_1_2_FAIL)" $(BENCH_1_2_OUT)/bench/run.*.log | wc -l); \
	grep -hoE "^$(BENCH_1_2_FAIL)" $(BENCH_1_2_OUT)/bench/run.*.log | sort | uniq -c | tee -a $(BENCH_1_2_LOG); \
	echo "release 1.2: $$runs of $$plusargs runs, $$fails with one failure, $$info at the INFO read" | tee -a $(BENCH_1_2_LOG); \
	test "$$runs" -eq "$$plusargs" -a "$$fails" -eq "$$runs" -a "$$info" -eq "$$runs" \
	|| { grep -h "BENCH FAIL" $(BENCH_1_2_OUT)/bench/run.*.log; echo "release 1.2: its bench failed elsewhere"; exit 1; }
	@echo "release 1.2: its bench failed at the INFO read as it must"
