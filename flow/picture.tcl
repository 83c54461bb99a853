# Picture of a layout from its DEF, cells and macros without wires or the grid
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(FLOW_DEF)

set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.15}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} {*}$hidden $::env(FLOW_PICTURE)
