# Metal fill kept to the core

# Find the L of the core
# The database keeps the core as a box, so the notch's corner comes from the die's inner corner and
# the rows on each side of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
set right [$core xMax]
set top [$core yMax]
set die [$block getDieArea]
set inner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    lappend inner $y
  }
}
if { [llength $inner] != 1 } {
  utl::error FLW 971 "The die is not an L with one inner corner."
}
set notch_left $left
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $inner && [$box xMax] > $notch_left } {
    set notch_left [$box xMax]
  }
}
set notch_top $top
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $notch_left && [$box yMin] < $notch_top } {
    set notch_top [$box yMin]
  }
}
puts "Fill: core notch corner at [ord::dbu_to_microns $notch_left] [ord::dbu_to_microns $notch_top] um"

# Remove the fill outside it
# Density fill covers the die's bounding box, so it also fills the notch, which belongs to the delay line,
# and the margins, which the chip's supply straps cross to reach the block's straps.
set removed 0
set kept 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  set inside [expr {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top}]
  if { $inside && [$box xMax] > $notch_left && [$box yMin] < $notch_top } {
    set inside 0
  }
  if { $inside } {
    incr kept
  } else {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "Fill: removed $removed shapes outside the core, kept $kept"

# Save the trimmed database
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
