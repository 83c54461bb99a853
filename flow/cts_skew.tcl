# Useful skew for the lanes' aligned-byte registers, sourced by the tree hook once the macro clocks are hung
#
# The staging macros' read data runs through the window and the byte rotator into the aligned-byte registers:
# the macro's clock-to-output and eight AND-OR stages across the die, the longest path of the block. The paths
# onward from those registers, into the lane macros and the control, have over 250 ps to spare at placement.
# The registers on each leaf net get a buffer of their own, which clocks them about SKEW_PS later. The macros
# are already hung and sized by then, so their clocks do not follow.
#
# Each choice of SKEW_CHOICES is one buffer, or two in a row, the last driving the registers. The choice that
# comes nearest the aim is taken among those that keep the slew at the registers within SKEW_MAX_SLEW_PS.
# Release 1.0 took the nearest delay alone: a two- or three-drive buffer then made its delay by driving its
# registers slowly, and one such leaf had the block's worst clock slew (55.6 ps at sign-off, of 60).

set block [ord::get_db_block]

proc skew_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                             arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc skew_max_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Puts a first buffer of the given master between the leaf net and the skew buffer, or takes it out with "".
proc skew_front_set {leaf buffer group master} {
  set block [ord::get_db_block]
  set front [$block findInst "clkbuf_skew_${group}_front"]
  if {$front ne "NULL"} {
    set middle [[$front findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $front
    odb::dbNet_destroy $middle
    [$buffer findITerm A] connect $leaf
  }
  if {$master eq ""} {
    return
  }
  set front [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_skew_${group}_front"]
  set middle [odb::dbNet_create $block "clknet_skew_${group}_front"]
  $middle setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$front findITerm A] connect $leaf
  [$front findITerm Y] connect $middle
  [$buffer findITerm A] connect $middle
  lassign [$buffer getLocation] x y
  $front setLocation $x $y
  $front setPlacementStatus PLACED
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
set slews {}
set chosen [dict create]
set over {}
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex [split [lindex $::env(SKEW_CHOICES) 0] +] end]] \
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

  # The choice whose added delay comes nearest the aim, within the slew bound
  set best ""
  set front ""
  foreach choice $::env(SKEW_CHOICES) {
    set masters [split $choice +]
    skew_front_set $leaf $buffer $group [expr {[llength $masters] > 1 ? [lindex $masters 0] : ""}]
    replace_cell [$buffer getName] [lindex $masters end]
    estimate_parasitics -placement
    set shift [expr {[skew_mean_arrival $pins] - $before}]
    set slew [skew_max_slew $pins]
    set fits [expr {$slew <= $::env(SKEW_MAX_SLEW_PS)}]
    # A choice within the bound beats one outside it; then the nearer delay, or outside the bound the
    # smaller slew.
    set better [expr {$best eq "" || ($fits && !$best_fits)}]
    if {!$better && $fits == $best_fits} {
      set better [expr {$fits ? abs($shift - $::env(SKEW_PS)) < abs($best_shift - $::env(SKEW_PS)) : $slew < $best_slew}]
    }
    if {$better} {
      lassign [list $choice $shift $slew $fits] best best_shift best_slew best_fits
    }
  }
  set masters [split $best +]
  skew_front_set $leaf $buffer $group [expr {[llength $masters] > 1 ? [lindex $masters 0] : ""}]
  replace_cell [$buffer getName] [lindex $masters end]
  lappend shifts $best_shift
  lappend slews $best_slew
  dict incr chosen $best
  if {!$best_fits} {
    lappend over "[$buffer getName] ([format %.1f $best_slew] ps)"
  }
}
global_connect
estimate_parasitics -placement
puts [format "useful skew: %d registers on %d leaf nets, %.1f to %.1f ps later, aim %.1f ps; slew at the registers %.1f to %.1f ps, bound %.1f ps; choices %s" \
  $skew_count [llength $skew_nets] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] \
  $::env(SKEW_PS) [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] $::env(SKEW_MAX_SLEW_PS) $chosen]
if {[llength $over] > 0} {
  puts "useful skew: [llength $over] buffers over the slew bound with every choice: [join $over {, }]"
}
