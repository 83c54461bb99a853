# Slack, clock gating checks and untimed endpoints of one mode at one corner, on the final netlist and its
# parasitics

source [file join [file dirname [info script]] layout_common.tcl]

if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {SS FF}} {
  puts "FAIL timing_modes: CHECK_CORNER must be SS or FF"
  exit 1
}
if {![info exists ::env(CHECK_MODE)] || ![regexp {^\w+$} $::env(CHECK_MODE)]} {
  puts "FAIL timing_modes: CHECK_MODE must name the mode"
  exit 1
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check timing_modes_${mode}_$corner
set shown 5

# Design, views of the corner, constraints and parasitics
if {[catch {
  foreach lef [input_files CHECK_LEFS] {
    read_lef $lef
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
  set netlist [input_file CHECK_NETLIST]
  read_verilog $netlist
  link_design $::env(CHECK_TOP)
  set sdc [input_file CHECK_MODE_SDC]
  # The constraints propagate the clocks once the tree is built.
  set ::clock_tree_built 1
  read_sdc $sdc
  set spef [input_file CHECK_SPEF]
  read_spef $spef
} message]} {
  puts "FAIL $check: could not read the design: $message"
  exit 1
}
set ps [expr {[sta::unit_scale time] / 1e-12}]
puts "mode $mode at $corner: $sdc on $netlist, $cell_libs cell libraries, parasitics $spef"

proc ps_text {value} {
  global ps
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "none"
  }
  return [format %+.1f [expr {$value * $ps}]]
}

proc report_text {command} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $command} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

# A driver with loads and no parasitics is timed as an ideal wire.
item "parasitics" {
  set report [report_text {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "no annotation report"
  }
  set loaded {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
      }
    }
  }
  verdict [expr {[llength $loaded] == 0}] "parasitics" \
    "[llength $loaded] loaded drivers without parasitics, [expr {$unannotated - [llength $loaded]}] unloaded[listing $loaded]"
}

# Worst slack, over all and by path group
set figures [dict create mode $mode corner $corner]
foreach {side name} {max setup min hold} {
  item $name {
    set report [report_text "report_worst_slack -$side -digits 3"]
    if {![regexp {worst slack \w+ (\S+)} $report -> slack] || ![string is double -strict $slack]} {
      error "no worst slack in: [string trim $report]"
    }
    dict set figures $name [format %.1f [expr {$slack * $ps}]]
    set groups [report_text "report_checks -path_delay $side -group_path_count 1 -format end -digits 1"]
    set lines 0
    puts "== $name at $corner, worst endpoint of each path group"
    foreach line [split $groups "\n"] {
      if {[regexp {\((MET|VIOLATED)\)} $line] || [regexp {group} $line]} {
        puts "  [string trim $line]"
        incr lines
      }
    }
    if {$lines == 0} {
      error "no path group in the report"
    }
    verdict 1 $name "worst [ps_text $slack] ps"
  }
}

# Clock gates
# A gate is a cell of the kit's integrated clock gate family. Its enable and test enable carry setup and
# hold checks against the gate's clock pin, which the timer reports as ordinary checks.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts "[llength $gates] clock gates"

proc pin_value {pin} {
  set value [sta::pin_sim_logic_value $pin]
  return [expr {$value in {0 1} ? $value : "-"}]
}

item "gate enables" {
  set held {}
  foreach gate $gates {
    foreach name {ENA SE} {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
      if {[pin_value $pin] eq "1"} {
        lappend held "[get_full_name $pin] at 1"
      }
    }
  }
  # The open timer passes no rising edge through a gate whose enable or test enable is held at 1, so every
  # register behind it would go untimed at sign-off, whatever this timer makes of it.
  verdict [expr {[llength $held] == 0}] "gate enables" \
    "[llength $held] of [expr {2 * [llength $gates]}] gate enables held at 1 by the constraints[listing $held]"
}

