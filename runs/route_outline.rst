Route on the freeze outline
===========================

The floorplan moves to the outline derived at RTL freeze: SRR_CELL_AREA_UM2 = 567,247 um2 (the routed cell area of run route-margin) with the six SRAMs at 52%, so the core grows from 1,566 x 979 um to 1,630.56 x 1,020.60 um. Every stage was rebuilt from synthesis (``make gds route-report``, 8 threads, 33 min), and sign-off ran whole on the result (``signoff run signoff/srr_rx.toml -j 8 --record``, 9 min). The flow is otherwise that of run route-final. The IR-drop feed points are new in this run: rows every 150 um on the TopMetal1 straps (integration notes), where earlier runs fed every strap along its length.

Global route had no overflow after four extra iterations, and detailed route ended with 0 markers and one antenna diode::

  Total           998635        209855           21.01%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 1 diodes.

Sign-off
--------

::

  FAIL  electrical   17 of 19 items passed, 196 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_back.u_mem_raw0.u_macro/A_DOUT[1] 67.72 fF (at most 64)
          fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_back.u_mem_raw0.u_macro/A_DOUT[1] 67.72 fF (at most 64)
  PASS  slack        39 of 39 items passed, 200 s
  PASS  ir           2 of 2 items passed, 529 s
  SIGNOFF FAIL srr_rx (not signed off): 28 passed; failed: electrical

Every other check passed, among them drc (0 markers, main rules), lvs, gatesim, equiv, crossings, coverage and mutants.

=============================== ================ ================
Figure                          route-final      route-outline
=============================== ================ ================
Core (um)                       1,566 x 979      1,630.56 x 1,020.60
Utilization (cells and SRAMs)   56.5%            52.4%
Placed cells                    33,699           33,986
Setup WNS, func slow            +0.441 ns        +0.497 ns
Hold WNS, fast                  +0.028 ns        +0.007 ns
Wire length                     n/a              1.509 m
Static IR drop, worst rail      0.055%           0.082% (VDD, rows every 150 um)
Power, workload, typical        26.5 mW          27.1 mW
=============================== ================ ================

Cause
-----

The RAW0 SRAM stands at the west end of the north row, and the placer pulled its read data registers up to 300 um east, toward the check and the read-out that use them. In the slow corner's SPEF the worst of those nets holds 58 fF of wire before the 1.12 factor of maximum RC, and five RAW0 outputs lie between 57 and 68 fF at that corner. Repair at global route works inside the slew limits only, so it never saw the capacitance. The fast-corner hold slack of +0.007 ns is on the RAW write data into RAW1's A_DIN[1], 0.024 ns below the flow's own figure at global route.

Fix
---

Run route-cap repeats the stages from global route with a capacitance margin of 50% and a hold margin of 0.06 ns in the global-route repair (flow/route.tcl). The standard cells allow at least 300 fF, so the margin touches the SRAM outputs and few other nets.

Not checked
-----------

The hand-off views were written from this database (``make handoff``); the SoC top has not read them. The extra DRC rules were not run, as at every run over 10,000 cells.
