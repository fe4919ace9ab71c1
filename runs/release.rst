Sign-off from a clean checkout
==============================

``make signoff`` on a fresh clone of commit f354a20, with an empty build folder (8 threads, 47 min): synthesis to GDS, the whole sign-off run, then the project's own scripts. No stage was taken from an earlier build.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  netlist build/flow/results/ihp-sg13g2/srr_rx/base/6_final.v: 8 chains, 4007 flops on chains
  XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles
  flops behind a clock gate: 3906 of 4007 (97.5%, at least 85%)
  enable            98           73        25      3.097      0.634      5.583      0.217
  broadcast         60            0        60      5.196      0.865      6.378      0.286

The record check compared every figure in runs/signoff.csv, written by the whole run of route-cap, and found them equal, so the flow repeats exactly at 8 threads: setup +0.489 ns, hold +0.043 ns, 34,029 placed cells, 27.1 mW. The floorplan check, the scan shift simulation, the four-state reset simulation on the RTL and on the final netlist, the gating share and the enable and broadcast report all passed.

The release bars were then run on the same database in the project's checkout (``signoff run signoff/srr_rx.toml --release -j 8``, 10 min)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules, which every other run leaves out, were run once on the same GDS, through a scratch copy of the configuration with decks.extra_rules set to true (``signoff run ... --only drc -j 4``, 70 min, the longest deck on one core for 68 min)::

  Number of DRC errors for maximum rule set: 0
  PASS  drc          3 of 3 items passed, 4209 s

Not checked
-----------

The clone had no locked limits beside it, so sign-off's lock check was not applicable there; the release run in the project's own checkout passed it. Density was not checked by either DRC run.
