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
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=8 SYNTH_NETLIST_FILES=$(FLOW_NETLIST) CTS_ARGS="$(FLOW_CTS_ARGS)" \
	REPAIR_HOOK_TCL=$(FLOW_REPAIR_HOOK) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Settings that the flow's repair steps source from the router's own commands
FLOW_REPAIR_HOOK = $(FLOW_ROOT)/tools/repair.tcl

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and its leaves aim at the
# libraries' pace unless -max_slew sets the aim. Both come from flow/clock.mk.
include $(FLOW_ROOT)/flow/clock.mk
FLOW_CTS_ARGS = -max_skew $(CLOCK_SKEW_LIMIT) -max_slew $(CLOCK_SLEW_AIM)

# Run the router's own session on one stage database
FLOW_SESSION = OUTLINE=$(OUTLINE) $(LAYPNR) -threads 8 -no_splash -exit

# Inputs of each stage, by content
FLOW_SYNTH_INPUTS = $(FLOW_NETLIST) $(addprefix $(FLOW_ROOT)/constraints/,flow.sdc common.sdc) $(FLOW_ROOT)/scripts/sram_views.py
FLOW_FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(addprefix $(FLOW_ROOT)/flow/,settings.mk outline.tcl die.tcl \
	scan_swap.tcl pins.tcl pins.csv floorplan.tcl tapcell.tcl pdn.tcl margins.tcl)
FLOW_PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,global_place.tcl gate_groups.tcl scan_stitch.tcl detail_place.tcl \
	spares.tcl) $(if $(filter b,$(OUTLINE)),$(addprefix $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_a/,scan_chains.tsv \
	clock_gates.tsv))
FLOW_CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,clock.mk route.mk cts_repair.tcl) $(FLOW_REPAIR_HOOK)
FLOW_GRT_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,route.mk global_route.tcl antennas.tcl) $(FLOW_REPAIR_HOOK)
FLOW_ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,route.mk eco.tcl)
FLOW_FINISH_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,route.mk fill_trim.tcl)
FLOW_GDS_INPUTS = $(addprefix $(FLOW_ROOT)/scripts/,klayout_tech.py gds_finish.py)
FLOW_VIEW_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,views.mk final_timing.tcl views.tcl abstract.tcl) \
	$(FLOW_ROOT)/scripts/lef_outline.py

.PHONY: flow-families flow-gpl flow-place flow-picture flow-cts flow-grt flow-route flow-views flow-clean FORCE
FORCE:

# A stamp is rewritten only when the checksums of its inputs change, so its date moves with their content.
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@(echo "outline $(OUTLINE) laypnr $$($(LAYPNR) -version) $(OPTIONS)"; cd / && sha256sum $(INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_STAMPS)/synth.sum: INPUTS = $(FLOW_SYNTH_INPUTS)
$(FLOW_STAMPS)/floorplan.sum: INPUTS = $(FLOW_FLOORPLAN_INPUTS)
$(FLOW_STAMPS)/place.sum: INPUTS = $(FLOW_PLACE_INPUTS)
$(FLOW_STAMPS)/cts.sum: INPUTS = $(FLOW_CTS_INPUTS)
$(FLOW_STAMPS)/cts.sum: OPTIONS = $(FLOW_CTS_ARGS)
$(FLOW_STAMPS)/grt.sum: INPUTS = $(FLOW_GRT_INPUTS)
$(FLOW_STAMPS)/route.sum: INPUTS = $(FLOW_ROUTE_INPUTS)
$(FLOW_STAMPS)/finish.sum: INPUTS = $(FLOW_FINISH_INPUTS)
$(FLOW_STAMPS)/gds.sum: INPUTS = $(FLOW_GDS_INPUTS)
$(FLOW_STAMPS)/views.sum: INPUTS = $(FLOW_VIEW_INPUTS)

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

# Clock trees, with the repair and the constraints read again behind them
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(FLOW_MAKE) do-cts
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl

# Global route with repair and antenna diodes. laypnr accepts a route whose overflow lies only on
# reserved tracks (GRT-9010) and writes a congestion report only when it overflows, so both stop the flow.
FLOW_GRT_LOG = $(FLOW_WORK)/logs/sky130hd/rainfall_hdp/outline_$(OUTLINE)/5_1_grt.log

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sum
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW_MAKE) do-5_1_grt
	@if grep "GRT-9010" $(FLOW_GRT_LOG) || ls $(FLOW_REPORTS)/congestion.rpt $(FLOW_REPORTS)/congestion_post_*.rpt 2> /dev/null; then \
	echo "flow: global route overflows"; exit 1; fi
	@grep -A10 "GRT-0096" $(FLOW_GRT_LOG) | grep "^Total" || { echo "flow: no congestion table in $(FLOW_GRT_LOG)"; exit 1; }
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl

