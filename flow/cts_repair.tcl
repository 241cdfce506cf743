# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Apply the router's own repair settings
# They keep the synthesized logic, so that outline B holds outline A's netlist.
if { [info exists ::env(REPAIR_HOOK_TCL)] } {
  source $::env(REPAIR_HOOK_TCL)
}

# Repair setup and hold on placement wires
estimate_parasitics -placement
repair_timing_helper

# Legalize what the repair moved
detailed_placement
check_placement -verbose
