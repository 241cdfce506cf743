# Synthesis with gatesyn

ifndef synth_mk_included
synth_mk_included := 1
SYN_DIR := build/syn
SYN_THREADS ?= 4
DESIGN_JSON ?= design.json

# Read the design description
design_words = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join([value] if isinstance(value, str) else value))' $(DESIGN_JSON) $(1))
DESIGN_TOP := $(call design_words,top)
DESIGN_RTL := $(call design_words,files)
DESIGN_INC := $(call design_words,inc)
DESIGN_DEFINES := $(call design_words,defines)
SYN_READ_ARGS := $(foreach folder,$(DESIGN_INC),-include $(folder)) $(foreach name,$(DESIGN_DEFINES),-define $(name))

SYN_VIEWS := $(addprefix $(SYN_DIR)/views/,sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  sky130_sram_1kbyte_1rw1r_8x1024_8.lef)
SYN_INPUTS := $(DESIGN_JSON) $(DESIGN_RTL) constraints/flow.sdc constraints/common.sdc tools/synth.tcl \
  tools/unit_cells.py scripts/sram_views.py

.PHONY: syn syn-views
syn: $(SYN_DIR)/$(DESIGN_TOP).v
syn-views: $(SYN_VIEWS)

# Run-time SRAM views
$(SYN_VIEWS) &: scripts/sram_views.py
	python3 scripts/sram_views.py $(SYN_DIR)/views

# Record the content of the inputs, so that a new time stamp alone starts nothing
$(SYN_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version 2>&1 | grep -v generated-by; sha256sum $(SYN_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

# Netlist, then the count by unit from a run that keeps the hierarchy
$(SYN_DIR)/$(DESIGN_TOP).v: $(SYN_DIR)/inputs.sha256 $(SYN_VIEWS)
	@echo "synthesis: $(DESIGN_TOP), log in $(SYN_DIR)/synth.log"
	@gatesyn tools/synth.tcl -top $(DESIGN_TOP) -out $(SYN_DIR) -threads $(SYN_THREADS) -views $(SYN_DIR)/views \
	  -sdc constraints/flow.sdc $(SYN_READ_ARGS) $(DESIGN_RTL) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|SEQ-011\|^synth:" $(SYN_DIR)/synth.log
	@echo "synthesis: count by unit, log in $(SYN_DIR)/units.log"
	@gatesyn tools/synth.tcl -top $(DESIGN_TOP) -out $(SYN_DIR) -threads $(SYN_THREADS) -views $(SYN_DIR)/views \
	  -sdc constraints/flow.sdc -units $(SYN_DIR)/units.txt $(SYN_READ_ARGS) $(DESIGN_RTL) > $(SYN_DIR)/units.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/units.log; exit 1; }
	@python3 tools/unit_cells.py $(SYN_DIR)/units.txt $(DESIGN_TOP) | tee $(SYN_DIR)/units_table.txt
	@test -s $@

.PHONY: FORCE
FORCE:
endif
