# Macro placement

source $::env(FLOW_DIR)/outline.tcl

set halo $::env(MACRO_HALO)
set clearance [expr {$halo + $::env(MACRO_PIN_ROWS)}]
set channel [expr {2 * $halo + $::env(MACRO_PIN_ROWS)}]

# Snap to the macro grid
proc grid_left {value origin direction} {
  set steps [expr {($value - $origin) / $::env(MACRO_X_GRID)}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $::env(MACRO_X_GRID)}]
}

proc grid_top {value direction} {
  set steps [expr {($value - $::env(MACRO_TOP_OFFSET)) / $::env(MACRO_TOP_GRID)}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::env(MACRO_TOP_OFFSET) + $steps * $::env(MACRO_TOP_GRID)}]
}

# Find the macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if { $master_name eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {(?:^|[./])u_bank([0-5])(?:[./]|$)} $name -> index] } {
    set role bank$index
  } elseif { $master_name eq "sky130_sram_1kbyte_1rw1r_8x1024_8" && [regexp {(?:^|[./])u_walk(?:[./]|$)} $name] } {
    set role walk
  } else {
    utl::error FLW 921 "Macro $name ($master_name) has no place in the floorplan."
  }
  if { [dict exists $macros $role] } {
    utl::error FLW 922 "Two macros claim $role: [[dict get $macros $role] getName] and $name."
  }
  dict set macros $role $inst
}
foreach role {bank0 bank1 bank2 bank3 bank4 bank5 walk} {
  if { ![dict exists $macros $role] } {
    utl::error FLW 923 "No macro found for $role."
  }
}

