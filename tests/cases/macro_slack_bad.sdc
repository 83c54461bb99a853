# Period well short of the macro's access and setup times
create_clock -name core_clk -period 300 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports address]
set_output_delay 0 -clock core_clk [get_ports data]
