# Spare cell clusters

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

# Spares left free of dont_touch
# They lie on no timed path, so no repair changes them, and the spare check finds any that is lost.
set sequential_cells {sdfrtp_1 sdfstp_1 sdlclkp_1}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Snap a point to the nearest logic cell, so that a cluster never starts over a macro
proc nearest_cell {cells point} {
  set best ""
  set best_distance -1
  foreach cell $cells {
    set distance [manhattan $cell $point]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# Collect the logic cells and their centres
set logic {}
set config {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  if { [string match "spare*" [$inst getName]] } {
    utl::error FLW 991 "[$inst getName] is placed already, and the spares are added only once."
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $x $y]
  if { [string match "u_config.*" [$inst getName]] && [regexp {__s?df} [$master getName]] } {
    lappend config [list $x $y]
  }
}
puts "spares: [llength $logic] logic cells, [llength $config] configuration registers"

# Sample the rows
# The clock tree and the repairs place cells after the spares, some in channels beside the macros where no
# logic lies yet, so the reach is planned over every row as well as over the placed cells.
set sample [expr {20 * $dbu}]
set sample_rows 8
set bottom [[$block getCoreArea] yMin]
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ([$box yMin] - $bottom) / [$box dy] % $sample_rows != 0 } {
    continue
  }
  for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
    lappend sites [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "spares: [llength $sites] row samples"
if { [llength $sites] == 0 } {
  utl::error FLW 996 "No placement row was found to sample."
}
if { [llength $config] == 0 } {
  utl::error FLW 992 "No configuration register (u_config.*) is placed."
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
    lappend points [nearest_cell $logic [centroid $tiles($key)]]
  }
}
puts "spares: [llength $points] clusters from [array size tiles] tiles of logic"

# Serve the configuration registers
lappend points [nearest_cell $logic [centroid $config]]

# Add clusters until every logic cell and row sample lies within reach
# A cluster point stays 40 um inside the core, because cells legalized against the core's edge spread
# along it by more than the 60 um that the plan allows.
set targets [concat $logic $sites]
set margin [expr {40 * $dbu}]
set inner {}
foreach target $targets {
  lassign $target x y
  if { $x - [$core xMin] >= $margin && [$core xMax] - $x >= $margin
       && $y - [$core yMin] >= $margin && [$core yMax] - $y >= $margin } {
    lappend inner $target
  }
}
set uncovered [llength $targets]
while { 1 } {
  set far {}
  foreach cell $targets {
    set nearest -1
    foreach point $points {
      set distance [manhattan $cell $point]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $reach } {
      lappend far $cell
    }
  }
  if { [llength $far] == 0 } {
    break
  }
  if { [llength $far] >= $uncovered } {
    utl::error FLW 994 "The last cluster brought none of [llength $far] logic cells within reach."
  }
  set uncovered [llength $far]
  set first [lindex $far 0]
  set group {}
  foreach cell $far {
    if { [manhattan $cell $first] <= $reach } {
      lappend group $cell
    }
  }
  lappend points [nearest_cell $inner [centroid $group]]
  set point [lindex $points end]
  puts "spares: cluster [llength $points] at [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] added for [llength $far] cells out of reach"
}
puts "spares: [llength $points] clusters of [expr {[llength $cluster_cells] + 1}] cells"

# Create each cluster at its point, with its tie cell and two tie nets
set added {}
set table [open $::env(REPORTS_DIR)/spare_plan.tsv w]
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
  $tie setDoNotTouch 1
  set members [list $tie]
  array unset used
  foreach kind $cluster_cells {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    if { $master == "NULL" } {
      utl::error FLW 993 "The spare cell sky130_fd_sc_hd__$kind is not in the libraries."
    }
    set base [regsub {_\d+$} $kind {}]
    if { [info exists used($base)] } {
      incr used($base)
    } else {
      set used($base) 1
    }
    set inst [odb::dbInst_create $block $master "spare_${cluster}_${base}_$used($base)"]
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
    if { [lsearch -exact $sequential_cells $kind] < 0 } {
      $inst setDoNotTouch 1
    }
    lappend members $inst
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  # Start every member at the point
  foreach inst $members {
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend added $inst
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$cluster\t[ord::dbu_to_microns [lindex $point 0]]\t[ord::dbu_to_microns [lindex $point 1]]"
  }
}
close $table
global_connect

# Legalize with the placement's padding
# Cells around a cluster may move aside. With every other cell locked, outline A's global route
# overflowed by one track.
source $::env(FLOW_DIR)/detail_place.tcl
detailed_placement

# Report how far each cluster spread
set spread 0
set widest ""
foreach inst $added {
  set cluster [scan [string range [$inst getName] 6 7] %d]
  set distance [manhattan [$inst getLocation] [lindex $points [expr {$cluster - 1}]]]
  if { $distance > $spread } {
    set spread $distance
    set widest [$inst getName]
  }
}
puts "spares: [llength $added] spare cells placed, each within [ord::dbu_to_microns $spread] um of its cluster's point ($widest)"
# A cluster in a channel beside the macros spreads along its few rows, and its wide flip-flops farthest
if { $spread > 80 * $dbu } {
  utl::error FLW 995 "$widest lies [ord::dbu_to_microns $spread] um from its cluster's point, over 80 um."
}
check_placement -verbose
