# Revision byte ECO on spare multiplexers, metal only

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc find_inst { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 991 "No instance $name in the spare cell layout."
  }
  return $inst
}

proc find_net { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 992 "No net $name in the spare cell layout."
  }
  return $net
}

# Read the map
set map {}
set table [open $::env(REVISION_MAP)]
gets $table header
set columns [split $header "\t"]
if { [lrange $columns 0 3] ne {info_bit record_bit old new} } {
  utl::error FLW 993 "$::env(REVISION_MAP) does not start with the revision map's header."
}
while { [gets $table line] >= 0 } {
  set row {}
  foreach column $columns value [split $line "\t"] {
    dict set row $column $value
  }
  lappend map $row
}
close $table
puts "ECO: [llength $map] revision bits to map"

# Clear the metal fill, which is drawn again after routing
set fills [$block getFills]
puts "ECO: removing [llength $fills] metal fill shapes"
foreach fill $fills {
  odb::dbFill_destroy $fill
}
global_route -start_incremental

# Carry the select through the tree of spare buffers, parents first, each buffer driving its own net
set touched {}
set select [find_net [dict get [lindex $map 0] select]]
set cluster_nets [dict create]
set buffer_nets [dict create select $select]
foreach pair [dict get [lindex $map 0] select_tree] {
  lassign [split $pair :] name parent
  set buffer [find_inst $name]
  if { [[$buffer getMaster] getName] ne "sky130_fd_sc_hd__buf_2" || [[$buffer findITerm X] getNet] != "NULL" } {
    utl::error FLW 998 "$name is not a free spare buffer."
  }
  set cluster [string range $name 6 7]
  set input [dict get $buffer_nets $parent]
  set tie [[$buffer findITerm A] getNet]
  $buffer setDoNotTouch 0
  $tie setDoNotTouch 0
  set output [odb::dbNet_create $block "revision_select_$cluster"]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend touched [$tie getName] [$input getName] [$output getName]
  dict set cluster_nets $cluster $output
  dict set buffer_nets $name $output
  puts "ECO: $name takes [$input getName] and drives [$output getName]"
}

# Put each revision bit's multiplexer between its source and the FIFO column
foreach row $map {
  set bit [dict get $row info_bit]
  set spare [find_inst [dict get $row spare]]
  set source [find_net [dict get $row source]]
  set select [dict get $cluster_nets [dict get $row select_cluster]]
  set tie [find_net [dict get $row tie]]
  if { [[$spare getMaster] getName] ne "sky130_fd_sc_hd__mux2_1" } {
    utl::error FLW 994 "[$spare getName] is not a spare multiplexer."
  }
  if { [[$spare findITerm X] getNet] != "NULL" } {
    utl::error FLW 995 "[$spare getName] is in use already."
  }

  # Record the spare's tie nets, which lose or gain pins
  set held [list $spare $tie]
  foreach name {A0 A1 S} {
    set net [[$spare findITerm $name] getNet]
    lappend touched [$net getName]
    lappend held $net
  }

  # Free the spare and its tie nets for the edit, and hold them again after it
  foreach object $held {
    $object setDoNotTouch 0
  }

  # Move the source's sinks, the column driver's input or the column itself, to a new net, through the
  # cluster's buffer where the map gives one
  set column [odb::dbNet_create $block "revision_$bit"]
  set sink_net $column
  if { [dict get $row column_buffer] ne "-" } {
    set driver [find_inst [dict get $row column_buffer]]
    set driver_tie [[$driver findITerm A] getNet]
    $driver setDoNotTouch 0
    $driver_tie setDoNotTouch 0
    set sink_net [odb::dbNet_create $block "revision_${bit}_column"]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $column
    [$driver findITerm X] connect $sink_net
    lappend held $driver $driver_tie
    lappend touched [$driver_tie getName] [$sink_net getName]
    puts "ECO: [$driver getName] drives the column of INFO\[$bit\]"
  }
  foreach sink [dict get $row sinks] {
    set pin [lindex [split $sink /] end]
    set iterm [[find_inst [string range $sink 0 end-[expr {[string length $pin] + 1}]]] findITerm $pin]
    if { [$iterm getNet] != $source } {
      utl::error FLW 996 "$sink is not on [dict get $row source]."
    }
    $iterm disconnect
    $iterm connect $sink_net
  }

  # Connect the spare
  foreach {pin net} [list [dict get $row source_pin] $source S $select [dict get $row data_pin] $tie X $column] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend touched [$source getName] [$tie getName] [$column getName]
  puts "ECO: INFO\[$bit\] [dict get $row old] -> [dict get $row new]: [$spare getName] takes [$source getName] and [$tie getName], selected by [$select getName]"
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
detailed_route -output_drc $::env(REPORTS_DIR)/revision_drc.rpt -or_seed 1 -verbose 1

# Repair antennas with metal alone, because the base layers must not change
if { [check_antennas -report_file $::env(REPORTS_DIR)/revision_antennas.log] > 0 } {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/revision_drc_antennas.rpt -or_seed 1 -verbose 1
  if { [check_antennas -report_file $::env(REPORTS_DIR)/revision_antennas.log] > 0 } {
    utl::error FLW 997 "Antenna violations are left that only a diode would repair."
  }
}
check_placement -verbose

# Keep the touched nets for the run record
set list [open $::env(ECO_TOUCHED) w]
puts $list [join $touched "\n"]
close $list
write_db $::env(ECO_DB)
