# Idle power of the final layout at TT, from a dump of idle cycles, by gating group

source [file join [file dirname [info script]] layout_common.tcl]

set check idle_power
set started [clock seconds]
set edges_script [file join [file dirname [info script]] idle_edges.py]

# Gating groups, first match wins
# Patterns are regular expressions on instance names without escapes, taken below the SEU's own instance
# where a top holds it. The clock gates of a gated design (u_gate_* and the u_gate of a generate loop, each
# holding an ICG cell) belong to the clock network. The collars of both macro kinds run the BIST, so they come
# before the lanes and the staging ring. A register at the SEU's top level has no dot before the $_ suffix of its
# kind. OPERAND1 and OPERAND2 stand for the staging macros of each operand, the first and second half.
set groups {
  {clock network} {^clkbuf_|^clkload|(^|\.)u_gate[._]}
  BIST            {^u_regs\.u_bist\.|^u_bist\.|\.u_collar\.}
  free            {^u_station[12]\.|_sync\.|^[^.]*\$_}
  control         {^u_ctrl\.}
  {intake 1}      {^u_intake1\.|^u_align1\.|^u_stage\.g_macro\[(OPERAND1)\]\.}
  {intake 2}      {^u_intake2\.|^u_align2\.|^u_stage\.g_macro\[(OPERAND2)\]\.}
  lanes           {^g_lane\[}
  scan            {^u_scan\.}
  progress        {^u_progress\.}
  store           {^u_store\.}
  registers       {^u_regs\.}
  {AHB domain}    {^u_ahb\.}
}
set group_names [concat [dict keys $groups] other]

# Macro power that the views lack, in mW per macro
set macro_estimates {fakeram7_256x32 1.2 fakeregfile_32x46 0.9}

proc setting_or {variable value} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $value
}

set cycles [setting_or IDLE_CYCLES 2000]
set core_period [setting_or IDLE_CORE_PERIOD 0.851]
set fabric_period [setting_or IDLE_FABRIC_PERIOD 2.5]
set scope [setting_or IDLE_SCOPE seu_idle_tb/dut]

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Views of the TT corner, the layout and its netlist
# No clock is defined. A defined clock gives every pin of its network the clock's own activity and hides
# the dump's, so a gated branch would count as running.
if {[catch {
  set libraries [input_files IDLE_LIBS]
  foreach lib $libraries {
    if {[string match asap7sc7p5t_* [file tail $lib]] && ![string match *_TT_* [file tail $lib]]} {
      error "$lib is not of the TT corner"
    }
  }
  foreach lef [input_files IDLE_LEFS] {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  set design [input_file IDLE_DESIGN]
  if {[file extension $design] eq ".def"} {
    read_def $design
  } else {
    read_verilog $design
    link_design [setting_or IDLE_TOP seu]
  }
} message]} {
  puts "FAIL $check: could not read the design: $message"
  exit 1
}
puts "design $design with [llength $libraries] Liberty views"

# Cells, registers and macros
# A cell without a Liberty view counts only when it has no signal pin, as fill, tap and decap cells have none.
set cells [dict create]
set macros [dict create]
set physical 0
item "views" {
  set db [ord::get_db]

  # The SEU's instance path, empty where it is the top, from its macros
  set seu_prefix ""
  set staging_count 0
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
    if {[regexp {^(.*?)u_stage\.g_macro\[} [get_full_name $cell] -> seu_prefix]} {
      incr staging_count
    } else {
      regexp {^(.*?)g_lane\[} [get_full_name $cell] -> seu_prefix
    }
  }
  set operand1 {}
  set operand2 {}
  for {set macro 0} {$macro < $staging_count} {incr macro} {
    lappend [expr {$macro < $staging_count / 2 ? "operand1" : "operand2"}] $macro
  }
  set groups [string map [list OPERAND1 [join $operand1 |] OPERAND2 [join $operand2 |]] $groups]

  set signal_pins [dict create]
  set missing {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set local $name
    if {$seu_prefix ne "" && [string equal -length [string length $seu_prefix] $seu_prefix $name]} {
      set local [string range $name [string length $seu_prefix] end]
    }
    set master_name [get_property $cell ref_name]
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master isBlock]} {
      dict set macros $name [list $cell $master_name]
      continue
    }
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      if {![dict exists $signal_pins $master_name]} {
        set count 0
        if {$master ne "NULL"} {
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
              incr count
            }
          }
        }
        dict set signal_pins $master_name $count
      }
      if {[dict get $signal_pins $master_name] > 0 || $master eq "NULL"} {
        lappend missing "$name ($master_name)"
      } else {
        incr physical
      }
      continue
    }
    set group other
    foreach {candidate pattern} $groups {
      if {[regexp $pattern $local]} {
        set group $candidate
        break
      }
    }
    dict set cells $name [list $cell $group]
  }
  set unknown_macros {}
  dict for {name entry} $macros {
    if {![dict exists $macro_estimates [lindex $entry 1]]} {
      lappend unknown_macros "$name ([lindex $entry 1])"
    }
  }
  set text "[dict size $cells] cells with a Liberty view, [dict size $macros] macros, $physical physical-only cells"
  if {[llength $missing] > 0} {
    append text ", cells without a view[listing $missing]"
  }
  if {[llength $unknown_macros] > 0} {
    append text ", macros without a power estimate[listing $unknown_macros]"
  }
  verdict [expr {[dict size $cells] > 0 && [llength $missing] == 0 && [llength $unknown_macros] == 0}] "views" $text
}

