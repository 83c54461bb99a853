# Picture of a layout from its DEF: macros and standard cells, without wires, the grid, tracks or fill
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(FLOW_DEF)

set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/Pref {Tracks/Non Pref}
                 {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.15}]
save_image -resolution $resolution {*}$hidden $::env(FLOW_PICTURE)
