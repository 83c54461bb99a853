# Insertion delay, skew, slew and cells of each clock tree of the final layout, at one corner

source [file join [file dirname [info script]] layout_common.tcl]

if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {TT SS FF}} {
  puts "FAIL clock_tree: CHECK_CORNER must be TT, SS or FF"
  exit 1
}
set corner $::env(CHECK_CORNER)
set check clock_tree_$corner
set clocks {core_clk ahb_hclk}
set shown_sinks 5

proc optional_file {variable} {
  if {[info exists ::env($variable)] && [file isfile $::env($variable)]} {
    return $::env($variable)
  }
  return ""
}

# Design, views of the corner and constraints
# Only one corner's Liberty is loaded, because a session with several would time each cell at all of them.
if {[catch {
  set design [input_file CHECK_DESIGN]
  set odb [expr {[file extension $design] eq ".odb"}]
  if {!$odb} {
    foreach lef [input_files CHECK_LEFS] {
      read_lef $lef
    }
  }
  set cell_libs 0
  foreach lib [input_files CHECK_LIBS] {
    if {[string match asap7sc7p5t_* [file tail $lib]]} {
      if {![string match *_${corner}_* [file tail $lib]]} {
        error "$lib is not of the $corner corner"
      }
      incr cell_libs
    }
    read_liberty $lib
  }
  if {$cell_libs == 0} {
    error "CHECK_LIBS holds no cell library"
  }
  if {$odb} {
    read_db $design
  } else {
    read_verilog $design
    link_design $::env(CHECK_TOP)
  }
  # The constraints propagate the clocks once the tree is built.
  set ::clock_tree_built 1
  foreach sdc [input_files CHECK_SDC] {
    read_sdc $sdc
  }
} message]} {
  puts "FAIL $check: could not read the design: $message"
  exit 1
}
set ps [expr {[sta::unit_scale time] / 1e-12}]
puts "design $design, $cell_libs cell libraries of the $corner corner"

# Parasitics
# Sign-off's own extraction is taken only when its run read the same DEF as this layout's, by the hash that
# the run's report keeps. Otherwise the flow's extraction stands in.
set extraction none
item "extraction" {
  set spef ""
  set reason ""
  set signoff_spef [optional_file CHECK_SIGNOFF_SPEF]
  if {$signoff_spef ne ""} {
    set channel [open [input_file CHECK_SIGNOFF_REPORT]]
    set report [read $channel]
    close $channel
    # A run with a frozen start also lists the start's DEF, so the hash is the one under the final DEF's own path.
    set signoff_hash ""
    foreach {match input hash} [regexp -all -inline {"([^"]*6_final\.def)":\s*"([0-9a-f]{64})"} $report] {
      if {$::env(CHECK_FINAL_DEF) eq $input || [string match */$input $::env(CHECK_FINAL_DEF)]} {
        set signoff_hash $hash
      }
    }
    if {$signoff_hash eq ""} {
      error "no hash of $::env(CHECK_FINAL_DEF) under its own path in $::env(CHECK_SIGNOFF_REPORT)"
    }
    set layout_hash [lindex [exec sha256sum [input_file CHECK_FINAL_DEF]] 0]
    if {$layout_hash eq $signoff_hash} {
      set spef $signoff_spef
      set extraction signoff
    } else {
      set reason ", because the sign-off run read another DEF than $::env(CHECK_FINAL_DEF)"
    }
  } else {
    set reason ", because there is no sign-off extraction of the $corner corner"
  }
  if {$spef eq ""} {
    set spef [input_file CHECK_SPEF]
    set extraction flow
  }
  read_spef $spef
  verdict 1 "extraction" "$extraction extraction $spef$reason"
}

# Macros and registers of the design
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros [dict create]
foreach master [lsort -unique $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $master"] {
    dict set macros [get_full_name $cell] 1
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $macros $name]} {
    dict set registers $name 1
  }
}
puts "[dict size $registers] registers and [dict size $macros] macros in the design"

