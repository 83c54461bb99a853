# After global placement: clock gates, then scan chains and the scan enable tree

source [file join $::env(FLOW_HOOKS_DIR) gates.tcl]
source [file join $::env(FLOW_HOOKS_DIR) scan.tcl]