# Read the macro sizes
set bank_master [[dict get $macros bank0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set walk_master [[dict get $macros walk] getMaster]
set walk_width [ord::dbu_to_microns [$walk_master getWidth]]
set walk_height [ord::dbu_to_microns [$walk_master getHeight]]

# Place the north row mirrored
set north_top [grid_top [expr {$band_bottom - $clearance}] down]
set west_x [grid_left [expr {$core_left + $clearance}] $core_left up]
set east_bank_x [grid_left [expr {$core_right - $clearance - $bank_width}] $core_left down]
set middle_bank_x [grid_left [expr {($west_x + $east_bank_x) / 2.0}] $core_left down]
set places [dict create]
dict set places bank0 [list $west_x [expr {$north_top - $bank_height}] MX]
dict set places bank1 [list $middle_bank_x [expr {$north_top - $bank_height}] MX]
dict set places bank2 [list $east_bank_x [expr {$north_top - $bank_height}] MX]

# Place the south row
set south_top [grid_top [expr {$core_bottom + $clearance + $bank_height}] up]
set notch_bank_x [grid_left [expr {$core_notch_x - $clearance - $bank_width}] $core_left down]
dict set places bank3 [list $west_x [expr {$south_top - $bank_height}] R0]
dict set places bank4 [list $notch_bank_x [expr {$south_top - $bank_height}] R0]

# Centre bank5 between the rows
set free_bottom [expr {$south_top + $channel}]
set free_top [expr {$north_top - $bank_height - $channel}]
set west_top [grid_top [expr {($free_bottom + $free_top + $bank_height) / 2.0}] down]
dict set places bank5 [list $west_x [expr {$west_top - $bank_height}] R0]

# Place the walk table
set walk_x [grid_left [expr {$core_right - $clearance - $walk_width}] $core_left down]
set walk_top [grid_top [expr {$core_notch_y + $clearance + $walk_height}] up]
dict set places walk [list $walk_x [expr {$walk_top - $walk_height}] R0]

# Fix the macros
dict for {role place} $places {
  lassign $place x y orientation
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Check the keep-outs
set boxes [dict create]
dict for {role inst} $macros {
  set box [$inst getBBox]
  dict set boxes $role [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}
dict for {role box} $boxes {
  lassign $box x0 y0 x1 y1
  set inside [expr {$x0 - $clearance >= $core_left - 1e-6 && $x1 + $clearance <= $core_right + 1e-6
                    && $y0 - $clearance >= $core_bottom - 1e-6 && $y1 + $clearance <= $band_bottom + 1e-6}]
  set in_notch [expr {$x1 + $clearance > $core_notch_x + 1e-6 && $y0 - $clearance < $core_notch_y - 1e-6}]
  if { !$inside || $in_notch } {
    utl::error FLW 924 "$role at ($x0 $y0) leaves less than $clearance um to the core edge or the band."
  }
  dict for {other other_box} $boxes {
    if { $other eq $role } {
      continue
    }
    lassign $other_box u0 v0 u1 v1
    if { $x0 < $u1 + $channel - 1e-6 && $u0 < $x1 + $channel - 1e-6
         && $y0 < $v1 + $channel - 1e-6 && $v0 < $y1 + $channel - 1e-6 } {
      utl::error FLW 925 "$role and $other stand closer than $channel um."
    }
  }
}

# Set the halos
set reach [ord::microns_to_dbu $halo]
dict for {role inst} $macros {
  $inst setHalo $reach $reach $reach $reach
}

# Collect the registers behind a read pin, through at most two gates
# Synthesis may build a capture register's load enable as an and-or gate in front of it, so the
# search goes through any single-output gate, not through buffers alone.
proc read_loads {net {depth 2}} {
  set loads {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst findITerm CLK] != "NULL" } {
      lappend loads $inst
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend outputs [$iterm getNet]
      }
    }
    if { [llength $outputs] == 1 && $depth > 0 } {
      set behind [read_loads [lindex $outputs 0] [expr {$depth - 1}]]
      if { [llength $behind] } {
        lappend loads $inst {*}$behind
      }
    }
  }
  return $loads
}

# Fence the read registers
# The SRAMs drive at most 27.6 fF after the falling edge, so every register that takes read data sits in
# a region along the read pins, no further from them than the pin rows reach.
set reach $::env(MACRO_PIN_ROWS)
set fences {}
dict for {role inst} $macros {
  set registers {}
  set pin_xs {}
  foreach iterm [$inst getITerms] {
    if { ![string match "dout1*" [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_xs [$pin_box xMin] [$pin_box xMax]
    lappend registers {*}[read_loads [$iterm getNet]]
  }
  if { [llength $registers] == 0 } {
    utl::error FLW 926 "No register takes the read data of $role."
  }
  set box [$inst getBBox]
  set low_x [ord::dbu_to_microns [tcl::mathfunc::min {*}$pin_xs]]
  set high_x [ord::dbu_to_microns [tcl::mathfunc::max {*}$pin_xs]]
  if { [$pin_box yMax] == [$box yMax] } {
    set face [ord::dbu_to_microns [$box yMax]]
    set region_box [list $low_x [expr {$face + $halo}] $high_x [expr {$face + $reach}]]
  } else {
    set face [ord::dbu_to_microns [$box yMin]]
    set region_box [list $low_x [expr {$face - $reach}] $high_x [expr {$face - $halo}]]
  }
  dict set fences $role [list $region_box [lsort -unique $registers]]
}

# Split the rows between two read faces that look at each other
# The walk table's read face and bank2's stand less than twice the pin rows apart, so their regions
# would overlap, and the placement check then counts a register in the shared rows as outside its own
# region. Each region ends halfway across the channel instead.
foreach low_role [dict keys $fences] {
  foreach high_role [dict keys $fences] {
    lassign [lindex [dict get $fences $low_role] 0] ax0 ay0 ax1 ay1
    lassign [lindex [dict get $fences $high_role] 0] bx0 by0 bx1 by1
    if { $low_role eq $high_role || $ax1 <= $bx0 || $bx1 <= $ax0 || $ay0 >= $by0 || $ay1 <= $by0 } {
      continue
    }
    set middle [expr {($ay1 + $by0) / 2.0}]
    dict set fences $low_role [lreplace [dict get $fences $low_role] 0 0 [list $ax0 $ay0 $ax1 $middle]]
    dict set fences $high_role [lreplace [dict get $fences $high_role] 0 0 [list $bx0 $middle $bx1 $by1]]
    puts "Split the read regions of $low_role and $high_role at y = $middle"
  }
}

# Fence the registers
set fenced 0
dict for {role fence} $fences {
  lassign $fence region_box registers

  # Cut the region back to whole sites and rows
  # Sign-off's placement check counts a cell in a site that the region edge cuts as outside the region.
  lassign $region_box x0 y0 x1 y1
  set region_box [list [expr {$core_left + [snap_up [expr {$x0 - $core_left}] $site_width]}] \
                    [expr {$core_bottom + [snap_up [expr {$y0 - $core_bottom}] $row_height]}] \
                    [expr {$core_left + [snap_down [expr {$x1 - $core_left}] $site_width]}] \
                    [expr {$core_bottom + [snap_down [expr {$y1 - $core_bottom}] $row_height]}]]
  set region [odb::dbRegion_create $block read_$role]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $region_box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region read_$role]
  foreach register $registers {
    $group addInst $register
    incr fenced
  }
}
puts "Fenced $fenced read registers by the SRAM read pins"

# Block the notch and the core margin beside it on every routing layer, because the grid generator
# otherwise runs straps past the core edge there, up to the die edge. The block stops a row short of the
# core above the notch, so that the straps still reach the first rail there.
set notch_box [lmap value [list $core_notch_x 0 $width [expr {$core_notch_y - $row_height}]] {
  ord::microns_to_dbu $value
}]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getRoutingLevel] > 0 } {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Keep cells three sites clear of the notch block
# A pin in the last site column lies within met1 spacing of the block, and the router cannot mend that.
set clear_box [lmap value [list [expr {$core_notch_x - 3 * $site_width}] $core_bottom $core_notch_x $core_notch_y] {
  ord::microns_to_dbu $value
}]
odb::dbBlockage_create $block {*}$clear_box

# Block the channel mouths softly
# The notch counts as a block too. Outline b's datapath filled the mouth of the channel between bank4
# and the notch and overflowed met2 there by a track.
dict set boxes notch [list $core_notch_x $core_bottom $width $core_notch_y]
set mouth $::env(CHANNEL_MOUTH)
set mouths 0
set roles [dict keys $boxes]
foreach role $roles {
  foreach other [lrange $roles [expr {[lsearch $roles $role] + 1}] end] {
    lassign [dict get $boxes $role] x0 y0 x1 y1
    lassign [dict get $boxes $other] u0 v0 u1 v1
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    set low_x [expr {max($x0, $u0)}]
    set high_x [expr {min($x1, $u1)}]
    set low_y [expr {max($y0, $v0)}]
    set high_y [expr {min($y1, $v1)}]
    if { $gap_x > 0 && $gap_x < 2 * $channel && $high_y > $low_y } {
      set left [expr {min($x1, $u1)}]
      set right [expr {max($x0, $u0)}]
      set regions [list [list $left $low_y $right [expr {$low_y + $mouth}]] \
                     [list $left [expr {$high_y - $mouth}] $right $high_y]]
    } elseif { $gap_y > 0 && $gap_y < 2 * $channel && $high_x > $low_x } {
      set bottom [expr {min($y1, $v1)}]
      set top [expr {max($y0, $v0)}]
      set regions [list [list $low_x $bottom [expr {$low_x + $mouth}] $top] \
                     [list [expr {$high_x - $mouth}] $bottom $high_x $top]]
    } else {
      continue
    }
    foreach region $regions {
      set corners [lmap value $region { ord::microns_to_dbu $value }]
      set blockage [odb::dbBlockage_create $block {*}$corners]
      $blockage setSoft
      incr mouths
    }
    puts "Channel between $role and $other: [format %.1f [expr {max($gap_x, $gap_y)}]] um"
  }
}
puts "Placed [dict size $macros] macros with $mouths channel mouth blockages, outline $::env(OUTLINE)"