# The net of a top port, found through the database, since not every timer takes a port for -of_objects
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "nothing is connected to [get_full_name $port]"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# Buffers, inverters, clock gates and clock pins below a clock port
# A load that is none of these is returned too, since the count of the tree's cells would stop short at it.
# Each cell and clock pin is also given the gate that it hangs below, or "" where no gate is above it.
# Gates are the cells of the kit's integrated clock gate family.
proc trace_clock {port} {
  set tree [dict create buffers {} inverters {} gates {} sinks {} others {} drivers [list [get_full_name $port]] \
              owners [dict create]]
  set nets [list [list [port_net $port] ""]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net owner
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set gate [expr {[string match ICG* [get_property $cell ref_name]] && [get_property $pin is_clock]}]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] || $gate} {
        if {$gate} {
          dict lappend tree gates $cell
        } else {
          dict lappend tree [expr {[get_property $lib_cell is_buffer] ? "buffers" : "inverters"}] $cell
        }
        dict set tree owners [get_full_name $cell] $owner
        set below [expr {$gate ? [get_full_name $cell] : $owner}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict lappend tree drivers [get_full_name $output]
          lappend nets [list [get_nets -of_objects $output] $below]
        }
      } elseif {[get_property $pin is_clock]} {
        dict lappend tree sinks $pin
        dict set tree owners [get_full_name $pin] $owner
      } else {
        dict lappend tree others $pin
      }
    }
  }
  return $tree
}

# Late rising arrival in ps
proc arrival {pin} {
  global ps
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no arrival at [get_full_name $pin]: $value"
  }
  return [expr {$value * $ps}]
}

