# REPAIR MARGINS AT GLOBAL ROUTE
# No slew or capacitance margin. The SRAM outputs (64 fF) drive read data registers placed below their pins,
# and every SRAM input on a long net ends on its own buffer (post_cts.tcl), so the nets that missed those
# limits in runs route-slew and route-outline are short now. The standard cells allow 2.5 ns and 300 fF or
# more.

# HOLD MARGIN
# At the fast corner with minimum RC the hold slack of the RAW write data into the SRAMs read 0.024 ns
# less than the flow's estimate at global route (run route-outline, +0.007 ns at sign-off). Hold repair at
# global route, the last repair, keeps 0.06 ns instead of the 0.03 ns of the earlier stages.
set ::env(HOLD_SLACK_MARGIN) 0.06

# SETUP MARGIN
# Sign-off's extraction read the sequencer's state_q[0] net at 158 fF where global route had estimated
# 102 fF, and the path from it into the NCO phase at +0.172 ns against +0.424 ns here (run fill-decap).
# The density fill, which sign-off does not extract, adds about 8% more. The last setup repair therefore
# keeps 0.5 ns, which at global route concerns about 50 endpoints.
set ::env(SETUP_SLACK_MARGIN) 0.5
