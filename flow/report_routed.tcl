# Timing of the routed SEU at one corner, from the flow's extracted parasitics

set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(FLOW_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_RESULTS)/6_final.spef

puts "== $corner after routing"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
