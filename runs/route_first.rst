First route
===========

Global route, detailed route, fill and the final stage on the balanced tree of run cts-trunk, with no setup margin in the flow (8 threads, ORFS stages run one by one).

Global route
------------

The layer adjustments set at the floorplan (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5) were in force, and the route closed without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          109006         51636           47.37%             0 /  0 /  0
  Metal3          196351         89333           45.50%             0 /  0 /  0
  Metal4          272058         28340           10.42%             0 /  0 /  0
  Metal5          329761         37741           11.44%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2103242 um

On global-route parasitics the flow's mode read -0.208 ns, 0.33 ns below the slack at the tree. Repair took 23 s (53 endpoints, 9 buffers, 4 resized, 8 hold buffers) and left +0.035 ns. Antenna repair put in 30 diodes. The stage took 5 min 25 s, of which pin access took 3 min.

Detailed route
--------------

Metal2 carried most of the early markers, and the router converged in five passes::

  [INFO DRT-0199]   Number of violations = 7039.
  Viol/Layer      Metal2 Metal3 Metal4 Metal5
  Metal Spacing     1111     19      2      2
  Short              420     22      1     13
  [INFO DRT-0199]   Number of violations = 1590.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.

Antenna repair after routing found three nets, placed four diodes and routed again to 0 violations. The stage took 32 min, two thirds of it in the two routing rounds. Wire length 1,486,150 um, 234,151 vias.

Routed timing
-------------

The final stage extracts one SPEF with the platform's rules. Timed with that SPEF at both corners (flow/report_timing.tcl):

=================================== ========== ========== ========== ==========
Slow-corner setup WNS, func         Placement  Tree       Global     Routed
=================================== ========== ========== ========== ==========
Clocks                              ideal      propagated propagated propagated
Slack (ns)                          +0.298     +0.120     +0.035     +0.519
=================================== ========== ========== ========== ==========

The placement estimate after the tree and the global-route estimate are both pessimistic against extraction, by 0.40 and 0.48 ns on the worst path. Hold was +0.016 ns at the slow and +0.028 ns at the fast corner in func. Insertion fell to 1.610 ns (core_clk, slow) with a spread of 0.333 ns.

Shift mode missed hold at the fast corner on the 119 crossings from the ring's update register into the shadow::

  Startpoint: u_ring.upd_data[20]$_DFF_P_  Endpoint: u_shadow.cfg[20]$_DFF_P_
  0.61 ^ u_ring.upd_data[20]$_DFF_P_/CLK ... 0.81 ^ u_shadow.cfg[20]$_DFF_P_/CLK
  -0.01   slack (VIOLATED)

After routing the ring's tree arrives 0.10 ns before the core's at the fast corner (0.651 against 0.754 ns), where at the tree both were within 5 ps. The flow's own mode bounds these crossings as asynchronous, so no stage repairs them, and the other direction keeps only +0.166 ns, so moving the ring's clock would trade one for the other.

Decisions
---------

- Each of the 120 paths from a ring_clk register into a core_clk register gets one sg13g2_dlygate4sd3_1 ahead of the tree (flow/cts.tcl). The crossing's bound of one core_clk period leaves it far from setup.
- The flow carries SETUP_SLACK_MARGIN = 0.1 ns at the tree and at global route, against sign-off's maximum RC. Both estimates already read low, so a larger margin would only add buffers.

Static IR from the final stage (vectorless, 79.7 mW): 0.74% on VDD, 0.66% on VSS.

Not checked
-----------

The SPEF is the platform's single corner, used for both; sign-off extracts each corner itself. No GDS was written from this database.
