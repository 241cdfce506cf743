# Spare cell ECO on the routed database

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {300 * $dbu}]
set tile_minimum 20

# Plan to 280 um, so that a cluster spread by legalization still serves every cell within 300 um
set reach [expr {280 * $dbu}]

# Cluster content, in placement order
set cluster_cells {
  sdfrtp_1 sdfstp_1 sdlclkp_1
  inv_1 inv_1 buf_2 nand2_1 nand2_1 nor2_1 nor2_1
  and2_1 or2_1 a21oi_1 o21ai_1 xor2_1 mux2_1 mux2_1
}
set high_pins {SET_B RESET_B}

# Collect the logic cells and their centres
set logic {}
set config {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $x $y]
  if { [string match "u_config.*" [$inst getName]] && [regexp {__s?df} [$master getName]] } {
    lappend config [list $x $y]
  }
}
puts "ECO: [llength $logic] logic cells, [llength $config] configuration registers"
if { [llength $config] == 0 } {
  utl::error FLW 981 "No configuration register (u_config.*) is in the routed database."
}

proc centroid { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Snap a point to the nearest logic cell, so that a cluster never starts over a macro
proc nearest_logic { point } {
  global logic
  set best ""
  set best_distance -1
  foreach cell $logic {
    set distance [expr {abs([lindex $cell 0] - [lindex $point 0]) + abs([lindex $cell 1] - [lindex $point 1])}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# Place one cluster per tile of logic, at the centroid of the tile's cells
set core [$block getCoreArea]
array set tiles {}
foreach cell $logic {
  set key "[expr {([lindex $cell 0] - [$core xMin]) / $tile}],[expr {([lindex $cell 1] - [$core yMin]) / $tile}]"
  lappend tiles($key) $cell
}
set points {}
foreach key [lsort -dictionary [array names tiles]] {
  if { [llength $tiles($key)] >= $tile_minimum } {
    lappend points [nearest_logic [centroid $tiles($key)]]
  }
}
puts "ECO: [llength $points] clusters from [array size tiles] tiles of logic"

# Serve the configuration registers
lappend points [nearest_logic [centroid $config]]

# Add clusters until every logic cell lies within reach
proc distance_to_points { cell } {
  global points
  set best -1
  foreach point $points {
    set distance [expr {abs([lindex $cell 0] - [lindex $point 0]) + abs([lindex $cell 1] - [lindex $point 1])}]
    if { $best < 0 || $distance < $best } {
      set best $distance
    }
  }
  return $best
}
while { 1 } {
  set far {}
  foreach cell $logic {
    if { [distance_to_points $cell] > $reach } {
      lappend far $cell
    }
  }
  if { [llength $far] == 0 } {
    break
  }
  set first [lindex $far 0]
  set group {}
  foreach cell $far {
    if { abs([lindex $cell 0] - [lindex $first 0]) + abs([lindex $cell 1] - [lindex $first 1]) <= $reach } {
      lappend group $cell
    }
  }
  lappend points [nearest_logic [centroid $group]]
  set point [lindex $points end]
  puts "ECO: cluster [llength $points] at [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] added for [llength $far] cells out of reach"
}
puts "ECO: [llength $points] clusters of [expr {[llength $cluster_cells] + 1}] cells"
if { [info exists ::env(SPARE_PLAN_ONLY)] } {
  exit
}

# Clear the metal fill, which is drawn again after routing
set fills [$block getFills]
puts "ECO: removing [llength $fills] metal fill shapes"
foreach fill $fills {
  odb::dbFill_destroy $fill
}

# Free the filler cells around each cluster's point
set window_x [expr {100 * $dbu}]
set window_y [expr {40 * $dbu}]
set freed 0
set spacers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  foreach point $points {
    if { abs([$box xMin] - [lindex $point 0]) <= $window_x && abs([$box yMin] - [lindex $point 1]) <= $window_y } {
      lappend spacers [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      incr freed
      break
    }
  }
}
puts "ECO: freed $freed filler cells around the clusters"
global_route -start_incremental

# Create each cluster at its point, with its tie cell and two tie nets
set added {}
set table [open $::env(SPARE_TABLE) w]
puts $table "name\tcell\tcluster\tpoint_x\tpoint_y"
set number 0
foreach point $points {
  incr number
  set cluster [format "%02d" $number]
  set high [odb::dbNet_create $block "spare_${cluster}_hi"]
  set low [odb::dbNet_create $block "spare_${cluster}_lo"]
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "spare_${cluster}_tie"]
  [$tie findITerm HI] connect $high
  [$tie findITerm LO] connect $low
  set members [list $tie]
  array unset used
  foreach kind $cluster_cells {
    set base [regsub {_\d+$} $kind {}]
    if { [info exists used($base)] } {
      incr used($base)
    } else {
      set used($base) 1
    }
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$kind] "spare_${cluster}_${base}_$used($base)"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [lsearch -exact $high_pins [$mterm getName]] >= 0 } {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend members $inst
  }

  # Start every member at the point and keep it from later repair
  foreach inst $members {
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend added $inst
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$cluster\t[ord::dbu_to_microns [lindex $point 0]]\t[ord::dbu_to_microns [lindex $point 1]]"
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
close $table
global_connect

# Legalize the spares alone, into the freed sites
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Report how far each cluster spread
set spread 0
foreach inst $added {
  set name [$inst getName]
  set cluster [scan [string range $name 6 7] %d]
  set point [lindex $points [expr {$cluster - 1}]]
  set location [$inst getLocation]
  set distance [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
  if { $distance > $spread } {
    set spread $distance
  }
}
puts "ECO: [llength $added] spare cells placed, each within [ord::dbu_to_microns $spread] um of its cluster's point"
if { $spread > 60 * $dbu } {
  utl::error FLW 982 "A spare cell lies [ord::dbu_to_microns $spread] um from its cluster's point, over 60 um."
}

# Route the tie nets
puts "ECO: [expr {2 * [llength $points]}] tie nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -or_seed 1 -verbose 1

# Repair antennas on the new wires, then route what the repair changed
if { [check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log] > 0 } {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc_antennas.rpt -or_seed 1 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log
}

# Fill the freed rows again
filler_placement -prefix ECO2_FILLER_ [lsort -unique $spacers]
global_connect

# Check the placement without the tie cells' padding
# Release 1.0's antenna repair put diodes against the SRAM mask ties, which the padding check would count.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
write_db $::env(ECO_DB)
