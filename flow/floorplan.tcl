# Outline of the SEU, sized from the synthesized netlist

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_verilog $::env(SEU_NETLIST)
link_design $::env(SEU_TOP)

# Cell and macro area
# Every flop becomes its scan twin after the floorplan, so it is counted at that size.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set twin [$db findMaster SDFH$drive$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set cells [expr {[llength [$block getInsts]] - $macros}]

# Outline 1.25 times as tall as wide, core at 63% utilization of cells and macros
set utilization 0.63
set aspect 1.25
set site_width 0.054
set row_height 0.270
set margin_y [expr {8 * $row_height}]
set margin_x 2.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die width w solves (w - 2 margin_x) (aspect w - 2 margin_y) = core area. Rows are then rounded up and
# the width follows from the aspect ratio, with the core width cut down to whole sites.
set b [expr {2 * $margin_y + $aspect * 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_width [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set rows [expr {int(ceil(($aspect * $die_width - 2 * $margin_y) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set die_width [expr {$die_height / $aspect}]
set sites [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
# The core starts on a multiple of 0.108 um, where the site grid meets the M1 tracks.
set core_x [expr {0.108 * round(($die_width - $core_width) / 2 / 0.108)}]

set out [open $::env(SEU_OUTLINE) w]
puts $out [format "# %d cells of %.0f um2 with flops as scan flops, %d macros of %.0f um2, %.0f%% utilization" \
  $cells $cell_area $macros $macro_area [expr {100 * $utilization}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_x $margin_y \
  [expr {$core_x + $core_width}] [expr {$margin_y + $rows * $row_height}]]
close $out
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, %d flops" \
  $die_width $die_height $core_width [expr {$rows * $row_height}] $flops]
