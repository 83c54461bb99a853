# Crossings between core_clk and ahb_hclk
# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer or in a held bus that
# a synchronized handshake qualifies. Each gets a bound on its data path alone and no hold check.

# Into core_clk
# Request and the AHB side's copy of the core reset. One core_clk period keeps them as fast as the held buses.
set_max_delay 851 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_pins {*u_ahb.u_request_sync.stage1*/D *u_ahb.u_core_seen_sync.stage1*/D}]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins {*u_ahb.u_request_sync.stage1*/D *u_ahb.u_core_seen_sync.stage1*/D}]

# The only path into this synchronizer starts at ahb_hresetn, so its bound is the port's 1100 ps outside
# delay plus one core_clk period.
set_max_delay 1951 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_pins *u_ahb.u_ahb_reset_sync.stage1*/D]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_pins *u_ahb.u_ahb_reset_sync.stage1*/D]

# Held address, direction and write data settle no later than the request rises, and are copied two core_clk
# edges after the request reaches its synchronizer. One core_clk period leaves a period to spare.
set_max_delay 851 -ignore_clock_latency -from [get_cells {*u_ahb.held_addr* *u_ahb.held_write* *u_ahb.held_wdata*}] -to [get_pins {*u_ahb.reg_addr*/D *u_ahb.reg_write*/D *u_ahb.reg_wdata*/D}]
# Copied only while stable, so no hold check
set_false_path -hold -from [get_cells {*u_ahb.held_addr* *u_ahb.held_write* *u_ahb.held_wdata*}] -to [get_pins {*u_ahb.reg_addr*/D *u_ahb.reg_write*/D *u_ahb.reg_wdata*/D}]

# Into ahb_hclk
# Acknowledge and link flag, bounded to one ahb_hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {*u_ahb.u_ack_sync.stage1*/D *u_ahb.u_link_sync.stage1*/D}]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*u_ahb.u_ack_sync.stage1*/D *u_ahb.u_link_sync.stage1*/D}]

# The only path into this synchronizer starts at core_rst_n, whose 380 ps outside delay counts within the
# one ahb_hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins *u_ahb.u_core_reset_sync.stage1*/D]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *u_ahb.u_core_reset_sync.stage1*/D]

# Held read data is loaded at the edge that raises the acknowledge, and is taken two ahb_hclk edges after the
# acknowledge reaches its synchronizer. One ahb_hclk period leaves a period to spare.
set_max_delay 2500 -ignore_clock_latency -from [get_cells *u_ahb.held_rdata*] -to [get_pins *u_ahb.ahb_hrdata*/D]
# Taken only while stable, so no hold check
set_false_path -hold -from [get_cells *u_ahb.held_rdata*] -to [get_pins *u_ahb.ahb_hrdata*/D]
