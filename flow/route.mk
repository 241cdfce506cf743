# Rainfall-HDP clock tree and routing settings

# Clock tree
# The stock repair after the tree runs before the constraints see the tree, so the hook repairs instead,
# with the constraints read again under a name that the stage keeps.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC = $(SDC_FILE)
# Repair aims 0.1 ns above zero, since at 10.20 ns the filter, CFAR and subtraction loop families end
# within 0.1 ns of it and swing by up to 0.2 ns between the outlines.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30

# Detailed route
export OR_SEED = 1

# Fill and final report
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_trim.tcl
# The platform's own settings come after these and name the stock technology, so this one overrides.
override export KLAYOUT_TECH_FILE = $(WORK_HOME)/platform/sky130hd.lyt
