#!/usr/bin/env tclsh
# Clock tree tables of both corners in one, with the clock network's share of the sign-off power figure

package require json
source [file join [file dirname [info script]] layout_common.tcl]

if {$argc < 3} {
  puts "FAIL clock_tree: usage: clock_tree_table.tcl OUTPUT SIGNOFF_REPORT TABLE..."
  exit 1
}
set tables [lassign $argv output report_path]
set clocks {core_clk ahb_hclk}
set corners {SS FF}
set words {clock corner parasitics}
set macro_fields {macro_min_ps macro_max_ps macro_mean_ps}
# Figures that a clock without port registers, or without any behind a gate or free, leaves as "-"
set port_fields {port_mean_ps port_min_offset_ps port_max_offset_ps}
set gated_fields {gated_port_mean_ps gated_less_free_ps}
set free_fields {free_port_mean_ps gated_less_free_ps}

# Rows of the corner tables
# A field that is not a number fails, except the macro figures of a clock that reaches no macro.
set columns {}
set rows [dict create]
item "table rows" {
  set problems {}
  foreach path $tables {
    if {![file isfile $path]} {
      lappend problems "no table at $path"
      continue
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set header {}
    foreach line $lines {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {$header eq ""} {
        set header $line
        if {$columns eq ""} {
          set columns $header
        } elseif {$header ne $columns} {
          lappend problems "$path has other columns than [lindex $tables 0]"
          break
        }
        continue
      }
      if {[llength $line] != [llength $header]} {
        lappend problems "$path: [llength $line] fields where the header has [llength $header]: $line"
        continue
      }
      set row [dict create]
      foreach column $header value $line {
        dict set row $column $value
      }
      set key "[dict get $row clock] [dict get $row corner]"
      foreach column $header {
        set value [dict get $row $column]
        if {$column in $words || [string is double -strict $value]} {
          continue
        }
        if {$value eq "-" && (($column in $macro_fields && [dict get $row macro_pins] eq "0")
            || ($column in $port_fields && [dict get $row port_registers] eq "0")
            || ($column in $gated_fields && [dict get $row gated_port_registers] eq "0")
            || ($column in $free_fields && [dict get $row gated_port_registers] eq [dict get $row port_registers]))} {
          continue
        }
        lappend problems "$path, $key: $column is '$value'"
      }
      dict set rows $key $row
    }
    if {$header eq ""} {
      lappend problems "$path holds no header"
    }
  }
  verdict [expr {[llength $problems] == 0}] "table rows" \
    "[dict size $rows] rows from [llength $tables] tables[listing $problems]"
}

item "corners" {
  set missing {}
  foreach clock $clocks {
    foreach corner $corners {
      if {![dict exists $rows "$clock $corner"]} {
        lappend missing "$clock at $corner"
      }
    }
  }
  verdict [expr {[llength $missing] == 0}] "corners" "rows for $clocks at $corners[listing $missing]"
}

# Rows of the gates' tables, which stand beside the corner tables
# A gate with nothing below it leaves its figures below as "-", which fails.
set gate_header {}
set gate_rows {}
item "gate rows" {
  set problems {}
  set gates_at [dict create]
  foreach table $tables {
    set path "[file rootname $table]_gates.txt"
    if {![file isfile $path]} {
      lappend problems "no gate table at $path"
      continue
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set header {}
    foreach line $lines {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {$header eq ""} {
        set header $line
        if {$gate_header eq ""} {
          set gate_header $header
        } elseif {$header ne $gate_header} {
          lappend problems "$path has other columns than the first gate table"
          break
        }
        continue
      }
      if {[llength $line] != [llength $header]} {
        lappend problems "$path: [llength $line] fields where the header has [llength $header]: $line"
        continue
      }
      set row [dict create]
      foreach column $header value $line {
        dict set row $column $value
      }
      foreach column $header {
        if {$column ni {gate clock corner} && ![string is double -strict [dict get $row $column]]} {
          lappend problems "$path, [dict get $row gate]: $column is '[dict get $row $column]'"
        }
      }
      dict lappend gates_at [dict get $row corner] [dict get $row gate]
      lappend gate_rows $row
    }
    if {$header eq ""} {
      lappend problems "$path holds no header"
    }
  }
  set counts [lsort -unique [lmap corner $corners {
    expr {[dict exists $gates_at $corner] ? [llength [lsort -unique [dict get $gates_at $corner]]] : 0}
  }]]
  if {[llength $counts] > 1} {
    lappend problems "the corners list different numbers of gates ([join $counts {, }])"
  }
  verdict [expr {[llength $problems] == 0}] "gate rows" \
    "[llength $gate_rows] gate rows from [llength $tables] gate tables[listing $problems]"
}

# The sign-off run's power figures, from the whole run's report
set power_text "not read"
item "clock power" {
  set channel [open $report_path]
  set text [read $channel]
  close $channel
  set report [json::json2dict $text]

  # Only a run of this very layout gives its power
  if {![info exists ::env(CHECK_FINAL_DEF)] || ![file isfile $::env(CHECK_FINAL_DEF)]} {
    error "no final DEF given in CHECK_FINAL_DEF"
  }
  # A run with a frozen start also lists the start's DEF, so the input is the one whose path ends the final DEF's.
  set signoff_hash ""
  if {[dict exists $report inputs]} {
    dict for {input hash} [dict get $report inputs] {
      if {[string match */6_final.def $input] && [string match */$input $::env(CHECK_FINAL_DEF)]} {
        set signoff_hash $hash
      }
    }
  }
  if {$signoff_hash eq ""} {
    error "no hash of [file tail $::env(CHECK_FINAL_DEF)] under its own path in $report_path"
  }
  if {[lindex [exec sha256sum $::env(CHECK_FINAL_DEF)] 0] ne $signoff_hash} {
    error "the run of $report_path read another layout than $::env(CHECK_FINAL_DEF)"
  }
  foreach name {power_mw clock_power_mw} {
    if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
      error "no figure $name in $report_path"
    }
  }
  set total [dict get $report figures power_mw]
  set clock_power [dict get $report figures clock_power_mw]
  if {$total <= 0} {
    error "power_mw is $total in $report_path"
  }

  # Mode, corner and test of the figure, from the text of the run's total
  set condition ""
  if {[dict exists $report checks power items]} {
    foreach entry [dict get $report checks power items] {
      if {[dict exists $entry name] && [dict get $entry name] eq "total"} {
        regexp {on the run (\S+), mode (\w+), corner (\w+)} [dict get $entry text] -> test mode corner
        if {[info exists corner]} {
          set condition ", $mode mode at $corner, run $test"
        }
      }
    }
  }
  if {$condition eq ""} {
    error "the power check of $report_path names no mode and corner"
  }
  set power_text [format "clock network %.2f mW of %.2f mW, %.1f%%%s" $clock_power $total \
    [expr {100.0 * $clock_power / $total}] $condition]
  verdict 1 "clock power" "$power_text, from $report_path"
}

# Combined table
item "table" {
  set channel [open $output w]
  puts $channel "# Generated by scripts/clock_tree_table.tcl from [join $tables {, }] and $report_path."
  puts $channel "# Late rising arrival at the clock pins less the port driver's delay, in ps."
  puts $channel [join $columns " "]
  foreach corner $corners {
    foreach clock $clocks {
      if {[dict exists $rows "$clock $corner"]} {
        set row [dict get $rows "$clock $corner"]
        puts $channel [join [lmap column $columns {dict get $row $column}] " "]
      }
    }
  }
  puts $channel "# Sign-off power: $power_text"
  puts $channel ""
  puts $channel "# Clock gates: insertion to each gate's clock pin, and from that pin to the clock pins below it, in ps."
  if {[llength $gate_rows] == 0} {
    puts $channel "# No clock gate in the design."
  }
  if {$gate_header ne ""} {
    puts $channel $gate_header
    foreach row [lsort -command {apply {{a b} {
      string compare "[dict get $a corner] [dict get $a gate]" "[dict get $b corner] [dict get $b gate]"
    }}} $gate_rows] {
      puts $channel [join [lmap column $gate_header {dict get $row $column}] " "]
    }
  }
  close $channel
  verdict 1 "table" "written to $output"
}

finish clock_tree
