# One mode's constraints, resolved on the final layout at one corner
#
# At the slow corner the session writes the constraints out. At the fast corner it only measures where the
# port budgets would count from, and how far from that the slow corner's reference registers lie.

set out $::env(VIEW_RAW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
set top [[ord::get_db_block] getName]

# The budgets take the register nearest the mean clock arrival as their reference, so the wires have to be
# in before the constraints are read. Read later, they leave the choice to arrivals without wire delay.
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

# Mean arrival and reference register of each clock
set file [open $out/${top}_${mode}_$corner.arrival w]
foreach clock {core_clk ahb_hclk} {
  set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
  set line [format "%s %.3f %s" $clock [mean_clock_arrival $clock] $reference]
  if {$corner eq "fast"} {
    set slow [open $out/${top}_${mode}_slow.arrival]
    set slow_reference [lindex [lsearch -inline -index 0 [split [read $slow] \n] $clock] 2]
    close $slow
    set pin [get_pins $slow_reference]
    append line [format " %.3f" [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
  }
  puts $file $line
  puts "$mode $corner: $line"
}
close $file

if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/${top}_$mode.sdc
}
