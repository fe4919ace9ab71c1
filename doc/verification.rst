srr_rx verification
===================

The block is verified by a self-checking top-level testbench (tb/srr_rx_tb.sv) against the bit-exact reference model (model/srr_model.py). Both were written from the specification and the interface specification. The bench drives and checks the block at its ports only, and takes from the RTL's package only the sizes, the configuration field positions and the result codes. The signoff command runs the bench, its coverage and its mutants. Figures below are from commit 35cc7f6 onward, the RTL frozen there, unless a line says otherwise.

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
workload            the worst-case latency configuration (N = 40, early = 8, guard = 0) twice, sustained. It prints FIGURE msps, fold_cycles (read from the ring's fold_max) and result_latency_cycles, and its activity gives the power figure
random (seeds 1, 2) random configurations back to back, with random valid gaps, keystream pacing and res_ready stretches
gaps                valid gaps of one cycle and longer inside windows, and a measurement fed exactly its W words
rejects             the threshold case (early energy at ET and ET + 1), every reject code, fp_p at 0, early - 1 and early, two paths of known order. The lower 56 bits must be zero on every reject
stale               back-to-back measurements where the first one's samples stay in the delay line
lost                a starved keystream gives SAMPLE_LOST, and groups offered while idle are ignored
readout             read-out and saturation cases with res_ready held low for long stretches
ring                write and read-back, update during a measurement, refusal and the sticky bit, capture and update in one cycle, validity bounds
core_reset          core reset alone in mid-measurement, a word offered in the first cycle after it, a pending request served after it, a ring capture at the first ring edge after it (status pair 0)
ring_reset          ring reset alone in mid-measurement and mid-handshake, an update at the first edge that samples the pins, read back
=================== ==========================================================================================

Every beat is compared with the model's. In every cycle the bench also checks that a held beat does not change, that no beat appears unless one is due, that ks_ready and res_valid are low in reset, and ring_so wherever the bench's copy of the ring knows the bit.

Results
-------

- All eleven runs pass in 3.2 s of RTL simulation in the whole sign-off run of route-read. The longest is random with seed 1 at 69,918 cycles, and core_reset runs 26,877. The workload run gives 548.02 MS/s, a fold of 53 cycles and a result latency of 243 cycles.
- Coverage (signoff, the whole runs of route-read and release-1.0, as in route-cap's and release's): 100% of lines and 97.7% of branches. The run's coverage/uncovered.txt lists the seven uncovered branches: three in srr_check.sv, two in srr_fold.sv, one in srr_divider.sv, and the test_mode arm of srr_reset_sync.sv, which the bench holds low.
- Mutants: 29 of 30 caught over all modules, and 19 of 20 in control logic (signoff, the whole runs of route-read and release-1.0, with the same draw as route-margin's). A further control mutant, 105 (tail_left_q of srr_sequencer.sv never reset), was proved equivalent by signoff and replaced. Both survivors are argued below to change no output. Neither argument is a proof, and signoff's own proof of each did not finish within its 20 s CPU limit, so they stay listed as survivors:

  - Mutant 100 holds the ``WINDOW`` case match of srr_check.sv at 1 in the logic of raw_row, so raw_row follows window_row in every state. raw_row reaches nothing but the RAW address, and the back end masks that address with the check's raw_enable. raw_enable is set only in the cycle after a ``WINDOW`` cycle, and that ``WINDOW`` cycle loads raw_row with the same value in both designs, so no SRAM pin differs. This rests on reading the RTL, and no proof of our own was run on it.
  - Mutant 4, a flipped constant in ``state <= READY`` in srr_result.sv, only adds an ENG read during a read-out whose data nothing uses. In a comparison outside the committed runs, port traces of four runs with the mutant active were identical to those without it, cycle by cycle. signoff's own analysis of unused reads did not finish on this design.

- The threshold case must run first in the rejects run, because only the first ET division after a reset shows a divider that ignores its start. A reorder would let that mutant survive again.

Project checks
--------------

The project's own scripts cover what the signoff command does not measure. Each has a -bad target that passes only when the check rejects its bad input, and CI runs those. On the release database (run release-1.0) all of them passed:

===================== ============================== ============================================================
Check                 Target                         Result (run release-1.0)
===================== ============================== ============================================================
Scan shift simulation ``make check-scan``            64 bits through each of the 8 chains, 4,007 flops on chains
Four-state reset      ``make check-xprop``           ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles, on the RTL and on the final netlist
Gating share          ``make check-gating``          3,906 of 4,007 flops behind a clock gate (97.5%) in the synthesized netlist, and the same in the final netlist (``make check-gating-final``)
Enable and broadcast  ``make check-enable-report``   setup +2.554, +5.404 and +2.354 ns (enable, broadcast, lanes) at slow, hold +0.156, +0.281 and +0.238 ns at fast, no exception
Floorplan targets     ``make check-floorplan``       passed
===================== ============================== ============================================================

Not covered
-----------

- The bench holds scan_en and test_mode low. The scan shift simulation shifts through the chains with both high (project checks, above), and scan capture is neither simulated nor timed.
- fold_max is checked to be at least 2 x (LANES - 1) + 1, not its exact value.
- res_data while res_valid is low is not checked.
- ks_ready high is checked only when the block is idle after a confirmed load.
- A ring capture during a core reset is printed, not judged, since the interface specification allows the old pair there.
- The handshake's clock-ratio assumption is not run outside func. In an experiment outside the committed runs, the ring_reset run with core_clk slowed to periods of 75, 95, 100, 115 and 125 ns lost the update at once after a ring reset (the core loaded the old request from its synchronizer, and its acknowledge was taken for the new one). Periods of 15 to 60 ns passed. These periods are far outside the specification, which needs core_clk at least three times faster than ring_clk.
- The model, the cases and the bench run at LANES = 24 only. In work outside the committed runs the model replayed the LANES = 32 cases of the trial, and LANES = 28 passed the generator's own checks.
