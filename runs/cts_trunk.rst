Clock tree with the designed trunk
==================================

The first clock-tree runs on place.odb at LANES = 24 (``make cts``, 8 threads). The scan chains are stitched ahead of the tree. The root buffer sits above the core_clk pin at (1052.1, 7.6) um and one double-width, double-spacing wire takes the clock to the trunk end at (740.9, 416.9) um, on the lane strip's centre line midway across the core_clk registers. The tree builder works below the trunk end, below the ring_clk pin and below each of the 125 clock gates. The SRAM clock pins are taken off the net before the tree and hung on the net that clocks their read data gate after it.

First tree
----------

The tree builder splits each root net into a tree for the clock gates and one for the free-running registers, and then balances the two. For core_clk it could not find the latency below the gates::

  [INFO CTS-0011]  Clock net "clock_tree" for macros has 122 sinks.
  [INFO CTS-0011]  Clock net "clock_tree_regs" for registers has 87 sinks.
  [INFO CTS-0033] Balancing latency for clock
  [WARNING CTS-0179] No paths found for pin u_back.u_check.u_energy.out_valid$_DFF_PN0_/CLK.

So the 87 free-running core registers were clocked 0.42 ns before the mean, among them the smp_valid and ks_valid pin registers and the first flop of scan chain 4. Port registers must lie within 500 ps of their clock's mean arrival at sign-off, its limit for a block with macros. At the other end, gates whose registers are spread far apart got branches of six levels::

  [INFO CTS-0098] Clock net "u_shadow.shadow_gclk"
  [INFO CTS-0101]  Average sink wire length 525.96 um
  [INFO CTS-0102]  Path depth 6 - 6

The shadow's 119 configuration registers were 0.41 ns after the mean. In shift mode, where both clocks come from the tester in phase and the crossings are timed, the ring's update register into those shadow registers then missed hold::

  Startpoint: u_ring.upd_data[50]$_DFF_P_ ...  Endpoint: u_shadow.cfg[50]$_DFF_P_
  -0.07   slack (VIOLATED)

Fix
---

Both corrections are steps of flow/post_cts.tcl, measured on the built tree at the slow corner:

- Delay buffers (sg13g2_buf_16) go ahead of each free-running tree's root until its registers reach the mean of the rest. core_clk took five, ring_clk one.
- A gate whose registers lag the mean is hooked onto an earlier net of its own branch, one level for each 0.12 ns of lag, where that net has room under the fanout limit of 8. Eighteen gates moved, the shadow's and the fold's sum gate by three levels.

Figures
-------

Placement parasitics, 5% derates and the sign-off uncertainty, latencies midway between early and late:

=============================== =============== ===============
Figure                          First tree      Balanced
=============================== =============== ===============
core_clk insertion, slow (mean) 1.687 ns        1.688 ns
core_clk spread, slow           0.848 ns        0.400 ns
core_clk spread, fast           0.391 ns        0.257 ns
ring_clk insertion, slow (mean) 1.678 ns        1.683 ns
Worst port register off mean    -0.417 ns       -0.104 ns
func setup WNS, slow            +0.125 ns       +0.120 ns
func hold WNS, slow / fast      0.149 / 0.031   0.168 / 0.030
shift hold WNS, slow / fast     -0.070 / -0.041 0.168 / 0.030
Hold buffers inserted           234             176
=============================== =============== ===============

The 5% derates on the clock network cost the worst setup path 0.075 ns after balancing, below the plan's 0.14 ns, because the shared trunk carries 0.36 ns of the insertion. Placed slack with ideal clocks was +0.298 ns, so the tree, its skew and its OCV cost 0.18 ns after the post-tree repair.

The SRAM clocks arrive 0.45 to 0.60 ns before their read data registers at the slow corner (COH 1.279 against 1.753 ns). Hold into the write pins is met at both corners with one sg13g2_dlygate4sd3_1 a pin; at the fast corner A_DIN needs 0.335 ns of hold and the worst A_DIN pin keeps +0.030 ns, the flow's hold margin.

Not checked
-----------

These figures rest on placement parasitics. The routed figures are in the record of run route-first.
