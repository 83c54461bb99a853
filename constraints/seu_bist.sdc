# Memory BIST at the core clock

set core_period 851
set ahb_period 2500
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir seu_clocks.sdc]

# BIST mode pin held BIST. It reaches only the bist_select register and the BIST start request, so the
# case stops at those pins, and the collars, which take bist_select, are timed on both their paths
set_case_analysis 1 [get_ports bist_mode]
# Flops capture functional data, and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir seu_ports.sdc]
source [file join $constraints_dir seu_crossings.sdc]
