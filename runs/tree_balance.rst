tree-balance: the power plan with a balanced buf_8 tree
=======================================================

The second routed run of the power plan, after span-tree failed hold and clock slew (runs/span_tree.rst). It carries the sample span and the local idle flag in the RTL, the idle flag set down among the NCO registers, the clock tree built from sg13g2_buf_8 with the splits of long leaf nets on buf_16, and the deep-branch correction that climbs one measured level at a time (commits 6bee2df to a2c61ff). The flow ran from synthesis: placement on 8 threads, then the clock tree on that placement, then routing to the filled GDS in 40 min. Two later commits changed only comments in flow/cts.tcl, flow/post_cts.tcl, flow/config.mk and rtl/srr_sequencer.sv after the stages that read them had run; release-1.3 rebuilds the design from the committed files.

Clock tree
----------

Judged at the clock-tree stage before routing, on the same placement, against buf_4 (typical and slow corners, placement parasitics). The clock network estimate of the two new trees uses chain-end's activity, which names 85% of the new netlist's pins, the gates and registers among them, with the tree's buffers taking their gate's activity. It compares the two trees; it shows neither the span's saving nor a figure to hold against sign-off.

=============================== ========== ========== ==========
Clock-tree stage                chain-end  buf_4      buf_8
=============================== ========== ========== ==========
Mean insertion, slow (ns)       1.81       2.53       2.01
Register arrival spread, slow   0.44       0.75       0.77
Worst clock slew, typical (ps)  91         112        72
Worst clock slew, slow (ps)     108        166        94
Hold cells at the tree          95         199        139
Clock network estimate (mW)     11.6       5.45       7.55
=============================== ========== ========== ==========

The correction of deep branches made 26 moves, one level of 0.14 to 0.34 ns at a time over the rounds, and the ring's tree took nine delay buffers to reach the core registers' mean (seven in chain-end). buf_8 was kept for its timing: about 2 mW more than buf_4 with a tree that stays close to release 1.2's.

Sign-off
--------

The whole sign-off run with ``--record`` gave SIGNOFF PASS (29 checks passed, the power goal among them)::

  PASS  slack        39 of 39 items passed, 96 s
  PASS  clocks       16 of 16 items passed, 180 s
  PASS  drc          3 of 3 items passed, 564 s
  PASS  power        4 of 4 items passed, 592 s
  figures: ... power_mw=19.663 period_ns=7.299 setup_slack_ns=0.37491 hold_slack_ns=0.044067 ...
  SIGNOFF PASS srr_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts passed on the run's database: floorplan targets, scan shift through 8 chains of 4,009 flops, four-state reset of the final netlist (scan_out known in all 428 cycles), gating share 97.4% (3,906 of 4,009) on the synthesized and the final netlist, the enable and broadcast report with sign-off's parasitics, and the worst-path, SRAM-pin and port reports.

The worst setup path is now the fold's ENG write data (u_fold.u_energy.energy[7] into eng_wdata[16], +0.375 ns). The sequencer's state no longer reaches the NCO: the path from the local idle flag into nco_q[15] closes at +0.987 ns, against +0.572 ns from state_q[0] in chain-end, and the sequencer's next state reaches the flag with +1.76 ns.

The placed estimate of the whole change (make power-estimate at 3_place on span-tree's placement and activity, ideal clocks) was 15.4 mW against 18.6 mW for chain-end's placement; at the clock-tree stage it cannot be made from one activity for both, since synthesis renamed the logic cells. Sign-off reads 19.66 mW against 27.05 mW.

Sign-off's DRC with the density and extra rules (862 rules) ran on the run's GDS in a run of its own (a scratch configuration with files.gds and files.odb on this run's, ``--only drc``, 3 threads, 30 min). Every rule passed but TM2.c, TopMetal2's global minimum, which belongs to the SoC, as in release 1.2. Activ reads 39.08%, GatPoly 25.04%, Metal1 to Metal5 38.84 to 45.28% and TopMetal1 32.22%. ``make fill-estimate`` on the run's database and sign-off's parasitics took the worst setup path from +0.375 to +0.093 ns (u_front.g_group[1].u_group.drain_q[22]) and hold from +0.044 to +0.043 ns, with the fill counted as grounded. ``make power-report`` maps the run's 19.663 mW exactly, and the before-and-after table against chain-end is in runs/release_1_3.rst.

No violation was left after the flow's repair, so no ECO stage was written or run. The sample span adds two registers (the span and the idle flag) and trades no register for unregistered logic, so the zero-delay activity, which counts no glitches, misses no more here than in release 1.2.
