# Clocks and derates, shared by every mode
# The mode's file sets core_period and ahb_period (ps) before sourcing this one.

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name ahb_hclk -period $ahb_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# Latency from the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so their arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46}]
