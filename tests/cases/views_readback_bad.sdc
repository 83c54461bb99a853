# Bad input of the constraint read-back: one clock only, budgets on objects that match nothing, the clock
# arrival procedure and a sourced file
create_clock -name core_clk -period 851 [get_ports core_clk]
set_input_delay 340 -clock core_clk [get_ports no_such_port]
set_false_path -hold -to [get_pins {u_ahb.no_such_register/D}]
set core_edge [at_mean_arrival core_clk]
source /opt/no_such_folder/sdc.tcl
