# Strips, lane rows and macro columns of the SEU floorplan, in microns, from the core box

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set lane_width 8.36
set lane_height 42.0
set stage_width 6.08
set stage_height 16.8
# Lane pairs stand back to back with only their row halos between them.
set back_gap 2.0

# Vertical: station strip, lane rows 0 and 1, spine, lane rows 2 and 3, station strip
set spare_y [expr {$core_y1 - $core_y0 - 4 * $lane_height}]
# A strip holds 300 scan flops at about half density, clear of the row halo under the macros.
set station_height [expr {max(0.12 * $spare_y, 3.78)}]
set row_gap [expr {0.06 * $spare_y}]
set spine_height [expr {$spare_y - 2 * $station_height - 2 * $row_gap}]
set row_y(0) [expr {$core_y0 + $station_height}]
set row_y(1) [expr {$row_y(0) + $lane_height + $row_gap}]
set row_y(2) [expr {$row_y(1) + $lane_height + $spine_height}]
set row_y(3) [expr {$row_y(2) + $lane_height + $row_gap}]
set spine_y0 [expr {$row_y(1) + $lane_height}]
set spine_y1 $row_y(2)

# Horizontal: input registers, two staging columns, rotators, four lane pairs, east strip
set spare_x [expr {$core_x1 - $core_x0 - 8 * $lane_width - 2 * $stage_width - 3 * $back_gap}]
set stage_x(1) [expr {$core_x0 + 0.04 * $spare_x}]
set stage_x(2) [expr {$stage_x(1) + $stage_width + 0.03 * $spare_x}]
set channel_width [expr {0.12 * $spare_x}]
set lanes_x0 [expr {$stage_x(2) + $stage_width + 0.15 * $spare_x}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x($pair) [expr {$lanes_x0 + $pair * (2 * $lane_width + $channel_width + $back_gap)}]
}
set lanes_x1 [expr {$pair_x(3) + 2 * $lane_width + $channel_width}]

# Sorts names by the numbers in them, so that lane 10 follows lane 9
proc natural_sort {names} {
  set keyed {}
  foreach name $names {
    set key {}
    foreach number [regexp -all -inline {\d+} $name] {
      append key [format %06d $number]
    }
    lappend keyed [list $key $name]
  }
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}