# Detailed route, filler cells and the ECO on the routed database
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sum
	$(FLOW_MAKE) do-5_2_route
	STAGE_DB=$(FLOW_RESULTS)/5_2_route.odb STAGE_DEF=$(FLOW_RESULTS)/5_2_route.def $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl
	$(FLOW_MAKE) do-5_3_fillcell do-5_route.sdc
	STAGE_DB=$(FLOW_RESULTS)/5_3_fillcell.odb STAGE_DEF=$(FLOW_RESULTS)/5_3_fillcell.def $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl
	STAGE_DB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_DB=$@ REPORTS_DIR=$(FLOW_REPORTS) \
	CORNER_LIBS="$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS)" $(FLOW_SESSION) $(FLOW_ROOT)/flow/eco.tcl
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl

# Metal fill and the final database, DEF and netlist
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sum
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc
	STAGE_DB=$(FLOW_RESULTS)/6_1_fill.odb STAGE_DEF=$(FLOW_RESULTS)/6_1_fill.def $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl
	$(FLOW_MAKE) do-6_final.sdc do-6_report

# Fill layers mapped in a run-time copy of the platform's KLayout technology
# Every outline and ECO variant merges its GDS with this one copy. The copy is written aside and replaces
# the old one only if it differs, so that one outline's build leaves the other outlines' merges current.
FLOW_TECH_NEW = $(FLOW_WORK)/platform/new_$(OUTLINE)

$(FLOW_WORK)/platform/sky130hd.lyt: $(FLOW_STAMPS)/gds.sum $(addprefix $(FLOW_HOME)/platforms/sky130hd/,sky130hd.lyt sky130hd.lyp)
	rm -rf $(FLOW_TECH_NEW)
	python3 $(FLOW_ROOT)/scripts/klayout_tech.py $(FLOW_HOME)/platforms/sky130hd $(FLOW_TECH_NEW)
	@for name in sky130hd.lyt sky130hd.lyp; do \
	  if cmp -s $(FLOW_TECH_NEW)/$$name $(@D)/$$name; then echo "flow: $$name unchanged, kept with its date"; \
	  else mv $(FLOW_TECH_NEW)/$$name $(@D)/$$name || exit 1; echo "flow: $$name changed"; fi; \
	done
	rm -rf $(FLOW_TECH_NEW)

# GDS merged by the open tools, with the pin shapes copied to drawing
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/platform/sky130hd.lyt $(FLOW_STAMPS)/gds.sum
	$(FLOW_MAKE) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_finish.py $(FLOW_RESULTS)/6_1_merged.gds $(@:.gds=_tmp.gds) rainfall_hdp
	mv $(@:.gds=_tmp.gds) $@

# Hand-off views and routed timing, each corner in a session of its own. The timing models are written
# without the driving cells, whose slow-corner delay would otherwise enter every arc of both models.
include $(FLOW_ROOT)/flow/views.mk
FLOW_VIEWS = $(FLOW_RESULTS)/views

