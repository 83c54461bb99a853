# Pin placement of the SEU

source [file join [file dirname [info script]] geometry.tcl]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Spreads ports evenly over a span of one edge, in the order given
proc place_edge {ports edge position from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      place_pin -pin_name $port -layer M4 -location [list $position $along] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer M5 -location [list $along $position] -force_to_die_boundary
    }
    incr index
  }
}

set ports [lmap port [get_ports *] {get_full_name $port}]

# West edge, lane by lane from south to north
# Lane k carries byte k of operand 1, operand 2 and the store port, each with its parity, and the store
# byte enable. The handshake, stop and last pins lie in the spine, between the two halves of the rows.
set lane_pin_count 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_ports($lane) {}
  foreach stream {op1 op2 st} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend lane_ports($lane) "ls_${stream}_data\[$bit\]"
    }
    lappend lane_ports($lane) "ls_${stream}_par\[$lane\]"
  }
  lappend lane_ports($lane) "ls_st_be\[$lane\]"
  incr lane_pin_count [llength $lane_ports($lane)]
}
set west_control [lsearch -all -inline -regexp $ports {^ls_} ]
set west_control [lsearch -all -inline -not -regexp $west_control {^ls_(op1|op2|st)_(data|par|be)\[}]
for {set row 0} {$row < $rows} {incr row} {
  set row_ports {}
  for {set lane [expr {$lanes_per_row * $row}]} {$lane < $lanes_per_row * $row + $lanes_per_row} {incr lane} {
    lappend row_ports {*}$lane_ports($lane)
  }
  place_edge $row_ports west 0 $row_y($row) [expr {$row_y($row) + $lane_height}]
}
place_edge [lsort -dictionary $west_control] west 0 $spine_y0 $spine_y1

# East edge from south to north: issue port, test and clock pins, AHB-Lite, result port
set east {}
foreach pattern {^iss_ ^(scan_|test_mode$|bist_) ^core_ ^ahb_ ^res_} {
  lappend east {*}[lsort -dictionary [lsearch -all -inline -regexp $ports $pattern]]
}
place_edge $east east $die_x1 $core_y0 $core_y1

# Pass-through bus straight across the lane array, bit i of l2r_in below bit i of l2r_out
set l2r_in {}
set l2r_out {}
for {set bit 0} {$bit < $l2r_width} {incr bit} {
  lappend l2r_in "l2r_in\[$bit\]"
  lappend l2r_out "l2r_out\[$bit\]"
}
place_edge $l2r_in south 0 $lanes_x0 $lanes_x1
place_edge $l2r_out north $die_y1 $lanes_x0 $lanes_x1

# Every port must have found its edge.
set placed [expr {[llength $east] + [llength $west_control] + $lane_pin_count + 2 * $l2r_width}]
if {$placed != [llength $ports]} {
  error "pins.tcl placed $placed of [llength $ports] ports"
}
