# Outline frozen at RTL freeze, as flow/floorplan.tcl computed it from the synthesized netlist:
# 61175 cells of 9772 um2 with flops as scan flops, 48 macros of 12870 um2, 63% utilization
export DIE_AREA = 0 0 173.448 216.810
export CORE_AREA = 2.052 2.160 171.450 214.650
