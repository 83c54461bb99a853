# Timing of the placed SEU at the slow corner, with a trial global route

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "== placement"
check_placement -verbose
report_design_area

puts "== setup at SS after placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

puts "== trial global route"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/placed_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

# Where each unit's cells stand
# Synthesis keeps names for registers and the comparator modules only, so a lane's named cells stand for its
# logic, and each channel's fill counts every cell whose centre lies in it. Other units are listed with their
# centre and the box that holds nine in ten of their named cells.
puts "== placement by unit"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lane_macro_box {}
set prefix ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" &&
      [regexp {^(.*?)g_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> prefix lane]} {
    set box [$inst getBBox]
    dict set lane_macro_box $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Channel of each pair of lanes, between the two macros
set channels {}
foreach lane [lsort -integer [dict keys $lane_macro_box]] {
  if {$lane % 2 == 0 && [dict exists $lane_macro_box [expr {$lane + 1}]]} {
    lassign [dict get $lane_macro_box $lane] ax0 ay0 ax1 ay1
    lassign [dict get $lane_macro_box [expr {$lane + 1}]] bx0 by0 bx1 by1
    set channel [list [expr {min($ax1, $bx1)}] $ay0 [expr {max($ax0, $bx0)}] $ay1]
    dict set channel_of $lane $channel
    dict set channel_of [expr {$lane + 1}] $channel
    lappend channels $channel
  }
}
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set unit_cells [dict create]
set channel_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    if {[inside $x $y $channel]} {
      set channel_area [expr {$channel_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set name [string map {\\ {}} [$inst getName]]
  if {$prefix ne "" && [string equal -length [string length $prefix] $prefix $name]} {
    set name [string range $name [string length $prefix] end]
  }
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    set unit "lane $lane"
  } elseif {![regexp {^([a-z]\w*)(?:\[\d+\])?\.} $name -> unit]} {
    continue
  }
  dict lappend unit_cells $unit [list $x $y]
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

set held_total 0
set lane_total 0
set lane_shares {}
foreach lane [lsort -integer [dict keys $lane_macro_box]] {
  if {![dict exists $unit_cells "lane $lane"] || ![dict exists $channel_of $lane]} {
    continue
  }
  set held 0
  set cells [dict get $unit_cells "lane $lane"]
  foreach cell $cells {
    incr held [inside {*}$cell [dict get $channel_of $lane]]
  }
  incr held_total $held
  incr lane_total [llength $cells]
  lappend lane_shares [format "%d %.0f%%" $lane [expr {100.0 * $held / [llength $cells]}]]
}
if {$lane_total > 0} {
  set open 0.0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set open [expr {$open + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  puts [format "lane cells in their own channel: %d of %d named cells, %.1f%%; by lane: %s" $held_total $lane_total \
    [expr {100.0 * $held_total / $lane_total}] [join $lane_shares ", "]]
  puts [format "channels: %d of %.1f um, %.0f um2 of cells in %.0f um2, %.0f%% full" [llength $channels] \
    [expr {([lindex $channels 0 2] - [lindex $channels 0 0]) / $dbu}] $channel_area $open \
    [expr {100 * $channel_area / $open}]]
}
foreach unit [lsort [dict keys $unit_cells]] {
  if {[string match "lane *" $unit]} {
    continue
  }
  set xs [lmap cell [dict get $unit_cells $unit] {lindex $cell 0}]
  set ys [lmap cell [dict get $unit_cells $unit] {lindex $cell 1}]
  puts [format "%-20s %6d cells, centre (%6.1f, %6.1f) um, nine in ten within x %6.1f to %6.1f, y %6.1f to %6.1f" \
    $unit [llength $xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}] \
    [expr {[quantile $xs 0.05] / $dbu}] [expr {[quantile $xs 0.95] / $dbu}] \
    [expr {[quantile $ys 0.05] / $dbu}] [expr {[quantile $ys 0.95] / $dbu}]]
}
