release-1.4b: ECO 1 with the fix, from a clean checkout
=======================================================

Release 1.4 is ECO 1 (a saturated energy peak rejected with code 0x06) on release 1.3's database, in the form of run eco-7: a 17-cell fix behind release 1.3's decision logic (runs/eco_stage.rst). A clean clone of commit 6c1cec1 in /work/release_1.4, with an empty build folder, ran ``make signoff`` on 8 threads: release 1.3's flow to the filled GDS, its whole sign-off run and own scripts, then the ECO's copy, synthesis, plan and stage, the ECO's whole sign-off run with --record and its own scripts.

``make eco-gds`` was started beside it once release 1.3's final database existed, as in release-1.4, but ``make signoff`` reached the ECO while that stage was still routing and began the stage itself, which empties the ECO's results folder first. The side run was stopped, and the ECO below is ``make signoff``'s own.

Release 1.3 in the clone
------------------------

The clone's release 1.3 final netlist, DEF, database and filled GDS are byte-identical to the ones that make built on main in the same session, and its sign-off run repeated tree-balance's::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts passed on it::

  PASS utilization            48.0% of the core (cells and SRAMs), target 52%
  chain 6: 64 bits out after 502 shifts
  XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles
  flops behind a clock gate: 3906 of 4009 (97.4%, at least 85%)

The ECO in the clone
--------------------

The stage repeated eco-7 exactly, and the ECO's final netlist, DEF, database and filled GDS are byte-identical to eco-7's::

  ECO: drive strength: eco_gate_9 sg13g2_nor4_1 to sg13g2_nor4_2, 3.14 ns of slew at its target (limit 2.51)
  ECO: routing 2: 294 nets with no new shape or with a wide rule given their start wires back, 0 moved

The ECO's whole sign-off run wrote the same figures to runs/signoff.csv as eco-7 had recorded, and gave SIGNOFF PASS::

  PASS  electrical   19 of 19 items passed, 136 s
  PASS  frozen       6 of 6 items passed, 273 s
  PASS  drc          3 of 3 items passed, 929 s
  PASS  lvs          10 of 10 items passed, 1026 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS srr_rx-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

On the ECO's database the own scripts passed: the scan shift through all 8 chains, the four-state run of the RTL and of the final netlist, the gating share of the patched RTL's synthesized netlist and of the final netlist (3,906 of 4,009 flops, 97.4%), the enable and broadcast report, the path, SRAM-pin and port reports (no port over its bound) and the fill estimate::

  setup slow func                0.375     0.089  u_front.g_group[1].u_group.drain_q[22]$_DFF_PN0_/D
  hold fast func                 0.044     0.043  u_front.u_delay_line.g_slot[4].slot_q[23]$_DFF_PN0_/SCD

``make signoff`` ended with exit 0 after 182 min.

Hand-off and CI
---------------

In the same clone, ``make -j4 handoff HANDOFF_RUN=release-1.4b`` wrote the ECO's views, and its four checks passed::

  LEF CHECK PASS: build/handoff/views/srr_rx.lef against build/handoff/views/srr_rx.gds and build/handoff/views/srr_rx.pins
  NETLIST CHECK PASS: build/handoff/views/srr_rx.v
  LIBERTY LIMITS CHECK PASS: 5 views
  LIBERTY CHECK PASS: 39 port groups in 5 views
  build/handoff/views/srr_rx_manifest.txt: 19 views and 4 checks, run release-1.4b, commit 6c1cec116406 dirty

The manifest calls the checkout dirty because the sign-off run's --record had rewritten runs/signoff.csv, with the figures that eco-7 had recorded. ``make -j4 handoff-bad`` fed each of the seven view checks its bad input, and each rejected it (exit 0). ``make -j4 handoff-1.3`` wrote release 1.3's views from the clone's release 1.3 database and sign-off run, and ``make views-diff`` compared the two sets::

  SUMMARY: LEF equal, pin order equal, 5 Liberty views with 1295 of 1355 arcs differing (largest 2.46 ps, func_slow_1p08V_125C core_clk max_clock_tree_path positive_unate), 0 pin attribute, 0 cell and 0 header differences, 0 pins, arcs or views in one set only; other files 11 differ, 2 equal, 0 in one set only

Every Liberty view keeps its pins, buses, arcs, area and header. core_clk's insertion delay rises by up to 2.46 ps at the slow corner, res_valid's clock-to-output by up to 0.90 ps and the input hold checks by up to 0.56 ps, since the fix's wires change coupling on nearby clock and data nets. The SDC views name u_back.u_result.res_data[40] in place of res_data[39] as the reference register of the port budgets, with the same budgets. The reference model gains SATURATED = 0x06, and the enable report moves by at most 1 ps. The GDS, the Verilog and CDL netlists, the SPEF and the manifest differ as the ECO's database does; the supply feed points and the input transitions are equal.

``.ci/run`` on a clean clone of commit 6715010 (the record of eco-7, with the same scripts as 6c1cec1) with an empty HOME passed in about 20 min, beside the release run::

  tests: 21 passed, 0 failed

Not run here: ``signoff run --release`` on the ECO, the density and extra DRC rules on the ECO's GDS, and make power-report on the ECO.
