# Floorplan and scan targets of the SEU, held against a placed or routed DEF and the flow's settings

source [file join [file dirname [info script]] layout_common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set aspect 1.25
# The start utilization that sized the outline at freeze, reported beside today's
set utilization 0.63
set chain_count 32
set chain_limit 600
set top_signal_layer M7
set lane_macro fakeram7_256x32
set staging_macro fakeregfile_32x46
set lanes_per_row 8
set lanes_per_stage 4

if {[catch {
  read_kit
  read_def [input_file CHECK_DEF]
  set settings [read_settings [input_file CHECK_SETTINGS]]
  set outline_file [input_file CHECK_OUTLINE]
  set outline [read_settings $outline_file]
} message]} {
  puts "FAIL check_floorplan: could not read the design: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

# Outline
item "outline aspect" {
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  lassign $die_box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  verdict [expr {abs($height - $aspect * $width) <= $row_height}] "outline aspect" \
    [format "height/width %.4f (%.3f x %.3f um), target %.2f within one row" \
      [expr {$height / $width}] $width $height $aspect]
}

# The outline is frozen: the die and core stay as the outline file gives them, to the DEF's resolution, and the
# start utilization of today's netlist is only reported.
item "frozen outline" {
  set wanted_die [setting $outline DIE_AREA]
  set wanted_core [setting $outline CORE_AREA]
  set resolution [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set core_box [core_box]
  set equal [expr {[llength $wanted_die] == 4 && [llength $wanted_core] == 4}]
  foreach have [concat $die_box $core_box] want [concat $wanted_die $wanted_core] {
    if {$want eq "" || abs($have - $want) > $resolution} {
      set equal 0
    }
  }
  set area [synthesized_area [input_file CHECK_NETLIST] $::env(CHECK_TOP)]
  set core [box_area $core_box]
  set start [expr {([dict get $area cell_area] + [dict get $area macro_area]) / $core}]
  lassign $die_box x0 y0 x1 y1
  verdict $equal "frozen outline" \
    [format "die %.3f x %.3f um, %s gives die %s and core %s; start utilization %.2f%% (%d cells %.0f um2 and %d macros %.0f um2 at synthesis, core %.0f um2) against the %.0f%% that sized it" \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] $outline_file $wanted_die $wanted_core [expr {100 * $start}] \
      [dict get $area cells] [dict get $area cell_area] [dict get $area macros] [dict get $area macro_area] $core \
      [expr {100 * $utilization}]]
}

# Keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

item "macro keep-out settings" {
  set place_halo [setting $settings MACRO_PLACE_HALO]
  set halo_x [setting $settings MACRO_ROWS_HALO_X]
  set halo_y [setting $settings MACRO_ROWS_HALO_Y]
  set values [concat $place_halo $halo_x $halo_y]
  set positive [expr {[llength $place_halo] == 2 && [llength $values] == 4}]
  foreach value $values {
    if {![string is double -strict $value] || $value <= 0} {
      set positive 0
    }
  }
  verdict $positive "macro keep-out settings" \
    "MACRO_PLACE_HALO $place_halo, MACRO_ROWS_HALO_X $halo_x, MACRO_ROWS_HALO_Y $halo_y um"
}

item "macro keep-out" {
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round([setting $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting $settings MACRO_ROWS_HALO_Y] * $dbu)}]
  set zones {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$macro getName]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1 name
      if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
        lappend intruders "[$inst getName] at $name"
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1 name
      if {[$box xMin] < $zx1 && $zx0 < [$box xMax] && [$box yMin] < $zy1 && $zy0 < [$box yMax]} {
        lappend intruders "[$row getName] at $name"
      }
    }
  }
  verdict [expr {[llength $macros] > 0 && [llength $intruders] == 0}] "macro keep-out" \
    "[llength $intruders] cells or rows inside the row halo of [llength $macros] macros[listing $intruders]"
}

# Pins
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      foreach box [$bpin getBoxes] {
        return $box
      }
    }
  }
  return ""
}

proc pin_edge {box die} {
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}

