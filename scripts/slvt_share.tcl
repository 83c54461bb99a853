#!/usr/bin/env tclsh
# Share of SLVT cells in a netlist, against the specification's 35%

source [file join [file dirname [info script]] netlist_cells.tcl]

set limit 0.35

if {$argc != 2} {
  puts "FAIL slvt_share: usage: slvt_share.tcl NETLIST TOP"
  exit 1
}
lassign $argv netlist top
if {![file isfile $netlist]} {
  puts "FAIL slvt_share: no netlist at $netlist"
  exit 1
}

# Instances of the kit's logic cells by threshold voltage
# Tap, fill and decap cells carry no logic and are not counted.
set count(R) 0
set count(L) 0
set count(SL) 0
if {[catch {flat_cell_counts $netlist $top} cells]} {
  puts "FAIL slvt_share: $cells"
  exit 1
}
dict for {cell instances} $cells {
  if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $cell -> function vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $function]} {
    incr count($vt) $instances
  }
}

set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  puts "FAIL slvt_share: no cell of the kit in $netlist"
  exit 1
}
set share [expr {double($count(SL)) / $total}]
set figure [format "%.1f%% SLVT (%d of %d cells; RVT %d, LVT %d), limit %.0f%%" \
  [expr {100 * $share}] $count(SL) $total $count(R) $count(L) [expr {100 * $limit}]]
if {$share > $limit} {
  puts "FAIL slvt_share: $figure"
  exit 1
}
puts "PASS slvt_share: $figure"
