# Outline that the layout in floorplan_bad.def does not keep
export DIE_AREA = 0 0 48.000 60.000
export CORE_AREA = 2.052 2.160 46.020 57.780
