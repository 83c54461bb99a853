# Clock gates at the centre of what they clock
#
# Each gate goes to the mean location of the flops and macro clock pins on its output net, so that the tree
# below it is short and its insertion delay matches a free branch of the same size. Detailed placement
# legalizes it with the rest.

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    error "clock gate [$inst getName] has no sinks"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x / $sinks - $width / 2}] [expr {$y / $sinks - $height / 2}]
  $inst setPlacementStatus PLACED
  incr moved
  puts [format "clock gate %s: %d sinks, placed at (%.1f, %.1f) um" [$inst getName] $sinks \
    [expr {$x / $sinks / 1000.0}] [expr {$y / $sinks / 1000.0}]]
}
puts "clock gates placed at the centre of their sinks: $moved"
