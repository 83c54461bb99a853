# Scan shift and capture, both clocks at 100 MHz

set core_period 10000
set ahb_period 10000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir seu_clocks.sdc]

# scan_en stays free. Held at 1, it would stop the sign-off timer's rising clock edge at every clock gate,
# whose test enable it drives, and leave the registers behind the gates untimed. Free, it lets both inputs
# of every scan flop be timed, and its own paths into the flops and the gates.

# BIST mode pin held functional, as in the functional mode. The case stops at the bist_select register and
# the BIST start request, so the collars are timed on both their paths
set_case_analysis 0 [get_ports bist_mode]

source [file join $constraints_dir seu_ports.sdc]
source [file join $constraints_dir seu_crossings.sdc]
