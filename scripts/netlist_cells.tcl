# Leaf cell counts of a structural Verilog netlist, flattened from its top module

proc flat_cell_counts {netlist top} {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  set channel [open $netlist]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
      set module $name
      set uses($module) [dict create]
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\(} $line -> master]
              && $master ni $keywords} {
      dict incr uses($module) $master
    }
  }
  close $channel
  if {![info exists uses($top)]} {
    error "no module $top in $netlist"
  }

  # Submodules are expanded as often as they are instantiated.
  set counts [dict create]
  set pending [list [list $top 1]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry module copies
    dict for {master count} $uses($module) {
      if {[info exists uses($master)]} {
        lappend pending [list $master [expr {$copies * $count}]]
      } else {
        dict incr counts $master [expr {$copies * $count}]
      }
    }
  }
  return $counts
}
