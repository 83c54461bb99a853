# Clock tree of a layout at one corner: tree cells, clock pin slew by pin kind, each gate's pin and skew, power

set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set ps 1.0

# Tree below core_clk
# Each cell and clock pin keeps the gate above it, or "" on the free part of the tree.
set buffers {}
set gates {}
set owner [dict create]
set sinks {}
set nets [list [list [get_nets -of_objects [get_ports core_clk]] ""]]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net above
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set is_gate [expr {[string match ICG* [get_property $cell ref_name]] && [get_property $pin is_clock]}]
    if {$is_gate || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set name [get_full_name $cell]
      if {$is_gate} {
        lappend gates $cell
        dict set owner $name $above
        lappend sinks [list $pin gate $above]
        set below $name
      } else {
        lappend buffers $cell
        dict set owner $name $above
        set below $above
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets [list [get_nets -of_objects $output] $below]
      }
    } elseif {[get_property $pin is_clock]} {
      set kind [expr {[string match fake* [get_property $cell ref_name]] ? "macro" : "register"}]
      lappend sinks [list $pin $kind $above]
    }
  }
}
puts [format "tree: %d buffers and inverters, %d gates, %d clock pins" [llength $buffers] [llength $gates] [llength $sinks]]

# Worst slew by pin kind
foreach kind {register gate macro} {
  set worst 0.0
  set where ""
  set count 0
  foreach entry $sinks {
    lassign $entry pin pin_kind
    if {$pin_kind ne $kind} {
      continue
    }
    incr count
    set slew [expr {[get_property $pin slew_max] * $ps}]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts [format "worst slew at %s clock pins: %.1f ps at %s (%d pins)" $kind $worst $where $count]
}

# Place of a cell or port, in um
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc centre {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]

# Gates
set buffers_below [dict create]
foreach cell $buffers {
  dict incr buffers_below [dict get $owner [get_full_name $cell]]
}
foreach cell $gates {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/CLK]
  set insertion [expr {[get_property $clock_pin arrival_max_rise] * $ps}]
  set arrivals {}
  set xs {}
  set ys {}
  foreach entry $sinks {
    lassign $entry pin kind above
    if {$above eq $name && $kind ne "gate"} {
      lappend arrivals [expr {[get_property $pin arrival_max_rise] * $ps}]
      lassign [centre [get_full_name [get_cells -of_objects $pin]]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $arrivals] == 0} {
    puts "gate $name: no clock pin below"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  lassign [centre $name] gate_x gate_y
  puts [format "gate %-34s pin %6.1f ps slew %5.1f ps, %5d sinks at %6.1f to %6.1f ps (skew %5.1f), %3d buffers,\
    sinks over %5.1f x %5.1f um, %5.1f um from the port" \
    $name $insertion [expr {[get_property $clock_pin slew_max] * $ps}] [llength $arrivals] $low $high \
    [expr {$high - $low}] [expr {[dict exists $buffers_below $name] ? [dict get $buffers_below $name] : 0}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [expr {abs($gate_x - $port_x) + abs($gate_y - $port_y)}]]
}
set arrivals {}
foreach entry $sinks {
  lassign $entry pin kind above
  if {$above eq "" && $kind ne "gate"} {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] * $ps}]
  }
}
puts [format "free part: %d sinks at %.1f to %.1f ps, %d buffers" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[dict exists $buffers_below ""] ? [dict get $buffers_below ""] : 0}]]

# Power with the tools' default activity, for comparing trees only
report_power
