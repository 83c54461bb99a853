# Macro clock pins off the clock nets before the tree is built
#
# The tree builder would put the macros on a tree of their own, clocked well before the registers around
# them. They are hung on the register tree again after it is built.

set block [ord::get_db_block]
set ::macro_clock_pins {}
if {[info exists ::env(READ_CLOCK_SHARE_TCL)]} {
  source $::env(READ_CLOCK_SHARE_TCL)
}
if {[info exists ::env(MACRO_CLOCKS_IN_TREE)] && $::env(MACRO_CLOCKS_IN_TREE)} {
  puts "macro clock pins stay on their nets for the tree builder"
  return
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {$net eq "NULL"} {
        continue
      }
      set name [$net getName]
      lappend ::macro_clock_pins [list $iterm $name]
      if {![info exists ::clock_sinks($name)]} {
        set ::clock_sinks($name) {}
        foreach sink [$net getITerms] {
          if {![[$sink getInst] isBlock] && [[$sink getMTerm] getName] eq "CLK" && [$sink isInputSignal]} {
            lappend ::clock_sinks($name) $sink
          }
        }
      }
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# Registers that each macro talks to
# They feed its inputs or take its outputs, and after the tree is built their leaf buffers tell where on the
# tree the macro belongs.
foreach entry $::macro_clock_pins {
  set macro [[[lindex $entry 0] getInst] getName]
  if {[info exists ::macro_registers($macro)]} {
    continue
  }
  set cell [get_cells $macro]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  # Only registers on the macro's own clock net count, so that a macro behind a clock gate stays behind it.
  set own_net [lindex $entry 1]
  set on_own_net {}
  foreach sink $::clock_sinks($own_net) {
    dict set on_own_net [[$sink getInst] getName] 1
  }
  set ::macro_registers($macro) {}
  foreach register [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                      [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $register]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" &&
        [dict exists $on_own_net [$inst getName]]} {
      lappend ::macro_registers($macro) [$inst getName]
    }
  }
  set ::macro_registers($macro) [lsort -unique $::macro_registers($macro)]
}
