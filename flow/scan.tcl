# Scan chains of the SEU, stitched by location after global placement
#
# The ahb_hclk flops form chain 31 and the core_clk flops chains 0 to 30. The core flops are cut into
# bands of equal count from south to north, and each band is walked west along its lower half and back east
# along its upper half, so that a chain starts and ends near its pins on the east edge. scan_en then gets a
# buffer tree built from the same order.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain
set fabric {}
foreach cell [all_registers -clock ahb_hclk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set on_fabric([$inst getName]) 1
    lappend fabric [list $inst {*}[location $inst]]
  }
}
set core {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists on_fabric([$inst getName])]} {
    lappend core [list $inst {*}[location $inst]]
  }
}

# Orders a band of flops west along its lower half and east along its upper half
proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $half end]]
  return [concat $lower $upper]
}

set core [lsort -integer -index 2 $core]
set per_chain [expr {int(ceil(double([llength $core]) / ($chains - 1)))}]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set order($chain) [serpentine [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
set order([expr {$chains - 1}]) [serpentine $fabric]

# A chain must not end on the first stage of a synchronizer, whose output would reach a scan port.
set first_stage $::env(SCAN_SYNC_FIRST_STAGE)
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [llength $order($chain)]
  if {$count > $limit} {
    error "scan chain $chain holds $count flops, over the limit of $limit"
  }
  set last [expr {$count - 1}]
  while {$last > 0 && [string match $first_stage [[lindex $order($chain) $last 0] getName]]} {
    incr last -1
  }
  if {$last != $count - 1} {
    set flop [lindex $order($chain) $last]
    set order($chain) [concat [lreplace $order($chain) $last $last] [list $flop]]
  }
}

# Stitching
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
# The RTL ties every scan output low; the tie cell goes and the last flop drives the port.
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order($chain) {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  # Port buffer
  # The last flop's output also feeds its own logic, so the port gets a buffer of its own beside the pin.
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - [$port_buffer_master getHeight])}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$port_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  puts "scan chain $chain: [llength $order($chain)] flops"
}

# Scan enable tree
# Leaf buffers each drive a run of flops along a chain; higher levels group the buffers by location.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set buffers 0
proc buffer_level {block master sinks group} {
  upvar buffers buffers
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $group} {
    set members [lrange $sinks $first [expr {$first + $group - 1}]]
    set x 0
    set y 0
    foreach sink $members {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_[incr buffers]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_en_[incr buffers 0]"]
    [$buffer findITerm Y] connect $net
    foreach sink $members {
      [lindex $sink 0] connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  return $drivers
}

set sinks {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach flop $order($chain) {
    lappend sinks [list [[lindex $flop 0] findITerm SE] {*}[lrange $flop 1 2]]
  }
}
# The clock gates' test enables join the leaf level beside the flops.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend sinks [list [$inst findITerm SE] {*}[location $inst]]
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
set sinks [buffer_level $block $buffer_master $sinks 24]
set sinks [buffer_level $block $buffer_master $sinks 12]
while {[llength $sinks] > 8} {
  set sinks [buffer_level $block $buffer_master [lsort -integer -index 2 [lsort -integer -index 1 $sinks]] 8]
}
set scan_enable [$block findNet scan_en]
foreach sink $sinks {
  [lindex $sink 0] connect $scan_enable
}
global_connect
puts "scan enable tree: $buffers buffers"
