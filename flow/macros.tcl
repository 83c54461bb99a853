# Macro placement of the SEU, and the pass-through station strips

source [file join [file dirname [info script]] geometry.tcl]

# Places a macro on the 0.108 um grid across and the M4 track pitch up, so its pins sit on tracks
proc put_macro {inst x y orientation} {
  set x [expr {0.108 * round($x / 0.108)}]
  set y [expr {0.048 * round($y / 0.048)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set lane_macros {}
set stage_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32   {lappend lane_macros $inst}
    fakeregfile_32x46 {lappend stage_macros $inst}
  }
}
# A staging macro holds four bytes of one operand.
set lanes_per_stage 4
set stages_per_row [expr {$lanes_per_row / $lanes_per_stage}]
if {[llength $lane_macros] != $lanes || [llength $stage_macros] != 2 * $lanes / $lanes_per_stage} {
  error "expected $lanes lane and [expr {2 * $lanes / $lanes_per_stage}] staging macros,\
    found [llength $lane_macros] and [llength $stage_macros]"
}
foreach inst $lane_macros {
  set by_name([$inst getName]) $inst
}

# Lane array
# Row r holds lanes 8r to 8r+7 in four pairs. The left macro of a pair is mirrored, so the pins of both
# face the channel between them, which holds the two lanes' logic.
set lane 0
foreach name [natural_sort [lmap inst $lane_macros {$inst getName}]] {
  set row [expr {$lane / $lanes_per_row}]
  set pair [expr {($lane % $lanes_per_row) / 2}]
  if {$lane % 2 == 0} {
    put_macro $by_name($name) $pair_x($pair) $row_y($row) MY
  } else {
    put_macro $by_name($name) [expr {$pair_x($pair) + $lane_width + $channel_width}] $row_y($row) R0
  }
  incr lane
}

# Staging columns, operand 1 then operand 2
# Macro m of an operand holds bytes 4m to 4m+3. Operand and byte are read from the ports that its write
# data come from, through the input registers. It sits level with lanes 4m to 4m+3, mirrored so that its
# pins face the rotators to the east.
proc stage_source {inst bits} {
  set pin [get_pins "[$inst getName]/wdata_in\[0\]"]
  foreach register [get_fanin -to $pin -startpoints_only -only_cells] {
    set data [get_pins -quiet -of_objects $register -filter "direction == input"]
    foreach source [get_fanin -to $data -startpoints_only] {
      if {[regexp {^ls_op([12])_data\[(\d+)\]$} [get_full_name $source] -> operand bit]} {
        return [list $operand [expr {$bit / $bits}]]
      }
    }
  }
  error "no operand port reaches the write data of [$inst getName]"
}

foreach inst $stage_macros {
  lassign [stage_source $inst [expr {8 * $lanes_per_stage}]] column macro
  set band_y [expr {$row_y([expr {$macro / $stages_per_row}]) + ($macro % $stages_per_row) * $lane_height / $stages_per_row}]
  put_macro $inst $stage_x($column) [expr {$band_y + ($lane_height / $stages_per_row - $stage_height) / 2}] MY
}

# Pass-through stations
# The first station's flops take l2r_in and the second's drive l2r_out. Each station is fenced into a strip
# along its edge across the lane array, so the bus crosses the block once, between the stations.
proc fence {block name cells x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }
  puts "fence $name: [llength $cells] cells"
}

set south_cells [get_fanout -from [get_ports l2r_in*] -endpoints_only -only_cells]
set north_cells [get_fanin -to [get_ports l2r_out*] -startpoints_only -only_cells]
set south_cells [lsearch -all -inline -not -exact [lmap cell $south_cells {get_full_name $cell}] {}]
set north_cells [lsearch -all -inline -not -exact [lmap cell $north_cells {get_full_name $cell}] {}]
if {[llength $south_cells] != $l2r_width || [llength $north_cells] != $l2r_width} {
  error "expected $l2r_width flops in each station, found [llength $south_cells] and [llength $north_cells]"
}
fence $block station_south $south_cells $lanes_x0 $core_y0 $lanes_x1 $row_y(0)
fence $block station_north $north_cells $lanes_x0 $lanes_y1 $lanes_x1 $core_y1
