# Macro clock pins off the clock nets before the tree is built
#
# The tree builder would put the 48 macros on a tree of their own, clocked well before the registers around
# them. They are hung on the register tree again after it is built.

set block [ord::get_db_block]
set ::macro_clock_pins {}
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
