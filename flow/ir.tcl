# Static IR drop of the placed SEU, fed by VDD and VSS bumps on a 40 um pitch
#
# The bumps of the two rails sit on interleaved grids, VSS offset by half a pitch both ways. Each 16 um pad
# feeds the M9 straps under it. The macros' models carry no power, so their estimates are set per instance.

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
set pitch 40.0
foreach {net offset volts} {VDD 20.0 0.7 VSS 40.0 0.0} {
  set file $::env(FLOW_REPORTS)/bumps_$net.csv
  set out [open $file w]
  for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
      puts $out "$x, $y, 16, $volts"
    }
  }
  close $out
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(FLOW_REPORTS)/ir_$net.csv
}
report_power
