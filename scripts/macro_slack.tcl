# Setup slack into and out of every SRAM macro at the slow corner, with the layout's parasitics

source [file join [file dirname [info script]] layout_common.tcl]

set margin_ps 43.0

if {[catch {
  read_kit
  read_verilog [input_file CHECK_NETLIST]
  link_design $::env(CHECK_TOP)
  # The constraints propagate the clocks once the tree is built.
  set ::clock_tree_built 1
  foreach sdc [input_files CHECK_SDC] {
    read_sdc $sdc
  }
  read_spef [input_file CHECK_SPEF]
} message]} {
  puts "FAIL macro_slack: could not read the design: $message"
  exit 1
}
set ps [expr {[sta::unit_scale time] / 1e-12}]

# Every driver with a load must carry parasitics. Unloaded outputs, such as the unused carry outputs of
# full adders, have none in the extraction.
item "parasitics" {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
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
      if {$driver eq ""} {
        lappend loaded $name
        continue
      }
      set net [get_nets -quiet -of_objects $driver]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
      }
    }
  }
  verdict [expr {[llength $loaded] == 0}] "parasitics" \
    "[llength $loaded] loaded drivers without parasitics, [expr {$unannotated - [llength $loaded]}] unloaded[listing $loaded]"
}

# Worst setup slack at the pins of every macro
# Paths into a macro end at its inputs, and paths out of it run from its clock through its outputs, so
# the slack of a data pin is the worst slack of the paths through it. Clock pins and pins without a timed
# path, such as the tied write masks, are left out.
set worst(input) {}
set worst(output) {}
set untimed {}
set macros 0
item "macros" {
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set macro_masters [lsort -unique $macro_masters]
  foreach master $macro_masters {
    foreach macro [get_cells -filter "ref_name == $master"] {
      incr macros
      foreach direction {input output} {
        set slack ""
        foreach pin [get_pins -of_objects $macro -filter "direction == $direction"] {
          if {[get_property $pin is_clock]} {
            continue
          }
          set pin_slack [get_property $pin slack_max]
          if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < [lindex $slack 0])} {
            set slack [list $pin_slack [get_full_name $pin]]
          }
        }
        if {$slack eq ""} {
          lappend untimed "[get_full_name $macro] $direction"
        } else {
          lappend worst($direction) $slack
        }
      }
    }
  }
  # One lane macro a lane, and one staging macro for every four lanes of each operand
  set lanes [design_lanes]
  set macro_count [expr {$lanes + 2 * $lanes / 4}]
  verdict [expr {$lanes > 0 && $macros == $macro_count}] "macros" \
    "$macros macros in the netlist, wanted $macro_count for $lanes lanes"
}

foreach direction {input output} text {into "out of"} {
  item "slack $text macros" {
    set slacks [lsort -real -index 0 $worst($direction)]
    set short {}
    foreach entry $slacks {
      if {[lindex $entry 0] * $ps < $margin_ps} {
        lappend short "[lindex $entry 1] [format %.1f [expr {[lindex $entry 0] * $ps}]] ps"
      }
    }
    set missing [lsearch -all -inline -glob $untimed "* $direction"]
    if {[llength $slacks] == 0} {
      verdict 0 "slack $text macros" "no timed path $text any of $macros macros"
    } else {
      lassign [lindex $slacks 0] value pin
      verdict [expr {[llength $short] == 0 && [llength $missing] == 0}] "slack $text macros" \
        [format "worst %.1f ps at %s, margin %.0f ps, %d of %d macros short, %d without a timed path%s" \
          [expr {$value * $ps}] $pin $margin_ps [llength $short] $macros [llength $missing] \
          [listing [concat $short $missing]]]
    }
  }
}

# The worst path each way, for the log
foreach direction {input output} {
  if {[llength $worst($direction)] > 0} {
    set pin [lindex [lsort -real -index 0 $worst($direction)] 0 1]
    if {$direction eq "input"} {
      report_checks -path_delay max -to [get_pins $pin] -fields {capacitance slew fanout} -digits 1
    } else {
      report_checks -path_delay max -through [get_pins $pin] -fields {capacitance slew fanout} -digits 1
    }
  }
}

finish macro_slack
