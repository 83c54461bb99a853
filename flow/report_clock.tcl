# Clock arrival at the macros against the registers that they talk to, and the repair buffers

set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latest rising arrival at the clock pins of a set of registers
proc register_arrivals {cells} {
  set arrivals {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

puts "== clock arrival at $corner, ps"
puts [format "%-52s %-5s %7s %7s %7s" macro pin arrival launch capture]
set launch_offsets {}
set capture_offsets {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set launch [register_arrivals [get_fanin -to $inputs -startpoints_only -only_cells]]
  set capture [register_arrivals [get_fanout -from $outputs -endpoints_only -only_cells]]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    set launch_offset [expr {$arrival - [mean $launch]}]
    lappend launch_offsets $launch_offset
    if {[llength $capture] > 0} {
      set capture_offset [expr {$arrival - [mean $capture]}]
      lappend capture_offsets $capture_offset
    } else {
      set capture_offset 0.0
    }
    puts [format "%-52s %-5s %7.1f %+7.1f %+7.1f" $name [get_property $pin lib_pin_name] $arrival \
      $launch_offset $capture_offset]
  }
}
puts [format "macro clock pins after their launching registers: mean %+.1f, range %+.1f to %+.1f" \
  [mean $launch_offsets] [tcl::mathfunc::min {*}$launch_offsets] [tcl::mathfunc::max {*}$launch_offsets]]
puts [format "macro clock pins after their capturing registers: mean %+.1f, range %+.1f to %+.1f" \
  [mean $capture_offsets] [tcl::mathfunc::min {*}$capture_offsets] [tcl::mathfunc::max {*}$capture_offsets]]

set registers [register_arrivals [all_registers -clock core_clk -cells]]
puts [format "core_clk registers: %d, arrival mean %.1f, range %.1f to %.1f" [llength $registers] \
  [mean $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]

# Repair buffers by the names that repair gives them
set hold 0
set rebuffer 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold
  } elseif {[regexp {^rebuffer\d+$} [$inst getName]]} {
    incr rebuffer
  }
}
puts "hold buffers: $hold, rebuffers: $rebuffer"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Staging read clocks against the aligned-byte registers
# For the worst read path of each staging macro, the tree that the read clock and the capture clock share runs
# from core_clk to the last driver that both pass. Below it each side has its own cells, on which the on-chip
# variation counts.
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return $drivers
}

puts "== staging read clocks against the aligned-byte registers at $corner, ps"
puts [format "%-44s %-44s %7s %7s %7s %7s" macro capture shared read capture slack]
set shares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set name [$inst getName]
  set path [lindex [find_timing_paths -through [get_pins $name/rdata_out*] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  set endpoint [get_property $path endpoint]
  set capture [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $endpoint]]]
  set read_chain [clock_drivers [$inst findITerm rclk]]
  set capture_chain [clock_drivers [$capture findITerm CLK]]
  set common ""
  foreach read_driver [lreverse $read_chain] capture_driver [lreverse $capture_chain] {
    if {$read_driver ne $capture_driver} {
      break
    }
    set common $read_driver
  }
  set shared [expr {$common eq "" ? 0.0 : [get_property [get_pins $common] arrival_max_rise]}]
  set read [expr {[get_property [get_pins $name/rclk] arrival_max_rise] - $shared}]
  set late [expr {[get_property [get_pins [$capture getName]/CLK] arrival_max_rise] - $shared}]
  lappend shares [expr {$shared / ($shared + ($read + $late) / 2)}]
  puts [format "%-44s %-44s %7.1f %7.1f %7.1f %7.1f" [regsub {\.u_collar.*$} $name {}] \
    [get_full_name [get_cells -of_objects $endpoint]] $shared $read $late [get_property $path slack]]
}
if {[llength $shares] > 0} {
  puts [format "shared tree: %.0f%% of the read and capture clocks' mean insertion, %.0f%% to %.0f%%" \
    [expr {100 * [mean $shares]}] [expr {100 * [tcl::mathfunc::min {*}$shares]}] \
    [expr {100 * [tcl::mathfunc::max {*}$shares]}]]
}
