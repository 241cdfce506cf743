# Routed timing by endpoint at the slow corner

# Load the slow corner and the extracted wires
read_liberty $::env(SLOW_CELL_LIB)
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)

# Count the port delays from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report the totals
puts "Timing after routing, slow corner, outline $::env(OUTLINE), [file tail $::env(SDC_FILE)]"
report_worst_slack -max -digits 3
report_tns -digits 3

# List every endpoint within 1 ns of failing, one path each, for the family table
puts "Endpoints within 1.0 ns, worst path each"
set near_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0]
foreach path $near_paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "ENDPOINT %.3f %s %s" [get_property $path slack] $start $end]
}
puts "Endpoints listed: [llength $near_paths]"
