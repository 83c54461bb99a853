# Shift constraints that hold scan_en at 1 and give the wake input no delay
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 380 -clock core_clk [get_ports {data_in scan_en}]
set_output_delay 380 -clock core_clk [get_ports data_out]

# Flops take their scan input
set_case_analysis 1 [get_ports scan_en]
