# Both clocks on their ports, propagated as after the tree
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_propagated_clock [all_clocks]
