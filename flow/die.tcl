# Die and core outline

source $::env(FLOW_DIR)/outline.tcl

# Hand the L to the floorplan step
set ::env(DIE_AREA) $die_polygon
set ::env(CORE_AREA) $core_polygon
puts "Outline $::env(OUTLINE): die $die_polygon"
puts "Outline $::env(OUTLINE): core $core_polygon"