# Timers without the is_clock_gate property know the kit's clock gates by name only.
proc clock_gate {lib_cell} {
  if {[catch {get_property $lib_cell is_clock_gate} gate]} {
    set gate [string match ICG* [get_name $lib_cell]]
  }
  return $gate
}

set registers [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[dict exists $cells $name] && ![clock_gate [get_lib_cells -of_objects $cell]]} {
    dict set registers $name 1
  }
}

proc group_of {name} {
  return [lindex [dict get $::cells $name] 1]
}

# Parasitics
# Every driver with a load must carry them. Unloaded outputs, such as the unused carry outputs of full
# adders, have none in the extraction.
item "parasitics" {
  set spef [input_file IDLE_SPEF]
  sta::redirect_string_begin
  read_spef $spef
  set spef_log [sta::redirect_string_end]
  set spef_warnings [regexp -all -line {^\[?(WARNING|ERROR)} $spef_log]
  puts -nonewline $spef_log

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "no annotation report"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "no count of partly annotated drivers"
  }
  set loaded {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  verdict [expr {[llength $loaded] == 0 && $partial == 0 && $spef_warnings == 0}] "parasitics" \
    "$spef: [llength $loaded] loaded drivers without parasitics, $partial in part,\
     [expr {$unannotated - [llength $loaded]}] unloaded, $spef_warnings warnings in reading it[listing $loaded]"
}

# Port loads and drivers
# The port file is written in ns and pF, while the kit's Liberty counts in ps and fF.
item "port constraints" {
  set sdc [input_file IDLE_SDC]
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $sdc
  set ports [llength [get_ports *]]
  verdict [expr {$ports > 0}] "port constraints" "$sdc on $ports ports"
}

# Activity of every pin from the dump
item "activity" {
  set dump [input_file IDLE_VCD]
  # Some timers read a dump only while a clock is defined. A virtual one serves, and it is removed before the
  # analysis.
  create_clock -name dump_reference -period $core_period
  sta::redirect_string_begin
  set refused [catch {read_vcd -scope $scope $dump} message]
  set vcd_log [sta::redirect_string_end]
  delete_clock [get_clocks dump_reference]
  puts -nonewline $vcd_log
  if {$refused} {
    error "read_vcd refused $dump under $scope ($message)"
  }
  if {![regexp {Annotated (\d+) pin activities} $vcd_log -> annotated]} {
    error "no count of annotated pins from read_vcd"
  }
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set counts [dict create]
  set unannotated_pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$} $line] || $line eq "Unannotated pins:"} {
      continue
    } elseif {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
      dict set counts $origin $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend unannotated_pins $pin
    } else {
      error "cannot read the annotation report line \"$line\""
    }
  }
  if {![dict exists $counts unannotated]} {
    error "no count of unannotated pins"
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set from_dump [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
  set share [expr {$pins > 0 ? 100.0 * $from_dump / $pins : 0.0}]
  verdict [expr {$share >= 99.9}] "activity" \
    [format "%d of %d pins (%.2f%%) take their activity from %s under %s, %s unannotated%s" $from_dump $pins \
       $share $dump $scope [dict get $counts unannotated] [listing $unannotated_pins]]
}

# Clock trees from the ports, through buffers, inverters and clock gates
# The port's net is found through the database, since not every timer takes a port for -of_objects.
proc trace_clock {port} {
  set tree [dict create cells {} sinks {} others {}]
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "nothing is connected to $port"
  }
  set nets [list [get_nets [[$bterm getNet] getName]]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set through [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
      if {[clock_gate $lib_cell]} {
        set through [get_property $pin is_clock]
      }
      if {$through} {
        dict lappend tree cells [get_full_name $cell]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend nets $next
          }
        }
      } elseif {[get_property $pin is_clock]} {
        dict lappend tree sinks [list [get_full_name $cell] [get_full_name $pin]]
      } else {
        dict lappend tree others [get_full_name $pin]
      }
    }
  }
  return $tree
}

