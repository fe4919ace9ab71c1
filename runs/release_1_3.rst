release-1.3: release 1.3 from a clean checkout
==============================================

Release 1.3 is commit 4cfa519, the design of run tree-balance (runs/tree_balance.rst). A clean clone of the commit in /work/release_1.3, with an empty build folder, ran ``make signoff`` on 8 threads in 63 min: synthesis to the filled GDS, the whole sign-off run and the project's own scripts::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
  XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles
  flops behind a clock gate: 3906 of 4009 (97.4%, at least 85%)
  exit 0

The goals include the workload power (at most 23.0 mW), and the record check compares the run's main figures with runs/signoff.csv, which tree-balance wrote. The clone's GDS, final netlist and DEF are byte-identical to tree-balance's. Its synthesized netlist differs only in the source paths of its attributes (/work/release_1.3 against /work/main), and two comment edits that tree-balance's stages had not read left no trace.

Own scripts, hand-off and CI
----------------------------

``make signoff`` ran the floorplan targets, the scan shift through all 8 chains, the four-state reset on the RTL and on the final netlist, the gating share on the synthesized and the final netlist, the enable and broadcast report with sign-off's parasitics, and the worst-path, SRAM-pin and port reports; each passed.

``make -j4 handoff HANDOFF_RUN=release-1.3`` wrote the views in 3 min, and its four checks passed::

  LEF CHECK PASS: build/handoff/views/srr_rx.lef against build/handoff/views/srr_rx.gds and build/handoff/views/srr_rx.pins
  NETLIST CHECK PASS: build/handoff/views/srr_rx.v
  LIBERTY CHECK PASS: 39 port groups in 5 views
  LIBERTY LIMITS CHECK PASS: 5 views

The Liberty views match flat timing within 1 ps (largest at func slow_1p08V_125C, sample bus). The manifest names run release-1.3 and commit 4cfa519ef679 with a clean tree. The views equal those that ``make handoff HANDOFF_RUN=tree-balance`` wrote from tree-balance's database, byte for byte, but for the SPEF dates, the database path in the enable report and the manifest. ``make -j4 handoff-bad`` fed each of the seven view checks its bad input, and each rejected it.

``signoff run signoff/srr_rx.toml --release`` on the same database, with its own output folder, gave SIGNOFF PASS (30 checks passed, 14 min).

``.ci/run`` on a second clean clone of 4cfa519 with an empty HOME passed its 16 steps in 9.6 min::

  tests: 16 passed, 0 failed

Before and after
----------------

Release 1.2 is run chain-end (commit 7ba29a1); release 1.3 is tree-balance, which release-1.3 rebuilt. Power is sign-off's on the workload at the typical corner, split by make power-report.

==================================== ============== ============== ==============================
Figure                               1.2 chain-end  1.3            Change
==================================== ============== ============== ==============================
Power (mW)                           27.05          19.66          -7.39 (-27.3%)
Clock network                        11.58          6.57           buf_8 tree
Registers                            10.38          8.59           sample span
Logic                                4.34           3.76           sample span
SRAMs                                0.74           0.74
Leakage (included above)             0.046          0.046
Lane groups (unit)                   9.06           7.63           tree
Input conditioning                   5.98           3.39           span and tree
Delay line                           3.87           1.89           span and tree
Template and sequencer               1.73           1.29           tree
Clock cells of several units         2.16           1.77           tree
No unit (resets, repair, decap)      1.21           1.08
SRAM pin registers                   0.85           0.71           tree
Fold                                 0.53           0.42           tree
Other units (six)                    0.93           0.74           tree
core_clk free-running tree           1.60           1.17
core_clk clock gates                 0.48           0.40
core_clk branch buffers              4.02           2.07           buf_16 to buf_8
core_clk leaf buffers                5.24           2.74           buf_16 to buf_8
core_clk root, trunk, dummy loads    0.11           0.10
ring_clk tree                        0.14           0.11
Derotator and slot gates open        75.4%          40.2%          of all cycles
Setup func slow (ns)                 +0.572         +0.375         fold's ENG write data
Setup shift slow (ns)                +3.904         +3.655
Setup func fast (ns)                 +2.765         +2.750
Setup shift fast (ns)                +5.982         +5.944
Hold func and shift slow (ns)        +0.161         +0.135
Hold func and shift fast (ns)        +0.014         +0.044
Reference clock arrival slow (ns)    1.66           1.89           deeper buf_8 tree
Clock skew, sign-off (ns)            0.39           0.69
Worst register clock slew (ps)       97             95
Enable group setup slow / hold fast  +3.094/+0.120  +2.175/+0.182  100 endpoints (98)
Broadcast group                      +5.377/+0.318  +5.544/+0.230
Lane broadcast group                 +2.111/+0.262  +1.888/+0.253
Flops behind clock gates             97.5%          97.4%          3,906 of 4,009 (4,007)
Placed cells                         33,718         34,051         2 registers, more hold cells
Decap cells                          48,175         49,060         smaller tree cells
Utilization                          52.2%          50.9%
Wire length (m)                      1.6105         1.6139
Static IR drop                       0.073%         0.058%         less current
Setup with the fill estimate (ns)    +0.321         +0.093         u_front.g_group[1] drain_q[22]
Density run (862 rules)              TM2.c only     TM2.c only     Activ 39.42% / 39.08%
==================================== ============== ============== ==============================

Differences named
-----------------

- Power. The clock network fell by 5.0 mW because the tree's 1,184 buf_16 became buf_8 (internal power of the branch and leaf buffers 6.2 to 2.7 mW). The registers and logic fell by 2.4 mW because the derotator's stages and the delay line now open in 40.2% of the cycles instead of 75.4%, which also quiets the derotator's logic and the taps. The SRAMs and leakage did not change.
- Setup. The worst path moved from the sequencer's state into the NCO (+0.572 ns, now +0.987 ns behind the local idle flag) to the fold's ENG write data (u_fold.u_energy.energy[7] into eng_wdata[16], +0.375 ns, +0.864 ns in chain-end). Its launching register is now clocked 0.37 ns after the capturing one at the slow corner, a share of the larger skew of the buf_8 tree.
- Hold. Fast-corner hold rose from +0.014 to +0.044 ns; the buf_8 tree needed more hold cells at the tree (139 against 95), and the last repair at global route closed with its 0.06 ns margin.
- Fill. With the fill's capacitance counted as grounded, the worst setup path is a lane group's drain register at +0.093 ns, closer than 1.2's +0.321 ns. It is an estimate; sign-off does not extract the fill.
- The clock tree keeps two buf_8 that drive no load (runs/tree_trim.rst). RAW0's clock pin reads 0.498 ns of slew at the slow corner against 0.595 ns, the SRAM pin nearest its limit.

Not run here: the density and extra rules ran on tree-balance's GDS (byte-identical), not on this clone's; make fill-estimate and make power-report ran on tree-balance's database and sign-off outputs.
