Route with SRAM input buffers
=============================

Clock tree to GDS (``make gds route-report``, 8 threads, 53 min) with the fix of run route-leaf: an sg13g2_buf_2 below each of the 258 SRAM inputs that logic drives, ahead of the post-tree repair. Then ``signoff run signoff/srr_rx.toml -j 8 --only timing,layout --out build/route/signoff_tl`` (6 min) and ``signoff run signoff/srr_rx.toml -j 8 --only decks --out build/route/signoff_decks``.

With short stubs at the SRAM pins, the repair at global route had little left to do::

  [INFO RSZ-0034] Found 9 slew violations.
  final |     +0.0% |      43 |      13 |             9 |         0

Stages
------

=============== ========= ================================================================
Stage           Time      Figures
=============== ========= ================================================================
Clock tree      3.1 min   func setup +0.120 ns, hold +0.121 / +0.032 ns (slow / fast)
Global route    4.6 min   flow mode -0.214 ns before repair, +0.113 ns after; no overflow
Detailed route  40.5 min  7380, 1786, 1493, 24, 0 markers; two antenna rounds, 9 diodes
Final and GDS   3 min     static IR 0.77% on VDD, 0.66% on VSS (vectorless)
=============== ========= ================================================================

Design review DR7 asked for the slack at each stage. Slow corner, func:

=================== ============ ================== ===================== ===============
Stage               Placement    Clock tree         Global route          Routed
=================== ============ ================== ===================== ===============
Clocks              ideal        propagated         propagated            propagated
Parasitics          placement    placement          global route          sign-off, max RC
Setup WNS (ns)      +0.298       +0.120             +0.113 (flow mode)    +0.441
=================== ============ ================== ===================== ===============

At the tree the core_clk insertion is 1.687 ns with a spread of 0.398 ns at the slow corner (0.819 and 0.239 ns fast), and the clock-path OCV costs the worst path 0.075 ns. Sign-off puts the routed insertion at 1.614 ns.

Sign-off
--------

::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row srr_rx:electrical: remove the row
  setup_slack_func_slow_1p08V_125C_ns 0.440741   hold_slack_func_fast_1p32V_m40C_ns 0.028151
  hold_slack_shift_fast_1p32V_m40C_ns 0.028151   port_skew_ns 0.221   clock_slew_ps 101.9
  placed_cells 33699   cell_area_um2 569905   utilisation_pct 56.5   power_mw 26.52

Every timing and layout check passes; electrical fails only on its pending row, which no longer matches a failure. The decks on this GDS::

  PASS  lvs          10 of 10 items passed, 580 s
  PASS  drc          3 of 3 items passed, 641 s

The project's scan shift simulation (``make check-scan SCAN_RECORD=build/flow/scan_chains.txt``, 26 s) shifted 64 bits through each of the 8 chains, 500 or 501 flops each as the stitching record says. ``make flow-ci`` still passes on the unchanged placement.

================================ ============== ============== ==============
Figure                           route-slew     route-leaf     route-final
================================ ============== ============== ==============
SRAM pins over the slew limit    1 (0.606 ns)   2 (0.635 ns)   0
Clock-pin slew over 150 ps       2 (156 ps)     0              0
Setup WNS, func slow             +0.623 ns      +0.403 ns      +0.441 ns
Hold WNS, fast                   +0.025 ns      +0.031 ns      +0.028 ns
Placed cells                     33,450         n/a            33,699
================================ ============== ============== ==============

Not checked
-----------

The function and logic groups (gatesim, equiv, structure, crossings) were not run on this database by this record. The SPEF that the flow writes is the platform's single corner; the routed slack above is sign-off's own extraction.
