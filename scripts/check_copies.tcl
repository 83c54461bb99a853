#!/usr/bin/env tclsh
# Both comparator copies of every lane, and every second carry network, survive in a netlist

if {$argc != 1} {
  puts "FAIL check_copies: usage: check_copies.tcl NETLIST"
  exit 1
}
set netlist [lindex $argv 0]
if {![file isfile $netlist]} {
  puts "FAIL check_copies: no netlist at $netlist"
  exit 1
}

# Cell instances by the module instance that they came from
# Synthesis keeps seu_lane_cmp and seu_carry_net as modules, so their cells carry the instance path up to a slash.
set file [open $netlist]
set text [read $file]
close $file
set logic [dict create]
set registers [dict create]
foreach {- master path leaf} [regexp -all -inline -line {^\s*(\w+)\s+\\(\S+?)/(\S+)\s*\(} $text] {
  if {[regexp {^(TAP|FILLER|DECAP)} $master]} {
    continue
  }
  dict incr logic $path
  if {[regexp {^(S?DFF|SDF)} $master]} {
    dict lappend registers $path [regsub {\$.*$} $leaf {}]
  }
}

set failures 0

# Lanes, one operand 1 parity pin each, and the hierarchy above the lanes, empty at the SEU's own top
if {![regexp -line {^\s*input\s+\[(\d+):0\]\s+ls_op1_par\s*;} $text -> high]} {
  puts "FAIL check_copies: $netlist declares no ls_op1_par bus"
  exit 1
}
set lane_count [expr {$high + 1}]
set prefix ""
foreach path [dict keys $logic] {
  if {[regexp {^(.*?)g_lane\[\d+\]\.u_lane\.} $path -> prefix]} {
    break
  }
}

# Two copies a lane, each with its three result registers and logic of its own
set lanes 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set whole 1
  foreach copy {u_cmp_a u_cmp_b} {
    set path "${prefix}g_lane\[$lane\].u_lane.$copy"
    set held [expr {[dict exists $registers $path] ? [lsort -unique [dict get $registers $path]] : {}}]
    set cells [expr {[dict exists $logic $path] ? [dict get $logic $path] : 0}]
    if {$held ne {equal function_nonzero terminator_hit} || $cells - [llength $held] < 8} {
      puts "lane $lane $copy: registers {$held}, [expr {$cells - [llength $held]}] logic cells"
      set whole 0
    }
  }
  incr lanes $whole
}
if {$lanes == $lane_count} {
  puts "PASS comparator copies: both copies in $lanes of $lane_count lanes, each with its equal, terminator and function registers"
} else {
  puts "FAIL comparator copies: both copies whole in $lanes of $lane_count lanes"
  incr failures
}

# Second carry networks of the pointer, length and deciding updates
set networks [lsearch -all -inline -regexp [dict keys $logic] {u_(low_|increment_|decrement_)?carry$}]
set empty [lmap path $networks {expr {[dict get $logic $path] < 4 ? $path : [continue]}}]
if {[llength $networks] >= 8 && [llength $empty] == 0} {
  puts "PASS carry networks: [llength $networks] second carry networks, each with its own cells"
} else {
  puts "FAIL carry networks: [llength $networks] found (at least 8 wanted), [llength $empty] with under 4 cells"
  incr failures
}

if {$failures} {
  puts "FAIL check_copies: $failures items"
  exit 1
}
puts "PASS check_copies: 2 items"
