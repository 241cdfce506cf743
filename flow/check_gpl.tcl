# Global placement checks

read_liberty $::env(SLOW_CELL_LIB)
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set faults 0

# Check the constraints
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT)]
set gaps [read $report]
close $report
if { [string trim $gaps] ne "" } {
  puts $gaps
  puts "check: constraints leave endpoints or registers untimed"
  incr faults
} else {
  puts "check: every endpoint constrained and every register clocked"
}

# Check the macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "check: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    puts "check: macro $name is turned to [$inst getOrient]"
    incr faults
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    puts "check: macro $name is off the manufacturing grid"
    incr faults
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    puts "check: macro $name leaves the die"
    incr faults
  }
  foreach {other other_box} $boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
         && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      puts "check: macros $name and $other overlap"
      incr faults
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [expr {[llength $boxes] / 2}] macros placed"

# Check the supplies
# Each grid is checked as at the floorplan, because the cells reach their rows only in detailed placement.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { $open_supplies < 10 } {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies } {
  puts "check: $open_supplies supply pins unconnected"
  incr faults
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] -floorplanning
    puts "check: supply [$net getName] connected"
  }
}

if { $faults } {
  utl::error FLW 951 "$faults global placement checks failed."
}
puts "check: global placement checks passed"
