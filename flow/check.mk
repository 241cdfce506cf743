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

.PHONY: check-floorplan check-floorplan-bad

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