set clock_ports {core_clk ahb_hclk}
set sinks [dict create]
set clock_of [dict create]
item "clock network" {
  set outside {}
  set tree_cells 0
  set texts {}
  foreach port $clock_ports {
    set tree [trace_clock $port]
    foreach name [dict get $tree cells] {
      incr tree_cells
      if {![dict exists $cells $name]} {
        lappend outside "$name (no view)"
      } elseif {[group_of $name] ne "clock network"} {
        lappend outside "$name ([group_of $name])"
      }
    }
    dict set sinks $port [dict get $tree sinks]
    foreach sink [dict get $tree sinks] {
      dict set clock_of [lindex $sink 0] $port
    }
    lappend texts "$port [llength [dict get $tree cells]] tree cells, [llength [dict get $tree sinks]] clock pins,\
      [llength [dict get $tree others]] other loads[listing [dict get $tree others]]"
  }
  set named 0
  dict for {name entry} $cells {
    if {[lindex $entry 1] eq "clock network"} {
      incr named
    }
  }
  set unclocked [lmap name [dict keys $registers] {
    if {[dict exists $clock_of $name]} continue
    set name
  }]
  set text "[join $texts {; }]; $named cells in the group, $tree_cells on a tree"
  if {[llength $outside] > 0} {
    append text ", tree cells outside the group[listing $outside]"
  }
  if {[llength $unclocked] > 0} {
    append text ", registers on no tree[listing $unclocked]"
  }
  verdict [expr {[llength $outside] == 0 && [llength $unclocked] == 0}] "clock network" $text
}

