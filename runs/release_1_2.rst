Release 1.2
===========

A clean clone of commit 7ba29a1 with an empty build folder, on 8 threads: ``make signoff`` (59 min), then ``make -j4 handoff HANDOFF_RUN=release-1.2`` and ``make -j4 handoff-bad``, and ``signoff run signoff/srr_rx.toml -j 6 --release --out build/signoff/release`` on the same database, started with the hand-off. The clone's pending list was empty, as committed at 7ba29a1. ``.ci/run`` ran on a second clean clone of the same commit with an empty HOME (14 of 14 steps, 10 min). The clones sat beside the project's checkout, so the lock check ran.

Release 1.1 (commit d866c24) failed the four-state run of its final netlist and is withdrawn. Release 1.2 is release 1.1 with the two flow changes of run chain-end (runs/chain_end.rst).

Sign-off
--------

``make signoff`` built the block from synthesis to the filled GDS, and its sign-off run passed, with the record check equal to the figures that run chain-end recorded::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 88 s
  PASS  lvs          10 of 10 items passed, 370 s
  PASS  drc          3 of 3 items passed, 495 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final netlist (sha256 2ab7f822...) and the filled GDS (de1b60bb..., 62,897,968 bytes) are byte-identical to chain-end's, although chain-end took its placement from fill-decap's folder and the clone placed from synthesis. The release bars on the same database (``--release``, 6 threads, 13 min)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 102 s
  PASS  slack        39 of 39 items passed, 102 s
  PASS  lvs          10 of 10 items passed, 492 s
  PASS  drc          3 of 3 items passed, 623 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own scripts
-----------

Every own script of ``make signoff`` passed, so ``make signoff`` ended without error::

  XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles
  netlist build/flow/results/ihp-sg13g2/srr_rx/base/6_final.v: 8 chains, 4007 flops on chains
  flops behind a clock gate: 3906 of 4007 (97.5%, at least 85%)

  Group      Endpoints Gate enables Registers Setup slow  Hold slow Setup fast  Hold fast
  enable            98           73        25      3.094      0.414      5.588      0.120
  broadcast         60            0        60      5.377      0.955      6.455      0.318
  lanes           1104           48      1056      2.111      0.781      5.176      0.262

  ring_clk to core_clk         2.371       4.599  u_ring.upd_data[84]$_DFF_P_/Q   u_shadow.cfg[84]$_DFF_P_/D
  Ports over the bound (data ports 50 um and 15 fF in the block, clock ports 25 um and 25 fF): none

The four-state runs on the RTL and on the final netlist, scan shift through all 8 chains (64 bits out of each), the floorplan targets, the gating share on the synthesized and the final netlist, the enable and broadcast report, and the path, SRAM and port reports all passed.

Hand-off views
--------------

``make -j4 handoff HANDOFF_RUN=release-1.2`` wrote 19 views and their manifest (commit 7ba29a16e050, run release-1.2) in 2 min, and all four checks passed::

  LIBERTY CHECK PASS: 39 port groups in 5 views        (largest difference 1 ps, func slow res_ready)
  LEF CHECK PASS: ... srr_rx.lef against ... srr_rx.gds and ... srr_rx.pins
  PASS clock pins: core_clk, ring_clk from the constraints' clocks, each USE CLOCK, and no other pin USE CLOCK
  LIBERTY LIMITS CHECK PASS: 5 views                   (101 inputs with max_transition, 2.5074 ns)
  NETLIST CHECK PASS: build/handoff/views/srr_rx.v

Every view is byte-identical to the one that ``make handoff HANDOFF_RUN=chain-end`` wrote from chain-end's database, except the manifest (run and commit), the SPEF files (the date line) and the enable and broadcast report (the database's path in its header). ``make -j4 handoff-bad`` passed: each of the seven bad inputs was rejected by its check.

Against release 1.1 and release 1.0
-----------------------------------

=============================== ================ ================ ================ =========================================
Figure                          release-1.0      release-1.1      release-1.2      Cause of the last change
=============================== ================ ================ ================ =========================================
Setup, func slow                +0.596 ns        +0.172 ns        +0.572 ns        setup margin 0.5 ns at global route
Setup, shift slow               +4.472 ns        +3.682 ns        +3.904 ns
Hold, fast                      +0.027 ns        +0.009 ns        +0.014 ns        worst is scan_in[7] into smp_data_q[25]
Hold, slow                      +0.222 ns        +0.161 ns        +0.161 ns
Power (typical, workload)       27.21 mW         27.05 mW         27.05 mW
Placed cells                    33,820           33,697           33,718           repair at global route
Decap cells                     13,125           48,208           48,175
Wire length                     1.511 m          1.610 m          1.610 m
IR drop                         0.077%           0.075%           0.073%
Setup with fill, estimate       not run          -0.052 ns        +0.321 ns        make fill-estimate, corner factor applied
Four-state run, final netlist   pass             fail             pass             chain ends on registers with a reset
=============================== ================ ================ ================ =========================================

Release 1.1's estimate with the fill was made without the corner factor. With it, as make fill-estimate now applies it, that database read -0.079 ns.

Not checked
-----------

- The release bars and the views were judged on this database only. The fill's effect on timing rests on an estimate (runs/chain_end.rst).
- The extra and density rules did not run in this release's sign-off run, as the release bars leave them out over 10,000 cells. They ran on chain-end's byte-identical GDS in a run of their own, and only TopMetal2's global minimum failed (runs/chain_end.rst).
