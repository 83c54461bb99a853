# Static IR drop of the placed SEU, fed by the VDD and VSS bumps
#
# The macros' models carry no power, so their estimates are set per instance.

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32   {set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3}
    fakeregfile_32x46 {set_pdnsim_inst_power -inst [$inst getName] -power 0.9e-3}
  }
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Drop from the bumps
source [file join [file dirname [info script]] bump_plan.tcl]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set file $::env(FLOW_REPORTS)/bumps_$net.csv
  set out [open $file w]
  foreach site [bump_sites $net $width $height] {
    puts $out "[join $site {, }], $::bump_pad, $volts"
  }
  close $out
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(FLOW_REPORTS)/ir_$net.csv
}
report_power
