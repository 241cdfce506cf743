# Port group slacks of one corner

# Load the corner
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
}

# Read the constraints on the propagated tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set out [open $::env(TIMING_OUT) w]

# Report each group's worst slack from its inputs and to its outputs
foreach {group pattern} {hist hist_* rec rec_* irq irq* scan scan_*} {
  set inputs {}
  foreach port [all_inputs] {
    if {[string match $pattern [get_full_name $port]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[string match $pattern [get_full_name $port]]} { lappend outputs $port }
  }
  foreach {kind side} {in_setup max in_hold min out_setup max out_hold min} {
    set line "slack $group $kind none"
    if {[string match in_* $kind] && [llength $inputs]} {
      set ends [find_timing_paths -from $inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set end_of startpoint
    } elseif {[string match out_* $kind] && [llength $outputs]} {
      set ends [find_timing_paths -to $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set end_of endpoint
    } else {
      set ends {}
    }
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set port [get_full_name [get_property $end $end_of]]
      }
    }
    if {$worst ne ""} {
      set line [format "slack %s %s %.4f %s" $group $kind $worst $port]
    }
    puts $out $line
  }
}

# Report the clock arrival at each reference pin of the port budgets, early and late
if {[info exists ::env(TIMING_REFERENCES)]} {
  set names [open $::env(TIMING_REFERENCES)]
  foreach name [split [string trim [read $names]] "\n"] {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      set found ""
      while {[$paths has_next]} {
        set arrival [sta::time_sta_ui [[$paths next] arrival]]
        if {$found eq "" || ($side eq "min" && $arrival < $found) || ($side eq "max" && $arrival > $found)} {
          set found $arrival
        }
      }
      $paths finish
      lappend times $found
    }
    puts $out [format "latency %s %.6f %.6f" $name {*}$times]
  }
  close $names
}
puts $out "end"
close $out
