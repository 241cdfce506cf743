# Rainfall-HDP layout configuration

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/settings.mk

export DESIGN_NAME = rainfall_hdp
export DESIGN_NICKNAME = rainfall_hdp
export PLATFORM = sky130hd
export FLOW_VARIANT = outline_$(OUTLINE)

# Views
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export SRAM_VIEW_DIR = $(WORK_HOME)/sram_views
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(master)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(FLOW_DIR)/../constraints/flow.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/margins.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Placement
# The datapath at the centre overflowed 34 gcell edges in global routing at 0.50, and a few at 0.40 once
# met5 over the macros was closed to signals.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Clock tree, routing and finish
include $(FLOW_DIR)/clock.mk
export CLOCK_SLEW_AIM
include $(FLOW_DIR)/route.mk
