bench-faults: the bench on copies with one package constant moved
=================================================================

These are runs of the testbench alone, not of the flow. Each ran ``signoff run signoff/srr_rx.toml --only design,bench`` on a copy of the sources in which one constant of the RTL's package (rtl/srr_pkg.sv) was changed, so that the block departs from the interface specification or the specification while the package still agrees with itself. A bench that takes that constant from the package moves with the block and passes; a bench that types it from the documents fails. The bench has twelve runs; the counts below are runs, not sign-off items.

The two targets
---------------

``make bench-ring-length-bad`` applies tests/cases/ring_length/srr_pkg.patch (CFG_BITS = 120, so the ring is 139 bits long and its status fields sit one bit higher) and ``make bench-sample-lost-code-bad`` applies tests/cases/sample_lost_code/srr_pkg.patch (CODE_SAMPLE_LOST = 0x07). Each passes only when the bench fails on its copy with the pattern that the Makefile names in the log, and CI runs both.

========================== ==================== =================================================================
Target                     Bench of commit      Outcome on the patched copy
========================== ==================== =================================================================
bench-ring-length-bad      068b64f              all twelve runs pass, so the target fails
bench-ring-length-bad      656b410              all twelve runs fail (workload on ring_so, the other eleven on the status read after the first configuration load); target passes
bench-ring-length-bad      99362ea              the same twelve failures; target passes
bench-sample-lost-code-bad 656b410              all twelve runs pass, so the target fails
bench-sample-lost-code-bad 99362ea              lost and saturated fail at their first starved measurement's result (res_data 0700000000000000, expected 0100000000000000); the ten other runs pass; target passes
========================== ==================== =================================================================

The bench of commit 656b410 types the ring layout but takes the result codes, the configuration field positions and the least sb_period from the package. The bench of commit 99362ea takes from the package only LANES, WDLY and OFF. On the unchanged sources that bench passes all twelve runs with the recorded figures (548.02 MS/s, fold 53 cycles, latency 243 cycles, 14413 bench cycles), ``make function`` passes with mutant survivors 2, 5 and 98 as before, and ``make check-sram-access`` and ``make check-span`` pass twelve of twelve runs each.

One fault per constant
----------------------

With the bench of commit 99362ea, each result code was set to 0x07 and each configuration field's lowest bit moved by one (readout down, the others up), one at a time, and MIN_PERIOD was set to 138. Each copy was made by tar from the working tree that became commit 99362ea, the package line was edited with sed, and the bench ran on 3 threads, four copies side by side. The loop that did this is not in the repository; these runs are not repeated by make or CI.

================= ============= =======================================================================================
Constant          Runs failed   Failing runs
================= ============= =======================================================================================
CODE_ACCEPT       11 of 12      all but status_pair (first failure: a reject code 07 with nonzero lower bits)
CODE_SAMPLE_LOST  2 of 12       lost, saturated
CODE_NO_PATH      4 of 12       core_reset, rejects, saturated, status_pair
CODE_UNOBSERVABLE 2 of 12       rejects, status_pair
CODE_SPREAD       3 of 12       random (both seeds), rejects
CODE_EARLY_ENERGY 4 of 12       random (both seeds), rejects, status_pair
CODE_SATURATED    2 of 12       readout, saturated
CFG_NSEG          12 of 12      all
CFG_NSB           12 of 12      all
CFG_SB_PERIOD     12 of 12      all
CFG_SB_WORDS      12 of 12      all
CFG_NCO_FREQ      9 of 12       core_reset, gaps, random (both seeds), readout, rejects, ring, saturated, workload
CFG_NCO_PHASE     7 of 12       gaps, random (both seeds), readout, rejects, ring, saturated
CFG_FP_THRESH     8 of 12       core_reset, random (both seeds), readout, rejects, ring, saturated, status_pair
CFG_FP_SHIFT      6 of 12       core_reset, gaps, rejects, ring, status_pair, workload
CFG_SPREAD_MAX    6 of 12       core_reset, random (both seeds), rejects, ring, workload
CFG_EARLY         10 of 12      all but status_pair and workload
CFG_GUARD         6 of 12       core_reset, gaps, random (both seeds), rejects, ring
CFG_EARLY_SHIFT   9 of 12       core_reset, gaps, lost, random (both seeds), rejects, ring, ring_reset, saturated
CFG_ANT_DELAY     11 of 12      all but status_pair
CFG_READOUT       8 of 12       gaps, random (both seeds), readout, rejects, ring, saturated, status_pair
MIN_PERIOD        9 of 12       all but random (both seeds) and readout
================= ============= =======================================================================================

Every one of the 22 copies fails the bench. Only CODE_SAMPLE_LOST was also run with the bench of 656b410, which passes it; the other 21 were not run with that bench.

Sign-off with this bench
------------------------

A clean clone of commit 99362ea, the commit that brings this bench, in its own folder with an empty build folder, ran ``make signoff`` on 8 threads in 52 minutes and ended with exit 0: ``SIGNOFF PASS srr_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2 and record 19 of 19 among them, and every own script passed. The RTL and the flow are those of release 1.5, so the layout is not new.
