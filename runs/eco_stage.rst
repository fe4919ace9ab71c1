ECO stage runs: eco-decap to eco-6
==================================

The ECO stage brings the SATURATED change (eco/README.rst) into release 1.3's final database (run tree-balance, commit 4cfa519). Every run started from the same database. Up to eco-3 the plan was the same: flow/eco_plan.py found three changed registers, u_back.u_check.code[0] to code[2], by comparing the frozen and the patched RTL, and took their cones from the patched RTL's netlist::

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

The frozen check kept ports, pins, pin order, outline, clock tree and placement, and counted cells_added 174, cells_removed 108, cells_moved 0, cells_resized 0 and nets_rerouted 453. The figures stand beside tree-balance's and eco-7's in the table under eco-7.

The fix module
--------------

eco-3 moved 41 nets because the copied cones are large (174 cells in the check's crowded area) and their cells sit under wires that were routed before they were there. The change itself is small: SATURATED takes over every outcome but SAMPLE_LOST and NO_PATH when the peak register's 32 bits are all ones. So the plan keeps release 1.3's next-state logic of code[0] to code[2] and puts a fix behind it (eco/saturated_fix.sv), whose ports name the start netlist's registers and pins (eco/saturated_fix.json). The plan synthesizes the fix alone::

  cone cells: 17 (sg13g2_nand4_1 9, sg13g2_nand2b_1 2, sg13g2_nor2_1 2, sg13g2_o21ai_1 1, sg13g2_a21oi_1 1, sg13g2_nor4_1 1, sg13g2_and2_1 1)
  leaf pins: register D 8, register Q 32
  old logic to remove: 0 cells (eco_removed.txt)
  nets whose pins change: 52 (17 new, 35 that gain loads, 0 that lose loads to the old logic, 0 of them both)
  targets: cells_added 17, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 52

The targets in signoff/srr_rx_eco1.toml follow (17, 0, 0, 0 and 52). Equivalence and rtl still compare the ECO's netlist with the patched RTL's synthesized netlist, so they judge the old logic and the fix together.

eco-4 (no commit)
-----------------

The fix with eco-3's stage. Each new cell went to the mean of its neighbours, 2.8 um from its target on average. The first routing took four rounds (169, 69, 67 and 0 violations) and the second one round with none::

  ECO: first routing: 317 nets that the ECO does not touch changed, all given their start wires back
  ECO: second routing: 295 nets with no new shape or with a wide rule given their start wires back
  ECO: nets that the ECO does not touch and the router moved: 22

A run of sign-off's equivalence, frozen, electrical and slack checks on a saved copy passed all four, with the fix proven against the patched RTL and nets_rerouted at 74 (52 and the 22 moved nets). The worst setup path had shrunk from +0.391 to +0.042 ns::

  setup/func/slow_1p08V_125C  0.041801 ns (at least 0), u_back.u_check.early_energy[5]$_DFFE_PN0P_/Q to u_back.u_check.code[1]$_DFF_PN0_/D

The old next state is the late signal, and eco_gate_13, the NAND that joins it with the peak's AND, lay at the mean of its neighbours at (985, 457) um, 265 um from the code registers, so the path ran there and back. The moved nets have new Metal2 and Metal3 around the NAND4 cells at the peak register (x 1,180 to 1,320 um) and beside eco_gate_13, whose pins lay under their wires.

eco-fix-hold (no commit)
------------------------

The same placement with every untouched net without a port held as a special net (33,928 nets), as in eco-hold. After 20 rounds 29 to 39 Metal2 markers were left, shorts and spacing between the new nets and held wires over the new cells' pins (eco_gate_13 with net6815, net6776 and net8737, as in eco-4), and the session crashed as the router wrote its result back (exit 139). Holding the neighbours still needs pins that can be reached without them.

Fix (flow/eco.tcl, placement): the Metal1 and Metal2 of every net that keeps its wire are collected around the targets, and a new cell goes to the nearest position within 60 um where each signal pin has a via landing on a Metal2 track with 0.4 um of free Metal2 round it, and no held Metal1 within 0.2 um.

eco-5 (no commit)
-----------------

Every pin found a landing, 4.7 um from the targets on average::

  ECO: placement: 17 cells placed, mean distance from target 4.7 um, 0 pins under held wires, 16 decap cells removed
  ECO: nets that the ECO does not touch and the router moved: 2

The first routing took four rounds (109, 5, 2 and 0 violations). net7070 (a long Metal3 run at y 661 um past the peak register) and one lane sample net moved in the second routing.

Fix (flow/eco.tcl): the cells on the old next state's path (the six that a D leaf reaches) sit at the code registers' centre, and the other cells average towards them, so the late path stays short. After every routing a moved net gets its start wire back and the router routes again, up to four routings, until none moves.

eco-late (no commit)
--------------------

With the six cells at the code registers, the first routing stopped at two markers for over 60 rounds::

  violation type: Metal Spacing
    srcs: obstruction:  net:eco_net_0
    bbox = (795.4600, 287.9750) - (795.6400, 288.2650) on Layer Metal2

The code registers sit beside clock_trunk's Metal2 at x 795.84 um, which the stage keeps from the router as obstructions, and a new cell had been placed under it, with a landing 0.4 um from the wide wire that needs more. The run was stopped.

Fix: the shapes of a net with a wide rule count 1 um larger when the placement looks for landings.

eco-6 (commit 554a99e)
----------------------

The six cells on the late path went to the code registers and the rest towards them; the first routing took four rounds (94, 3, 1 and 0 violations) and the second one with none, and no untouched net moved::

  ECO: placement: 17 cells placed, mean distance from target 6.6 um, 0 pins under held wires, 17 decap cells removed
  ECO: first routing: 294 nets that the ECO does not touch changed, all given their start wires back
  ECO: routing 2: 294 nets with no new shape or with a wide rule given their start wires back, 0 moved

The whole sign-off run (``make eco-signoff``) passed every check but one, with nets_rerouted at 52, the plan's bound, so its pending row now had nothing to hold (the goals check failed on the row itself). Setup came back to +0.375 ns (tree-balance +0.375), hold was +0.044 ns, LVS clean and DRC 0. Electrical failed on one net::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_gate_13/C 3.075 ns (at most 2.507), eco_gate_9/Y 3.075 ns (at most 2.507)

With eco_gate_13 at the code registers, eco_gate_9 (sg13g2_nor4_1, the NOR of four NAND4 outputs) stood between it and the peak register and drove about 680 um of wire. A placement estimate on the routed database gave 3.11 ns at its output, so the estimate sees the miss before routing. The figures were recorded with --record and taken back, since the run was not the release.

Fix (flow/eco.tcl, drive strength): before the placement each new cell stands at its target for a placement estimate, and one whose output slew passes 80% of the slow Liberty's limit takes the next larger size of its function.

eco-7 (commit 6c1cec1)
----------------------

The stage as committed, the run that release 1.4 rests on. One cell took a larger size, and the routing went as in eco-6::

  ECO: drive strength: eco_gate_9 sg13g2_nor4_1 to sg13g2_nor4_2, 3.14 ns of slew at its target (limit 2.51)
  ECO: placement: 17 cells placed, mean distance from target 6.8 um, 0 pins under held wires, 19 decap cells removed
  ECO: first routing: 294 nets that the ECO does not touch changed, all given their start wires back
  ECO: routing 2: 294 nets with no new shape or with a wide rule given their start wires back, 0 moved

The first routing took four rounds (92, 3, 1 and 0 violations), the second one with none. At global route the paths through the new cells had +2.998 ns of setup and +0.153 ns of hold on the estimate. The whole sign-off run with --record (``make eco-signoff``) gave SIGNOFF PASS, and its figures are in runs/signoff.csv::

  PASS  electrical   19 of 19 items passed, 231 s
  PASS  frozen       6 of 6 items passed, 318 s
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed, 1226 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS srr_rx-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, clock tree and placement, and counted cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 52, each at the plan's bound. The own scripts passed on eco-7's database and sign-off outputs (build/reports_eco1, build/checks_eco1): the scan shift through all 8 chains, the four-state run of the RTL and the final netlist, the gating share (3,906 of 4,009 flops, 97.4%), the enable and broadcast report, the port bound and the fill estimate::

  Check                       Sign-off With fill  Endpoint with fill
  setup slow func                0.375     0.089  u_front.g_group[1].u_group.drain_q[22]$_DFF_PN0_/D
  hold fast func                 0.044     0.043  u_front.u_delay_line.g_slot[4].slot_q[23]$_DFF_PN0_/SCD

Against tree-balance, on the same limits (the tree-balance column is a whole run on release 1.3's database as make rebuilt it, which passed the record check against tree-balance's recorded figures):

============================================ ======================== ======================== ========================
Figure                                       tree-balance             eco-3 (copied cones)     eco-7 (fix)
============================================ ======================== ======================== ========================
Setup, func, slow / typical / fast (ns)      +0.375 / +2.296 / +2.750 +0.391 / +2.296 / +2.750 +0.375 / +2.296 / +2.750
Hold, func, slow / typical / fast (ns)       +0.135 / +0.085 / +0.044 +0.144 / +0.090 / +0.044 +0.138 / +0.086 / +0.044
Setup, shift, slow / typical / fast (ns)     +3.655 / +5.122 / +5.944 +3.623 / +5.107 / +5.945 +3.652 / +5.120 / +5.943
Hold, shift, slow / typical / fast (ns)      +0.135 / +0.085 / +0.044 +0.144 / +0.090 / +0.044 +0.138 / +0.086 / +0.044
Enable groups, setup slow (ns)               +2.175, +5.544, +1.888   +2.175, +5.546, +1.888   +2.175, +5.544, +1.888
Enable groups, hold fast (ns)                +0.182, +0.230, +0.253   +0.182, +0.231, +0.256   +0.182, +0.230, +0.253
Flops behind clock gates                     97.4%                    97.4%                    97.4%
Cells added, removed; nets rerouted          n/a                      174, 108; 453            17, 0; 52
Placed cells (logic cells)                   34,051 (27,598)          34,117 (27,748)          34,068 (27,748)
Cell area (um2), utilization                 550,369, 50.91%          550,761, 50.94%          550,549, 50.93%
Wire length (um), vias                       1,613,888, 238,946       1,620,633, 239,812       1,619,300, 239,221
Workload power (mW)                          19.663                   19.666                   19.665
Clock network, registers, logic (mW)         6.573, 8.589, 3.757      6.574, 8.590, 3.758      6.574, 8.589, 3.758
Static IR drop                               0.058% (0.695 mV)        0.058% (0.695 mV)        0.058% (0.695 mV)
Fill estimate, setup and hold (ns)           +0.093, +0.043           +0.094, +0.043           +0.089, +0.043
Clock skew (ns), clock slew (ps)             0.688, 95.1              0.689, 95.1              0.690, 95.1
Coverage, lines and branches                 100%, 97.76%             100%, 97.77%             100%, 97.77%
Mutants, control mutants                     29 of 30, 19 of 20       29 of 30, 19 of 20       29 of 30, 19 of 20
DRC markers, router violations               0, 0                     0, 0                     0, 0
============================================ ======================== ======================== ========================

The enable groups are broadcast, lanes and enable in the order of the enable report. The fix adds wire to the peak register's bits and one net of about 680 um to the code registers; the ECO's logic cells are the patched RTL's synthesized netlist, the same in both ECO columns. Not run on eco-7: the density and extra DRC rules and make power-report.


nets_rerouted
-------------

The plan's bound assumes that the router moves no net whose pins do not change. With the copied cones three different attempts missed it: the router's own rerouting (eco-1, 743 nets against 412), every neighbour held as a special net (eco-hold, which did not route the ECO's nets) and the kept wires (eco-2, 456, and eco-3, 453). The fourth attempt changed what is routed and where: a 17-cell fix behind the old logic (eco-4, 74 against 52), cells placed where their pins can be reached (eco-5, 2 moved), the late path at the code registers (eco-6) and a larger driver for the one long net (eco-7). eco-6 and eco-7 moved no untouched net, and eco-7 meets every target, so the pending row was taken out.
