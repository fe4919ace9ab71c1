release-1.5: release 1.5 from a clean checkout
===============================================

Release 1.5 is the design of run port-mend: the layout of the corrected RTL, with the flow unchanged (runs/port_mend.rst). A clean clone of commit 1187e38, the commit that records port-mend, in /work/release_1.5 with an empty build folder, ran ``make signoff`` on 8 threads: synthesis, floorplan, placement, clock tree, routing and the filled GDS, the whole sign-off run (without --record, so its figures were compared with the recorded ones), the own scripts and the reports. It ended with exit 0 after 57 minutes.

The clone's final netlist, DEF, database and filled GDS are byte-identical to port-mend's. The synthesized netlists differ only in the source paths of their attributes. The sign-off run repeated port-mend's figures::

  PASS  drc          3 of 3 items passed, 604 s
  PASS  lvs          10 of 10 items passed, 644 s
  PASS  mutants      2 of 2 items passed, 661 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts passed on it::

  PASS utilization            48.3% of the core (cells and SRAMs), target 52%
  chain 6: 64 bits out after 507 shifts
  netlist build/flow/results/ihp-sg13g2/srr_rx/base/6_final.v: 8 chains, 4049 flops on chains
  XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles
  flops behind a clock gate: 3938 of 4049 (97.3%, at least 85%)
  setup slow func                0.645     0.470  u_back.u_check.early_energy[1]$_DFFE_PN0P_/D

The four-state run passed on the RTL and on the final netlist, the gating share on the synthesized and the final netlist, and the enable and broadcast report, the path, SRAM-pin and port reports (no port over its bound) and the fill estimate gave port-mend's figures.

``signoff run signoff/srr_rx.toml --release`` on the same database, with its own output folder, gave SIGNOFF PASS (30 checks passed, about 16 minutes on 6 threads).

Hand-off
--------

In the same clone ``make -j4 handoff HANDOFF_RUN=release-1.5`` wrote the views, and its four checks passed::

  LEF CHECK PASS: build/handoff/views/srr_rx.lef against build/handoff/views/srr_rx.gds and build/handoff/views/srr_rx.pins
  NETLIST CHECK PASS: build/handoff/views/srr_rx.v
  LIBERTY LIMITS CHECK PASS: 5 views
  LIBERTY CHECK PASS: 39 port groups in 5 views
  build/handoff/views/srr_rx_manifest.txt: 19 views and 4 checks, run release-1.5, commit 1187e38a98b2

The manifest names a clean checkout. The LEF, the pin order, the GDS, the Verilog netlist, the functional SDC and the slow functional Liberty view are byte-identical to the views of port-mend. ``make -j4 handoff-bad`` fed each of the seven view checks its bad input, and each rejected it (exit 0).

CI
--

``.ci/run`` on a second clean clone of 1187e38, with an empty HOME and JOBS=4, passed its 18 steps in about 12 minutes::

  tests: 18 passed, 0 failed

Not run
-------

- The density rules and the kit's extra DRC rules, and make power-report.
- A comparison of the views with release 1.4's, whose views were not rebuilt on this machine.
