# Pin placement

source $::env(FLOW_DIR)/outline.tcl

# Read the coordinate table
set table [open $::env(FLOW_DIR)/pins.csv]
set pins {}
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] || [string match "port,*" $line] } {
    continue
  }
  lappend pins [split $line ,]
}
close $table

# Place each pin on its edge
foreach pin $pins {
  lassign $pin port edge position layer
  switch -- $edge {
    north { set location [list $position $die_top] }
    south { set location [list $position 0] }
    west { set location [list 0 $position] }
    east { set location [list $width $position] }
    default { utl::error FLW 911 "Pin $port has no edge called $edge." }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Check the placed pins
set block [ord::get_db_block]
set placed 0
foreach pin $pins {
  lassign $pin port edge position layer
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 912 "Pin table names $port, which is not a port."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { $edge eq "north" || $edge eq "south" } {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { $centre != [ord::microns_to_dbu $position] } {
    utl::error FLW 913 "Pin $port landed at [ord::dbu_to_microns $centre], not at $position."
  }
  incr placed
}
set listed [lmap pin $pins { lindex $pin 0 }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getName] ni $listed } {
    utl::error FLW 914 "Port [$bterm getName] is not in the pin table."
  }
}
puts "Placed $placed pins from the table, outline $::env(OUTLINE)"
