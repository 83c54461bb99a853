# Picture of ECO 1's layout from its DEF, drawn over the die area exactly so that flow/picture_mark.py can mark
# the ECO's cells on it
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
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) -area $area {*}$hidden $::env(FLOW_PICTURE)
