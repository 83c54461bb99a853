# Setup margin on the SRAM macro paths, for timing repair alone
#
# The specification asks for 43 ps of setup slack at the slow corner on every functional path into and out of
# a macro, where the rest of the block needs none. Repair stops at zero slack, so for its run alone these
# paths get a maximum delay of the period less a margin, which counts the clock latencies, the uncertainty and
# the macro's setup time as a setup check does. The two procedures set and remove them again, so that the
# constraints that the stage writes out are the project's own. Sourced by the tree hook and the ECO.

proc macro_margin_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  if {[llength $cells] == 0} {
    error "no macro in the design"
  }
  return $cells
}

proc macro_margin_set {margin_ps} {
  set period [get_property [get_clocks core_clk] period]
  set cells [macro_margin_cells]
  set ::macro_margin_inputs [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
  set ::macro_margin_cells $cells
  set limit [expr {$period - $margin_ps}]
  set_max_delay $limit -to $::macro_margin_inputs
  set_max_delay $limit -from $::macro_margin_cells
  puts [format "macro paths held to %.1f ps for repair: %d macros, %d input pins" $limit [llength $cells] \
    [llength $::macro_margin_inputs]]
}

proc macro_margin_clear {} {
  unset_path_exceptions -to $::macro_margin_inputs
  unset_path_exceptions -from $::macro_margin_cells
}
