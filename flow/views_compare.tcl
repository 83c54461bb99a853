# Flat port timing of the final layout at one corner, for the comparison with the timing views
#
# Same libraries, parasitics and constraints as the corner's timing view. Every report starts or ends at
# one group's ports and stays within that group's clock, so the crossings are left to the model's notes.

set out $::env(VIEW_COMPARE_DIR)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Port groups and their clocks
# The last scan chain holds the ahb_hclk flops.
set chain_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
set fabric_chain [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set groups [dict create \
  west [list core_clk {ls_*}] \
  east [list core_clk [list iss_* res_* bist_* test_mode scan_en core_rst_n {*}$chains]] \
  pass [list core_clk {l2r_in* l2r_out*}] \
  ahb [list ahb_hclk [list ahb_haddr* ahb_hrdata* ahb_hready ahb_hreadyout ahb_hresetn ahb_hresp ahb_hsel ahb_hsize* \
    ahb_htrans* ahb_hwdata* ahb_hwrite "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"]]]

set members [open $out/groups_$corner.txt w]
dict for {group setting} $groups {
  lassign $setting clock patterns
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  foreach port [concat $inputs $outputs] {
    puts $members "$group $clock [get_property $port direction] [get_full_name $port]"
  }

  # Up to 400 endpoints a report, more than any group has outputs. The inputs of a group share one budget,
  # so their worst slack is also their longest requirement.
  set depth {-group_path_count 400 -endpoint_path_count 1 -digits 3}
  report_checks -from $inputs -to [get_clocks $clock] -path_delay max {*}$depth > $out/${corner}_${group}_setup.rpt
  report_checks -from $inputs -to [get_clocks $clock] -path_delay min {*}$depth > $out/${corner}_${group}_hold.rpt
  report_checks -from [get_clocks $clock] -to $outputs -path_delay max {*}$depth > $out/${corner}_${group}_out_max.rpt
  report_checks -from [get_clocks $clock] -to $outputs -path_delay min {*}$depth > $out/${corner}_${group}_out_min.rpt
}
close $members
