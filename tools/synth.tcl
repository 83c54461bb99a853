# Synthesis of the SEU at the slow corner, with its inputs from the environment that flow/flow.mk sets

set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs one for every flop.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN*}

# Sources
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_SOURCES)

# Registers and hierarchy
# Every register of the RTL keeps its own flop, also where it equals or complements another from reset on,
# so that the duplicated comparators and the registers that sign-off pairs with the RTL survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# The comparator copies and the second carry network must never be merged with the logic they check.
set_keep_hierarchy seu_lane_cmp seu_carry_net

# Ties and port buffers
set_tie_cells -per_port
set_port_buffer -none

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence check of the final netlist and leave the netlist as it is.
file delete -force $::env(SYNTH_STAGES)
synthesize -effort high -stages $::env(SYNTH_STAGES)

# Results
file mkdir $::env(SYNTH_REPORTS)
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
report_results
