# Routed layout picture of an ECO, with the positions of its registers

# Load the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# Frame the die with 60 um to spare, at 2 um a pixel
set die [$block getDieArea]
set margin 60
set resolution 2
set x0 [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
set y0 [expr {[ord::dbu_to_microns [$die yMin]] - $margin}]
set x1 [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
set y1 [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]

# Write each register's centre in pixels, for the marks drawn over the picture
set marks [open $::env(PICTURE_MARKS) w]
foreach name $::env(PICTURE_MARK) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  if { $inst == "NULL" } {
    error "picture: no instance $name"
  }
  set box [$inst getBBox]
  set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
  puts $marks [format "%s\t%.0f\t%.0f" $name [expr {($x - $x0) / $resolution}] [expr {($y1 - $y) / $resolution}]]
}
close $marks

# Hide straps, taps and the notch's routing block
set hidden {}
foreach control {Nets/Power Nets/Ground Instances/Physical/* Blockages/Routing} {
  lappend hidden -display_option [list $control false]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution {*}$hidden $::env(PICTURE)
