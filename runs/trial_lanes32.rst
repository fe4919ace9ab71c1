Trial synthesis and placement at LANES = 32
===========================================

The first synthesis of the full RTL, taken through floorplan and placement at LANES = 32: the RTL of commit dbe9464 with the flow scripts as they were then, before their first commit in 5ae61c5. Its purpose was the cell count that sets LANES, and a first look at placed timing.

Figures
-------

From build/flow/place_timing.rpt (slow corner, func, ideal clocks, 220 ps uncertainty, 5% derates, scan flops in)::

  Group          Slack (ns)  Worst path
  enable              3.193  u_front.u_input.smp_valid_q -> u_front.u_sequencer.busy
  broadcast           4.837  u_front.u_template.tmpl_q[0] -> u_front.g_group[3].u_group.tmpl_q[0]
  core_clk            0.406  u_back.u_check.state[2] -> u_back.u_fold.u_energy.q_low_square[13]
  WNS 0.406 ns, TNS 0.000 ns
  Cells 35565, without buffers 32648, sequential 4698

Utilization of the core, sized from the plan's estimate of 0.50 mm2 of standard cells, was 56.8% against the 52% target.

Decision
--------

- The count is about 15% over the plan before the clock tree and hold repair, which add another 2,000 to 3,000 cells. LANES goes to 24 (the run table's sizing note).
- Timing has margin in every group at this stage. The worst path runs from the check's state register into the fold's squarer, which the check borrows after the final fold. It is an ideal-clock figure, so it is only read as a sign that no RTL change is needed yet.

Not checked
-----------

Hold, global routing, the clock tree and power were not run on this trial.
