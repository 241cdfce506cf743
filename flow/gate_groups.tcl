# Clock gate groups by location

set block [ord::get_db_block]
set table_name clock_gates.tsv

# List the clock pins that a gate drives
# Returns nothing unless every load is a register clock pin, so that gates which feed other gates
# or macros keep their loads.
proc gated_registers {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst findITerm GCLK] != "NULL" || [[$inst getMaster] getType] ne "CORE" } {
      return {}
    }
    if { [[$iterm getMTerm] getName] ni {CLK CLK_N} } {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

# Find a pin's place
proc pin_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Split pins into compact groups, one for each gate
# Each cut runs across the longer side of the pins' box and gives each side pins in
# proportion to its gates, so that the groups differ in size by one pin at most.
proc split_pins {pins gates} {
  if { $gates == 1 } {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign $pin iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set pins [lsort -integer -index $axis $pins]
  set left_gates [expr {$gates / 2}]
  set cut [expr {([llength $pins] * $left_gates + $gates / 2) / $gates}]
  return [concat [split_pins [lrange $pins 0 [expr {$cut - 1}]] $left_gates] \
    [split_pins [lrange $pins $cut end] [expr {$gates - $left_gates}]]]
}

# Place a gate at the centre of its registers
proc centre_gate {gate pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [pin_place $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
}

# Collect the gates with their enables
set gates {}
foreach inst [$block getInsts] {
  if { [$inst findITerm GCLK] == "NULL" } {
    continue
  }
  set pins [gated_registers $inst]
  if { [llength $pins] == 0 } {
    continue
  }
  set key {}
  foreach pin {CLK GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    lappend key [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  dict lappend gates $key [list $inst $pins]
}

if { $::env(OUTLINE) eq "a" } {
  # Share each enable's registers out by place
  # Gates with the same clock, enable and test enable are interchangeable, so the registers of
  # one enable are split into compact groups and each gate takes the group nearest to it.
  set moved 0
  set total 0
  set assignment {}
  dict for {key members} $gates {
    set pins {}
    foreach member $members {
      foreach iterm [lindex $member 1] {
        lappend pins [concat [list $iterm] [pin_place $iterm]]
      }
    }
    set groups [split_pins $pins [llength $members]]
    set free {}
    foreach member $members {
      lappend free [lindex $member 0]
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        incr sum_x [lindex $pin 1]
        incr sum_y [lindex $pin 2]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set best -1
      set best_distance 0
      for {set i 0} {$i < [llength $free]} {incr i} {
        lassign [[lindex $free $i] getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if { $best < 0 || $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      set gate [lindex $free $best]
      set free [lreplace $free $best $best]
      foreach pin $group {
        lappend assignment [list [[[lindex $pin 0] getInst] getName] [$gate getName]]
      }
    }
  }
} else {
  # Outline b takes the groups of outline a, so that both outlines hold one netlist.
  set source [file join [file dirname $::env(RESULTS_DIR)] outline_a $table_name]
  if { ![file exists $source] } {
    utl::error FLW 951 "Outline b takes its clock gate groups from $source, which is missing."
  }
  set assignment {}
  set table [open $source]
  gets $table
  while { [gets $table line] >= 0 } {
    lappend assignment [split $line "\t"]
  }
  close $table
}

# Connect each register to its gate
set gated {}
dict for {key members} $gates {
  foreach member $members {
    foreach iterm [lindex $member 1] {
      dict set gated [[$iterm getInst] getName] $iterm
    }
  }
}
set moved 0
foreach row $assignment {
  lassign $row register gate_name
  if { ![dict exists $gated $register] } {
    utl::error FLW 952 "The clock gate table names $register, which is behind no gate of a group here."
  }
  set iterm [dict get $gated $register]
  dict unset gated $register
  set gate [$block findInst $gate_name]
  if { $gate == "NULL" || [$gate findITerm GCLK] == "NULL" } {
    utl::error FLW 953 "The clock gate table names $gate_name, which is no clock gate here."
  }
  set net [[$gate findITerm GCLK] getNet]
  if { [$iterm getNet] != $net } {
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
}
if { [dict size $gated] > 0 } {
  utl::error FLW 954 "[dict size $gated] gated registers are in no row of the clock gate table."
}

# Place every gate among its registers
set placed 0
set report [open $::env(RESULTS_DIR)/$table_name w]
puts $report "register\tgate"
dict for {key members} $gates {
  foreach member $members {
    set gate [lindex $member 0]
    set pins [gated_registers $gate]
    if { [llength $pins] == 0 } {
      utl::error FLW 955 "Clock gate [$gate getName] drives no register after the grouping."
    }
    centre_gate $gate $pins
    incr placed
    foreach iterm $pins {
      puts $report "[[$iterm getInst] getName]\t[$gate getName]"
    }
  }
}
close $report
puts "Clock gate groups: [dict size $gates] enables, $placed gates placed among their registers, $moved registers moved to another gate of their enable"
