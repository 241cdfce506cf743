# Placement timing at the slow corner

# Load the slow corner
read_liberty $::env(SLOW_CELL_LIB)
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the totals
puts "Timing after detailed placement, slow corner, outline $::env(OUTLINE)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3

# Report the worst paths of each group
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3

# Report the worst paths between registers
puts "Worst paths between registers"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -digits 3

# Report the limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# List every endpoint within 1 ns of failing, one path each, for the family table
puts "Endpoints within 1.0 ns, worst path each"
set near_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0]
foreach path $near_paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "ENDPOINT %.3f %s %s" [get_property $path slack] $start $end]
}
puts "Endpoints listed: [llength $near_paths]"
