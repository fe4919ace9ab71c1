ECO stage runs: eco-decap, eco-rule, eco-reroute and eco-spacing
=================================================================

The ECO stage brings the SATURATED change (eco/README.rst) into release 1.3's final database (run tree-balance, commit 4cfa519). All three runs started from the same database, with the same plan: flow/eco_plan.py found three changed registers, u_back.u_check.code[0] to code[2], by comparing the frozen and the patched RTL, and took their cones from the patched RTL's netlist::

  rtl comparison: Found a total of 3 unproven $equiv cells.
  cone cells: 174 (sg13g2_inv_1 63, sg13g2_nand2_1 23, sg13g2_nor2_1 18, sg13g2_a22oi_1 12, ...)
  leaf pins: register 147
  old logic to remove: 108 cells (eco_removed.txt)
  nets whose pins change: 304 (174 new, 96 that gain loads, 83 that lose loads to the old logic, 49 of them both)
  targets: cells_added 174, cells_removed 108, cells_moved 0

The patched RTL synthesizes to 258 more cells than release 1.3's, and 2,288 register inputs differ in structure from the old netlist, because ABC maps the whole flat design again. A structural comparison of the two netlists therefore cannot find the change, and the plan compares the RTL instead, where it took 12 seconds.

eco-decap (no commit)
---------------------

The stage took the fill cells out with remove_fillers ahead of routing, as the ORFS ECO round does. The kit's decap masters are spacers too, so remove_fillers took all 49,060 decap cells with the 51,508 fill cells, and the fill step at the end put 219,471 fill cells in their place. The router closed (0 violations after five rounds), but the database had no decap left, which would cost the Activ density and the decoupling that release 1.3 relies on.

Fix: the stage destroys only the instances of the fill masters (FILL_CELLS) and fills the gaps again at the end.

Detailed routing on the unchanged database
------------------------------------------

With the fill removed and no other change, the router's first round reports 2,032 markers, all Metal Spacing and none in a new cell::

  violation type: Metal Spacing
    srcs: net:clknet_0_u_front.u_input.smp_clk inst:clkbuf_2_1_0_u_front.u_input.smp_clk
    bbox = (121.6600, 23.8900) - (121.9200, 24.2150) on Layer Metal1

Each is a clock net with the trunk's double-spacing rule against the Metal1 of its own driver. The flow's routing ended with none, and sign-off's DRC finds nothing there, so the markers come from reading the routed database back. With the rule taken off the 295 nets that carry it, the same round reports 0.

eco-rule (no commit)
--------------------

The stage took the rule off those nets for the router and put it back after it. The router closed, but the final report stopped::

  [WARNING RCX-0114] Net 30985 core_clk does not start from an iterm or a bterm.
  [ERROR STA-1670] .../eco1/6_final.spef line 1163759, syntax error

Taking the rule off rewrote the wires of every clock net that had it: in the DEF every segment became a TAPER, and core_clk lost its Metal4 segment from the pin (840 to 1,260 nm), so its SPEF net had no connections. sign-off's frozen check on that database counted 745 nets rerouted.

eco-reroute (no commit)
-----------------------

The rule stayed on the nets, so the router cleared the 2,032 markers itself. It took five rounds (2,384, 2,172, 2,183, 17 and 0 violations) and rerouted far more than the ECO's nets. Against release 1.3's DEF, 549 nets had new wiring: 306 clock nets and 243 others, among them nets of the ring at the block's west edge (_01264_, u_ring.ring_q[47]'s input) that the ECO does not touch. core_clk kept its geometry but lost the same Metal4 segment from its pin, and the final report stopped on the same SPEF error.

Fix: the rule's spacing, not the nets' rule, is set to the layers' own spacing for the router and put back after it. The new nets may then pass a clock net at single spacing.

eco-spacing (no commit)
-----------------------

With the rule's spacing relaxed, the router's first round had 336 violations, almost all shorts of the new nets in the crowded check area (122 on Metal2, 80 on Metal3), and it closed in five rounds (336, 145, 7, 0). Geometry changed on 176 nets against release 1.3: the ECO's own existing nets, 37 neighbours in the check's area, among them the check's clock nets early_clk, path_clk and peak_clk, and core_clk. Another 278 clock nets changed only in their encoding (TAPER flags). core_clk again lost its Metal4 segment from the pin, and the final report stopped on the same SPEF error.

Fix (flow/eco.tcl, port nets): after routing and fill, every port net that the ECO did not touch gets its start wire back, decoded from release 1.3's database and encoded again. On eco-spacing's database that restored core_clk alone, and no other port net differed. The stage cannot copy a wire with patch rectangles and stops if one needs restoring.

eco-1 (commit 43d6927, not finished)
------------------------------------

The stage as committed, with the port-net restore. The router closed in five rounds (336, 145, 7, 0 violations, as in eco-spacing), the restore gave core_clk alone its start wire back, and the flow's final report then read its SPEF and wrote the final database::

  ECO: port nets given their start wires back: 1 (core_clk)
  ECO: end: 134732 instances, 34226 nets

The work stopped during its GDS merge, so there is no ECO GDS or sign-off run yet. Open points for that run: the router still moves 37 neighbouring nets (the release asks that only the nets whose pins change be rerouted), the ECO's nets may pass a clock net at single spacing, and the frozen check's figure nets_rerouted has no goal until a run gives it.
