# SLEW MARGIN
# The SRAM pins allow 0.595 ns of slew at the slow corner, and the write data to the north row crosses the
# south row. The first routed runs missed that limit on up to 12 pins by as much as 0.18 ns, where the
# placement estimate had read 40 to 80% lower, and a margin of 50% still left one pin 0.01 ns over. Repair
# at global route therefore works 65% inside every limit. The standard cells' own limit is 2.5 ns, so only
# the SRAM nets are touched.
set ::env(SLEW_MARGIN) 65

# CAPACITANCE MARGIN
# The SRAM outputs allow 64 fF. On the freeze outline the RAW0 read data registers sit up to 300 um east of
# their pins, and extraction at maximum RC read up to 67.7 fF on those nets (run route-outline). Repair at
# global route works 50% inside every capacitance limit. The standard cells allow 300 fF or more, so only
# the SRAM outputs and a few very long nets are touched.
set ::env(CAP_MARGIN) 50

# HOLD MARGIN
# At the fast corner with minimum RC the hold slack of the RAW write data into the SRAMs read 0.024 ns
# less than the flow's estimate at global route (run route-outline, +0.007 ns at sign-off). Hold repair at
# global route, the last repair, keeps 0.06 ns instead of the 0.03 ns of the earlier stages.
set ::env(HOLD_SLACK_MARGIN) 0.06
