# After the clock tree: macro clock pins, port budgets and repair

# Macro clock pins
# Each macro hangs on a leaf of the registers that it talks to, the one whose buffer stands nearest its
# clock pins. A copy of that buffer, fed from the same net and standing beside it, drives the macro's
# clock pins. A macro clock pin loads a net like 50 flops, so on the leaf net itself it would make those
# registers late.
set block [ord::get_db_block]
set macros {}
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set macro [[$iterm getInst] getName]
  if {![info exists ::macro_pins($macro)]} {
    lappend macros $macro
  }
  lappend ::macro_pins($macro) $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set copies 0
foreach macro $macros {
  lassign [centre [[lindex $::macro_pins($macro) 0] getBBox]] pin_x pin_y
  set leaf ""
  set leaf_distance 0
  foreach name $::macro_registers($macro) {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
      continue
    }
    lassign [centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "no register clocks the data of $macro"
  }
  set leaf_buffer [driver_of $leaf]
  if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] findMTerm A] eq "NULL"} {
    # The registers hang on the root or right behind a clock gate: the macro joins their net.
    foreach pin $::macro_pins($macro) {
      $pin connect $leaf
    }
    continue
  }

  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[incr copies]"]
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_macro_$copies"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach pin $::macro_pins($macro) {
    $pin connect $net
  }
  $copy setLocation {*}[$leaf_buffer getLocation]
  $copy setPlacementStatus PLACED
  set copy_of($macro) $copy
  set leaf_buffer_of($macro) $leaf_buffer
}
global_connect
puts "macro clock pins on the register tree: [llength $::macro_clock_pins] pins, $copies leaf buffer copies"

# Copy sizes and feeds
# Each copy takes the size whose macro clock arrives nearest the mean of its registers plus
# MACRO_CLOCK_OFFSET, at the slow corner with placement parasitics. Where even the strongest copy is late,
# it moves one level up the tree, beside the leaf buffer's own driver, and the sizes are tried again.
set ::clock_tree_built 1
read_sdc $::env(SEU_SDC)
estimate_parasitics -placement

proc macro_offset {macro} {
  set registers {}
  foreach name $::macro_registers($macro) {
    lappend registers [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  set pin [lindex $::macro_pins($macro) 0]
  set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  return [expr {$arrival - [tcl::mathop::+ {*}$registers] / double([llength $registers]) \
                - $::env(MACRO_CLOCK_OFFSET)}]
}

# Leaves the copy at its best size and returns that size and its offset
proc best_size {macro copy} {
  # The tree also uses the HB delay cells, which are buffers too.
  if {![regexp {^(?:BUFx|HB)\w+?(_ASAP7_\w+)$} [[$copy getMaster] getName] -> flavour]} {
    error "macro $macro hangs on [[$copy getMaster] getName], which is no buffer"
  }
  set best [[$copy getMaster] getName]
  set best_offset [macro_offset $macro]
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    replace_cell [$copy getName] $size$flavour
    set offset [macro_offset $macro]
    if {abs($offset) < abs($best_offset)} {
      set best $size$flavour
      set best_offset $offset
    }
  }
  replace_cell [$copy getName] $best
  return [list $best $best_offset]
}

set tolerance 5.0
set offsets {}
set raised 0
foreach macro [array names copy_of] {
  set copy $copy_of($macro)
  lassign [best_size $macro $copy] size offset
  set parent [driver_of [[$leaf_buffer_of($macro) findITerm A] getNet]]
  if {$offset > $tolerance && $parent ne "" && [[$parent getMaster] findMTerm A] ne "NULL"} {
    set feed [[$copy findITerm A] getNet]
    set place [$copy getLocation]
    [$copy findITerm A] connect [[$parent findITerm A] getNet]
    $copy setLocation {*}[$parent getLocation]
    estimate_parasitics -placement
    lassign [best_size $macro $copy] raised_size raised_offset
    if {abs($raised_offset) < abs($offset)} {
      set offset $raised_offset
      incr raised
    } else {
      [$copy findITerm A] connect $feed
      $copy setLocation {*}$place
      replace_cell [$copy getName] $size
      estimate_parasitics -placement
    }
  }
  lappend offsets $offset
}
if {[llength $offsets] > 0} {
  puts [format "macro clock pins after their registers: %+.1f to %+.1f ps from the aim of %+.1f ps, %d copies one level up" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $::env(MACRO_CLOCK_OFFSET) $raised]
}

if {[info exists ::env(SKEW_REGISTERS)] && $::env(SKEW_REGISTERS) ne ""} {
  source $::env(USEFUL_SKEW_TCL)
}

source $::env(MACRO_MARGIN_TCL)
macro_margin_set $::env(MACRO_MARGIN_CTS_PS)
repair_timing_helper
macro_margin_clear
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
