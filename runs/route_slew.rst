Route with the slew margin
==========================

Clock tree to GDS (``make gds route-report``, 8 threads, 49 min) with the fixes of run route-margin: a 50% slew margin for the repair at global route and the split of the 16-load clock buffer. Then ``signoff run signoff/srr_rx.toml -j 8 --only timing,layout --out build/route/signoff_tl`` (6 min).

Global route found and fixed the SRAM nets that the margin exposed::

  [INFO RSZ-0034] Found 79 slew violations.
  [INFO RSZ-0038] Inserted 64 buffers in 61 nets.

Detailed route converged to 0 markers again (7282, 2107, 1670, 23, 0, then one antenna round).

Sign-off
--------

Slack passed in every mode and corner (setup +0.623 ns, hold +0.025 ns at the fast corner), and the fanout item passed. Two checks still failed, each by a little::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_back.u_mem_raw0.u_macro/A_DIN[16] 0.6057 ns (at most 0.5952)
  fail slew/func/typ_1p20V_25C: 156.29 ps (at most 150), u_back.u_mem_raw0.read_q$_DFF_PN0_/CLK; 2 of 4009 pins over

- RAW0 A_DIN[16] is driven by an sg13g2_buf_4 at (676.8, 672.8) um, 190 um east of and 195 um below its pin, across the south row.
- The read_q registers of RAW0 to RAW3 and COH share one leaf net of the free-running tree, which runs 790 um along the SRAM rows.

Fix
---

- The slew margin at global route goes from 50 to 65% (flow/route.tcl).
- flow/post_cts.tcl also splits a register leaf net longer than 400 um into a west and an east half, each behind a buffer at its centre. On this tree that touches three leaf nets of the core's free-running tree and one of the ring's.

=============================== ============== ============
Figure                          route-margin   route-slew
=============================== ============== ============
SRAM pins over the slew limit   8 (0.774 ns)   1 (0.606 ns)
Clock fanout over 8             1 (16)         0
Clock-pin slew over 150 ps      0              2 (156 ps)
Setup WNS, func slow            +0.523 ns      +0.623 ns
Hold WNS, fast                  +0.023 ns      +0.025 ns
=============================== ============== ============

Not checked
-----------

drc and lvs ran on the GDS of run route-margin (both clean) but not on this one.
