# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Apply the router's own repair settings
# They keep the synthesized logic, so that outline B holds outline A's netlist.
if { [info exists ::env(REPAIR_HOOK_TCL)] } {
  source $::env(REPAIR_HOOK_TCL)
}

# Strengthen the leaf drivers of slow register clock pins
# The tree builder eases its slew aim where rows lack room, and it left clock gates at bank 5's
# capture registers 15% over the aim, which the typical corner read just over its limit. Each such
# driver takes the next size of its own cell, so gates stay gates and buffers stay buffers.
estimate_parasitics -placement
set slew_aim $::env(CLOCK_SLEW_AIM)
set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin $clock_pins {
    if { [get_property $pin slew_max] > $slew_aim } {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      dict set drivers [get_full_name $driver] $driver
    }
  }
  if { [dict size $drivers] == 0 } {
    break
  }
  set resized 0
  dict for {name driver} $drivers {
    set master [get_property $driver ref_name]
    if { ![regexp {^(.*_)([0-9]+)$} $master -> family size] } {
      continue
    }
    set larger ""
    foreach candidate [lsort -integer [lmap cell [get_lib_cells */${family}*] {
      regsub {^.*_} [get_property $cell name] {}}]] {
      if { [string is integer $candidate] && $candidate > $size } {
        set larger [get_lib_cells */${family}${candidate}]
        break
      }
    }
    if { $larger ne "" } {
      replace_cell $driver [lindex $larger 0]
      incr resized
    }
  }
  puts "Clock slew round $round: [dict size $drivers] leaf drivers over $slew_aim ns, $resized resized"
  estimate_parasitics -placement
  if { $resized == 0 } {
    break
  }
}

# Repair setup and hold on placement wires
repair_timing_helper

# Legalize what the repair moved
detailed_placement
check_placement -verbose