# Rising edges in the window at every clock pin, counted in the dump
set window_ns 0.0
set rising [dict create]
set edges_counted 0
item "window clock" {
  set work [file dirname [setting_or IDLE_TABLE [file join [pwd] idle_power.txt]]]
  file mkdir $work
  set paths_file [file join $work idle_clock_pins.txt]
  set channel [open $paths_file w]
  puts $channel [join $clock_ports "\n"]
  dict for {port entries} $sinks {
    foreach entry $entries {
      puts $channel [lindex $entry 1]
    }
  }
  close $channel
  set output [exec python3 $edges_script [input_file IDLE_VCD] $scope $paths_file]
  set missing {}
  foreach line [split $output "\n"] {
    if {[regexp {^window (\d+) (\d+) (\S+)$} $line -> first last unit]} {
      set window_ns [expr {($last - $first) * $unit * 1e9}]
    } elseif {[regexp {^edges (\S+) (\d+) (\d+)$} $line -> path count transitions]} {
      dict set rising $path $count
    } elseif {[regexp {^missing (\S+)$} $line -> path]} {
      lappend missing $path
    } else {
      error "cannot read the edge count line \"$line\""
    }
  }
  set counts {}
  set good 1
  foreach {port period} [list core_clk $core_period ahb_hclk $fabric_period] {
    set count [expr {[dict exists $rising $port] ? [dict get $rising $port] : 0}]
    set expected [expr {$window_ns / $period}]
    if {abs($count - $expected) > 1.0} {
      set good 0
    }
    lappend counts [format "%s %d rising edges (%.1f expected)" $port $count $expected]
  }
  set length_ok [expr {abs($window_ns - $cycles * $core_period) <= $core_period}]
  set edges_counted [expr {$good && $length_ok && [llength $missing] == 0}]
  verdict $edges_counted "window clock" \
    [format "window of %.3f ns for %d core_clk cycles of %.3f ns, %s%s" $window_ns $cycles $core_period \
       [join $counts ", "] [expr {[llength $missing] ? ", clock pins missing from the dump[listing $missing]" : ""}]]
}

# Flops and macros that saw a rising edge
set clocked [dict create]
dict for {port entries} $sinks {
  foreach entry $entries {
    lassign $entry name path
    if {[dict exists $rising $path] && [dict get $rising $path] > 0} {
      dict set clocked $name 1
    }
  }
}

# Power by group, macros apart
set columns {internal switching leakage total}
foreach group [concat $group_names macros] {
  foreach column [concat cells flops clocked $columns] {
    set figure($group,$column) 0
  }
}
set reported_total ""
item "power" {
  sta::redirect_string_begin
  report_power -digits 4
  set report [sta::redirect_string_end]
  puts -nonewline $report
  set rows 0
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> row \
           internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
          error "cannot read the power report line \"$line\""
        }
      }
      incr rows
      if {$row eq "Total"} {
        set reported_total $total
      }
    }
  }
  if {$rows != 6 || $reported_total eq ""} {
    error "the power report has $rows of its 6 rows"
  }

  set scene [sta::cmd_scene]
  set members [list]
  dict for {name entry} $cells {
    lappend members $name {*}$entry
  }
  dict for {name entry} $macros {
    lappend members $name [lindex $entry 0] macros
  }
  foreach {name cell group} $members {
    set values [sta::instance_power $cell $scene]
    if {[llength $values] != 4} {
      error "no power of $name"
    }
    foreach column $columns value $values {
      set figure($group,$column) [expr {$figure($group,$column) + $value}]
    }
    incr figure($group,cells)
    if {[dict exists $registers $name] || $group eq "macros"} {
      incr figure($group,flops)
      if {[dict exists $clocked $name]} {
        incr figure($group,clocked)
      }
    }
  }
  set summed 0.0
  foreach group [concat $group_names macros] {
    set summed [expr {$summed + $figure($group,total)}]
  }
  set difference [expr {abs($summed - $reported_total) / max($reported_total, 1e-12)}]
  verdict [expr {$difference <= 1e-3}] "power" \
    [format "%s mW by instance against %s mW in the report, %.3f%% apart" [milliwatts $summed] \
       [milliwatts $reported_total] [expr {100.0 * $difference}]]
}

# Flops clocked in the window
# Macros are counted by their clock pins too, but apart from the flops.
set core_flops 0
set core_clocked 0
set fabric_flops 0
set fabric_clocked 0
dict for {name value} $registers {
  set port [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : ""}]
  if {$port eq "core_clk"} {
    incr core_flops
    incr core_clocked [dict exists $clocked $name]
  } elseif {$port eq "ahb_hclk"} {
    incr fabric_flops
    incr fabric_clocked [dict exists $clocked $name]
  }
}
set macros_clocked 0
dict for {name entry} $macros {
  incr macros_clocked [dict exists $clocked $name]
}
item "clock edges" {
  if {$core_flops == 0} {
    error "no flop on the core_clk tree"
  }
  if {!$edges_counted} {
    error "the window holds no count of clock edges"
  }
  set still [expr {$core_flops - $core_clocked}]
  verdict 1 "clock edges" [format "%d of %d core_clk flops saw a rising clock edge and %d (%.1f%%) none,\
    %d of %d macros and %d of %d ahb_hclk flops saw one" $core_clocked $core_flops $still \
    [expr {100.0 * $still / $core_flops}] $macros_clocked [dict size $macros] $fabric_clocked $fabric_flops]
}

