# Hand-off views of the routed SEU
#
# VIEW_CORNER empty writes the abstract and the pin order. Given a corner, it writes that corner's timing
# view, in a session that has only that corner's libraries loaded, because with both loaded the fast view
# gets the slow clock-to-output delays.

set out $::env(VIEW_RAW_DIR)
set corner $::env(VIEW_CORNER)

if {$corner eq ""} {
  read_db $::env(FLOW_ODB)
  set top [[ord::get_db_block] getName]
  write_abstract_lef -bloat_occupied_layers $out/$top.lef

  # Pin order: each signal pin on the die edge that it touches, with its centre and layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [list \
          west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set edge ""
        foreach {side distance} $distances {
          if {$edge eq "" || $distance < $nearest} {
            set edge $side
            set nearest $distance
          }
        }
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge $along $x $y \
          [[$box getTechLayer] getName]]
      }
    }
  }
  set file [open $out/${top}_pins.csv w]
  puts $file "pin,direction,edge,position_um,x_um,y_um,layer"
  foreach edge {west east south north} {
    foreach row [lsort -real -index 3 [lsearch -all -inline -index 2 $rows $edge]] {
      lassign $row name direction side along x y layer
      puts $file [format "%s,%s,%s,%.3f,%.3f,%.3f,%s" $name $direction $side $along $x $y $layer]
    }
  }
  close $file
  puts "pins: [llength $rows]"
  exit
}

# Timing view of one corner
foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
set top [[ord::get_db_block] getName]
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# The model carries the tree's own insertion delay, not a latency ahead of the clock port.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
