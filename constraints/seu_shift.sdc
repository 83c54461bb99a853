# Scan shift, both clocks at 100 MHz

set core_period 10000
set ahb_period 10000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir seu_clocks.sdc]

# Flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# Collars off, as in functional use
set_case_analysis 0 [get_ports bist_mode]

source [file join $constraints_dir seu_ports.sdc]
source [file join $constraints_dir seu_crossings.sdc]
