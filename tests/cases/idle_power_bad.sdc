# Port loads and drivers of the idle power cases, in ns and pF
set_load -pin_load 0.005 [get_ports {l2r_out[0] l2r_out[1] iss_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ahb_hclk core_rst_n scan_en l2r_in[0] l2r_in[1]}]
