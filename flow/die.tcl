# Die and core outline

source $::env(FLOW_DIR)/outline.tcl

# Hand the L to the floorplan step
set ::env(DIE_AREA) $die_polygon
set ::env(CORE_AREA) $core_polygon
puts "Outline $::env(OUTLINE): die $die_polygon"
puts "Outline $::env(OUTLINE): core $core_polygon"

# Keep the revision tie cells
# Each INFO revision bit has a tie cell of its own, so that a later revision moves one connection. The tie
# fanout repair would otherwise replace them with new cells beside their loads.
set revision_ties [get_cells -hierarchical *u_revision.u_cell]
if {[llength $revision_ties] != 8} { error "die.tcl: [llength $revision_ties] revision tie cells, not 8" }
set_dont_touch $revision_ties
foreach tie $revision_ties {
  foreach pin [get_pins -of_objects $tie] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { set_dont_touch $net }
  }
}
puts "Outline $::env(OUTLINE): [llength $revision_ties] revision tie cells kept"
