srr_rx verification
===================

The block is verified by a self-checking top-level testbench (tb/srr_rx_tb.sv) against the bit-exact reference model (model/srr_model.py). Both were written from the specification and the interface specification. The bench drives and checks the block at its ports only. From the RTL's package it takes only LANES, the specification's one size parameter, and WDLY and OFF, which follow from it. The ring's length (138 bits), the configuration's length (119 bits), the status field positions, the configuration field positions, the result codes and the least sb_period (137) are typed into the bench from the interface specification and the specification, so that a package constant that moves makes the block and the bench disagree. The SRAM access checker types the configuration field positions and result codes that it reads in the same way. The signoff command runs the bench, its coverage and its mutants. Figures below are those of release 1.5 (run port-mend, RTL of commit 9ddf653), unless a line says otherwise.

Reference model and cases
-------------------------

The model computes every expected beat of a measurement from its configuration, keystream words and sample groups. Its unit tests (model/test_model.py) hold it to cases worked by hand: derotation, nibble expansion, a correlation over two taps, saturation of lanes, COH and ENG, each reject code's priority, and the timestamp's wrap.

tests/gen_cases.py writes the cases in tests/cases/ from a synthetic channel with fixed seeds: template pulses, one or more paths with a delay and a complex gain, optional paths present in some sub-bursts only, the carrier offset that the NCO removes, noise, and quantization to 6 bits. The model, not the generator, gives every expected beat. ``make check-cases`` regenerates them and compares.

Each case is a folder of $readmemh files, one value a line:

=========== ===========================================================================================
File        Contents
=========== ===========================================================================================
cfg.hex     the 119-bit configuration, 30 hex digits
meta.hex    line 0 holds the number of measurements M, and line i holds {W, G, B, LASTG} at 16 bits each (keystream words, sample groups N x P, expected beats, and the index of the last group that reaches any lane)
ks.hex      keystream words of all measurements, 8 hex digits a line
smp.hex     sample groups of all measurements, 12 hex digits a line
exp.hex     expected beats of all measurements, 16 hex digits a line. An accepted result holds TS for T0 = 0, and the bench adds 4 x T0
=========== ===========================================================================================

Testbench runs
--------------

