Route with the setup margin
===========================

The whole flow from synthesis to GDS (``make gds route-report``, 8 threads, 54 min) with the decisions of run route-first: SETUP_SLACK_MARGIN = 0.1 ns and a delay cell on each of the 120 crossings from ring_clk into core_clk. Sign-off's timing and layout groups then ran on the result (``signoff run signoff/srr_rx.toml -j 8 --only timing,layout --out build/route/signoff_tl``, 7 min).

Stage figures
-------------

=============== ========= ============= ==================================================
Stage           Time      Setup WNS     Notes
=============== ========= ============= ==================================================
Synthesis       1 min     ideal         unchanged netlist
Placement       3.2 min   +0.298        ideal clocks, unchanged database
Clock tree      3.7 min   +0.120        func, placement parasitics; flow mode +0.101
Global route    5.5 min   -0.259/+0.172 before and after repair; no overflow, 37 diodes
Detailed route  35 min    0 markers     7282, 1826, 1527, 12, 0; one antenna round
Final and GDS   3 min     +0.473        flow mode on the single-corner SPEF
=============== ========= ============= ==================================================

Sign-off
--------

Thirteen checks passed. Slack held in every mode and corner::

  setup_slack_func_slow_1p08V_125C_ns 0.523166
  hold_slack_func_fast_1p32V_m40C_ns 0.022657
  hold_slack_shift_fast_1p32V_m40C_ns 0.022684
  clock_latency_ns 1.636   clock_skew_ns 0.647   port_skew_ns 0.144   clock_slew_ps 126.9
  PASS  routing      6 of 6 items passed
  PASS  clocks       16 of 16 items passed

The shift-mode hold at the fast corner went from -0.006 ns (run route-first) to +0.023 ns with the crossing delay cells. Two electrical items failed::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_back.u_mem_raw1.u_macro/A_DIN[24] 0.7743 ns (at most 0.5952)
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_back.u_check.u_energy.product_clk/X 16 (at most 8)

Diagnosis
---------

- The RAW1 write data is driven by sg13g2_buf_1 cells below the south SRAM row, and its wires cross that row to the north row's pins. The placement estimate read these slews 40 to 80% low (A_DIN[23]: 0.359 ns estimated, 0.640 ns on the SPEF), and repair at global route, with no margin, left them.
- The check's product registers sit close together, and the tree builder collapsed the upper levels of their gate's branch, so one buffer drives the 16 leaf buffers.

Whole sign-off run
------------------

A saved copy of this run's results (6_final.odb, .v, .spef, .gds and the synthesized netlist) was then judged by the whole sign-off run, ``signoff run signoff/srr_rx.toml -j 8 -D results=build/snap2 --record`` (15 min), which wrote runs/signoff.csv. Every check passed but electrical, with the two items above::

  PASS  structure    7 of 7      PASS  equiv        6 of 6      PASS  rtl          6 of 6
  PASS  gatesim      22 of 22    PASS  crossings    (137 crossings, all listed)
  PASS  ir           0.055% (0.66 mV)   PASS  power   26.3 mW on the workload
  PASS  drc          0 markers, 590 KLayout rules (the kit's extra rules left out, as at a release over 10,000 cells)
  PASS  lvs          212,150 instances, 33,707 nets, 178 ports compared: 0 opens, 0 shorts
  placed_cells 33450, cell_area_um2 567247, utilisation_pct 56.4

The project's scan shift simulation (``make check-scan``) on the same 6_final.v shifted 64 bits through each of the 8 chains (500 or 501 flops each, 4,007 in all).

Next fix
--------

These are the changes for the next run. They were written after this run and are not part of the committed flow yet:

- a slew margin of 50% for the repair at global route, which only affects nets into the SRAMs, since the standard cells allow 2.5 ns;
- after the tree, any clock buffer's loads above 8 split into groups of 8, west to east, behind a buffer each, ahead of the balancing steps.
