export SRR_HALO_UM = 6
export SRR_SCAN_CHAINS = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
