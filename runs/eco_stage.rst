ECO stage runs: eco-decap to eco-3
==================================

The ECO stage brings the SATURATED change (eco/README.rst) into release 1.3's final database (run tree-balance, commit 4cfa519). Every run started from the same database, with the same plan: flow/eco_plan.py found three changed registers, u_back.u_check.code[0] to code[2], by comparing the frozen and the patched RTL, and took their cones from the patched RTL's netlist::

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

eco-1 (commit 43d6927)
----------------------

The stage as committed, with the port-net restore. The router closed in five rounds (336, 145, 7, 0 violations, as in eco-spacing), the restore gave core_clk alone its start wire back, and the flow's final report then read its SPEF and wrote the final database::

  ECO: port nets given their start wires back: 1 (core_clk)
  ECO: end: 134732 instances, 34226 nets

The first session stopped during its GDS merge; the next one ran the fill on its merged GDS (``make eco-gds``) and a whole sign-off run on a saved copy of the results, without --record (build/signoff/eco1_r1). It failed on routing, lvs and parasitics, all for one net, and on record, since no row was recorded::

  FAIL  routing  fail opens: 1 of 34224 signal nets open: clock_trunk (clock_trunk_end/A on Metal1 at 779.330 467.035 um does not reach clock_root/X)
                 fail rules/Min_Area/Metal2: 2 in .../violations.txt: clock_trunk at 795.840 280.140 um, clock_trunk at 795.840 307.020 um
  FAIL  lvs      fail opens: 1 opens: clock_trunk is in 2 pieces, the smallest with clock_root/X (1101.36, 9.45)
  FAIL  parasitics  fail slow_1p08V_125C: 1 of 34206 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk

The router had done to clock_trunk, the other net with the trunk's wide rule, what it did to core_clk. Everything else passed: DRC 0 markers, equivalence and rtl against the patched RTL, gatesim, the bench, coverage (100% lines, 97.8% branches), mutants (29 of 30, 19 of 20, the survivors of release 1.3), timing (setup +0.392 ns, hold +0.045 ns), power 19.66 mW, IR drop 0.058%. The frozen check kept every listed item and counted::

  cells_added 174, cells_removed 108, cells_resized 0, cells_moved 0, nets_rerouted 743

Against release 1.3's DEF (the frozen check's own start.def and final.def), 743 is the 174 new nets, the 108 removed, the 130 whose pins change, 45 nets that the ECO does not touch with new geometry, and 291 clock nets whose wires changed only in their TAPER flags: on their pin stubs the router wrote the rule's segments without the taper. The plan's bound is 412 (the nets whose pins change and those removed).

eco-hold (no commit)
--------------------

Every net whose pins do not change was held for the router as a special net: its wire detached, each of its shapes a special wire of the net, its route guides dropped. The router then rerouted only the ECO's 304 nets, but it did not close: 288 markers in the first round, 144 after four, 110 after 50 (Metal2 shorts and spacing, each between an ECO net and a held net at a register's or a new cell's pin, in the check's area). The stage was stopped there. A trial of three rounds in a scratch session crashed as the router wrote back its access points::

  2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
  3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

So the ECO's wires need some neighbours' room, and holding every neighbour in the database is not a way to route them.

Fix (flow/eco.tcl, kept wires): every net whose pins do not change keeps a copy of its start wire, an unattached wire in the same block, so patches, rules and tapers come back exactly. After the first routing each such net that differs gets its copy back and the router routes again, moving a neighbour only where the ECO's wires need its room; after the second routing a net whose shapes all lie in its start wire (a rewritten taper, a dropped segment) gets its copy back, and a net with a new shape stays rerouted and is named in the stage's report.

eco-keep (no commit)
--------------------

The kept wires as above, with no exception for the trunk's nets. The first routing changed 337 nets that the ECO does not touch, and all got their start wires back. The second routing had no violation after its first round, yet 46 nets had new shapes again: the same neighbours in the check's area and the two nets with the trunk's wide rule, core_clk and clock_trunk. core_clk was open once more, and the final report stopped on the same SPEF error.

Fix: nets whose rule is wider than the layers' own (clock_trunk and core_clk) always get their start wires back after the second routing. The stage also saved every untouched net's route guides around global routing, on the view that global routing had moved them and so made the detailed router reroute those nets.

eco-2 (commit 605a984)
----------------------

Global routing moved no guide, so the guides were not the cause, and the guide copy was taken out again in eco-3::

  ECO: nets that the ECO does not touch given their start guides back: 0
  ECO: first routing: 337 nets that the ECO does not touch changed, all given their start wires back
  ECO: second routing: 293 nets with no new shape or with a wide rule given their start wires back
  ECO: nets that the ECO does not touch and the router moved: 44

The first routing took five rounds (336, 153, 145, 7 and 0 violations) and the second one round with none. Among the 44 moved nets are five clock nets of the check (early_clk, path_clk and peak_clk) and two of the main and shadow trees. We compared their wiring in release 1.3's DEF and in the ECO's with a short script outside the project: of the 40 nets that it could parse (four names with brackets escaped it), 37 have new shapes within 6 um of a new cell, mostly on Metal2 and Metal3, and the other three detour along the new wires. sign-off's frozen check then counted::

  cells_added 174, cells_removed 108, cells_resized 0, cells_moved 0, nets_rerouted 456

