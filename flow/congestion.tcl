# Global route congestion picture

# Load the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Route as the flow does
# The picture's router stops after ten rounds. With the clock nets kept on met4 and met5 it spent all
# 50 rounds, about 15 minutes, on edges that the flow's own route had cleared.
source $::env(FLOW_DIR)/global_route.tcl

# Route the clock nets without their wide rules
# With the clocks on met4 and met5, the picture's router stopped on a clock net of outline b with
# GRT-0183 (heap underflow) while it held the tree's non-default rule.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" } {
    $net setNonDefaultRule NULL
  }
}
global_route -allow_congestion -congestion_iterations 10 -verbose

# Draw the congestion over the cells alone
# The heat map is filled only inside the viewer, so the drawing runs there.
set draw {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Routing" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 2 $::env(PICTURE)
}
gui::show $draw false
