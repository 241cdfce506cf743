# Reset value ECO on the routed database

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Read the change list
set changes {}
set table [open $::env(ECO_CHANGES)]
gets $table header
if { $header ne "frozen\tpatched\tfrozen_cell\tpatched_cell\tfrozen_reset\tpatched_reset" } {
  utl::error FLW 971 "$::env(ECO_CHANGES) does not start with the change list's header."
}
while { [gets $table line] >= 0 } {
  lappend changes [split $line "\t"]
}
close $table
if { [llength $changes] == 0 } {
  utl::error FLW 972 "$::env(ECO_CHANGES) lists no register."
}

# Clear the metal fill, which is drawn again after routing
set fills [$block getFills]
puts "ECO: removing [llength $fills] metal fill shapes"
foreach fill $fills {
  odb::dbFill_destroy $fill
}

# Free the filler cells that abut each register in its row
set reach [expr {10 * $site_width}]
set freed 0
set spacers {}
foreach change $changes {
  set inst [$block findInst [lindex $change 0]]
  if { $inst == "NULL" } {
    utl::error FLW 973 "Register [lindex $change 0] is not in the routed database."
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if { [[$other getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set near [$other getBBox]
    if { [$near yMin] == [$box yMin] && [$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach } {
      lappend spacers [[$other getMaster] getName]
      odb::dbInst_destroy $other
      incr freed
    }
  }
}
puts "ECO: freed $freed filler cells beside the registers"
global_route -start_incremental

# Replace each register by the scan flip-flop of the other reset kind and the same drive
set touched {}
set added {}
foreach change $changes {
  lassign $change old_name new_name old_cell new_cell old_reset new_reset
  set old [$block findInst $old_name]
  set old_master [[$old getMaster] getName]

  # Write the new name with the brackets escaped, as the database holds the old one
  if { [string first "\\\[" [$old getName]] >= 0 } {
    set new_name [string map {"[" "\\[" "]" "\\]"} $new_name]
  }
  if { ![regexp {^sky130_fd_sc_hd__sdf([rs])tp_(\d+)$} $old_master -> kind drive] } {
    utl::error FLW 974 "$old_name is a $old_master, not a scan flip-flop with one reset."
  }
  set old_pin [expr {$kind eq "r" ? "RESET_B" : "SET_B"}]
  set new_pin [expr {$new_reset eq "set" ? "SET_B" : "RESET_B"}]
  set new_kind [expr {$new_reset eq "set" ? "s" : "r"}]
  if { ($kind eq "r") != ($old_reset eq "reset") } {
    utl::error FLW 975 "$old_name holds a $old_master, but the change list gives it a $old_reset."
  }
  set master [$db findMaster sky130_fd_sc_hd__sdf${new_kind}tp_$drive]
  set location [$old getLocation]
  set orient [$old getOrient]
  set nets {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if { $name eq $old_pin } {
      set name $new_pin
    }
    dict set nets $name $net
    if { [$net getSigType] ni {POWER GROUND} } {
      lappend touched [$net getName]
    }
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $master $new_name]
  $new setOrient $orient
  $new setLocation [lindex $location 0] [lindex $location 1]
  $new setPlacementStatus PLACED
  dict for {name net} $nets {
    set iterm [$new findITerm $name]
    if { $iterm == "NULL" } {
      utl::error FLW 976 "[$master getName] has no pin $name for $new_name."
    }
    $iterm connect $net
  }
  lappend added $new
  puts "ECO: $old_name ($old_master) -> $new_name ([$master getName])"
}

# Legalize the new registers alone
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  set box [$inst getBBox]
  puts "ECO: [$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

# Route the touched nets again
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -or_seed 1 -verbose 1

# Repair antennas on the new wires, then route what the repair changed
if { [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log] > 0 } {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc_antennas.rpt -or_seed 1 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
}

# Fill the freed rows again
filler_placement -prefix ECO1_FILLER_ [lsort -unique $spacers]
global_connect
check_placement -verbose

# Keep the touched nets for the run record
set list [open $::env(ECO_TOUCHED) w]
puts $list [join $touched "\n"]
close $list
write_db $::env(ECO_DB)