# Worst transition in ps
proc slew {pin} {
  global ps
  set value [get_property $pin slew_max]
  if {![string is double -strict $value] || $value < 0 || $value * $ps > 1e6} {
    error "no slew at [get_full_name $pin]: $value"
  }
  return [expr {$value * $ps}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

proc figures {values} {
  return [format "%.1f to %.1f ps, mean %.1f, skew %.1f" {*}[spread $values]]
}

proc show_sinks {title entries} {
  puts "== $title (insertion, ps)"
  foreach entry $entries {
    puts [format "  %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

# The planned late group: the registers that the tree hangs on leaf buffers of their own
set late_group [dict create]
item "late group" {
  set patterns [setting [read_settings [input_file CHECK_SETTINGS]] SKEW_REGISTERS]
  foreach pattern $patterns {
    foreach cell [get_cells -quiet -hierarchical $pattern] {
      if {[dict exists $registers [get_full_name $cell]]} {
        dict set late_group [get_full_name $cell] 1
      }
    }
  }
  verdict [expr {[dict size $late_group] > 0}] "late group" \
    "[dict size $late_group] registers match SKEW_REGISTERS ($patterns)"
}

# Port registers, on a path from an input or to an output
# Clock ports and inputs that case analysis holds are left out, so that scan_en and bist_mode do not make
# every register a port register.
set port_registers [dict create]
item "port registers" {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
      lappend inputs $port
    }
  }
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs enabled]] {
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  verdict [expr {[dict size $port_registers] > 0}] "port registers" \
    "[dict size $port_registers] registers on paths from [llength $inputs] inputs or to [llength [all_outputs]] outputs"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each clock's tree
# A figure that was not measured stays "-" in its row.
set columns {clock corner parasitics driver_ps registers reg_min_ps reg_max_ps reg_mean_ps reg_skew_ps late_group
  skew_without_late_ps macro_pins macros macro_min_ps macro_max_ps macro_mean_ps buffers inverters gates
  gated_registers port_registers port_mean_ps port_min_offset_ps port_max_offset_ps gated_port_registers
  gated_port_mean_ps free_port_mean_ps gated_less_free_ps reg_slew_ps reg_slew_pin gate_slew_ps gate_slew_pin
  macro_slew_ps macro_slew_pin}
set gate_columns {gate clock corner clk_ps below_min_ps below_max_ps below_mean_ps below_skew_ps registers macro_pins
  port_registers buffers inverters reg_slew_ps gate_slew_ps macro_slew_ps}
set gate_rows {}
set slew_pins {}
set reached_registers [dict create]
set reached_macro_pins [dict create]
set network_drivers {}
set rows {}
foreach clock $clocks {
  set row [dict create clock $clock corner $corner parasitics $extraction]
  foreach column [lrange $columns 3 end] {
    dict set row $column -
  }
  set register_sinks {}
  set macro_sinks {}

  item "$clock network" {
    set port [get_ports $clock]
    set tree [trace_clock $port]
    lappend network_drivers {*}[dict get $tree drivers]

    # The constraints put a driver on the port, whose delay shows in the arrival at the port's loads. It
    # is taken off, so the figures below count from the block's clock pin.
    set roots [get_pins -quiet -of_objects [port_net $port] -filter "direction == input"]
    if {[llength $roots] == 0} {
      error "nothing is connected to $clock"
    }
    set driver_ps [tcl::mathfunc::min {*}[lmap pin $roots {arrival $pin}]]
    dict set row driver_ps [format %.1f $driver_ps]

    set masters [dict create]
    foreach cell [concat [dict get $tree buffers] [dict get $tree inverters]] {
      dict incr masters [get_property $cell ref_name]
    }
    dict set row buffers [llength [dict get $tree buffers]]
    dict set row inverters [llength [dict get $tree inverters]]
    set others [lmap pin [dict get $tree others] {get_full_name $pin}]
    verdict [expr {[llength $others] == 0}] "$clock network" \
      [format "%d buffers, %d inverters, %d clock pins, port driver %.1f ps%s" [dict get $row buffers] \
         [dict get $row inverters] [llength [dict get $tree sinks]] $driver_ps \
         [expr {[llength $others] ? ", loads that are neither[listing $others]" : ""}]]
    puts "$clock tree cells: [lsort -stride 2 -index 0 $masters]"
    set families [dict create]
    foreach cell [concat [dict get $tree buffers] [dict get $tree inverters]] {
      dict incr families [regsub -all {\d+} [get_full_name $cell] N]
    }
    puts "$clock tree cells by name: [lsort -stride 2 -index 0 $families]"

    # Sinks, registers apart from macro pins, each with the gate above it
    foreach pin [dict get $tree sinks] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set entry [list $cell [expr {[arrival $pin] - $driver_ps}] [get_full_name $pin] \
                   [dict get $tree owners [get_full_name $pin]] [slew $pin]]
      if {[dict exists $macros $cell]} {
        lappend macro_sinks $entry
        dict set reached_macro_pins [get_full_name $pin] $clock
      } else {
        lappend register_sinks $entry
        dict set reached_registers $cell $clock
      }
    }
  }

  if {[llength $register_sinks] == 0} {
    verdict 0 "$clock registers" "$clock reaches no register"
  } else {
    item "$clock registers" {
      set values [lmap entry $register_sinks {lindex $entry 1}]
      lassign [spread $values] low high mean skew
      dict set row registers [llength $values]
      dict set row reg_min_ps [format %.1f $low]
      dict set row reg_max_ps [format %.1f $high]
      dict set row reg_mean_ps [format %.1f $mean]
      dict set row reg_skew_ps [format %.1f $skew]

      set late {}
      set rest {}
      foreach entry $register_sinks {
        if {[dict exists $late_group [lindex $entry 0]]} {
          lappend late $entry
        } else {
          lappend rest $entry
        }
      }
      if {[llength $rest] == 0} {
        error "every register of $clock is in the late group"
      }
      set rest_values [lmap entry $rest {lindex $entry 1}]
      dict set row late_group [llength $late]
      dict set row skew_without_late_ps [format %.1f [lindex [spread $rest_values] 3]]
      set text "[llength $values] registers, [figures $values]"
      if {[llength $late] > 0} {
        append text "; without the [llength $late] of the late group, [figures $rest_values];\
          the late group [figures [lmap entry $late {lindex $entry 1}]]"
      } else {
        append text "; none in the late group"
      }
      verdict 1 "$clock registers" $text

      set sorted [lsort -real -index 1 $register_sinks]
      show_sinks "$clock at $corner, earliest registers" [lrange $sorted 0 [expr {$shown_sinks - 1}]]
      show_sinks "$clock at $corner, latest registers" [lreverse [lrange $sorted end-[expr {$shown_sinks - 1}] end]]
      set sorted_rest [lsort -real -index 1 $rest]
      show_sinks "$clock at $corner, latest registers outside the late group" \
        [lreverse [lrange $sorted_rest end-[expr {$shown_sinks - 1}] end]]
    }
  }

  # Clock gates: insertion to each gate's clock pin, then from the gate to the registers and macro clock
  # pins below it. The part of the tree above every gate has a row of its own, named "ungated", whose figures
  # count from the block's clock pin.
  item "$clock gates" {
    set gates [dict get $tree gates]
    dict set row gates [llength $gates]
    set below_gate [dict create]
    foreach entry [concat $register_sinks $macro_sinks] {
      dict lappend below_gate [lindex $entry 3] $entry
    }
    set cells_below [dict create]
    foreach kind {buffers inverters} {
      foreach cell [dict get $tree $kind] {
        set owner [dict get $tree owners [get_full_name $cell]]
        set count [expr {[dict exists $cells_below $owner $kind] ? [dict get $cells_below $owner $kind] : 0}]
        dict set cells_below $owner $kind [incr count]
      }
    }
    set gated_registers 0
    set empty {}
    set insertions {}
    set delays_below {}
    foreach gate [concat [list ""] $gates] {
      if {$gate eq ""} {
        set name ""
        set insertion 0.0
        set gate_slew -
      } else {
        set name [get_full_name $gate]
        set clock_pin [get_pins -of_objects $gate -filter "is_clock == 1"]
        set insertion [expr {[arrival $clock_pin] - $driver_ps}]
        set gate_slew [format %.1f [slew $clock_pin]]
        lappend insertions $insertion
      }
      set gate_row [dict create gate [expr {$gate eq "" ? "ungated" : $name}] clock $clock corner $corner \
                      clk_ps [format %.1f $insertion] below_min_ps - below_max_ps - below_mean_ps - below_skew_ps - \
                      registers 0 macro_pins 0 port_registers 0 reg_slew_ps - gate_slew_ps $gate_slew macro_slew_ps -]
      foreach kind {buffers inverters} {
        dict set gate_row $kind [expr {[dict exists $cells_below $name $kind] ? [dict get $cells_below $name $kind] : 0}]
      }
      set entries [expr {[dict exists $below_gate $name] ? [dict get $below_gate $name] : {}}]
      if {[llength $entries] == 0} {
        if {$gate ne ""} {
          lappend empty $name
        }
      } else {
        set delays [lmap entry $entries {expr {[lindex $entry 1] - $insertion}}]
        if {$gate ne ""} {
          lappend delays_below {*}$delays
        }
        lassign [spread $delays] low high average skew
        dict set gate_row below_min_ps [format %.1f $low]
        dict set gate_row below_max_ps [format %.1f $high]
        dict set gate_row below_mean_ps [format %.1f $average]
        dict set gate_row below_skew_ps [format %.1f $skew]
        set slews [dict create reg_slew_ps {} macro_slew_ps {}]
        foreach entry $entries {
          if {[dict exists $macros [lindex $entry 0]]} {
            dict incr gate_row macro_pins
            dict lappend slews macro_slew_ps [lindex $entry 4]
          } else {
            dict incr gate_row registers
            dict lappend slews reg_slew_ps [lindex $entry 4]
            if {$gate ne ""} {
              incr gated_registers
            }
            if {[dict exists $port_registers [lindex $entry 0]]} {
              dict incr gate_row port_registers
            }
          }
        }
        dict for {column values} $slews {
          if {[llength $values] > 0} {
            dict set gate_row $column [format %.1f [tcl::mathfunc::max {*}$values]]
          }
        }
      }
      lappend gate_rows $gate_row
      puts [format "  %-37s clock pin %6.1f ps, %5d registers, %2d macro pins, below %s to %s ps (mean %s,\
        skew %s), %3d buffers, slew at registers %s, gate %s, macros %s ps" \
        [expr {$gate eq "" ? "ungated part" : "gate $name"}] $insertion \
        [dict get $gate_row registers] [dict get $gate_row macro_pins] [dict get $gate_row below_min_ps] \
        [dict get $gate_row below_max_ps] [dict get $gate_row below_mean_ps] [dict get $gate_row below_skew_ps] \
        [expr {[dict get $gate_row buffers] + [dict get $gate_row inverters]}] [dict get $gate_row reg_slew_ps] \
        [dict get $gate_row gate_slew_ps] [dict get $gate_row macro_slew_ps]]
    }
    dict set row gated_registers $gated_registers
    if {[llength $gates] == 0} {
      verdict 1 "$clock gates" "no clock gate on $clock"
    } else {
      set text "[llength $gates] gates with $gated_registers registers behind them; clock pins [figures $insertions]"
      if {[llength $delays_below] > 0} {
        append text "; gate to its registers and macros [figures $delays_below]"
      }
      set buffers_below 0
      dict for {owner counts} $cells_below {
        if {$owner ne ""} {
          incr buffers_below [tcl::mathop::+ {*}[dict values $counts]]
        }
      }
      append text "; $buffers_below buffers and inverters below the gates"
      verdict [expr {[llength $empty] == 0}] "$clock gates" \
        "$text[expr {[llength $empty] ? ", gates that clock nothing[listing $empty]" : ""}]"
    }
  }

  # Slew at the clock pins of registers, macros and gates, each worst with its net and driver. The useful-skew
  # nets are named apart, since release 1.0's worst clock slew lay on one.
  item "$clock clock pin slew" {
    set worst [dict create]
    set pins [concat [dict get $tree sinks] \
                [lmap gate [dict get $tree gates] {get_pins -of_objects $gate -filter "is_clock == 1"}]]
    foreach pin $pins {
      set value [slew $pin]
      set net [get_nets -of_objects $pin]
      set cell [get_cells -of_objects $pin]
      if {[dict exists $macros [get_full_name $cell]]} {
        set kind macro
      } elseif {[string match ICG* [get_property $cell ref_name]]} {
        set kind gate
      } else {
        set kind reg
      }
      lappend slew_pins [list $kind $value [get_full_name $pin] $clock]
      set groups [list $kind]
      if {$kind eq "reg" && [string match *skew* [get_full_name $net]]} {
        lappend groups skew
      }
      foreach group $groups {
        if {![dict exists $worst $group] || $value > [lindex [dict get $worst $group] 0]} {
          dict set worst $group [list $value $pin $net]
        }
      }
    }
    set parts {}
    foreach {group label} {reg "register clock pins" skew "registers on useful-skew nets" macro "macro clock pins"
                           gate "gate clock pins"} {
      if {![dict exists $worst $group]} {
        continue
      }
      lassign [dict get $worst $group] value pin net
      if {$group ne "skew"} {
        dict set row ${group}_slew_ps [format %.1f $value]
        dict set row ${group}_slew_pin [get_full_name $pin]
      }
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      set driver_text [expr {$driver eq "" ? "a port" : "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"}]
      lappend parts [format "%s %.1f ps at %s, net %s driven by %s to %d pins" $label $value [get_full_name $pin] \
                       [get_full_name $net] $driver_text $fanout]
    }
    if {[llength $parts] == 0} {
      verdict 0 "$clock clock pin slew" "no clock pin on $clock"
    } else {
      verdict 1 "$clock clock pin slew" [join $parts "; "]
    }
  }

  # Port registers against their mean arrival, those behind a gate apart from the free ones
  item "$clock port registers" {
    set entries [lmap entry $register_sinks {
      if {![dict exists $port_registers [lindex $entry 0]]} continue
      set entry
    }]
    dict set row port_registers [llength $entries]
    if {[llength $entries] == 0} {
      verdict 1 "$clock port registers" "no port register on $clock"
    } else {
      set average [mean [lmap entry $entries {lindex $entry 1}]]
      set offsets [lmap entry $entries {expr {[lindex $entry 1] - $average}}]
      dict set row port_mean_ps [format %.1f $average]
      dict set row port_min_offset_ps [format %.1f [tcl::mathfunc::min {*}$offsets]]
      dict set row port_max_offset_ps [format %.1f [tcl::mathfunc::max {*}$offsets]]
      set gated {}
      set free {}
      foreach entry $entries {
        lappend [expr {[lindex $entry 3] eq "" ? "free" : "gated"}] [lindex $entry 1]
      }
      dict set row gated_port_registers [llength $gated]
      set text [format "%d port registers, mean %.1f ps, from %+.1f to %+.1f ps of it" [llength $entries] $average \
                  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      foreach group {gated free} {
        set values [set $group]
        if {[llength $values] > 0} {
          dict set row ${group}_port_mean_ps [format %.1f [mean $values]]
          append text [format "; %d %s, mean %.1f ps, from %+.1f to %+.1f ps of the mean of all" [llength $values] \
            [expr {$group eq "gated" ? "behind gates" : "free"}] [mean $values] \
            [expr {[tcl::mathfunc::min {*}$values] - $average}] [expr {[tcl::mathfunc::max {*}$values] - $average}]]
        }
      }
      if {[llength $gated] > 0 && [llength $free] > 0} {
        dict set row gated_less_free_ps [format %.1f [expr {[mean $gated] - [mean $free]}]]
        append text [format "; gated less free %+.1f ps" [expr {[mean $gated] - [mean $free]}]]
      }
      verdict 1 "$clock port registers" $text
    }
  }

  item "$clock macros" {
    set cells [lsort -unique [lmap entry $macro_sinks {lindex $entry 0}]]
    dict set row macro_pins [llength $macro_sinks]
    dict set row macros [llength $cells]
    if {[llength $macro_sinks] == 0} {
      verdict 1 "$clock macros" "$clock clocks no macro"
    } else {
      set values [lmap entry $macro_sinks {lindex $entry 1}]
      lassign [spread $values] low high mean
      dict set row macro_min_ps [format %.1f $low]
      dict set row macro_max_ps [format %.1f $high]
      dict set row macro_mean_ps [format %.1f $mean]
      verdict 1 "$clock macros" "[llength $values] clock pins on [llength $cells] macros, [figures $values]"
      set sorted [lmap entry [lsort -real -index 1 $macro_sinks] {list [lindex $entry 2] [lindex $entry 1]}]
      show_sinks "$clock at $corner, earliest macro clock pins" [lrange $sorted 0 [expr {$shown_sinks - 1}]]
      show_sinks "$clock at $corner, latest macro clock pins" \
        [lreverse [lrange $sorted end-[expr {$shown_sinks - 1}] end]]
    }
  }
  lappend rows $row
}

# Slew limit at every register, gate and macro clock pin of both clocks
# The limit is judged at TT alone, where sign-off holds its own clock slew to it. SS and FF are only reported.
if {$corner eq "TT"} {
  item "clock pin slew limit" {
    set limit $::env(CHECK_CLOCK_SLEW_PS)
    if {![string is double -strict $limit] || $limit <= 0} {
      error "CHECK_CLOCK_SLEW_PS is '$limit'"
    }
    if {[llength $slew_pins] == 0} {
      error "no clock pin was measured"
    }
    set over {}
    set worst [dict create]
    foreach entry [lsort -real -decreasing -index 1 $slew_pins] {
      lassign $entry kind value pin
      if {$value > $limit} {
        lappend over [format "%s %.1f ps" $pin $value]
      }
      if {![dict exists $worst $kind]} {
        dict set worst $kind [format "%.1f ps at %s" $value $pin]
      }
    }
    set parts {}
    foreach {kind label} {reg registers gate gates macro macros} {
      if {[dict exists $worst $kind]} {
        lappend parts "$label [dict get $worst $kind]"
      }
    }
    verdict [expr {[llength $over] == 0}] "clock pin slew limit" \
      "[llength $over] of [llength $slew_pins] clock pins over $limit ps at $corner; worst [join $parts {, }][listing $over]"
  }
}

# Every sink reached, and every driver of the trees annotated
item "registers" {
  set unclocked [lmap name [dict keys $registers] {
    if {[dict exists $reached_registers $name]} continue
    set name
  }]
  verdict [expr {[llength $unclocked] == 0}] "registers" \
    "[dict size $reached_registers] of [dict size $registers] registers on a tree of $clocks[listing $unclocked]"
}

item "macro clock pins" {
  set pins 0
  set unclocked {}
  foreach name [dict keys $macros] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] {
      incr pins
      if {![dict exists $reached_macro_pins [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
      }
    }
  }
  verdict [expr {[llength $unclocked] == 0}] "macro clock pins" \
    "[expr {$pins - [llength $unclocked]}] of $pins clock pins of [dict size $macros] macros on a tree[listing $unclocked]"
}

item "clock parasitics" {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "no annotation report"
  }
  set missing {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $name in $network_drivers} {
      lappend missing $name
    }
  }
  if {[llength $network_drivers] == 0} {
    error "no tree was traced"
  }
  verdict [expr {[llength $missing] == 0}] "clock parasitics" \
    "[expr {[llength $network_drivers] - [llength $missing]}] of [llength $network_drivers] drivers of the trees\
      annotated[listing $missing]"
}

# Table
item "table" {
  set path $::env(CHECK_TABLE)
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "# Generated by scripts/clock_tree.tcl from $design at $corner, with the $extraction extraction."
  puts $channel "# Late rising arrival at the clock pins less the port driver's delay, and worst slew, in ps."
  puts $channel [join $columns " "]
  foreach row $rows {
    puts $channel [join [lmap column $columns {dict get $row $column}] " "]
  }
  close $channel

  # The gates' table stands beside the clocks', named after it.
  set gate_path "[file rootname $path]_gates.txt"
  set channel [open $gate_path w]
  puts $channel "# Generated by scripts/clock_tree.tcl from $design at $corner, with the $extraction extraction."
  puts $channel "# Insertion to each gate's clock pin, and from that pin to the clock pins below it, in ps."
  puts $channel "# The ungated rows count from the block's clock pin."
  puts $channel [join $gate_columns " "]
  foreach row $gate_rows {
    puts $channel [join [lmap column $gate_columns {dict get $row $column}] " "]
  }
  close $channel
  verdict 1 "table" "written to $path and $gate_path"
}

finish $check
