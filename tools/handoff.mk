# Hand-off netlist and constraints from router sessions

HANDOFF_VARIANT ?= outline_$(OUTLINE)
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff/$(HANDOFF_VARIANT)
HANDOFF_LOGS = $(FLOW_WORK)/reports/sky130hd/rainfall_hdp/$(HANDOFF_VARIANT)
HANDOFF_SESSION = OUTLINE=$(OUTLINE) $(LAYPNR) -threads 4 -no_splash -exit
FLOW_HANDOFF_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,handoff_netlist.tcl handoff_sdc.tcl) \
	$(addprefix $(FLOW_ROOT)/constraints/,func.sdc scan.sdc common.sdc) /opt/signoff/sdc.tcl
$(FLOW_STAMPS)/handoff.sum: INPUTS = $(FLOW_HANDOFF_INPUTS)

# Netlist with supply pins, for LVS, from the handed-off database
$(HANDOFF_DIR)/rainfall_hdp_pg.v: $(HANDOFF_DIR)/6_final.odb $(FLOW_STAMPS)/handoff.sum
	mkdir -p $(@D)
	STAGE_DB=$< SUPPLY_VERILOG=$@.tmp $(HANDOFF_SESSION) $(FLOW_ROOT)/flow/handoff_netlist.tcl
	mv $@.tmp $@

# Constraints of each mode at each corner (rainfall_hdp_MODE_CORNER.sdc), written out whole so that they source
# nothing. The router only warns about a constraint that matches nothing, so its log is searched for those warnings.
# write_sdc may name the corner's library in set_driving_cell, which the integrator's libraries need not match.
HANDOFF_MODE = $(firstword $(subst _, ,$*))
HANDOFF_CORNER = $(lastword $(subst _, ,$*))

$(HANDOFF_DIR)/rainfall_hdp_%.sdc: $(addprefix $(HANDOFF_DIR)/,6_final.odb rainfall_hdp_slow.spef rainfall_hdp_fast.spef) \
	$(FLOW_STAMPS)/handoff.sum
	mkdir -p $(HANDOFF_LOGS)
	STAGE_DB=$(HANDOFF_DIR)/6_final.odb MODE_SDC=$(FLOW_ROOT)/constraints/$(HANDOFF_MODE).sdc \
	CORNER_LIBS="$(VIEW_LIBS_$(HANDOFF_CORNER)) $(FLOW_SRAM_LIBS)" CORNER_SPEF=$(HANDOFF_DIR)/rainfall_hdp_$(HANDOFF_CORNER).spef \
	HANDOFF_SDC=$@.tmp $(HANDOFF_SESSION) $(FLOW_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/handoff_$*.log 2>&1 \
	|| { cat $(HANDOFF_LOGS)/handoff_$*.log; exit 1; }
	@if grep -E "^\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(HANDOFF_LOGS)/handoff_$*.log; then \
	echo "handoff: a constraint of the $(HANDOFF_MODE) mode matches nothing"; exit 1; fi
	@if grep -nE "^source|signoff|mean_arrival" $@.tmp; then echo "handoff: $(@F) still needs the arrival helper"; exit 1; fi
	@grep -q -- "-reference_pin" $@.tmp || { echo "handoff: $(@F) has no budget against a reference register"; exit 1; }
	sed '/^set_driving_cell/s/ -library [^ ]*//' $@.tmp > $@
	rm $@.tmp
