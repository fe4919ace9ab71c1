Placement at LANES = 24
=======================

Synthesis through detailed placement at LANES = 24, commit 5ae61c5 (``make place``, 8 threads), the run that CI repeats.

Figures
-------

From build/flow/place_timing.rpt (slow corner, func, ideal clocks, 220 ps uncertainty, 5% derates, scan flops in)::

  Group          Slack (ns)  Worst path
  enable              3.145  u_front.u_input.smp_valid_q -> u_front.u_sequencer.busy
  broadcast           5.657  u_front.u_template.tmpl_q[5] -> u_front.g_group[3].u_group.tmpl_q[5]
  core_clk            0.298  u_back.u_drain.drain_sel[1] -> u_front.g_group[0].u_group.drain_q[11]
  ring_clk           27.357  u_ring.ring_q[0] -> ring_so
  asynchronous        4.154  u_core_rst.sync_q -> u_front.u_input.angle_q[30]/RESET_B
  WNS 0.298 ns, TNS 0.000 ns
  Cells 30938, without buffers 28449, sequential 4132

- The worst enable path into a clock gate has +3.81 ns. The enable's worst path overall ends at the sequencer's busy register.
- The worst path overall is the drain select into lane group 0's drain register, at the east end of the strip, 0.3 ns inside the period.
- Stage times: synthesis 54 s, floorplan with macros, pins, scan flops and grid 9 s, global placement 96 s, resizing 16 s, detailed placement 21 s.
- All 18 items of scripts/check_floorplan.tcl pass: core 1565.76 x 979.02 um (1.599:1), 52.1% utilization, SRAMs flush north and east, channels 40.32 um with soft blockages, pins in the order file's order on Metal4 (south) and Metal3 (west).
- A trial global route of this database (layer adjustments 0.65, 0.5 and 0.15 on Metal2, Metal3 and above) showed no overflow, with Metal2 at 40% and Metal3 at 38%.
- A static IR estimate on this database (activity 0.2 on inputs, no clock tree) gave 0.67% on VDD and 0.55% on VSS with 2.2 um TopMetal1 straps every 50.4 um; straps every 75.6 um had given 1.9%.

Margin
------

The slack above is timed with ideal clocks (design review DR7). The propagated tree will add skew, and 5% OCV on the unshared part of the clock paths, about 0.14 ns at the planned 1.8 ns of insertion, on top of the 220 ps of uncertainty. The flow will therefore carry an internal setup margin from placement through global route, first set at 0.2 ns and sized again from the insertion delay and skew that the first clock-tree run measures. At +0.298 ns the placed design already clears that margin.

Layout
------

doc/figures/placed_lanes24.png shows the placed block with each lane group in its own colour. The groups line up from group 5 at the west to group 0 at the east, so lane 0 sits at the east end as the specification asks, without regions. The south-east corner under the SRAMs holds only the back end, and the core still has room there.

Not checked
-----------

Hold, the clock tree and routing are the next runs. The IR figure is an estimate from placement, not the sign-off figure.
