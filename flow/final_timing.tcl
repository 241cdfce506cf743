# Routed timing of one corner

# Load the corner alone
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(CORNER_RC_RULES)
write_spef $::env(VIEW_DIR)/rainfall_hdp_$corner.spef
read_spef $::env(VIEW_DIR)/rainfall_hdp_$corner.spef

# Read the constraints on the extracted tree
# The port budgets count from the mean arrival of this corner, which needs the parasitics first.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Report the totals and the worst paths
puts "Routed timing, $corner corner, outline $::env(OUTLINE)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# Report the limits and the trees
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
