# Scan chains of a stitched netlist: count, length and coverage, and the length file for the shift simulation

source [file join [file dirname [info script]] layout_common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set chain_count 32
set chain_limit 600

if {[catch {
  read_kit
  read_verilog [input_file CHECK_NETLIST]
  link_design $::env(CHECK_TOP)
  create_clock -name core_clk -period 851 [get_ports core_clk]
  create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
} message]} {
  puts "FAIL chain_lengths: could not read the design: $message"
  exit 1
}

set chains {}
item "scan chains" {
  set chains [trace_scan_chains $chain_count]
  check_scan_chains $chains $chain_count $chain_limit ahb_hclk
}

# One line a chain: length and inversions from scan_in to scan_out, as the testbench reads them
item "length file" {
  set path $::env(CHECK_CHAIN_FILE)
  set channel [open $path w]
  dict for {chain entry} $chains {
    lassign $entry flops inversions
    puts $channel "[llength $flops] $inversions"
  }
  close $channel
  verdict [expr {[dict size $chains] == $chain_count}] "length file" "$path, [dict size $chains] chains"
}

finish chain_lengths
