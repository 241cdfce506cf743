# Margins kept free on met5

# Find the die and the core
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set inner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set inner $point
  }
}
if { [llength $inner] != 2 } {
  utl::error FLW 981 "The die is not an L with an inner corner."
}
lassign $inner notch_x notch_y

# Block met5 between the die edge and the core
# The chip's met5 straps cross these margins to reach the block's strap pins, so no signal wire of the
# block may run there. The grid is built first, so its straps still end at the core edge. The notch side
# is blocked on every layer by the floorplan.
set met5 [[ord::get_db_tech] findLayer met5]
set margins [list \
  [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
  [list [$die xMin] [$die yMin] $notch_x [$core yMin]] \
  [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
  [list [$core xMax] $notch_y [$die xMax] [$die yMax]]]
foreach margin $margins {
  odb::dbObstruction_create $block $met5 {*}$margin
}
puts "Blocked met5 in [llength $margins] margins"
