Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. A second round of cases was worked later against the same plan. Each finding below was fixed in the specification before the RTL was written, or is listed with the reason why not. The last column names the testbench run or flow run that shows the case. Runs are those of tb/srr_rx_tb.sv, named by their plusargs.

First round
-----------

===== ======== ============================================================== ================================================================ ====================================
Id    Severity Failing case                                                   Fix                                                              Covered by
===== ======== ============================================================== ================================================================ ====================================
DR1   high     Pin registers on en: valid 1,1,0,1,1 captures the idle word    Pin registers load every cycle; en governs from the stage after  run gaps
               and drops a valid group, and the NCO advances for the idle     them.
               word.
DR2   high     The last keystream word empties the FIFO, en stays low with    fifo_ne_q counts the expander's word and is forced high once     runs gaps, workload (every run ends
               the final window in the pipeline, and no result ever leaves.   the measurement owes no words.                                   in a result)
DR3   high     ENG is read-modify-written with no first write, so one         The measurement's first fold writes ENG without reading; the     runs random, stale
               measurement adds to the last; a short measurement reads old    check reads only the min(N, 32) stored sub-bursts.
               RAW slots.
DR4   medium   fp_p = 3 with early = 8 wraps the early window to taps 27..31. Reads stay in [0, LANES); fp_p < early gives UNOBSERVABLE.        run rejects (case edges)
DR5   high     One squarer pair over 256 RAW words gives 416 cycles, over     Two RAW words a cycle with two squarer pairs, about 294 cycles.  run workload, FIGURE
               the 400-cycle limit.                                                                                                            result_latency_cycles
DR6   medium   A deferred shadow load samples the update register while the   Four-phase handshake; the ring holds the update register while   run ring
               ring changes it.                                               pending and refuses updates, with a sticky bit.
DR7   high     Placed slack at -0.365 ns meets the tree's skew and clock OCV  Placed slack is an ideal-clock figure; the flow carries an       run cts-trunk
               on top of the 220 ps.                                          internal setup margin sized at the first clock-tree run.
DR8   medium   A 1.6 x 1.0 mm core is 49.8% utilized; COH and ENG do not fit  Core sized from the estimate (about 1,566 x 979 um); SRAM block   make check-floorplan in CI
               east of centre with the SRAM block centred.                    flush north and east.
===== ======== ============================================================== ================================================================ ====================================

Second round
------------

===== ======== ============================================================== ================================================================ ====================================
Id    Severity Failing case                                                   Fix                                                              Covered by
===== ======== ============================================================== ================================================================ ====================================
DR9   high     Samples walk east and lane k sat k places along, so a later    Lane k reads delay-line position LANES-1-k: a higher tap is a    run rejects (case order), model
               path peaked at a lower tap; the check timed an echo and        later arrival, lane 0 at the east end.                           unit test
               never examined the real early window.
DR10  high     The delay line keeps the previous measurement's samples, so    The window opens WDLY enabled cycles (6 at 24 lanes) into each   run stale
               the first window of a measurement correlates stale data.       sub-burst, when lane 0's oldest sample belongs to the
                                                                              measurement.
DR11  high     A ring reset clears the update register while the core loads   The update register has no functional reset; ring_rst_n          run ring_reset
               it, giving a mixed configuration.                              clears only the request.
DR12  high     After a core reset the block takes the engine's next word as   A core reset clears the shadow's valid flag; ks_ready stays low  run core_reset
               the first of a new measurement, misaligning every later one.   until the ring's next update is loaded, and the engine restarts
                                                                              at a measurement boundary before that update.
DR13  high     A rejected result word still carried the attacked              The lower 56 bits are zero whenever the code is not ACCEPT.      runs rejects, lost
               measurement's timestamp.
===== ======== ============================================================== ================================================================ ====================================

Found while writing the specification
-------------------------------------

===== ======== ============================================================== ================================================================ ====================================
Id    Severity Failing case                                                   Fix                                                              Covered by
===== ======== ============================================================== ================================================================ ====================================
DR14  medium   A load pending at the end of a measurement races the next      A pending load holds ks_ready low while the block is idle with   run ring
               measurement's first keystream word, so the configuration       no word held, ks_ready rises no earlier than one cycle after
               could change after that word was taken.                        busy falls, and the shadow loads only once pending has been
                                                                              high for a cycle.
DR15  low      The fold time is internal, so no port shows the 80-cycle       The block measures its longest fold and the ring's status        run workload, FIGURE fold_cycles
               requirement being met.                                         capture reads it (fold_max).
DR16  low      A ring reset followed at once by a new update could change the The core's synchronizer settles within two core cycles, and the  run ring_reset at the func ratio
               update register while the core still loads it.                 ring's reset synchronizer alone takes two ring cycles (100 ns),  (update at once after a ring reset,
                                                                              so this needs core_clk at least three times faster than          update register read back, cfg_ok
                                                                              ring_clk, which func gives.                                      low); a slower core clock is outside
                                                                                                                                               the specification and not run

DR17  low      A core reset clears last_status and fold_max asynchronously,   None in the RTL: the pair is status only. The interface          run core_reset (capture at the first
               so a ring capture at that instant may read a mixed pair.       specification states that a capture after a core reset of at     ring edge after the release reads 0;
                                                                              least three ring_clk cycles reads 0, and that one during the     the capture during the reset is
                                                                              reset may read the old pair.                                     printed, not judged)

DR18  medium   The result can leave before the final sub-burst's period has   The sequencer counts out the rest of the final period before it  runs random, gaps
               ended; the period's remaining sample groups then find the      returns to idle, and ks_ready stays low until then.
               next measurement's first word and start it early.
===== ======== ============================================================== ================================================================ ====================================
