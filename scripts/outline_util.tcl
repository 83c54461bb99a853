# Outline of the final SEU layout against the frozen outline file, with its utilization

source [file join [file dirname [info script]] layout_common.tcl]

# The start utilization that sized the outline at freeze, reported beside today's
set utilization 0.63

if {[catch {
  read_kit
  read_def [input_file CHECK_DEF]
  set outline_file [input_file CHECK_OUTLINE]
  set outline [read_settings $outline_file]
} message]} {
  puts "FAIL outline_util: could not read the design: $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [core_box]

# Utilization at synthesis and in the final layout, reported only, since the outline is frozen
# Fill, decap and tap cells are left out of the final figure.
set area [synthesized_area [input_file CHECK_NETLIST] $::env(CHECK_TOP)]
set core [box_area $core_box]
set start [expr {([dict get $area cell_area] + [dict get $area macro_area]) / $core}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set final [expr {($cell_area + $macro_area) / $core}]
set utilization_text [format "utilization %.2f%% at synthesis against the %.0f%% that sized the outline, %.2f%% in the layout (cells %.0f um2, macros %.0f um2)" \
  [expr {100 * $start}] [expr {100 * $utilization}] [expr {100 * $final}] $cell_area $macro_area]

# Die and core against the outline, to the DEF's resolution
item "outline" {
  set wanted_die [setting $outline DIE_AREA]
  set wanted_core [setting $outline CORE_AREA]
  set resolution [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set equal [expr {[llength $wanted_die] == 4 && [llength $wanted_core] == 4}]
  foreach have [concat $die_box $core_box] want [concat $wanted_die $wanted_core] {
    if {$want eq "" || abs($have - $want) > $resolution} {
      set equal 0
    }
  }
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set layout [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um (%.0f um2)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [box_area $die_box] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [box_area $core_box]]
  verdict $equal "outline" "$layout; $outline_file gives die $wanted_die, core $wanted_core; $utilization_text"
}

finish outline_util
