# After global placement

# Share the clock gates' registers out by place, then stitch the scan chains
source $::env(FLOW_DIR)/gate_groups.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