=================== ==========================================================================================
Run                 What it checks
=================== ==========================================================================================
workload            the worst-case latency configuration (N = 40, early = 8, guard = 0) twice, sustained. The second measurement's words are offered throughout and taken as soon as ks_ready rises. Each measurement's last_status and fold_max are read by a capture at the sixth ring edge after its last beat, which falls in the next measurement. It prints FIGURE msps, fold_cycles (read from the ring's fold_max) and result_latency_cycles, and its activity gives the power figure
random (seeds 1, 2) random configurations back to back, with random valid gaps, keystream pacing and res_ready stretches. About half the measurements get a valid gap of 200 to 599 cycles right after group LASTG
gaps                valid gaps of one cycle and longer inside windows, and a measurement fed exactly its W words. Then a built measurement (2 segments of 3 sub-bursts, P = 155, L = 16, read-out) with smp_valid low for 776 cycles right after group LASTG
rejects             the threshold case (early energy at ET and ET + 1), every reject code, fp_p at 0, early - 1 and early, two paths of known order. The lower 56 bits must be zero on every reject. Then the stale case, back to back, whose first measurement's samples stay in the delay line when the second starts
lost                a starved keystream gives SAMPLE_LOST, and groups offered while idle are ignored
readout             read-out and saturation cases with res_ready held low for long stretches
ring                write and read-back, update during a measurement, refusal and the sticky bit, capture and update in one cycle, validity bounds
status_pair         built measurement A (NO_PATH) alone, then B to E back to back with the keystream offered throughout, each starting about five cycles after the last beat before it (UNOBSERVABLE, UNOBSERVABLE, EARLY_ENERGY, UNOBSERVABLE, read-out on). In each of B to E, one capture early in its sampling (in C to E at exactly the sixth ring edge after the previous last beat) and one while its own result is held must read the previous measurement's pair, with fold_max exactly 53. So must a capture at the sixth edge after E
core_reset          core reset alone in mid-measurement, a word offered in the first cycle after it, a pending request served after it, a ring capture at the first ring edge after it (status pair 0)
ring_reset          ring reset alone in mid-measurement and mid-handshake, an update at the first edge that samples the pins, read back
saturated           the cases clipped (a lane accumulator clips without saturating ENG), saturated_no_path, saturated_long and saturated, SATURATED hidden by SAMPLE_LOST, and a core reset in the check of a saturated measurement followed by a measurement from the first accepted cycle
=================== ==========================================================================================

Every beat is compared with the model's. In every cycle the bench also checks that a held beat does not change, that no beat appears unless one is due, that ks_ready and res_valid are low in reset, and ring_so wherever the bench's copy of the ring knows the bit.

The built measurements of the gaps and status_pair runs need no case files. Their keystream words are zero, which puts one +1 chip in every group of four, and one path of I = 4 at a chosen tap derotates to 8 with the NCO at rest. The bench then works out every tap's sum, the profile and the decision itself. We compared these expected beats with the model's for all six built measurements once, outside the committed runs, and they agreed.

The bench measures the result latency of every measurement that is not starved of keystream, from the cycle in which group LASTG is on the pins to the first cycle of res_valid. Valid gaps after LASTG count like any others. A latency over the specification's 400 cycles fails the run and prints its figure, and each run prints the largest as FIGURE result_latency_cycles. A starved measurement is not timed, because its groups at the pins no longer follow its enabled cycles.

A capture is judged against the status pair rule of the interface specification by the ring edge at which it acts, counted from the core edge that took a measurement's last beat. The bench counts ring_clk edges itself and drives ring_capture so that the capture acts at the sixth edge.

Results
-------

- All twelve runs pass in the whole sign-off run of port-mend. The workload run gives 548.02 MS/s, a fold of 53 cycles and a result latency of 243 cycles, which is also the largest over every measurement of the twelve runs. The gaps run's measurement with a 776-cycle gap after group LASTG takes 135 cycles.
- On release 1.4's RTL (commit 8ea6bc7) with this bench and these cases, status_pair, workload, gaps, random (both seeds), readout and saturated fail, each on the defect that it was written for (runs/port_mend.rst), and rejects, lost, ring, core_reset and ring_reset pass.
- Two targets run the bench on a copy of the sources with one constant of the RTL's package moved, and require it to fail (runs/bench_faults.rst); CI runs both. ``make bench-ring-length-bad`` makes the configuration one bit longer (CFG_BITS = 120, so the ring is 139 bits long and the status fields sit one bit higher; tests/cases/ring_length/srr_pkg.patch): all twelve runs fail, the workload run on ring_so and the other eleven on the status read after the first configuration load. ``make bench-sample-lost-code-bad`` reports SAMPLE_LOST as code 0x07 (tests/cases/sample_lost_code/srr_pkg.patch): the lost and saturated runs fail at the result of their first measurement whose keystream stalls (res_data 0x07 where 0x01 is expected), and the ten runs that have no such measurement pass.
- Coverage (signoff, port-mend): 100% of lines and 97.8% of branches. The run's coverage/uncovered.txt lists the uncovered branches, among them the test_mode arm of srr_reset_sync.sv, which the bench holds low.
- Mutants: 28 of 30 caught over all modules, and 19 of 20 in control logic (signoff, port-mend). Control mutant 103 was proved equivalent by signoff and replaced. signoff's own bench runs leave three survivors:

  - Mutant 2 reads group 3's clip flags with drain_sel[0] inverted, which swaps the flags of lanes 12 and 13 and of lanes 14 and 15. The flags reach only the fold's one flag per measurement, and every lane is drained in every sub-burst, so the swap changes no output. No test at the ports can catch it, and signoff's proof did not finish.
  - Mutant 5, a flipped constant in ``state <= READY`` in srr_result.sv, adds ENG reads during a read-out whose data no beat carries. Our own check ``make check-sram-access`` runs the bench's twelve runs with a checker of every SRAM access against the specification's schedule, and rejects the mutant, written as tests/cases/mutant_eng_read/srr_result.patch, in 8 of 12 runs. signoff's mutant check runs only the locked bench, so the mutant still counts as a survivor there.
  - Mutant 98 holds the ``WINDOW`` case match of srr_check.sv at 1 in the logic of raw_row, so raw_row follows window_row in every state. raw_row reaches nothing but the RAW address, which the back end masks with the check's raw_enable. In release 1.3 a patched copy and signoff's mutated netlist were simulated against the original over the eleven runs of then, and every SRAM pin and port was equal in all 315,198 cycles. That was not repeated on release 1.5, and no proof of our own was run.

- The threshold case must run first in the rejects run, because only the first ET division after a reset shows a divider that ignores its start. A reorder would let that mutant survive again.

Project checks
--------------

The project's own scripts cover what the signoff command does not measure. Each has a -bad target that passes only when the check rejects its bad input, and CI runs those. On the release database (run port-mend) all of them passed:

===================== ============================== ============================================================
Check                 Target                         Result (release 1.5)
===================== ============================== ============================================================
Scan shift simulation ``make check-scan``            64 bits through each of the 8 chains, 4,049 flops on chains
Four-state reset      ``make check-xprop``           ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles, on the RTL and on the final netlist
Gating share          ``make check-gating``          3,938 of 4,049 flops behind a clock gate (97.3%) in the synthesized netlist, and the same in the final netlist (``make check-gating-final``)
Enable and broadcast  ``make check-enable-report``   setup +2.116, +5.340 and +2.033 ns (enable, broadcast, lanes) at slow, hold +0.152, +0.286 and +0.174 ns at fast, no exception
Floorplan targets     ``make check-floorplan``       passed
Sample span           ``make check-span``            in every functional cycle of the twelve runs sample_span_q equals the value that the sequencer's state calls for (about 500,000 cycles checked), counting en cycles in flush, where the sub-burst count stands still; a span that never closes is rejected
SRAM accesses         ``make check-sram-access``     every access of the six SRAMs in the twelve runs is one that the fold, the check or the read-out owes; surviving mutant 5 is rejected
===================== ============================== ============================================================

Not covered
-----------

- The bench passes whether or not the sample span closes, since closing it only saves power. ``make check-span`` covers that. In release 1.3 a span closed one cycle early failed the bench in 7 of its 11 runs then (workload, lost, core_reset and ring_reset passed), and one closed a cycle late passed the bench and was caught only by ``make check-span``; both were tried on scratch copies of the RTL, which were not committed, and not again on release 1.5.
- The bench holds scan_en and test_mode low. The scan shift simulation shifts through the chains with both high (project checks, above), and scan capture is neither simulated nor timed.
- fold_max is checked to be exactly 53 in the status_pair run only. The other runs check that it is at least 2 x (LANES - 1) + 1.
- res_data while res_valid is low is not checked.
- ks_ready high is checked only when the block is idle after a confirmed load.
- A ring capture during a core reset is printed, not judged, since the interface specification allows the old pair there. A capture at the fourth ring edge after the assertion of a core reset shorter than three ring cycles, which the interface specification says reads 0, is not run.
- The status pair is judged with ring_clk running. A stop of ring_clk while measurements end (design review DR27) and a copy that meets a core reset's assertion (DR28) are not in the bench.
- The handshake's clock-ratio assumption is not run outside func. In an experiment outside the committed runs, the ring_reset run with core_clk slowed to periods of 75, 95, 100, 115 and 125 ns lost the update at once after a ring reset (the core loaded the old request from its synchronizer, and its acknowledge was taken for the new one). Periods of 15 to 60 ns passed. These periods are far outside the specification, which needs core_clk at least three times faster than ring_clk.
- The model, the cases and the bench run at LANES = 24 only. In work outside the committed runs the model replayed the LANES = 32 cases of the trial, and LANES = 28 passed the generator's own checks.

ECO 1: saturated peak
---------------------

Release 1.4 verified ECO 1 in a patched copy of release 1.3's sources (eco/README.rst), with the run test=saturated and the cases saturated, saturated_no_path and saturated_long. From release 1.5 the main sources carry the change, and those cases and the run are part of the bench above. The saturated case's measurements 0, 1 and 4 now reach the rails exactly without a clip, so that E_max = 2^32 - 1 is still tested apart from the clip rule, with their result words unchanged. Release 1.4's own results for the ECO are in runs/eco_stage.rst.
