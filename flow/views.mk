# Rainfall-HDP hand-off view settings

# Each corner's cells and the RC rules that sign-off extracts it with
VIEW_CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_LIBS_slow = $(VIEW_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEW_RC_slow = $(VIEW_RC_RULES).max.calibre
VIEW_LIBS_fast = $(VIEW_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEW_RC_fast = $(VIEW_RC_RULES).min.calibre
