# Flow settings with the routing range reaching the grid layers and chains over the limit
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SCAN_CHAINS = 32
export SCAN_CHAIN_LIMIT = 800
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