item "pin sides" {
  set rules {
    {^ls_} west
    {^(iss_|res_|ahb_|scan_|bist_|core_)|^test_mode$} east
    {^l2r_in\[} south
    {^l2r_out\[} north
  }
  set wrong {}
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach bterm $signal_pins {
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $rules {
      if {[regexp $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set box [pin_box $bterm]
    set edge [expr {$box eq "" ? "unplaced" : [pin_edge $box $die]}]
    if {$wanted eq ""} {
      lappend wrong "$name (no rule)"
    } elseif {$edge ne $wanted} {
      lappend wrong "$name ($edge, wanted $wanted)"
    } else {
      dict incr counts $edge
    }
  }
  set placed [join [lmap edge {west east south north} {concat $edge [dict get $counts $edge]}] ", "]
  verdict [expr {[llength $signal_pins] > 0 && [llength $wrong] == 0}] "pin sides" \
    "[llength $wrong] of [llength $signal_pins] pins off their edge ($placed)[listing $wrong]"
}

proc pin_y {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [set box [pin_box $bterm]] eq ""} {
    error "pin $name is missing or unplaced"
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set lane_count [design_lanes]

item "west pin order" {
  if {$lane_count == 0 || $lane_count % (2 * $lanes_per_row) != 0} {
    error "$lane_count operand 1 parity pins, wanted an even number of rows of $lanes_per_row lanes"
  }
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set ys {}
    foreach stream {op1 op2 st} {
      for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend ys [pin_y $block "ls_${stream}_data\[$bit\]"]
      }
      lappend ys [pin_y $block "ls_${stream}_par\[$lane\]"]
    }
    lappend ys [pin_y $block "ls_st_be\[$lane\]"]
    set lane_bottom($lane) [tcl::mathfunc::min {*}$ys]
    set lane_top($lane) [tcl::mathfunc::max {*}$ys]
  }
  set disorder {}
  for {set lane 1} {$lane < $lane_count} {incr lane} {
    if {$lane_bottom($lane) <= $lane_top([expr {$lane - 1}])} {
      lappend disorder "lane $lane reaches below lane [expr {$lane - 1}]"
    }
  }
  set below [expr {$lane_count / 2 - 1}]
  set above [expr {$lane_count / 2}]
  set control 0
  foreach bterm $signal_pins {
    set name [$bterm getName]
    if {[regexp {^ls_} $name] && ![regexp {^ls_(op1|op2|st)_(data|par|be)\[} $name]} {
      incr control
      set y [pin_y $block $name]
      if {$y <= $lane_top($below) || $y >= $lane_bottom($above)} {
        lappend disorder "$name is not between lanes $below and $above"
      }
    }
  }
  verdict [expr {[llength $disorder] == 0 && $control > 0}] "west pin order" \
    "$lane_count byte lanes south to north, $control handshake and stop pins between lanes $below and $above[listing $disorder]"
}

item "pin layers" {
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set above {}
  foreach bterm $signal_pins {
    set box [pin_box $bterm]
    if {$box ne "" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
      lappend above "[$bterm getName] on [[$box getTechLayer] getName]"
    }
  }
  verdict [expr {[llength $above] == 0}] "pin layers" \
    "[llength $above] signal pins above $top_signal_layer[listing $above]"
}

# Macro orientation
# Lane macros stand in rows of four pairs, the left one of each pair mirrored about the y axis so that
# the pins of both face the channel between them. Staging macros are mirrored to face the rotators.
item "macro orientation" {
  set wrong {}
  set lanes {}
  set staging 0
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq $lane_macro} {
      lappend lanes [list $macro {*}[$macro getLocation]]
    } elseif {$master eq $staging_macro} {
      incr staging
      if {[$macro getOrient] ne "MY"} {
        lappend wrong "[$macro getName] [$macro getOrient], wanted MY"
      }
    }
  }
  set rows [lsort -integer -unique [lmap entry $lanes {lindex $entry 2}]]
  foreach y $rows {
    set row [lsort -integer -index 1 [lsearch -all -inline -index 2 -integer $lanes $y]]
    if {[llength $row] != $lanes_per_row} {
      lappend wrong "a row of [llength $row] lane macros at y [microns $y]"
    }
    set position 0
    foreach entry $row {
      set macro [lindex $entry 0]
      set wanted [expr {$position % 2 == 0 ? "MY" : "R0"}]
      if {[$macro getOrient] ne $wanted} {
        lappend wrong "[$macro getName] [$macro getOrient], wanted $wanted"
      }
      incr position
    }
  }
  set wanted_rows [expr {$lane_count / $lanes_per_row}]
  set wanted_staging [expr {2 * $lane_count / $lanes_per_stage}]
  if {$lane_count == 0 || [llength $lanes] != $lane_count || [llength $rows] != $wanted_rows || $staging != $wanted_staging} {
    lappend wrong "[llength $lanes] lane macros in [llength $rows] rows and $staging staging macros,\
      wanted $lane_count in $wanted_rows and $wanted_staging"
  }
  verdict [expr {[llength $wrong] == 0}] "macro orientation" \
    "[llength $wrong] faults over [llength $lanes] lane and $staging staging macros[listing $wrong]"
}

# Scan chains
item "scan settings" {
  set chains [setting $settings SCAN_CHAINS]
  set limit [setting $settings SCAN_CHAIN_LIMIT]
  verdict [expr {$chains == $chain_count && $limit <= $chain_limit}] "scan settings" \
    "SCAN_CHAINS $chains, SCAN_CHAIN_LIMIT $limit, wanted $chain_count chains of at most $chain_limit"
}

item "scan chains" {
  create_clock -name core_clk -period 851 [get_ports core_clk]
  create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
  check_scan_chains [trace_scan_chains $chain_count] $chain_count $chain_limit ahb_hclk
}

# Routing layers
item "routing layers" {
  set bottom [setting $settings MIN_ROUTING_LAYER]
  set top [setting $settings MAX_ROUTING_LAYER]
  set bottom_layer [$tech findLayer $bottom]
  set top_layer [$tech findLayer $top]
  set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
  verdict [expr {$bottom_layer ne "NULL" && $top_layer ne "NULL" && [$top_layer getRoutingLevel] == $limit
                 && [$bottom_layer getRoutingLevel] >= 1 && [$bottom_layer getRoutingLevel] <= $limit}] \
    "routing layers" "MIN_ROUTING_LAYER $bottom, MAX_ROUTING_LAYER $top, signals on M1 to $top_signal_layer"
}

finish check_floorplan
