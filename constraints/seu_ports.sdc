# Port drivers, loads and budgets, shared by every mode
# Sourced after the clocks, derates and the mode's case analysis, which all move the clock arrival that the budgets
# count from.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival ahb_hclk]

# West edge: operand streams, stream stop and store port
set west_in [get_ports -filter "direction == input" ls_*]
set west_out [get_ports -filter "direction == output" ls_*]
set_input_delay {*}$core_edge -max 340 $west_in
set_input_delay {*}$core_edge -min 0 $west_in
set_output_delay {*}$core_edge -max 340 $west_out
set_output_delay {*}$core_edge -min 0 $west_out

# East edge: issue, result, BIST pins, test controls and core reset
set east_in [get_ports -filter "direction == input" {iss_* bist_* test_mode scan_en core_rst_n}]
set east_out [get_ports -filter "direction == output" {iss_* res_* bist_*}]
set_input_delay {*}$core_edge -max 380 $east_in
set_input_delay {*}$core_edge -min 0 $east_in
set_output_delay {*}$core_edge -max 380 $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# Scan chains 0 to 30
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 380 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# Scan chain 31, which holds the ahb_hclk flops
set_input_delay {*}$fabric_edge -max 380 [get_ports {scan_in[31]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$fabric_edge -max 380 [get_ports {scan_out[31]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[31]}]

# Pass-through bus, south to north
set_input_delay {*}$core_edge -max 425 [get_ports l2r_in*]
set_input_delay {*}$core_edge -min 0 [get_ports l2r_in*]
set_output_delay {*}$core_edge -max 425 [get_ports l2r_out*]
set_output_delay {*}$core_edge -min 0 [get_ports l2r_out*]

# AHB-Lite slave
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1100 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 1100 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out
