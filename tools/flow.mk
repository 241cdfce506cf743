# Layout flow on laypnr

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUTLINE ?= a
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/syn/rainfall_hdp.v
FLOW_CONFIG = $(FLOW_ROOT)/flow/config.mk
LAYPNR = /usr/local/bin/laypnr
FLOW_PICTURE_TOOL = openroad

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE)
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/rainfall_hdp/outline_$(OUTLINE)
FLOW_STAMPS = $(FLOW_WORK)/stamps/outline_$(OUTLINE)
FLOW_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# The flow takes the synthesis netlist as it is. Marking the two synthesis results old keeps make from
# rebuilding them by date, and the stamps below decide what runs again.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) OUTLINE=$(OUTLINE) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=8 SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Run the router's own session on one stage database
FLOW_SESSION = OUTLINE=$(OUTLINE) $(LAYPNR) -threads 8 -no_splash -exit

# Inputs of each stage, by content
FLOW_SYNTH_INPUTS = $(FLOW_NETLIST) $(wildcard $(FLOW_ROOT)/constraints/*.sdc) $(FLOW_ROOT)/scripts/sram_views.py
FLOW_FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(addprefix $(FLOW_ROOT)/flow/,settings.mk outline.tcl die.tcl \
	scan_swap.tcl pins.tcl pins.csv floorplan.tcl tapcell.tcl pdn.tcl)
FLOW_PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl detail_place.tcl) \
	$(if $(filter b,$(OUTLINE)),$(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_a/scan_chains.tsv)

.PHONY: flow-gpl flow-place flow-picture flow-clean FORCE
FORCE:

# A stamp is rewritten only when the checksums of its inputs change, so its date moves with their content.
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@(echo "outline $(OUTLINE) laypnr $$($(LAYPNR) -version)"; cd / && sha256sum $(INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_STAMPS)/synth.sum: INPUTS = $(FLOW_SYNTH_INPUTS)
$(FLOW_STAMPS)/floorplan.sum: INPUTS = $(FLOW_FLOORPLAN_INPUTS)
$(FLOW_STAMPS)/place.sum: INPUTS = $(FLOW_PLACE_INPUTS)

# Netlist and constraints
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	@test -f $(FLOW_NETLIST) || { echo "flow: no netlist at $(FLOW_NETLIST)"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	python3 $(FLOW_ROOT)/scripts/sram_views.py $(FLOW_WORK)/sram_views
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_ROOT)/constraints/flow.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

# Floorplan, macros, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	$(FLOW_MAKE) do-floorplan
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_VERILOG=$(@:.odb=.v) $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl

# Global placement, with the scan chains stitched by location
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_VERILOG=$(@:.odb=.v) $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl

# Constraints, macros and supplies after global placement. The router only warns about a constraint
# that matches nothing, so its log is searched for those warnings.
FLOW_SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_SRAM_LIBS = $(foreach master,$(FLOW_SRAMS),$(FLOW_WORK)/sram_views/$(master)_TT_1p8V_25C.lib)
FLOW_TIMING_SESSION = SDC_FILE=$(FLOW_ROOT)/constraints/flow.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	SLOW_CELL_LIB=$(FLOW_SLOW_LIB) ADDITIONAL_LIBS="$(FLOW_SRAM_LIBS)" $(FLOW_SESSION)

$(FLOW_REPORTS)/gpl_checks.log: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/flow/check_gpl.tcl
	mkdir -p $(@D)
	STAGE_DB=$< CHECK_REPORT=$(FLOW_REPORTS)/gpl_setup.rpt $(FLOW_TIMING_SESSION) $(FLOW_ROOT)/flow/check_gpl.tcl > $@.tmp 2>&1 \
	|| { cat $@.tmp; exit 1; }
	@if grep -E "^\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $@.tmp; then \
	echo "flow: a constraint matches nothing"; exit 1; fi
	grep "^check:" $@.tmp
	mv $@.tmp $@

# Buffering and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_VERILOG=$(@:.odb=.v) $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl

# Timing at the slow corner
$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/report_place.tcl
	mkdir -p $(@D)
	STAGE_DB=$< $(FLOW_TIMING_SESSION) $(FLOW_ROOT)/flow/report_place.tcl > $@.tmp
	mv $@.tmp $@
	grep -E "^(worst slack|tns|wns)" $@

# Picture of the placed layout, drawn by the open tool from the DEF
$(FLOW_REPORTS)/placed.png: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/picture.tcl
	mkdir -p $(@D)
	STAGE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(foreach master,$(FLOW_SRAMS),$(FLOW_WORK)/sram_views/$(master).lef)" \
	$(FLOW_PICTURE_TOOL) -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl

flow-gpl: $(FLOW_REPORTS)/gpl_checks.log

flow-place: $(FLOW_REPORTS)/place_timing.rpt

flow-picture: $(FLOW_REPORTS)/placed.png

flow-clean:
	rm -rf $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE) $(FLOW_STAMPS) \
	$(FLOW_WORK)/logs/sky130hd/rainfall_hdp/outline_$(OUTLINE) $(FLOW_REPORTS) \
	$(FLOW_WORK)/objects/sky130hd/rainfall_hdp/outline_$(OUTLINE)
