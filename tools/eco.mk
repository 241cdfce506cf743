# Functional ECO on the routed database, with the router and its flow

ECO_NAME ?= eco1
ECO_VARIANT = outline_$(OUTLINE)_$(ECO_NAME)
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/rainfall_hdp/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/sky130hd/rainfall_hdp/$(ECO_VARIANT)
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPT ?= $(FLOW_ROOT)/eco/$(ECO_NAME).tcl
ECO_CHANGES = $(FLOW_ROOT)/build/$(ECO_NAME)/changes.tsv

# A later ECO starts from an earlier one's database, with its own inputs, settings and scan chain step.
# The defaults are those of ECO 1, which starts from the outline's own routed database.
ECO_START ?= $(FLOW_RESULTS)/6_final.odb
ECO_INPUTS ?= $(ECO_CHANGES)
ECO_ENV ?= ECO_CHANGES=$(ECO_CHANGES) ECO_TOUCHED=$(ECO_REPORTS)/touched_nets.txt
ECO_CHAINS ?= python3 $(FLOW_ROOT)/eco/rename_chains.py $(ECO_CHANGES)
ECO_MARKS ?= cut -f2 $(ECO_CHANGES) | tail -n +2
ECO_START_DIR = $(dir $(ECO_START))

$(FLOW_STAMPS)/$(ECO_NAME).sum: INPUTS = $(ECO_SCRIPT) $(ECO_INPUTS)

.PHONY: eco-route eco-views

# Apply the ECO's script to its start database and route the touched nets
$(ECO_RESULTS)/5_route.odb: $(ECO_START) $(ECO_INPUTS) $(FLOW_STAMPS)/$(ECO_NAME).sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	STAGE_DB=$(ECO_START) ECO_DB=$@ $(ECO_ENV) \
	REPORTS_DIR=$(ECO_REPORTS) CORNER_LIBS="$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS)" \
	$(FLOW_SESSION) $(ECO_SCRIPT) > $(ECO_REPORTS)/$(ECO_NAME).log 2>&1 || { tail -30 $(ECO_REPORTS)/$(ECO_NAME).log; exit 1; }
	grep -E "^ECO:|violations" $(ECO_REPORTS)/$(ECO_NAME).log
	cp $(ECO_START_DIR)5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START_DIR)scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv.tmp
	$(ECO_CHAINS) $(ECO_RESULTS)/scan_chains.tsv.tmp $(ECO_RESULTS)/scan_chains.tsv
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl

# Metal fill, the final database and the GDS, by the flow's own steps
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sum
	$(ECO_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc
	STAGE_DB=$(ECO_RESULTS)/6_1_fill.odb STAGE_DEF=$(ECO_RESULTS)/6_1_fill.def $(FLOW_SESSION) $(FLOW_ROOT)/flow/write_def.tcl
	$(ECO_FLOW_MAKE) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(FLOW_WORK)/platform/sky130hd.lyt $(FLOW_STAMPS)/gds.sum
	$(ECO_FLOW_MAKE) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_finish.py $(ECO_RESULTS)/6_1_merged.gds $(@:.gds=_tmp.gds) rainfall_hdp
	mv $(@:.gds=_tmp.gds) $@

# Hand-off views, as for the signed-off layout
ECO_VIEWS = $(ECO_RESULTS)/views

$(ECO_VIEWS)/rainfall_hdp.lef: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/views.sum
	mkdir -p $(ECO_VIEWS) $(ECO_REPORTS)
	grep -q "^set_driving_cell" $(ECO_RESULTS)/6_final.sdc || { echo "eco: 6_final.sdc has no driving cells to drop"; exit 1; }
	grep -v "^set_driving_cell" $(ECO_RESULTS)/6_final.sdc > $(ECO_VIEWS)/model.sdc
	STAGE_DB=$< STAGE_SDC=$(FLOW_ROOT)/constraints/flow.sdc VIEW_DIR=$(ECO_VIEWS) CORNER=slow \
	CORNER_LIBS="$(VIEW_LIBS_slow) $(FLOW_SRAM_LIBS)" CORNER_RC_RULES=$(VIEW_RC_slow) \
	$(FLOW_SESSION) $(FLOW_ROOT)/flow/final_timing.tcl > $(ECO_REPORTS)/final_slow.rpt
	STAGE_DB=$< STAGE_SDC=$(FLOW_ROOT)/constraints/flow.sdc VIEW_DIR=$(ECO_VIEWS) CORNER=fast \
	CORNER_LIBS="$(VIEW_LIBS_fast) $(FLOW_SRAM_LIBS)" CORNER_RC_RULES=$(VIEW_RC_fast) \
	$(FLOW_SESSION) $(FLOW_ROOT)/flow/final_timing.tcl > $(ECO_REPORTS)/final_fast.rpt
	STAGE_DB=$< MODEL_SDC=$(ECO_VIEWS)/model.sdc VIEW_DIR=$(ECO_VIEWS) CORNER=slow \
	CORNER_LIBS="$(VIEW_LIBS_slow) $(FLOW_SRAM_LIBS)" $(FLOW_SESSION) $(FLOW_ROOT)/flow/views.tcl
	STAGE_DB=$< MODEL_SDC=$(ECO_VIEWS)/model.sdc VIEW_DIR=$(ECO_VIEWS) CORNER=fast \
	CORNER_LIBS="$(VIEW_LIBS_fast) $(FLOW_SRAM_LIBS)" $(FLOW_SESSION) $(FLOW_ROOT)/flow/views.tcl
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/rainfall_hdp.v
	sed '/^set_driving_cell/s/ -library [^ ]*//' $(ECO_RESULTS)/6_final.sdc > $(ECO_VIEWS)/rainfall_hdp.sdc
	STAGE_DB=$< ABSTRACT_LEF=$(ECO_RESULTS)/6_final_abstract.lef $(FLOW_SESSION) $(FLOW_ROOT)/flow/abstract.tcl
	python3 $(FLOW_ROOT)/scripts/lef_outline.py $(ECO_RESULTS)/6_final_abstract.lef $(ECO_RESULTS)/6_final.def $@
	grep -E "^(worst slack|tns)" $(ECO_REPORTS)/final_slow.rpt $(ECO_REPORTS)/final_fast.rpt

# Routed picture with the ECO's cells marked, drawn by the open tool
$(ECO_REPORTS)/routed.png: $(ECO_RESULTS)/6_final.odb $(FLOW_ROOT)/eco/picture.tcl $(FLOW_ROOT)/eco/mark_picture.py
	STAGE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(@:.png=_plain.png) PICTURE_MARKS=$(@:.png=_marks.tsv) \
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_LEFS) PICTURE_MARK="$$($(ECO_MARKS) | tr '\n' ' ')" \
	$(FLOW_PICTURE_TOOL) -no_splash -exit $(FLOW_ROOT)/eco/picture.tcl
	python3 $(FLOW_ROOT)/eco/mark_picture.py $(@:.png=_plain.png) $(@:.png=_marks.tsv) $@

eco-route: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/routed.png

eco-views: $(ECO_VIEWS)/rainfall_hdp.lef
