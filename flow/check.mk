# Floorplan check

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUTLINE ?= a
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOORPLAN_STAGE ?= detailed
STAGE_RESULTS = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE)
# Utilization is judged on the routed design, with its clock trees and repairs, before fill
STAGE_DEF_global = 3_3_place_gp.def
STAGE_DEF_detailed = 3_place.def
STAGE_DEF_routed = 5_route.def
PLACED_DEF ?= $(STAGE_RESULTS)/$(STAGE_DEF_$(FLOORPLAN_STAGE))

SRAM_LEF_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
CHECK_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(SRAM_LEF_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(SRAM_LEF_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
CHECK = python3 $(FLOW_ROOT)/scripts/check_floorplan.py --outline $(OUTLINE) --stage $(if $(filter global,$(FLOORPLAN_STAGE)),global,detailed) \
	--pins $(FLOW_ROOT)/flow/pins.csv $(addprefix --lef ,$(CHECK_LEFS))
BAD_LOG = $(FLOW_WORK)/check_bad

.PHONY: check-floorplan check-floorplan-bad check-abstract check-abstract-bad

check-floorplan:
	$(CHECK) --def $(PLACED_DEF) --settings $(FLOW_ROOT)/flow/settings.mk --config $(FLOW_ROOT)/flow/config.mk \
	--pending $(FLOW_ROOT)/signoff/pending

# Each bad case must fail, and for its own reason
check-floorplan-bad:
	@mkdir -p $(BAD_LOG)
	@echo "floorplan check on a truncated DEF, which must fail"
	@if $(CHECK) --def $(FLOW_ROOT)/tests/cases/floorplan_bad_truncated.def \
	--settings $(FLOW_ROOT)/flow/settings.mk --config $(FLOW_ROOT)/flow/config.mk > $(BAD_LOG)/truncated.log 2>&1; \
	then cat $(BAD_LOG)/truncated.log; echo "the check passed a truncated DEF"; exit 1; fi
	@grep "cannot read" $(BAD_LOG)/truncated.log
	@echo "floorplan check with routing up to met6, which must fail"
	@if $(CHECK) --def $(PLACED_DEF) --settings $(FLOW_ROOT)/flow/settings.mk \
	--config $(FLOW_ROOT)/tests/cases/floorplan_bad_layers.mk > $(BAD_LOG)/layers.log 2>&1; \
	then cat $(BAD_LOG)/layers.log; echo "the check passed routing on met6"; exit 1; fi
	@grep -A1 "FAIL routing layers" $(BAD_LOG)/layers.log | grep "MAX_ROUTING_LAYER is met6" \
	|| { cat $(BAD_LOG)/layers.log; exit 1; }
	@echo "both bad cases failed as they must"

# Abstract check
ABSTRACT_VIEW ?= $(STAGE_RESULTS)/views/rainfall_hdp.lef
ABSTRACT_DEF ?= $(STAGE_RESULTS)/6_final.def
ABSTRACT_CHECK = python3 $(FLOW_ROOT)/scripts/check_abstract.py --tech $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ABSTRACT_CASE = $(FLOW_ROOT)/tests/cases/abstract/blocked_way_in

check-abstract:
	$(ABSTRACT_CHECK) --lef $(ABSTRACT_VIEW) --def $(ABSTRACT_DEF)

# The blocked case must fail on its blocked strap, and the cut and the supply-free copies must not pass
check-abstract-bad:
	@mkdir -p $(BAD_LOG)
	@echo "abstract check with a blocked way in, which must fail"
	@if $(ABSTRACT_CHECK) --lef $(ABSTRACT_CASE).lef --def $(ABSTRACT_CASE).def > $(BAD_LOG)/abstract_blocked.log 2>&1; \
	then cat $(BAD_LOG)/abstract_blocked.log; echo "the check passed a blocked way in"; exit 1; fi
	@grep "^first blocked supply pin: VSS shape 10 28 50 29.6 on met5 is blocked from the east edge x=60" \
	$(BAD_LOG)/abstract_blocked.log || { cat $(BAD_LOG)/abstract_blocked.log; exit 1; }
	@echo "abstract check on a cut-off copy, which must fail"
	@head -n 40 $(ABSTRACT_CASE).lef > $(BAD_LOG)/abstract_cut.lef
	@if $(ABSTRACT_CHECK) --lef $(BAD_LOG)/abstract_cut.lef --def $(ABSTRACT_CASE).def > $(BAD_LOG)/abstract_cut.log 2>&1; \
	then cat $(BAD_LOG)/abstract_cut.log; echo "the check passed a cut-off abstract"; exit 1; fi
	@grep "cannot read" $(BAD_LOG)/abstract_cut.log
	@echo "abstract check on a copy without supply pins, which must fail"
	@sed -E 's/USE (POWER|GROUND)/USE SIGNAL/' $(ABSTRACT_CASE).lef > $(BAD_LOG)/abstract_signal.lef
	@if $(ABSTRACT_CHECK) --lef $(BAD_LOG)/abstract_signal.lef --def $(ABSTRACT_CASE).def > $(BAD_LOG)/abstract_signal.log 2>&1; \
	then cat $(BAD_LOG)/abstract_signal.log; echo "the check passed an abstract without supply pins"; exit 1; fi
	@grep "no supply pins" $(BAD_LOG)/abstract_signal.log
	@echo "the three bad abstracts failed as they must"

# Revision tie cells: eight, each driving one load from the output of its bit's value
REVISION_NETLIST ?= $(STAGE_RESULTS)/6_final.v
REVISION_CHECK = python3 $(FLOW_ROOT)/scripts/check_revision.py --rtl $(FLOW_ROOT)/rtl/config_regs.v

.PHONY: check-revision check-revision-bad

check-revision:
	$(REVISION_CHECK) --netlist $(REVISION_NETLIST)

# Move the load of bit 5 to the tie cell's other output, as a minor revision would, which must fail
check-revision-bad:
	@mkdir -p $(BAD_LOG)
	@high=$$(grep -A2 'g_revision\[5\]\.u_revision\.u_cell' $(REVISION_NETLIST) | grep -o '\.HI([^)]*)' | head -1 | sed 's/^\.HI(//; s/)$$//'); \
	low=$$(grep -A2 'g_revision\[5\]\.u_revision\.u_cell' $(REVISION_NETLIST) | grep -o '\.LO([^)]*)' | head -1 | sed 's/^\.LO(//; s/)$$//'); \
	test -n "$$high" -a -n "$$low" || { echo "revision: no bit 5 tie cell in $(REVISION_NETLIST)"; exit 1; }; \
	awk -v high="$$high" -v low="$$low" '/u_revision\.u_cell/ {tie = 1} \
	  !tie {gsub("\\(" high "\\)", "(" low ")")} /;/ {tie = 0} {print}' $(REVISION_NETLIST) > $(BAD_LOG)/revision_bad.v
	@if cmp -s $(REVISION_NETLIST) $(BAD_LOG)/revision_bad.v; then echo "revision: the bad copy was not changed"; exit 1; fi
	@if $(REVISION_CHECK) --netlist $(BAD_LOG)/revision_bad.v > $(BAD_LOG)/revision_bad.log 2>&1; then \
	  cat $(BAD_LOG)/revision_bad.log; echo "revision: the check passed a moved bit"; exit 1; fi
	@grep "FAIL: bit 5: .*/HI drives 0 loads, not 1" $(BAD_LOG)/revision_bad.log || { cat $(BAD_LOG)/revision_bad.log; exit 1; }
	@echo "revision: the bad case failed as it must"
