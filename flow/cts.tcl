# After the clock tree: macro clock pins, port budgets and repair

# Macro clock pins
# A macro clock pin loads a leaf net like 50 flops, which would make that leaf late. Each macro therefore
# gets a copy of the leaf buffer of its nearest register that shared its clock net before the tree, fed
# from the same net as that buffer and placed at the macro's pins.
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  lappend pins_of([[$iterm getInst] getName]) $iterm
  set clock_of([[$iterm getInst] getName]) $net_name
}

set copies 0
foreach macro [array names pins_of] {
  set pin_box [[lindex $pins_of($macro) 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach sink $::clock_sinks($clock_of($macro)) {
    set sink_box [[$sink getInst] getBBox]
    set distance [expr {abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $pin_x) \
                        + abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register shares the clock of $macro"
  }

  set leaf [$best getNet]
  set leaf_buffer ""
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] findMTerm A] eq "NULL"} {
    # The register hangs on the root or right behind a clock gate: the macro joins its net.
    foreach pin $pins_of($macro) {
      $pin connect $leaf
    }
    continue
  }
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[incr copies]"]
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_macro_$copies"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach pin $pins_of($macro) {
    $pin connect $net
  }
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
}
global_connect
puts "macro clock pins on the register tree: [llength $::macro_clock_pins] pins, $copies leaf buffers"

# Port budgets count from the built tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SEU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
