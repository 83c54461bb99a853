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

# Lanes, one operand 1 parity pin each, in rows of four pairs, and the pass-through's width
set lanes 0
set l2r_width 0
foreach bterm [$block getBTerms] {
  if {[string match {ls_op1_par\[*\]} [$bterm getName]]} {
    incr lanes
  } elseif {[string match {l2r_in\[*\]} [$bterm getName]]} {
    incr l2r_width
  }
}
set pairs_per_row 4
set lanes_per_row [expr {2 * $pairs_per_row}]
set rows [expr {$lanes / $lanes_per_row}]
if {$lanes == 0 || $lanes % (2 * $lanes_per_row) != 0} {
  error "$lanes lanes do not fill an even number of rows of $lanes_per_row"
}

# Vertical: station strip, the lower half of the rows, spine, the upper half, station strip
set spare_y [expr {$core_y1 - $core_y0 - $rows * $lane_height}]
# A strip holds 300 scan flops at about half density, clear of the row halo under the macros.
set station_height [expr {max(0.12 * $spare_y, 3.78)}]
set row_gap [expr {0.06 * $spare_y}]
set spine_height [expr {$spare_y - 2 * $station_height - ($rows - 2) * $row_gap}]
set y [expr {$core_y0 + $station_height}]
for {set row 0} {$row < $rows} {incr row} {
  set row_y($row) $y
  set y [expr {$y + $lane_height + ($row == $rows / 2 - 1 ? $spine_height : $row_gap)}]
}
set spine_y0 [expr {$row_y([expr {$rows / 2 - 1}]) + $lane_height}]
set spine_y1 $row_y([expr {$rows / 2}])
set lanes_y1 [expr {$row_y([expr {$rows - 1}]) + $lane_height}]

# Horizontal: input registers, two staging columns, rotators, the lane pairs, east strip
# FLOOR_SHARES splits the width beside the macros: input registers, the gap between the staging columns, the
# rotators and each channel. The east strip takes the rest.
lassign $::env(FLOOR_SHARES) input_share gap_share rotator_share channel_share
set spare_x [expr {$core_x1 - $core_x0 - $lanes_per_row * $lane_width - 2 * $stage_width - ($pairs_per_row - 1) * $back_gap}]
set stage_x(1) [expr {$core_x0 + $input_share * $spare_x}]
set stage_x(2) [expr {$stage_x(1) + $stage_width + $gap_share * $spare_x}]
set channel_width [expr {$channel_share * $spare_x}]
set lanes_x0 [expr {$stage_x(2) + $stage_width + $rotator_share * $spare_x}]
for {set pair 0} {$pair < $pairs_per_row} {incr pair} {
  set pair_x($pair) [expr {$lanes_x0 + $pair * (2 * $lane_width + $channel_width + $back_gap)}]
}
set lanes_x1 [expr {$pair_x([expr {$pairs_per_row - 1}]) + 2 * $lane_width + $channel_width}]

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
