# SLEW MARGIN
# The SRAM pins allow 0.595 ns of slew at the slow corner, and the write data to the north row crosses the
# south row. The first routed runs missed that limit on up to 12 pins by as much as 0.18 ns, where the
# placement estimate had read 40 to 80% lower, and a margin of 50% still left one pin 0.01 ns over. Repair
# at global route therefore works 65% inside every limit. The standard cells' own limit is 2.5 ns, so only
# the SRAM nets are touched.
set ::env(SLEW_MARGIN) 65
