# Routed database ECO

# List the macro pins to drive from a buffer beside them, by outline
# Sign-off's antenna check flags these pins, which the router's own check passes: a long met3 or met4
# run reaches them with no diffusion of its own. A buffer at the pin gives the last wire a driver.
set eco_pins [dict create \
  a {u_walk.u_walk/addr1[6]} \
  b {u_walk.u_walk/din0[4] u_walk.u_walk/din0[3]}]
set pins [dict get $eco_pins $::env(OUTLINE)]

# Load the routed database
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Time the functional mode on the routed wires, as sign-off does at the slow corner, before any edit
# Sign-off extracts with the kit's maximum RC at ss, where paths with long wires end up to 0.1 ns later than
# the flow's nominal extraction showed the repair.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(REPORTS_DIR)/eco_slow.spef
read_spef $::env(REPORTS_DIR)/eco_slow.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
puts "ECO: functional timing at the slow corner before sizing"
report_worst_slack -max -digits 3


# Clear the rows around the edits
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers
global_route -start_incremental

# Place a buffer outside the halo, across from each pin
set touched {}
set k 0
foreach pin $pins {
  lassign [split $pin /] inst_name term_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" || [$inst findITerm $term_name] == "NULL" } {
    utl::error FLW 961 "ECO pin $pin is not in the design."
  }
  set iterm [$inst findITerm $term_name]
  set box [$iterm getBBox]
  set macro [$inst getBBox]
  set halo [expr {[$inst getHalo] == "NULL" ? 0 : [[$inst getHalo] xMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {$halo + [ord::microns_to_dbu 3]}]
  if { [$box yMin] == [$macro yMin] } {
    set y [expr {[$macro yMin] - $reach}]
  } elseif { [$box yMax] == [$macro yMax] } {
    set y [expr {[$macro yMax] + $reach}]
  } elseif { [$box xMin] == [$macro xMin] } {
    set x [expr {[$macro xMin] - $reach}]
  } else {
    set x [expr {[$macro xMax] + $reach}]
  }
  lappend touched [[$iterm getNet] getName]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_pin_buffer$k -net_name eco_pin_net$k
  lappend touched [[$iterm getNet] getName]
  puts "ECO: $pin driven by a new buffer"
  incr k
}

# Size up cells on the paths within 0.05 ns of failing
# Sizing alone keeps every net as routed, so only the sized cells move. Registers keep their cells, so that
# no clock net is routed again.
set_dont_touch [all_registers -cells]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.05 -sequence size -few_cells -skip_size_down -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_cell_moves
set sized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend sized $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend touched [$net getName]
      }
    }
  }
}
puts "ECO: [llength $sized] cells sized"
report_worst_slack -max -digits 3

# Legalize the new buffers and the sized cells alone
set moved {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match "eco_pin_buffer*" [$inst getName]]
       && [lsearch -exact $sized $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed 1 -verbose 1

# Fill the rows again
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(ECO_DB)