$(FLOW_VIEWS)/rainfall_hdp.lef: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/views.sum
	mkdir -p $(FLOW_VIEWS) $(FLOW_REPORTS)
	grep -q "^set_driving_cell" $(FLOW_RESULTS)/6_final.sdc || { echo "flow: 6_final.sdc has no driving cells to drop"; exit 1; }
	grep -v "^set_driving_cell" $(FLOW_RESULTS)/6_final.sdc > $(FLOW_VIEWS)/model.sdc
	STAGE_DB=$< STAGE_SDC=$(FLOW_ROOT)/constraints/flow.sdc VIEW_DIR=$(FLOW_VIEWS) CORNER=slow \
	CORNER_LIBS="$(VIEW_LIBS_slow) $(FLOW_SRAM_LIBS)" CORNER_RC_RULES=$(VIEW_RC_slow) \
	$(FLOW_SESSION) $(FLOW_ROOT)/flow/final_timing.tcl > $(FLOW_REPORTS)/final_slow.rpt
	STAGE_DB=$< STAGE_SDC=$(FLOW_ROOT)/constraints/flow.sdc VIEW_DIR=$(FLOW_VIEWS) CORNER=fast \
	CORNER_LIBS="$(VIEW_LIBS_fast) $(FLOW_SRAM_LIBS)" CORNER_RC_RULES=$(VIEW_RC_fast) \
	$(FLOW_SESSION) $(FLOW_ROOT)/flow/final_timing.tcl > $(FLOW_REPORTS)/final_fast.rpt
	STAGE_DB=$< MODEL_SDC=$(FLOW_VIEWS)/model.sdc VIEW_DIR=$(FLOW_VIEWS) CORNER=slow \
	CORNER_LIBS="$(VIEW_LIBS_slow) $(FLOW_SRAM_LIBS)" $(FLOW_SESSION) $(FLOW_ROOT)/flow/views.tcl
	STAGE_DB=$< MODEL_SDC=$(FLOW_VIEWS)/model.sdc VIEW_DIR=$(FLOW_VIEWS) CORNER=fast \
	CORNER_LIBS="$(VIEW_LIBS_fast) $(FLOW_SRAM_LIBS)" $(FLOW_SESSION) $(FLOW_ROOT)/flow/views.tcl
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/rainfall_hdp.v
	sed '/^set_driving_cell/s/ -library [^ ]*//' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_VIEWS)/rainfall_hdp.sdc
	STAGE_DB=$< ABSTRACT_LEF=$(FLOW_RESULTS)/6_final_abstract.lef $(FLOW_SESSION) $(FLOW_ROOT)/flow/abstract.tcl
	python3 $(FLOW_ROOT)/scripts/lef_outline.py $(FLOW_RESULTS)/6_final_abstract.lef $(FLOW_RESULTS)/6_final.def $@
	grep -E "^(worst slack|tns)" $(FLOW_REPORTS)/final_slow.rpt $(FLOW_REPORTS)/final_fast.rpt

# Pictures of the routed layout and of the global route's congestion, drawn by the open tool
FLOW_PICTURE_LEFS = TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(foreach master,$(FLOW_SRAMS),$(FLOW_WORK)/sram_views/$(master).lef)"

$(FLOW_REPORTS)/routed.png: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/picture.tcl
	STAGE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_LEFS) \
	$(FLOW_PICTURE_TOOL) -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl

$(FLOW_REPORTS)/congestion.png: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_ROOT)/flow/congestion.tcl $(FLOW_ROOT)/flow/global_route.tcl
	STAGE_DEF=$(FLOW_RESULTS)/5_1_grt.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_LEFS) \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 FLOW_DIR=$(FLOW_ROOT)/flow \
	$(FLOW_PICTURE_TOOL) -threads 8 -no_splash -exit $(FLOW_ROOT)/flow/congestion.tcl

# Endpoint families of the routed layout, on the extraction of a sign-off run (FAMILY_RUN)
FAMILY_RUN ?= $(FLOW_ROOT)/build/signoff/rainfall_hdp-$(OUTLINE)

flow-families:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "families: no routed layout in $(FLOW_RESULTS)"; exit 1; }
	@test -f $(FAMILY_RUN)/parasitics/ss_100C_1v60.spef || { echo "families: no slow extraction in $(FAMILY_RUN)"; exit 1; }
	STAGE_DB=$(FLOW_RESULTS)/6_final.odb STAGE_SPEF=$(FAMILY_RUN)/parasitics/ss_100C_1v60.spef SDC_FILE=$(FLOW_ROOT)/constraints/func.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SLOW_CELL_LIB=$(FLOW_SLOW_LIB) ADDITIONAL_LIBS="$(FLOW_SRAM_LIBS)" \
	OUTLINE=$(OUTLINE) $(LAYPNR) -threads 4 -no_splash -exit $(FLOW_ROOT)/flow/report_routed.tcl > $(FLOW_REPORTS)/routed_families.rpt
	python3 $(FLOW_ROOT)/scripts/timing_families.py $(FLOW_REPORTS)/routed_families.rpt | tee $(FLOW_REPORTS)/routed_families.txt

flow-gpl: $(FLOW_REPORTS)/gpl_checks.log

flow-place: $(FLOW_REPORTS)/place_timing.rpt

flow-picture: $(FLOW_REPORTS)/placed.png

flow-cts: $(FLOW_RESULTS)/4_cts.odb

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb

flow-route: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/routed.png $(FLOW_REPORTS)/congestion.png

flow-views: $(FLOW_VIEWS)/rainfall_hdp.lef

flow-clean:
	rm -rf $(FLOW_WORK)/results/sky130hd/rainfall_hdp/outline_$(OUTLINE) $(FLOW_STAMPS) \
	$(FLOW_WORK)/logs/sky130hd/rainfall_hdp/outline_$(OUTLINE) $(FLOW_REPORTS) \
	$(FLOW_WORK)/objects/sky130hd/rainfall_hdp/outline_$(OUTLINE)