item "gating checks" {
  set text {}
  foreach name {ENA SE} {
    set pins {}
    set held 0
    array unset worst
    array set count {setup 0 hold 0}
    foreach gate $gates {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
      if {[pin_value $pin] ne "-"} {
        incr held
        continue
      }
      lappend pins $pin
      foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          incr count($side)
          if {![info exists worst($side)] || $slack < [lindex $worst($side) 0]} {
            set worst($side) [list $slack [get_full_name $pin]]
          }
        }
      }
    }
    set part "$name: $count(setup) setup and $count(hold) hold checks"
    foreach side {setup hold} {
      if {[info exists worst($side)]} {
        lassign $worst($side) slack pin_name
        append part ", worst $side [ps_text $slack] ps ($pin_name)"
        dict set figures ${name}_$side [format %.1f [expr {$slack * $ps}]]
      } else {
        dict set figures ${name}_$side -
      }
      dict set figures ${name}_${side}_checks $count($side)
    }
    if {$held > 0} {
      append part ", $held held by case analysis"
    }
    lappend text $part

    if {[llength $pins] > 0} {
      foreach side {max min} {
        puts "== gate $name pins at $corner, path delay $side"
        puts [string trimright [report_text \
          "report_checks -path_delay $side -to \$pins -group_path_count $shown -format end -digits 1"]]
      }
    }
  }
  if {[llength $gates] == 0} {
    verdict 1 "gating checks" "no clock gate in the design, so 0 gating checks"
  } else {
    verdict 1 "gating checks" "[llength $gates] gates; [join $text {; }]"
  }

  # Gating checks that the timer infers on plain logic cells, apart from the gates' own
  set inferred [report_text {report_check_types -clock_gating_setup -clock_gating_hold -digits 1}]
  puts "== inferred clock gating checks at $corner"
  puts [string trimright $inferred]
}

# Endpoints without a required time
# Every input of a register, a gate or a macro that has a check against the cell's clock pin must have a
# required time, unless case analysis holds it. The pins of each library cell that carry a check are found
# once, on the first instance.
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

set checked_pins [dict create]
proc checked_pins {cell} {
  global checked_pins
  set master [get_property $cell ref_name]
  if {![dict exists $checked_pins $master]} {
    set names {}
    set clocks [get_pins -of_objects $cell -filter "is_clock == 1"]
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] {
      foreach clock $clocks {
        if {[llength [get_timing_edges -from $clock -to $pin]] > 0} {
          lappend names [get_property $pin lib_pin_name]
          break
        }
      }
    }
    dict set checked_pins $master $names
  }
  return [dict get $checked_pins $master]
}

item "untimed endpoints" {
  set untimed [dict create register {} gate {} macro {}]
  set counted [dict create register 0 gate 0 macro 0]
  set held 0
  # The registers that the timer lists take in the macros, but not the clock gates.
  foreach cell [concat [all_registers -cells] $gates] {
    set name [get_full_name $cell]
    if {[dict exists $macros $name]} {
      set kind macro
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set kind gate
    } else {
      set kind register
    }
    foreach pin_name [checked_pins $cell] {
      set pin [get_pins $name/$pin_name]
      if {[pin_value $pin] ne "-"} {
        incr held
        continue
      }
      dict incr counted $kind
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        dict lappend untimed $kind [get_full_name $pin]
      }
    }
  }
  if {[dict get $counted register] == 0} {
    error "no register input with a check"
  }
  if {[dict get $counted macro] == 0 && [dict size $macros] > 0} {
    error "no macro input with a check"
  }
  set all {}
  set parts {}
  foreach kind {register gate macro} {
    set pins [dict get $untimed $kind]
    lappend all {*}$pins
    lappend parts "[llength $pins] of [dict get $counted $kind] $kind inputs"
    dict set figures untimed_$kind [llength $pins]
  }
  # The timer's own count takes in the output ports too, and is printed beside.
  set report [report_text {check_setup -verbose -unconstrained_endpoints}]
  # The timer prints the count only when it is not zero; any other text is not understood and fails.
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> timer_count]} {
    if {[string trim $report] ne ""} {
      error "check_setup printed what this check does not read: [string range [string trim $report] 0 200]"
    }
    set timer_count 0
  }
  dict set figures check_setup $timer_count
  verdict [expr {[llength $all] == 0}] "untimed endpoints" \
    "[join $parts {, }] have no required time ($held held by case analysis); check_setup counts $timer_count\
      unconstrained endpoints[listing $all]"
}

# Figures for the table of all modes
item "figures" {
  set path $::env(CHECK_RESULT)
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [list $figures]
  close $channel
  verdict 1 "figures" "written to $path"
}

finish $check
