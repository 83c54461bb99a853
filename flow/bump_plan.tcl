# Bumps over the SEU, in microns from the die origin
#
# VDD and VSS bumps each stand on a 40 um grid, the VSS grid half a pitch off the VDD grid both ways. Each
# bump's 16 um pad feeds the M9 strap of its net that runs under the pad's centre. The flow sources this
# file inside procedures, so the plan lives in global variables.

set ::bump_pitch 40.0
set ::bump_pad 16.0
set ::bump_offset(VDD) 20.0
set ::bump_offset(VSS) 40.0

# Bump centres of one net on the die
proc bump_sites {net die_width die_height} {
  set sites {}
  for {set x $::bump_offset($net)} {$x < $die_width} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $::bump_offset($net)} {$y < $die_height} {set y [expr {$y + $::bump_pitch}]} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}
