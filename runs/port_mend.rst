port-mend: release 1.5 from the corrected RTL
==============================================

Releases 1.3 and 1.4 failed three rules with legal input at the ports: the status pair skipped a measurement that the next one followed within a few core cycles, a gap in smp_valid after the last group that reaches a lane delayed the result past 400 cycles, and a clipped lane accumulator moved fp_p ahead of the true path (design review DR23). Each mend needs registers in several units (the clip flags in all 24 lanes and the drain, a toggle in the sequencer and three synchronizer and settle stages in the ring, flush_q in the enable), and release 1.4's SATURATED change had to go into the RTL too. A metal ECO of that size on release 1.4's database would have touched the lanes, the enable that reaches every gated flop, and the ring's block at once, so we built a new layout from the corrected RTL with the unchanged flow.

The RTL and flow scripts are those of commit 9ddf653. The testbench of commit 54c3fbf and the cases of commit c5760da judged it. ``make gds`` took about 40 minutes on 8 threads (synthesis 1.5, placement 2, clock tree 4, global route 5, detailed route 25, fill 3), and ``make signoff SIGNOFF_RECORD=--record`` ran the whole sign-off and the own scripts in about 20 minutes more.

Causes and mends
----------------

- Status pair. The ring's copy of last_status and fold_max was enabled only by its synchronized busy being low. Between one measurement's last beat and the next one's first word busy is low for about three core cycles, which the ring's synchronizer never sees at 20 MHz. The sequencer now flips done_toggle when busy falls, and the ring copies on a change of its synchronized copy as well. The change is not counted in the ring's first cycles after a ring reset, so the pair still reads 0 there until the core's end or idle has been seen.
- Latency after a gap. Every stage between the pin registers and the accumulators advanced only on en = smp_valid_q & fifo_ne_q, and the last-add marker with them, so the final window waited for five more sample groups. en now includes flush_q, a register of the sequencer that is high in flush. The counters, the sample span's opening and the final period's count-out count sample groups only, and a last add without a group leaves one more group to count.
- Clipped lane. Each lane keeps a clip flag beside its accumulators, set by an add whose sum passes a rail and cleared by the first add. The flag is drained with the tap through the group and drain registers, the fold keeps it for the measurement, and the check rejects as SATURATED.

Before and after
----------------

Sign-off figures, slow corner for setup, worst corner for hold:

================================ ====================== ======================
Figure                           eco-7 (release 1.4)    port-mend (release 1.5)
================================ ====================== ======================
Setup, func / shift              +0.375 / +3.652 ns     +0.645 / +23.131 ns
Recovery, shift                  not recorded           +4.195 ns
Hold, fast                       +0.044 ns              +0.049 ns
Hold, slow                       +0.138 ns              +0.170 ns
Workload power                   19.665 mW              20.463 mW
IR drop                          0.058%                 0.067%
Registers                        4,009                  4,049
Placed cells (logic cells)       34,068 (27,748)        34,355 (27,809)
Decap cells                      49,060                 48,561
Cell area                        550,369 um2            556,700 um2
Gating share                     97.4%                  97.3%
Mutants (all, control)           29/30, 19/20           28/30, 19/20
Result latency (bench)           243 cycles             243 cycles
Fill estimate, setup             +0.089 ns              +0.470 ns
================================ ====================== ======================

The sign-off command (1.6d) lists recovery and removal apart from setup and hold. In shift the worst setup item is the lockup latch into the ring's shift register, and the reset pins' recovery reads +4.195 ns, near the +3.652 ns that eco-7's setup figure gave, which suggests that that figure included recovery; eco-7's database was not on this machine to check. The workload no longer pauses for a ring capture between its two measurements, so its activity is denser (105.4 us of simulated time) and the power figure is not directly comparable. Clock network 7.20 mW against 6.57, registers 8.73 against 8.59, logic 3.77 against 3.76, SRAMs 0.75 against 0.74.

The sign-off run::

  PASS  crossings    7 of 7 items passed, 96 s
  PASS  slack        39 of 39 items passed, 116 s
  PASS  bench        16 of 16 items passed, 200 s
  PASS  coverage     3 of 3 items passed, 245 s
  PASS  lvs          10 of 10 items passed, 383 s
  PASS  power        4 of 4 items passed, 448 s
  SIGNOFF PASS srr_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  setup/func/slow_1p08V_125C pass 0.64512 ns (at least 0), u_back.u_check.state[0]$_DFFE_PN0P_/Q to u_back.u_check.early_energy[1]$_DFFE_PN0P_/D
  hold/func/fast_1p32V_m40C pass 0.049385 ns (at least 0), u_back.u_mem_raw0.rdata[16]$_DFF_PN0_/Q to u_back.u_mem_raw0.read_q$_DFF_PN0_/SCD
  capacitance/func/slow_1p08V_125C pass 0 pins over; worst u_back.u_fold.raw_word[16]$_DFF_PN0_/Q 292.2 fF (at most 300)
  drop/VDD pass 0.06725 % (at most 3), 0.807 mV at clkbuf_leaf_10_clock_tree (1199.48, 816.177)

No endpoint has less than 0.365 ns of setup (5% of the period), and the worst ten all start at the check's state register. The enable group, now with flush_q among its startpoints, closes at +2.116 ns of setup and +0.152 ns of hold (make check-enable-report), and no exception covers it. The crossing check found the new synchronizer of done_toggle and the qualified copy of the pair with their listed schemes.

The own scripts passed: floorplan targets (utilization 48.3% at placement), scan shift through all 8 chains of 4,049 flops, four-state reset on the RTL and on the final netlist, gating share 3,938 of 4,049 on both netlists, the enable and broadcast report, the path, SRAM-pin and port reports (no port over its bound) and the fill estimate::

  setup slow func                0.645     0.470  u_back.u_check.early_energy[1]$_DFFE_PN0P_/D
  hold fast func                 0.049     0.049  u_back.u_drain.word[11]$_DFF_PN0_/SCD

``make -j4 handoff HANDOFF_RUN=port-mend`` wrote the views and their four checks passed (LEF, netlist, Liberty limits, Liberty against flat timing), and ``make -j4 handoff-bad`` rejected every bad input. Its manifest calls the checkout dirty, since the records of this run were not yet committed.

Not run or still open
---------------------

- The density rules and the kit's extra DRC rules, and make power-report, were not run on port-mend.
- The views were not compared with release 1.4's, whose database was not on this machine.
- The review of the change found DR27 (ring_clk stopped while two measurements end) and DR28 (a copy at a core reset's assertion or at ring_clk's restart), both open and stated in the interface specification.
- Mutant 2 (group 3's clip flags swapped in pairs) survives, because the flags reach only one OR per measurement.
