# Read-back of a written mode's constraints on the hand-off netlist and parasitics

set sdc $::env(VIEW_SDC)
set name [file tail $sdc]
set failures {}

# The file has to stand alone
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M} $text]} {
  lappend failures "$name sources another file"
}
if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
  lappend failures "$name calls the clock arrival procedure"
}

foreach lib $::env(VIEW_LIBS_[string toupper $::env(VIEW_CORNER)]) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# Every message of read_sdc goes to its own log. A name that matches nothing is only a warning there.
log_begin $::env(VIEW_SDC_LOG)
if {[catch {read_sdc $sdc} message]} {
  lappend failures "read_sdc stopped: $message"
}
log_end
set file [open $::env(VIEW_SDC_LOG)]
foreach line [split [read $file] \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "read_sdc: $line"
  }
}
close $file
if {[info commands at_mean_arrival] ne ""} {
  lappend failures "reading $name loaded the clock arrival procedure"
}
if {[llength [get_clocks -quiet {core_clk ahb_hclk}]] != 2} {
  lappend failures "$name does not define both clocks"
}

read_spef $::env(VIEW_SPEF)
foreach side {max min} {
  with_output_to_variable report {report_worst_slack -$side -digits 3}
  if {![regexp {(-?[0-9.]+)\s*$} $report -> slack($side)]} {
    lappend failures "no worst slack ($side) in: $report"
    set slack($side) ""
  }
}
set file [open $::env(VIEW_SLACK) w]
puts $file "$::env(VIEW_MODE) $::env(VIEW_CORNER) $slack(max) $slack(min)"
close $file

foreach failure $failures {
  puts "FAIL views_readback: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS views_readback: $name read on the hand-off netlist at $::env(VIEW_CORNER) with no warning,\
  worst setup slack $slack(max) ps, hold $slack(min) ps"
