# Placed layout picture

# Load the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Hide straps, taps and the notch's routing block
set hidden {}
foreach control {Nets/Power Nets/Ground Instances/Physical/* Blockages/Routing} {
  lappend hidden -display_option [list $control false]
}
# Draw at 2 um a pixel unless told otherwise
set resolution 2
if { [info exists ::env(PICTURE_RESOLUTION)] } {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$hidden $::env(PICTURE)