which is the plan's 412 and the 44 moved nets, so every other restored wire is exactly its start wire. The whole sign-off run (with --record) was stopped after LVS had failed, with lock, design, size, structure, bench, crossings, electrical, parasitics, slack, corners, coverage, antenna, placement, equiv, grid, exceptions, clocks, constrained, sdc, frozen, macros, power and gatesim passed and DRC and the mutants not finished::

  FAIL  lvs      9 of 10 items passed, 804 s
          fail shorts: 1 shorts: clock_trunk [clock_root/X (1101.36, 9.45)] with eco_net_0 [u_back.u_check.code[0]$_DFF_PN0_/D (802.80, 277.83)]

The router had moved clock_trunk in the second routing and routed eco_net_0, the new net into code[0]'s D pin, through the room that it freed, so clock_trunk's start wire, given back afterwards, lies across eco_net_0.

Fix: clock_trunk is kept from the router. Its shapes become routing obstructions, its two instance pins are disconnected and the net is made special; after routing it is connected again with its start wire. core_clk cannot be kept out in the same way: with its port on a special net the router stopped (DRT-0222, pin core_clk not visited by any guide), and with the port disconnected it crashed in TopLayerBTermHandler::processBTermsAboveTopLayer. core_clk, which has only its port and clock_root/A, is routed with the rest and gets its start wire back, which was clean in eco-2.

eco-3 (commit fdecec9)
----------------------

clock_trunk was kept from the router as obstructions, and core_clk got its start wire back::

  ECO: nets held out of routing: 1 (clock_trunk), 116 obstructions
  ECO: first routing: 333 nets that the ECO does not touch changed, all given their start wires back
  ECO: second routing: 292 nets with no new shape or with a wide rule given their start wires back
  ECO: nets that the ECO does not touch and the router moved: 41

The first routing took five rounds (334, 153, 140, 11 and 0 violations), the second one round with none. At global route the stage's timing read +1.378 ns of setup and -0.011 ns of hold through the new cells, on the global router's estimate. The whole sign-off run with --record gave SIGNOFF OPEN, with every check passed and one goal open::

  PASS  lvs          10 of 10 items passed, 1038 s
  PASS  drc          3 of 3 items passed, 1518 s
  PASS  frozen       7 of 7 items passed, 376 s
  OPEN  goals        9 of 10 items passed, 0 s
          fail nets_rerouted: 453 (at most 412)
  SIGNOFF OPEN srr_rx-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, clock tree and placement, and counted cells_added 174, cells_removed 108, cells_moved 0, cells_resized 0 and nets_rerouted 453. Against tree-balance, on the same limits (the tree-balance column is a whole run on release 1.3's database as make rebuilt it in the same session, which passed the record check against tree-balance's recorded figures):

======================================== ======================== ========================
Figure                                   tree-balance             eco-3
======================================== ======================== ========================
Setup, func, slow / typical / fast (ns)  +0.375 / +2.296 / +2.750 +0.391 / +2.296 / +2.750
Hold, func, slow / typical / fast (ns)   +0.135 / +0.085 / +0.044 +0.144 / +0.090 / +0.044
Setup, shift, slow / typical / fast (ns) +3.655 / +5.122 / +5.944 +3.623 / +5.107 / +5.945
Hold, shift, slow / typical / fast (ns)  +0.135 / +0.085 / +0.044 +0.144 / +0.090 / +0.044
Placed cells (logic cells)               34,051 (27,598)          34,117 (27,748)
Cell area (um2), utilization             550,369, 50.91%          550,761, 50.94%
Wire length (um), vias                   1,613,888, 238,946       1,620,633, 239,812
Workload power (mW)                      19.663                   19.666
Clock network, registers, logic (mW)     6.573, 8.589, 3.757      6.574, 8.590, 3.758
Static IR drop                           0.058% (0.695 mV)        0.058% (0.695 mV)
Clock skew (ns), clock slew (ps)         0.688, 95.1              0.689, 95.1
Coverage, lines and branches             100%, 97.76%             100%, 97.77%
Mutants, control mutants                 29 of 30, 19 of 20       29 of 30, 19 of 20
DRC markers, router violations           0, 0                     0, 0
======================================== ======================== ========================

The enable groups, the gating share, the ports' bound and the fill estimate are the project's own scripts, run on eco-3's database and sign-off outputs (build/reports_eco1 and build/checks_eco1); the release record (runs/release_1_4.rst) gives their figures beside tree-balance's.

nets_rerouted
-------------

The plan's bound of 412 assumes that the router moves no net whose pins do not change. Three different attempts missed it: the router's own rerouting (eco-1, 743 nets), every neighbour held as a special net (eco-hold, which did not route the ECO's nets) and the kept wires (eco-2, 456 nets, and eco-3, 453). The new cells sit in decap gaps under wires that were routed before they were there, and in eco-3 41 of those wires moved for the new nets to reach their pins. The miss stands in signoff/pending with the best figure.
