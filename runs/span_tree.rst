span-tree: sample span and a buf_4 clock tree
=============================================

The first routed run of the power plan (specification, power): the RTL with the sample span and the local idle flag (commit 6bee2df), synthesized, placed and routed afresh, with the clock tree built from sg13g2_buf_4 alone and the clock-tree corrections as they were in release 1.2. The whole sign-off run (``-D results=`` on the run's database, 8 threads) gave SIGNOFF FAIL on slack and clocks, and on the record, whose figures are chain-end's.

Power fell as planned, from 27.05 to 17.83 mW::

  power_mw=17.83  clock_power_mw=4.685  sequential_power_mw=8.553  combinational_power_mw=3.848  macro_power_mw=0.744

Timing did not hold::

  fail hold/func/slow_1p08V_125C: -0.2231 ns (at least 0), u_back.u_check.upper_q[9]$_DFF_PN0_/Q to
       u_back.u_check.u_energy.i_high_square[3]$_DFF_PN0_/D; 64 of 8266 endpoints miss, by 5.054 ns in all
  fail hold/func/fast_1p32V_m40C: -0.039421 ns (at least 0), u_back.u_check.timestamp[10]$_DFF_PN0_/Q to
       u_back.u_result.stage_data[10]$_DFF_PN0_/D; 8 of 8266 endpoints miss, by 0.218 ns in all
  fail slew/func/typ_1p20V_25C: 260.91 ps (at most 150), u_back.u_check.share_word[3]$_DFF_PN0_/CLK; 9 of 4011 pins over

Setup was +0.083 ns (func, slow), against +0.572 ns in chain-end.

Cause
-----

The design review of the change (DR19, DR20) had worked both out on this run's clock-tree stage. A level of buf_4 with its wire takes 0.21 to 0.41 ns at the slow corner (measured at the clock-tree stage of tree-balance's placement), against about 0.12 ns for the buf_16 of release 1.2, and the tree builder balances branches of different depth only coarsely. The correction that lifts deep gated branches climbed one level for every 0.12 ns of lag, measured once, so it overshot: the shadow's gate climbed 7 levels and ended 0.73 ns early, and the gates that had been near the mean ended up to 0.64 ns late once the moved gates loaded the nets above them. Register arrivals spread over 1.48 ns at the slow corner (0.41 ns in chain-end), hold repair at the tree needed 442 cells (95), and COH and RAW1 were clocked after their read registers. At global route the flow's last repair (slow and fast corners) had seen every hold path met with its 0.06 ns margin, after 107 hold buffers. Extracted, sign-off read 64 endpoints short at the slow corner, by up to 0.22 ns, between branches that the tree had put far apart; we did not trace how much of that the estimate of the clock wires at global route missed. The clock slew misses are on nets that the splitting of long leaf nets had put behind a buf_4: a half of a 400 um leaf net can still span 500 um.

Fix
---

Three changes (commit 12ab045), judged at the clock-tree stage on a new placement (run tree-balance):

- The tree is built from buf_8. At the clock-tree stage a buf_4 tree spread its register arrivals over 0.75 ns at the slow corner with a mean insertion delay of 2.53 ns and clock slews up to 166 ps there; a buf_8 tree spread them over 0.77 ns at a mean of 2.01 ns, with slews up to 94 ps, and drew an estimated 2.1 mW more.
- The split buffers of long leaf nets stay buf_16.
- A deep gated branch climbs one level at a time, when the measured delay of that level is less than twice its lag, and the lags are measured again after every round; an SRAM clocked from the gate's net moves with the gate.

The idle flag also moved (DR22): the placer had set it 94 um from the sequencer and up to 440 um from the NCO, with 121 fF on its output, so flow/place_release.tcl now sets it down in the middle of the NCO registers.

The placed estimate of the RTL change (make power-estimate at 3_place, typical corner, placement parasitics, ideal clocks) was 15.4 mW on this run's placement with its own sign-off activity, against 18.6 mW on chain-end's placement with chain-end's activity: sequential 11.9 to 9.6 mW, logic 3.9 to 3.4 mW, clock gates and their nets 2.1 to 1.7 mW. It was made after this run, from this run's activity.

Not checked: the density and extra rules, the own scripts and the hand-off views were not run on this database.
