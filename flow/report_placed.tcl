# Timing of the placed SEU at the slow corner, with a trial global route

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "== placement"
check_placement -verbose
report_design_area

puts "== setup at SS after placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

puts "== trial global route"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/placed_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
