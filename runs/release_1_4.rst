release-1.4: ECO 1 from a clean checkout
========================================

Release 1.4 is ECO 1 (a saturated energy peak rejected with code 0x06) on release 1.3's database. A clean clone of commit fdecec9 in /work/release_1.4, with an empty build folder, ran ``make signoff`` on 8 threads: release 1.3's flow to the filled GDS, its whole sign-off run and own scripts, then the ECO's copy, synthesis, plan and stage, the ECO's whole sign-off run with --record and its own scripts. Once release 1.3's final database existed, ``make eco-gds`` was started beside it in the same clone, so that the ECO stage ran during release 1.3's sign-off run; ``make signoff`` then found the stage's database up to date and only made the ECO's filled GDS again.

Release 1.3 in the clone
------------------------

The clone's release 1.3 database is byte-identical to the one that make rebuilt on main in the same session (final netlist, DEF and database), and its sign-off run repeated tree-balance's::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO in the clone
--------------------

The stage repeated eco-3 exactly: the same report lines (333 nets given back after the first routing, 41 moved after the second), and the ECO's final netlist, DEF, database and filled GDS are byte-identical to eco-3's. The ECO's whole sign-off run wrote the same figures to runs/signoff.csv as eco-3 had recorded, and gave the same verdict::

  OPEN  goals        9 of 10 items passed, 0 s
          fail nets_rerouted: 453 (at most 412)
  SIGNOFF OPEN srr_rx-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The open row in signoff/pending at fdecec9 still gave eco-2's figure (456); the row was brought up to date with eco-3's 453 in a later commit. ``make signoff`` ended with exit 0 after 171 min (release 1.3's filled GDS at 92 min, its sign-off run at 113 min, the ECO's filled GDS at 133 min and its sign-off run at 156 min). The own scripts passed on both databases::

  PASS utilization            48.0% of the core (cells and SRAMs), target 52%
  chain 6: 64 bits out after 502 shifts
  XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles
  flops behind a clock gate: 3906 of 4009 (97.4%, at least 85%)

On the ECO's database: the scan shift through all 8 chains, the four-state run of the RTL and of the final netlist, the gating share of the patched RTL's synthesized netlist and of the final netlist, the enable and broadcast report, the path, SRAM-pin and port reports (no port over its bound) and the fill estimate (+0.094 ns of setup, +0.043 ns of hold with the fill counted as grounded).

Hand-off and CI
---------------

After ``make signoff`` the clone was fast-forwarded to commit 54a9fe0, which changes only the Makefile's include of the hand-off rules (their prerequisites had named /6_final.gds, so ``make handoff`` stopped) and documents and records. Release 1.4 is that commit. ``make -j4 handoff HANDOFF_RUN=release-1.4`` wrote the ECO's views in 4 min, and its four checks passed::

  LEF CHECK PASS: build/handoff/views/srr_rx.lef against build/handoff/views/srr_rx.gds and build/handoff/views/srr_rx.pins
  NETLIST CHECK PASS: build/handoff/views/srr_rx.v
  LIBERTY LIMITS CHECK PASS: 5 views
  LIBERTY CHECK PASS: 39 port groups in 5 views
  build/handoff/views/srr_rx_manifest.txt: 19 views and 4 checks, run release-1.4, commit 54a9fe0d7fc6

``make -j4 handoff-bad`` fed each of the seven view checks its bad input, and each rejected it (exit 0). ``make -j4 handoff-1.3`` then wrote release 1.3's views from the clone's release 1.3 database and sign-off run, and ``make views-diff`` compared the two sets::

  LEF srr_rx.lef: equal, byte for byte
  Pin order srr_rx.pins: equal, 178 lines
  SUMMARY: LEF equal, pin order equal, 5 Liberty views with 1295 of 1355 arcs differing (largest 1.23 ps, func_slow_1p08V_125C scan_in[0] hold_rising from core_clk), 0 pin attribute, 0 cell and 0 header differences, 0 pins, arcs or views in one set only; other files 11 differ, 2 equal, 0 in one set only

The differences, named: every Liberty view keeps its pins, buses, arcs, area and header, and 259 of its 271 arcs move by at most 1.23 ps (core_clk's insertion delay by up to 0.95 ps, the result outputs by up to 0.66 ps, scan_in[0]'s checks by up to 1.23 ps), since the new wires in the check's area change coupling on nearby clock and data nets. The SDC views name u_front.u_sequencer.meas_t0[35] in place of u_back.u_result.res_data[39] as the reference register of the port budgets, with the same budgets. The reference model gains SATURATED = 0x06. The enable report moves by at most 9 ps of hold (lanes +0.253 to +0.256 ns at the fast corner). The GDS, the Verilog and CDL netlists, the SPEF and the manifest differ as the ECO's database does. The supply feed points and the input transitions are equal.

``.ci/run`` on a second clean clone of 54a9fe0 with an empty HOME passed in 19.7 min, beside the release run::

  tests: 21 passed, 0 failed

Not run here: ``signoff run --release`` on the ECO, which fails while an item is open; the density and extra rules on the ECO's GDS; make power-report on the ECO.
