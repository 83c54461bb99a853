# Useful skew for the lanes' aligned-byte registers, sourced by the tree hook once the macro clocks are hung
#
# The staging macros' read data runs through the window and the byte rotator into the aligned-byte registers:
# the macro's clock-to-output and eight AND-OR stages across the die, the longest path of the block. The paths
# onward from those registers, into the lane macros and the control, have over 250 ps to spare at placement.
# The registers on each leaf net get a buffer of their own, which clocks them about SKEW_PS later. The macros
# are already hung and sized by then, so their clocks do not follow.

set block [ord::get_db_block]

proc skew_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                             arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Clock pins of the registers, grouped by the leaf net that clocks them
set skew_nets {}
set skew_count 0
foreach pattern $::env(SKEW_REGISTERS) {
  foreach cell [get_cells -hierarchical $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      error "register [$inst getName] has no clock pin on a net"
    }
    set name [$net getName]
    if {![info exists skew_pins($name)]} {
      lappend skew_nets $name
    }
    lappend skew_pins($name) $iterm
    incr skew_count
  }
}
if {$skew_count == 0} {
  error "no register matches SKEW_REGISTERS: $::env(SKEW_REGISTERS)"
}

estimate_parasitics -placement
set shifts {}
set group 0
foreach name $skew_nets {
  set leaf [$block findNet $name]
  set pins $skew_pins($name)
  set before [skew_mean_arrival $pins]

  # The buffer stands at the centre of its registers and takes them off the leaf net.
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  incr group
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(SKEW_BUFFERS) 0]] \
                "clkbuf_skew_$group"]
  set net [odb::dbNet_create $block "clknet_skew_$group"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED

  # The master whose added delay comes nearest the aim
  set best ""
  foreach master $::env(SKEW_BUFFERS) {
    replace_cell [$buffer getName] $master
    estimate_parasitics -placement
    set shift [expr {[skew_mean_arrival $pins] - $before}]
    if {$best eq "" || abs($shift - $::env(SKEW_PS)) < abs($best_shift - $::env(SKEW_PS))} {
      set best $master
      set best_shift $shift
    }
  }
  replace_cell [$buffer getName] $best
  lappend shifts $best_shift
}
global_connect
estimate_parasitics -placement
puts [format "useful skew: %d registers on %d leaf nets, %.1f to %.1f ps later, aim %.1f ps" \
  $skew_count [llength $skew_nets] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] \
  $::env(SKEW_PS)]
