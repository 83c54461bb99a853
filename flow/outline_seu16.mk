# Outline frozen at RTL freeze, as flow/floorplan.tcl computed it from the synthesized netlist:
# 39599 cells of 6210 um2 with flops as scan flops, 24 macros of 6435 um2, 63% utilization
export DIE_AREA = 0 0 130.464 163.080
export CORE_AREA = 2.052 2.160 128.466 160.920
