# Scan chain tracing on a linked design, from scan_in[k] through every flop to scan_out[k]

# 0 for a buffer, 1 for an inverter, empty for any other cell
proc repeater_inversion {master} {
  global repeater_cache
  set name [$master getName]
  if {![info exists repeater_cache($name)]} {
    set repeater_cache($name) {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set repeater_cache($name) 0
      } elseif {[get_property $cell is_inverter]} {
        set repeater_cache($name) 1
      }
    }
  }
  return $repeater_cache($name)
}

# Scan inputs and scan_out ports that a net reaches through repeaters. Each is returned with the
# inversions on the way, because hold and slew repair put buffers and inverter pairs on the chain nets.
proc scan_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set inversion [repeater_inversion [$inst getMaster]]
      if {$inversion eq ""} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + $inversion}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
  }
  return $found
}

# Walks every chain. For chain k the result holds its flops in shift order, the inversions from
# scan_in[k] to scan_out[k], and a problem that is empty when the chain is whole.
proc trace_scan_chains {count} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops {}
    set inversions 0
    set problem ""
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      dict set chains $chain [list {} 0 "scan_in\[$chain\] is missing or unconnected"]
      continue
    }
    set net [$scan_in getNet]
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] == 0} {
        set problem "after [llength $flops] flops the chain reaches no scan input or scan_out port"
        break
      }
      if {[llength $next] > 1} {
        set names [lmap entry $next {[lindex $entry 1] getName}]
        set problem "after [llength $flops] flops the chain forks to [join $names {, }]"
        break
      }
      lassign [lindex $next 0] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          set problem "the chain ends at [$object getName]"
        }
        break
      }
      if {[info exists on_chain($object)]} {
        set problem "[$object getName] is reached twice"
        break
      }
      set on_chain($object) 1
      lappend flops [$object getName]
      # The ASAP7 scan flop has only an inverted output, so every flop inverts the shifted bit.
      set outputs {}
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs $iterm
        }
      }
      if {[llength $outputs] != 1} {
        set problem "[$object getName] drives [llength $outputs] nets"
        break
      }
      set output [lindex $outputs 0]
      if {[string match *N [[$output getMTerm] getName]]} {
        incr inversions
      }
      set net [$output getNet]
    }
    dict set chains $chain [list $flops $inversions $problem]
  }
  return $chains
}

# Flops of the design, without the macros
proc design_flops {args} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -edge_triggered -cells {*}$args] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

# Chain count, length, coverage and the fabric clock chain
proc check_scan_chains {chains count limit fabric_clock} {
  set whole 0
  set problems {}
  dict for {chain entry} $chains {
    lassign $entry flops inversions problem
    if {$problem eq ""} {
      incr whole
    } else {
      lappend problems "chain $chain: $problem"
    }
  }
  verdict [expr {$whole == $count && [dict size $chains] == $count}] "scan chains" \
    "$whole of $count chains run whole from scan_in to scan_out[listing $problems]"

  set longest 0
  set longest_chain -
  set total 0
  dict for {chain entry} $chains {
    set length [llength [lindex $entry 0]]
    incr total $length
    if {$length > $longest} {
      set longest $length
      set longest_chain $chain
    }
  }
  verdict [expr {$longest <= $limit && $total > 0}] "scan chain length" \
    "longest $longest flops (chain $longest_chain), limit $limit, $total flops on chains"

  set flops [design_flops]
  set missing {}
  dict for {chain entry} $chains {
    foreach flop [lindex $entry 0] {
      set chain_of($flop) $chain
    }
  }
  foreach flop $flops {
    if {![info exists chain_of($flop)]} {
      lappend missing $flop
    }
  }
  verdict [expr {[llength $missing] == 0 && [llength $flops] > 0}] "scan coverage" \
    "[expr {[llength $flops] - [llength $missing]}] of [llength $flops] flops on a chain[listing $missing]"

  set last [expr {$count - 1}]
  set fabric [design_flops -clock $fabric_clock]
  set misplaced {}
  foreach flop $fabric {
    if {![info exists chain_of($flop)] || $chain_of($flop) != $last} {
      lappend misplaced $flop
    }
  }
  set fabric_on_last [expr {[llength $fabric] - [llength $misplaced]}]
  set last_length [expr {[dict exists $chains $last] ? [llength [lindex [dict get $chains $last] 0]] : 0}]
  verdict [expr {[llength $fabric] > 0 && [llength $misplaced] == 0 && $last_length == [llength $fabric]}] \
    "scan chain $last" \
    "$last_length flops, $fabric_on_last of the [llength $fabric] $fabric_clock flops[listing $misplaced]"
}
