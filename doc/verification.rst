srr_rx verification
===================

The block is verified by a self-checking top-level testbench (tb/srr_rx_tb.sv) against the bit-exact reference model (model/srr_model.py). Both were written from the specification and the interface specification, by engineers other than the RTL's authors. The signoff command runs the bench, its coverage and its mutants. Figures below are from commit 35cc7f6 onward, the RTL frozen there, unless a line says otherwise.

Reference model and cases
-------------------------

The model computes every expected beat of a measurement from its configuration, keystream words and sample groups. Its unit tests (model/test_model.py) hold it to cases worked by hand: derotation, nibble expansion, a correlation over two taps, saturation of lanes, COH and ENG, each reject code's priority, and the timestamp's wrap.

tests/gen_cases.py writes the cases in tests/cases/ from a synthetic channel with fixed seeds: template pulses, one or more paths with a delay and a complex gain, optional paths present in some sub-bursts only, the carrier offset that the NCO removes, noise, and quantization to 6 bits. The model, not the generator, gives every expected beat. ``make check-cases`` regenerates them and compares.

Each case is a folder of $readmemh files, one value a line:

=========== ===========================================================================================
File        Contents
=========== ===========================================================================================
cfg.hex     the 119-bit configuration, 30 hex digits
meta.hex    line 0: the number of measurements M; line i: {W, G, B, LASTG}, 16 bits each: keystream words, sample groups (N x P), expected beats, and the index of the last group that reaches any lane
ks.hex      keystream words of all measurements, 8 hex digits a line
smp.hex     sample groups of all measurements, 12 hex digits a line
exp.hex     expected beats of all measurements, 16 hex digits a line; an accepted result holds TS for T0 = 0, and the bench adds 4 x T0
=========== ===========================================================================================

Testbench runs
--------------

=================== ==========================================================================================
Run                 What it checks
=================== ==========================================================================================
workload            the worst-case latency configuration (N = 40, early = 8, guard = 0) twice, sustained; prints FIGURE msps, fold_cycles (read from the ring's fold_max) and result_latency_cycles; its activity gives the power figure
random (seeds 1, 2) random configurations back to back, with random valid gaps, keystream pacing and res_ready stretches
gaps                valid gaps of one cycle and longer inside windows, and a measurement fed exactly its W words
rejects             the threshold case (early energy at ET and ET + 1), every reject code, fp_p at 0, early - 1 and early, two paths of known order; the lower 56 bits are zero on every reject
stale               back-to-back measurements where the first one's samples stay in the delay line
lost                a starved keystream gives SAMPLE_LOST; groups offered while idle are ignored
readout             read-out and saturation cases with res_ready held low for long stretches
ring                write and read-back, update during a measurement, refusal and the sticky bit, capture and update in one cycle, validity bounds
core_reset          core reset alone in mid-measurement, a word offered in the first cycle after it, a pending request served after it, a ring capture at the first ring edge after it (status pair 0)
ring_reset          ring reset alone in mid-measurement and mid-handshake, an update at the first edge that samples the pins, read back
=================== ==========================================================================================

Every beat is compared with the model's. In every cycle the bench also checks that a held beat does not change, that no beat appears unless one is due, that ks_ready and res_valid are low in reset, and ring_so wherever the bench's copy of the ring knows the bit.

Results
-------

- All eleven runs pass in about 4 s of simulation (core_reset now runs 26,877 cycles). Figures: 548.02 MS/s, fold 53 cycles, result latency 243 cycles.
- Coverage (signoff, the whole runs of route-cap and release): 100% of lines and 97.7% of branches. The uncovered branches are listed in the run's coverage/uncovered.txt, mostly in the check's read scheduling.
- Mutants: 29 of 30 caught over all modules, and 19 of 20 in control logic (signoff, the whole runs of route-cap and release; the same draw as in route-margin's). Both survivors change no output, so no test can catch them, and they stay listed as survivors:

  - Mutant 100 holds the ``WINDOW`` case match of srr_check.sv at 1 in the logic of raw_row, so raw_row follows window_row in every state. raw_row reaches nothing but the RAW address, and the back end masks that address with the check's raw_enable. raw_enable is set only in the cycle after a ``WINDOW`` cycle, and that ``WINDOW`` cycle loads raw_row with the same value in both designs, so no SRAM pin differs. This rests on reading the RTL; no proof was run on it, and signoff's own proof did not finish within its time.
  - Mutant 4, a flipped constant in ``state <= READY`` in srr_result.sv, only adds an ENG read during a read-out whose data nothing uses. Port traces of four runs with the mutant active were identical cycle by cycle. signoff's own analysis of unused reads did not finish on this design, so it still shows as a survivor.

- The threshold case must run first in the rejects run, because only the first ET division after a reset shows a divider that ignores its start. A reorder would let that mutant survive again.

Not covered
-----------

- The scan shift and test_mode paths are not exercised by the bench; the scan shift simulation covers them once the chains are stitched.
- fold_max is checked to be at least 2 x (LANES - 1) + 1, not its exact value.
- res_data while res_valid is low is not checked.
- ks_ready high is checked only when the block is idle after a confirmed load.
- A ring capture during a core reset is printed, not judged, since the interface specification allows the old pair there.
- The handshake's clock-ratio assumption is not run outside func. In an experiment outside the committed runs, the ring_reset run with core_clk slowed to periods of 75, 95, 100, 115 and 125 ns lost the update at once after a ring reset (the core loaded the old request from its synchronizer, and its acknowledge was taken for the new one); periods of 15 to 60 ns passed. These periods are far outside the specification, which needs core_clk at least three times faster than ring_clk.
- The model is exercised at LANES = 24, and replays the LANES = 32 cases of the trial exactly; 28 was run through the generator's own checks only.
