Release 1.1
===========

A clean clone of commit d866c24 with an empty build folder, on 8 threads: ``make signoff`` (69 min), then ``make -j4 handoff HANDOFF_RUN=release-1.1`` and ``make -j4 handoff-bad``, and ``signoff run signoff/srr_rx.toml -j 6 --release`` on the same database, started while the own scripts of ``make signoff`` ran. The clone's pending list was empty, as committed at d866c24. ``.ci/run`` ran on a second clean clone of the same commit with an empty HOME (14 of 14 steps, 11 min). The clones sat beside the project's checkout, so the lock check ran.

Sign-off
--------

``make signoff`` built the block from synthesis to the filled GDS, and its sign-off run passed, with the record check equal to the figures that run fill-decap recorded::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 102 s
  PASS  lvs          10 of 10 items passed, 440 s
  PASS  drc          3 of 3 items passed, 643 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final netlist (sha256 cd39aacc...) and the filled GDS (ba82a1cb..., 62,905,684 bytes) are byte-identical to fill-decap's. The fill writes no time stamps, so unlike release 1.0 the whole GDS repeats. The release bars on the same database (``--release``, 6 threads, 15 min)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 138 s
  PASS  slack        39 of 39 items passed, 139 s
  PASS  lvs          10 of 10 items passed, 639 s
  PASS  drc          3 of 3 items passed, 656 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own scripts
-----------

One of the project's own scripts failed, so ``make signoff`` ended with an error and the block is not signed off by the requirements' rule, which asks those scripts to pass as well::

  python3 scripts/check_xprop.py --netlist .../6_final.v --out build/checks/xprop_netlist
  unknown at 94.900 ns: ks_ready 0 res_valid 0 ring_so 0 scan_out 0xx00000
  XPROP FAIL: a control output was unknown in 428 of 428 core cycles

scan_out[6] and scan_out[5] stay unknown after reset in the four-state run of the final netlist. Chains 6 and 5 end on the shadow's configuration registers u_shadow.cfg[101] and u_shadow.cfg[67] (flow/scan_chains.txt), which have no reset. The stitcher orders each chain by place, and with the ring at the west edge the shadow's registers now sit where chains 5 and 6 end. In route-read the chain ends happened to be registers with a reset, and nothing in flow/scan_stitch.tcl asks for one. The RTL run of the same check passed. The fix is in the stitcher (end each chain on a register with a reset, as it already keeps a synchronizer's first stage off a chain's end) and needs the flow again from the clock tree. It was found in this run and was not made, and signoff/pending listed it. Run chain-end made it, and release 1.2 replaces this release (runs/chain_end.rst, runs/release_1_2.rst).

The other own scripts passed: floorplan targets, scan shift through all 8 chains (4,007 flops, 64 bits out of each), four-state reset on the RTL, the gating share on the synthesized and the final netlist (3,906 of 4,007, 97.5%), the enable and broadcast report, and the path, SRAM and port reports::

  Group      Endpoints Gate enables Registers Setup slow  Hold slow Setup fast  Hold fast
  enable            98           73        25      2.933      0.433      5.541      0.125
  broadcast         60            0        60      5.393      0.930      6.460      0.310
  lanes           1104           48      1056      1.994      0.793      5.141      0.260

  ring_clk to core_clk         2.360       4.610  u_ring.upd_data[83]$_DFF_P_/Q   u_shadow.cfg[83]$_DFF_P_/D
  Ports over the bound (data ports 50 um and 15 fF in the block, clock ports 25 um and 25 fF): none

Hand-off views
--------------

``make -j4 handoff HANDOFF_RUN=release-1.1`` wrote 19 views and their manifest (commit d866c241fe9b, run release-1.1) in 2 min, and all four checks passed::

  LIBERTY CHECK PASS: 39 port groups in 5 views        (largest difference 1 ps, func slow res_ready)
  LEF CHECK PASS: ... srr_rx.lef against ... srr_rx.gds and ... srr_rx.pins
  PASS clock pins: core_clk, ring_clk from the constraints' clocks, each USE CLOCK, and no other pin USE CLOCK
  LIBERTY LIMITS CHECK PASS: 5 views                   (101 inputs with max_transition, 2.5074 ns)
  NETLIST CHECK PASS: build/handoff/views/srr_rx.v

``make -j4 handoff-bad`` passed: each of the seven bad inputs, the three new ones among them (a LEF with ring_clk USE SIGNAL, a view without max_transition on smp_data[0], a view without max_capacitance on ring_so), was rejected by its check.

Against route-read and release 1.0
----------------------------------

=============================== ================ ================ =============================================
Figure                          release-1.0      release-1.1      Cause
=============================== ================ ================ =============================================
Setup, func slow                +0.596 ns        +0.172 ns        ring block displaced input conditioning
Hold, fast                      +0.027 ns        +0.009 ns        same worst-path class, input hold budget
Hold, slow                      +0.222 ns        +0.161 ns        SRAM read register paths
Power (typical, workload)       27.21 mW         27.05 mW         leakage 0.018 to 0.046 mW from decap
Placed cells                    33,820           33,697           decap and fill not counted
Decap cells                     13,125           48,208           decap in every gap, for Activ density
Wire length                     1.511 m          1.610 m          ring at the west edge
IR drop                         0.077%           0.075%
ring_so first cell, port net    1,078 um, 175 fF 12 um, 1 fF      ring and port buffers at the pins
ring_clk port net               100.5 fF         18.1 fF          root buffer held at its pin
Ring views against flat         17 ps            1 ps
Activ density                   not checked      39.4%            fill and decap
Four-state run, final netlist   pass             fail             chain ends on shadow registers
=============================== ================ ================ =============================================

Not checked
-----------

- The release bars and the views were judged on this database only. The fill's effect on timing rests on an estimate (runs/fill_density.rst).
- The extra and density rules did not run in this release's sign-off run, as the release bars leave them out over 10,000 cells. They ran on fill-decap's byte-identical GDS in a run of their own.
