# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Keep the synthesized logic
# Outline B must hold outline A's netlist, where only sizes, buffers and clones may differ, so no repair
# rebuilds a cone of logic or swaps pins in either outline.
set_opt_config -keep_logic 1

# Repair setup and hold on placement wires
estimate_parasitics -placement
repair_timing_helper

# Legalize what the repair moved
detailed_placement
check_placement -verbose
