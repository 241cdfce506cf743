# Outline geometry

# Snap to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the row site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
if { $site == "NULL" } {
  utl::error FLW 901 "Site $::env(PLACE_SITE) is in no library."
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set band $::env(BAND_HEIGHT)

# The band must be whole rows, so that the core top of outline b lands on a row boundary.
if { abs($band / $row_height - round($band / $row_height)) > 1e-6 } {
  utl::error FLW 902 "BAND_HEIGHT $band is not a multiple of the row height $row_height."
}

# Find the notch corner
set notch_x [expr {2.0 * $width / 3.0}]
set notch_y [expr {$height / 3.0}]

# Pick the die top
switch -- $::env(OUTLINE) {
  a { set die_top $height }
  b { set die_top [expr {$height - $band}] }
  default { utl::error FLW 903 "OUTLINE must be a or b, not $::env(OUTLINE)." }
}

# Inset the core on the site grid
set core_left [snap_up $margin $site_width]
set core_bottom [snap_up $margin $row_height]
set core_right [expr {$core_left + [snap_down [expr {$width - $margin - $core_left}] $site_width]}]
set core_top_a [expr {$core_bottom + [snap_down [expr {$height - $margin - $core_bottom}] $row_height]}]
set core_notch_x [expr {$core_left + [snap_down [expr {$notch_x - $margin - $core_left}] $site_width]}]
set core_notch_y [expr {$core_bottom + [snap_up [expr {$notch_y + $margin - $core_bottom}] $row_height]}]

# Find the band bottom
set band_bottom [expr {$core_top_a - $band}]
set core_top [expr {$::env(OUTLINE) eq "a" ? $core_top_a : $band_bottom}]

# List the polygons
set die_polygon {}
foreach value [list 0 0 $notch_x 0 $notch_x $notch_y $width $notch_y $width $die_top 0 $die_top] {
  lappend die_polygon [format %.3f $value]
}
set core_polygon {}
foreach value [list $core_left $core_bottom $core_notch_x $core_bottom $core_notch_x $core_notch_y \
                 $core_right $core_notch_y $core_right $core_top $core_left $core_top] {
  lappend core_polygon [format %.3f $value]
}
