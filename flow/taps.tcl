# Well taps of the SEU
#
# The stock tap step leaves out row pieces under 14 um, which here are the lane channels between the
# macros of each pair, so the rows are cut and every piece gets its taps here.

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]
# Taps stand at both ends of each piece and at most 25 um apart, so every cell lies within 12.5 um of one.
set pitch [expr {25 * $dbu}]

set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x0 [$box xMin]
  set x1 [expr {[$box xMax] - $tap_width}]
  # A sliver too narrow for two taps holds no cells.
  if {$x1 - $x0 < 3 * $tap_width} {
    odb::dbRow_destroy $row
    continue
  }
  set steps [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set places [list $x0]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + $site_width * round(double($x1 - $x0) * $step / $steps / $site_width)}]
    if {$x > [lindex $places end]} {
      lappend places $x
    }
  }
  foreach x $places {
    set inst [odb::dbInst_create $block $tap "TAP_[incr count]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
puts "placed $count taps in [llength [$block getRows]] rows"
