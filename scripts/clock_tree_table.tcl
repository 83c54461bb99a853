#!/usr/bin/env tclsh
# Clock tree tables of the corners in one, with the clock network's share of the sign-off power figure

package require json
source [file join [file dirname [info script]] layout_common.tcl]

if {$argc < 3} {
  puts "FAIL clock_tree: usage: clock_tree_table.tcl OUTPUT SIGNOFF_REPORT TABLE..."
  exit 1
}
set tables [lassign $argv output report_path]
set clocks {core_clk ahb_hclk}
set corners {TT SS FF}
set gate_corners {TT SS}
set words {clock corner parasitics reg_slew_pin}
set macro_fields {macro_min_ps macro_max_ps macro_mean_ps macro_slew_ps macro_slew_pin}
set gate_fields {gate_slew_ps gate_slew_pin}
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
        if {$column in {macro_slew_pin gate_slew_pin} && $value ne "-"} {
          continue
        }
        if {$value eq "-" && (($column in $macro_fields && [dict get $row macro_pins] eq "0")
            || ($column in $gate_fields && [dict get $row gates] eq "0")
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

# Worst slew by pin kind at each corner, over both clocks
set slew_kinds {reg "register clock pins" gate "gate clock pins" macro "macro clock pins"}
set slew_lines {}
item "clock pin slew" {
  set problems {}
  set texts {}
  foreach corner $corners {
    set parts {}
    foreach {kind label} $slew_kinds {
      set worst {}
      foreach clock $clocks {
        if {![dict exists $rows "$clock $corner" ${kind}_slew_ps]} {
          lappend problems "no ${kind}_slew_ps of $clock at $corner"
          continue
        }
        set row [dict get $rows "$clock $corner"]
        set value [dict get $row ${kind}_slew_ps]
        if {[string is double -strict $value] && ($worst eq "" || $value > [lindex $worst 0])} {
          set worst [list $value [dict get $row ${kind}_slew_pin] $clock]
        }
      }
      if {$worst eq ""} {
        lappend problems "no $label measured at $corner"
        continue
      }
      lappend slew_lines [format "# %s %-20s %6.1f  %s (%s)" $corner $label {*}$worst]
      lappend parts [format "%s %.1f ps" $label [lindex $worst 0]]
    }
    if {[llength $parts] > 0} {
      lappend texts "$corner [join $parts {, }]"
    }
  }
  verdict [expr {[llength $problems] == 0}] "clock pin slew" "[join $texts {; }][listing $problems]"
}

# Rows of the gates' tables, which stand beside the corner tables, one row a gate and one for the ungated part
# of each clock. Figures below a gate that clocks nothing are "-", which fails.
set gate_columns {gate clock corner clk_ps below_min_ps below_max_ps below_mean_ps below_skew_ps registers macro_pins
  port_registers buffers inverters reg_slew_ps gate_slew_ps macro_slew_ps}
set gate_counts {registers macro_pins port_registers buffers inverters}
set gate_figures {clk_ps below_min_ps below_max_ps below_mean_ps below_skew_ps reg_slew_ps gate_slew_ps macro_slew_ps}
set gate_rows [dict create]
item "gate rows" {
  set problems {}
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
        if {[lrange $header 0 end] ne [lrange $gate_columns 0 end]} {
          lappend problems "$path has the columns '$header', not '[lrange $gate_columns 0 end]'"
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
      set name [dict get $row gate]
      set ungated [expr {$name eq "ungated"}]
      set clocks_nothing [expr {[dict get $row registers] eq "0" && [dict get $row macro_pins] eq "0"}]
      foreach column [concat $gate_counts $gate_figures] {
        set value [dict get $row $column]
        if {[string is double -strict $value]} {
          continue
        }
        if {$value eq "-" && (($column eq "gate_slew_ps" && $ungated)
            || ($column eq "reg_slew_ps" && [dict get $row registers] == 0)
            || ($column eq "macro_slew_ps" && [dict get $row macro_pins] == 0)
            || ([string match below_* $column] && $ungated && $clocks_nothing))} {
          continue
        }
        lappend problems "$path, $name: $column is '$value'"
      }
      set corner [dict get $row corner]
      set key [list [dict get $row clock] $name]
      if {[dict exists $gate_rows $corner $key]} {
        lappend problems "$path lists $name of [dict get $row clock] twice"
      }
      dict set gate_rows $corner $key $row
    }
    if {$header eq ""} {
      lappend problems "$path holds no header"
    }
  }

  # Every corner lists the same gates, with the same cells below each
  set present {}
  foreach corner $corners {
    if {[dict exists $gate_rows $corner]} {
      lappend present $corner
    } else {
      lappend problems "no gate rows at $corner"
    }
  }
  set first [lindex $present 0]
  if {$first ne ""} {
    foreach corner [lrange $present 1 end] {
      if {[lsort [dict keys [dict get $gate_rows $corner]]] ne [lsort [dict keys [dict get $gate_rows $first]]]} {
        lappend problems "$corner lists other gates than $first"
        continue
      }
      dict for {key row} [dict get $gate_rows $corner] {
        foreach column $gate_counts {
          if {[dict get $row $column] ne [dict get $gate_rows $first $key $column]} {
            lappend problems "[lindex $key 1] of [lindex $key 0]: $column is [dict get $row $column] at $corner and\
              [dict get $gate_rows $first $key $column] at $first"
          }
        }
      }
    }
  }
  set gates 0
  if {$first ne ""} {
    foreach key [dict keys [dict get $gate_rows $first]] {
      if {[lindex $key 1] ne "ungated"} {
        incr gates
      }
    }
  }
  verdict [expr {[llength $problems] == 0}] "gate rows" \
    "$gates gates and the ungated parts of [llength $clocks] clocks at [join [dict keys $gate_rows] {, }][listing $problems]"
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
  puts $channel "# Late rising arrival at the clock pins less the port driver's delay, and worst slew, in ps."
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
  puts $channel "# Worst slew by pin kind over both clocks, in ps"
  foreach line $slew_lines {
    puts $channel $line
  }

  # Gates of the corners side by side. The ungated rows count from the block's clock pin.
  foreach corner $gate_corners {
    if {![dict exists $gate_rows $corner]} {
      close $channel
      error "no gate rows at $corner"
    }
  }
  puts $channel ""
  puts $channel "# Clock gates at [join $gate_corners { and }]: insertion to each gate's clock pin, from that pin to the clock\
    pins below it, and the worst slew at its registers, its own clock pin and its macros, in ps."
  set merged_columns [concat {gate clock} $gate_counts]
  foreach corner $gate_corners {
    foreach column $gate_figures {
      lappend merged_columns ${column}_$corner
    }
  }
  set merged [list $merged_columns]
  set first [lindex $gate_corners 0]
  foreach clock $clocks {
    set names {}
    foreach key [dict keys [dict get $gate_rows $first]] {
      if {[lindex $key 0] eq $clock && [lindex $key 1] ne "ungated"} {
        lappend names [lindex $key 1]
      }
    }
    foreach name [concat ungated [lsort -dictionary $names]] {
      set key [list $clock $name]
      if {![dict exists $gate_rows $first $key]} {
        continue
      }
      set line [list $name $clock]
      foreach column $gate_counts {
        lappend line [dict get $gate_rows $first $key $column]
      }
      foreach corner $gate_corners {
        foreach column $gate_figures {
          lappend line [dict get $gate_rows $corner $key $column]
        }
      }
      lappend merged $line
    }
  }
  set widths [lrepeat [llength $merged_columns] 0]
  foreach line $merged {
    set index 0
    foreach value $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  foreach line $merged {
    set cells {}
    foreach value $line width $widths {
      lappend cells [format "%-*s" $width $value]
    }
    puts $channel [string trimright [join $cells "  "]]
  }
  close $channel
  verdict 1 "table" "written to $output"
}

finish clock_tree
