Route with a capacitance margin
===============================

Global route to GDS again on the clock tree of run route-outline (``make gds route-report``, 8 threads, 25 min), with two settings added to the global-route repair in flow/route.tcl: a capacitance margin of 50% and a hold margin of 0.06 ns. Then the whole sign-off run (``signoff run signoff/srr_rx.toml -j 8 --record``, 10 min) and the project's own scripts.

The repair now sees the long SRAM output nets, and hold repair works to the higher margin::

  repair_design -verbose -cap_margin 50 -slew_margin 65
  [INFO RSZ-0036] Found 26 capacitance violations.
  [INFO RSZ-0038] Inserted 59 buffers in 52 nets.
  repair_timing -setup_margin 0.1 -hold_margin 0.06 -repair_tns 100 -verbose
      final |       0 |      30 |            0 |    +0.1% |   0.061 |   0.000 | u_back.u_mem_raw3.u_macro/A_DIN[28]

Detailed route took three rounds, two of them after antenna repair (10 and 2 diodes), and ended with 0 markers.

Sign-off
--------

::

  PASS  electrical   19 of 19 items passed, 124 s
  PASS  slack        39 of 39 items passed, 124 s
  PASS  lvs          10 of 10 items passed, 461 s
  PASS  ir           2 of 2 items passed, 540 s
  PASS  mutants      2 of 2 items passed, 578 s
  PASS  drc          3 of 3 items passed, 606 s
  SIGNOFF PASS srr_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ================ ================
Figure                          route-outline    route-cap
=============================== ================ ================
SRAM output capacitance, worst  67.72 fF (RAW0)  49.41 fF (RAW0)
Setup WNS, func slow            +0.497 ns        +0.489 ns
Setup WNS, shift slow           +4.255 ns        +4.253 ns
Hold WNS, fast (both modes)     +0.007 ns        +0.043 ns
Placed cells                    33,986           34,029
Utilization                     52.4%            52.4%
Static IR drop, worst rail      0.082%           0.072% (VDD)
Power, workload, typical        27.1 mW          27.1 mW
Clock slew at typical, worst    90.6 ps          93.1 ps
=============================== ================ ================

The project's scripts on this database all pass: the scan shift simulation (8 chains of 500 or 501 flops, 64 bits through each), the four-state reset simulation on the RTL and on the final netlist, the gating share (97.5%), the floorplan targets (run route-outline's placement, which this run shares) and the enable and broadcast report on sign-off's extracted parasitics::

  Group      Endpoints Gate enables Registers Setup slow  Hold slow Setup fast  Hold fast
  enable            98           73        25      3.097      0.634      5.583      0.217
  broadcast         60            0        60      5.196      0.865      6.378      0.286
  No exception covers an enable or broadcast path.

Not checked
-----------

The kit's extra DRC rules were not run, as decks.extra_rules is false for a design of over 10,000 cells. The SoC top has not read the hand-off views. The SRAMs are black boxes to DRC and LVS, which check only their edges.
