# SCAN FLOPS
# Flops become scan flops now, so that placement and repair time them. The chains are stitched by location
# after placement. scan_replace crashes on this kit once the power grid exists.
set_dft_config -max_chains $::env(SRR_SCAN_CHAINS) -clock_mixing clock_mix
scan_replace
