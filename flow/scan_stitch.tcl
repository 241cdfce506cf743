# Scan chain stitching

set block [ord::get_db_block]

# List a cell's signal inputs
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Find a net's driver
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Remove a net that drives nothing, with the ties and buffers that fed only it
proc prune_net {net} {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set used 1
      } elseif { [$iterm isInputSignal] } {
        lappend inputs [$iterm getNet]
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        prune_net $input
      }
    }
  }
}

# Trace a clock to its port
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" } {
    set iterm [$inst findITerm CLK_N]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    if { [$iterm getNet] == "NULL" } {
      break
    }
    set driver [net_driver [$iterm getNet]]
    if { $driver eq "" } {
      break
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set stage [$driver getInst]
    if { [$stage findITerm GCLK] != "NULL" } {
      set iterm [$stage findITerm CLK]
    } elseif { [llength [signal_inputs $stage]] == 1 } {
      set iterm [lindex [signal_inputs $stage] 0]
    } else {
      break
    }
  }
  utl::error FLW 941 "Clock of [$inst getName] does not trace back to a port."
}

# Spot a synchronizer's first stage
# A first stage takes D from a constant or from a register on the other clock.
proc is_first_stage {inst clock} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    if { [$iterm getNet] == "NULL" } {
      return 1
    }
    set driver [net_driver [$iterm getNet]]
    if { $driver eq "" || [string match "*dbBTerm*" $driver] } {
      return [expr {$driver eq ""}]
    }
    set stage [$driver getInst]
    set inputs [signal_inputs $stage]
    if { [llength $inputs] == 0 } {
      return 1
    }
    if { [$stage findITerm CLK] != "NULL" || [$stage findITerm CLK_N] != "NULL" } {
      return [expr {[clock_port $stage] ne $clock}]
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set iterm [lindex $inputs 0]
  }
  return 0
}

# Order registers as a serpentine
# An even number of lanes starts and ends each chain on the west edge, by the scan pins.
proc serpentine {registers} {
  set ys [lmap register $registers { lindex $register 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set lanes [expr {max(2, 2 * round(($high - $low) / 80.0))}]
  set lane_height [expr {max(1.0, ($high - $low) / double($lanes))}]
  set lane_members [lrepeat $lanes {}]
  foreach register $registers {
    set lane [expr {min($lanes - 1, int(([lindex $register 2] - $low) / $lane_height))}]
    lset lane_members $lane [concat [lindex $lane_members $lane] [list $register]]
  }
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real -index 1 $direction [lindex $lane_members $lane]]
  }
  return $order
}

# Collect the scan registers by clock
set domains [dict create clk_core {} clk_hist {}]
foreach inst [$block getInsts] {
  if { ![regexp {__s(e)?df} [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SCD] getNet] != "NULL" } {
    utl::error FLW 942 "[$inst getName] is stitched already."
  }
  set clock [clock_port $inst]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 943 "[$inst getName] runs on $clock, which has no scan chain."
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains $clock [list $inst $x $y [expr {[$inst findITerm CLK_N] != "NULL"}]]
}

# Split the chains by clock
set chains {}
if { $::env(OUTLINE) eq "a" } {
  set registers [lsort -real -index 2 [dict get $domains clk_core]]
  set count [llength $registers]
  for {set k 0} {$k < 8} {incr k} {
    set first [expr {$k * $count / 8}]
    set last [expr {($k + 1) * $count / 8 - 1}]
    lappend chains [list clk_core [serpentine [lrange $registers $first $last]]]
  }
  lappend chains [list clk_hist [serpentine [dict get $domains clk_hist]]]
} else {
  # Outline b takes the chains of outline a, so that both outlines hold one netlist.
  set by_name [dict create]
  dict for {clock members} $domains {
    foreach member $members {
      dict set by_name [[lindex $member 0] getName] $member
    }
  }
  set source [file join [file dirname $::env(RESULTS_DIR)] outline_a scan_chains.tsv]
  if { ![file exists $source] } {
    utl::error FLW 946 "Outline b takes its chains from $source, which is missing."
  }
  set table [open $source]
  gets $table
  while { [gets $table line] >= 0 } {
    lassign [split $line "\t"] k position name clock
    if { ![dict exists $by_name $name] } {
      utl::error FLW 947 "Chain $k of outline a holds $name, which is no scan register here."
    }
    if { [llength $chains] <= $k } {
      lappend chains [list $clock {}]
    }
    lset chains $k 1 end+1 [dict get $by_name $name]
    dict unset by_name $name
  }
  close $table
  if { [dict size $by_name] > 0 } {
    utl::error FLW 948 "[dict size $by_name] scan registers are on no chain of outline a."
  }
}

# Stitch each chain
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set k 0
foreach chain $chains {
  lassign $chain clock members
  if { [llength $members] == 0 } {
    utl::error FLW 944 "Chain $k on $clock has no registers."
  }

  # Lead with falling-edge registers
  # They must shift before the rising-edge ones, or a bit would be lost in each cycle.
  set falling [lsearch -all -inline -index 3 $members 1]
  set rising [lsearch -all -inline -index 3 $members 0]
  set members [concat $falling $rising]

  # Keep a first stage off the end
  set end [expr {[llength $members] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    if { ![is_first_stage [lindex $members $i 0] $clock] } {
      break
    }
  }
  if { $i < 0 } {
    utl::error FLW 945 "Chain $k holds only synchronizer first stages."
  }
  if { $i != $end } {
    set last [lindex $members $end]
    lset members $end [lindex $members $i]
    lset members $i $last
    puts "Scan chain $k: moved [[lindex $last 0] getName] off the end"
  }

  # Link the registers
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set previous [$in_port getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $previous
  }
  set length 0.0
  set last_x 0.0
  set last_y [lindex $members 0 2]
  set position 0
  foreach member $members {
    lassign $member inst x y
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] == "NULL" } {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $report "$k\t$position\t[$inst getName]\t$clock"
    incr position
  }

  # Drive the scan output
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set tied [$out_port getNet]
  if { $tied != "NULL" } {
    $out_port disconnect
    prune_net $tied
  }
  $out_port connect $previous
  puts [format "Scan chain %d on %s: %d registers, %.0f um" $k $clock [llength $members] $length]
  incr k
}
close $report