# Table
foreach column [concat cells flops clocked $columns] {
  set sum($column) 0
  foreach group $group_names {
    set sum($column) [expr {$sum($column) + $figure($group,$column)}]
  }
}
set cells_total $sum(total)
set network_total $figure(clock network,total)
set estimate 0.0
dict for {name entry} $macros {
  if {[dict exists $macro_estimates [lindex $entry 1]]} {
    set estimate [expr {$estimate + [dict get $macro_estimates [lindex $entry 1]]}]
  }
}

set format "%-24s %7s %6s %8s %9s %9s %9s %9s %6s"
set lines [list \
  [format "Idle power at TT over %d core_clk cycles (%.3f ns), in mW" $cycles $window_ns] \
  "" \
  [format $format group cells flops clocked internal switching leakage total share]]
foreach group [concat $group_names macros] {
  if {$group eq "other" && $figure(other,cells) == 0} {
    continue
  }
  set share [expr {$group eq "macros" || $cells_total <= 0 ? "-" :
    [format %.1f%% [expr {100.0 * $figure($group,total) / $cells_total}]]}]
  set row [list $group $figure($group,cells) $figure($group,flops) $figure($group,clocked)]
  foreach column $columns {
    lappend row [milliwatts $figure($group,$column)]
  }
  if {$group eq "macros"} {
    lappend lines [format $format {cells and clock network} $sum(cells) $sum(flops) $sum(clocked) \
      [milliwatts $sum(internal)] [milliwatts $sum(switching)] [milliwatts $sum(leakage)] [milliwatts $sum(total)] \
      100.0%]
    lappend lines [format $format "macros (views)" {*}[lrange $row 1 end] -]
  } else {
    lappend lines [format $format {*}$row $share]
  }
}
lappend lines [format $format "macros (estimate)" [dict size $macros] "" "" "" "" "" [format %.3f $estimate] -]
lappend lines ""
lappend lines [format "core_clk flops with a rising clock edge: %d of %d, macros %d of %d, ahb_hclk flops %d of %d" \
  $core_clocked $core_flops $macros_clocked [dict size $macros] $fabric_clocked $fabric_flops]

# Cells outside every group, by name with the digits left out
if {$figure(other,cells) > 0} {
  set families [dict create]
  dict for {name entry} $cells {
    if {[lindex $entry 1] eq "other"} {
      dict incr families [regsub -all {\d+} $name N]
    }
  }
  set shown [lrange [lsort -stride 2 -index 1 -integer -decreasing $families] 0 15]
  lappend lines "" "other cells by name: [join [lmap {family count} $shown {set _ "$family $count"}] {, }]"
}
puts [join $lines "\n"]

item "table" {
  set path [setting_or IDLE_TABLE [file join [pwd] idle_power.txt]]
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
  verdict 1 "table" "written to $path"
}

# Verdict
puts "analysis took [expr {[clock seconds] - $started}] s"
if {$checked_items == 0 || $failed_items > 0} {
  puts "FAIL $check: $failed_items of $checked_items items failed"
  exit 1
}
puts [format "PASS %s: cells and clock network %s mW (clock network %s mW), macros %s mW in the views and %.1f mW\
  estimated, %d of %d core_clk flops clocked in %d cycles" $check [milliwatts $cells_total] \
  [milliwatts $network_total] [milliwatts $figure(macros,total)] $estimate $core_clocked $core_flops $cycles]
exit 0
