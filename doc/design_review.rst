Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. A second round of cases was worked later against the same plan, and the power change of release 1.3 was reviewed from the requirements, the specification and the change. Each finding below was fixed in the specification before the RTL was written, or is listed with the reason why not. The last column names the testbench run or flow run that shows the case. Runs are those of tb/srr_rx_tb.sv, named by their plusargs.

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
DR3   high     ENG is read-modify-written with no first write, so one         The measurement's first fold writes ENG without reading; the     runs random, rejects (case stale)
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
DR10  high     The delay line keeps the previous measurement's samples, so    The window opens WDLY enabled cycles (6 at 24 lanes) into each   run rejects (case stale)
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
               so a ring capture at that instant may read a mixed pair.       specification states that a capture that acts at the fourth      ring edge after the release reads 0;
                                                                              ring_clk edge after the assertion or later reads 0, and that an  the capture during the reset is
                                                                              earlier one may read the old pair.                               printed, not judged)

DR18  medium   The result can leave before the final sub-burst's period has   The sequencer counts out the rest of the final period before it  runs random, gaps
               ended; the period's remaining sample groups then find the      returns to idle, and ks_ready stays low until then.
               next measurement's first word and start it early.
===== ======== ============================================================== ================================================================ ====================================

Power change of release 1.3
---------------------------

The plan's power section (sample span, local idle flag, tree buffers) was reviewed against the requirements, the specification and the change, with a differential simulation of the new RTL against the old one over about 19 million cycles and 17,000 measurements (ports, drain data and every tap read at each sum load). It found no fault in the RTL. The cases worked without a fault: a window that opens after a gap in valid, a group lost in the window, the first sub-burst starting on the first en cycle, a core reset and a ring reset in mid-traffic with the first cycle after each, the shortest period with the longest window that the sequencer accepts (P = 170, 15 words: the span closes at cycle 128 and opens at 169), the last sub-burst through FLUSH, TAIL and WAIT, back-to-back measurements, scan shift and test_mode, the idle flag against the old combinational idle in every cycle, and en reaching every gated flop in one cycle with its new paths in the enable group. Closing the span one cycle earlier, or opening it at cycle 0 instead of P - 1, corrupts the taps, and the bench catches both.

===== ======== ============================================================== ================================================================ ====================================
Id    Severity Failing case                                                   Fix                                                              Covered by
===== ======== ============================================================== ================================================================ ====================================
DR19  high     The clock splits of post_cts.tcl put a west and an east half   The split buffers stay sg13g2_buf_16.                            run tree-balance, sign-off clocks
               of a leaf net over 400 um behind a buf_4; a half of path_clk                                                                    and electrical
               spans 516 x 257 um and its registers read up to 175 ps of
               clock slew at the typical corner (limit 150 ps), estimated at
               the clock-tree stage on chain-end's placement.
DR20  medium   The deep-branch correction moved a gate one level up for every The gate climbs one level at a time, when that level's measured  run tree-balance, sign-off slack and
               0.12 ns of lag, a buf_16 level; a buf_4 level takes about      delay is under twice its lag, and the lags are measured again    clocks
               0.25 ns, so gates ended up to 0.65 ns early and others 0.6 ns  after every round. An SRAM clocked from the gate's net moves
               late. Register arrivals spread over 1.48 ns (0.41 ns in 1.2),  with the gate. The tree is built from buf_8, about 0.18 ns a
               hold repair at the tree grew from 95 to 442 cells, and COH and level.
               RAW1 were clocked after their read registers.
DR21  low      Nothing notices a span that never closes: the bench passes,    An own simulation (make check-span) runs the bench's runs with   make check-span in CI, and
               since closing it only saves power (about 2 mW).                a checker of sample_span_q against the sequencer's state in      check-span-bad (a span that never
                                                                              every functional cycle.                                          closes) rejected
DR22  low      The placer set the idle flag 94 um from the sequencer and up   flow/place_release.tcl sets it down in the middle of the NCO     run tree-balance
               to 440 um from the NCO, with 121 fF on its output, so the      registers after global placement.
               long wire still lay ahead of the adder.
===== ======== ============================================================== ================================================================ ====================================

ECO 1 of release 1.4: saturated peak
------------------------------------

The change (result code 0x06 SATURATED when E_max = 2^32 - 1, in the priority after NO_PATH) was reviewed against the requirements, the specification and the change, with a port-level simulation of the patched RTL and of release 1.3's RTL on 29 measurements, compared beat by beat with the model. The cases worked without a fault in the change: saturation reached in the last sub-burst only (N = 256, taps 0, 12 and 23, the last ENG write on the check's first edge), several taps saturated, SATURATED with each other reject (SAMPLE_LOST and NO_PATH win, UNOBSERVABLE, SPREAD and EARLY_ENERGY lose), N = 31 with every lane at its rail (E_max 0xf8000000, no reject) and N = 32 (SATURATED), read-out after a SATURATED reject with res_ready low 60% of the time, a core reset in each check state with a keystream word offered from the first cycle after it, the peak register against the model's E_max in the decision cycle, and the ring's last_status after a SATURATED result and after a core reset. Every beat left at the same cycle as in release 1.3, and only the code byte differed. Synthesis, gate-level simulation and timing were not part of the review.

===== ======== ============================================================== ================================================================ ====================================
Id    Severity Failing case                                                   Fix                                                              Covered by
===== ======== ============================================================== ================================================================ ====================================
DR23  high     The lane accumulators clip at -8192 and 8191 before ENG does.  From release 1.5 each lane keeps a clip flag beside its          case clipped in run saturated
               A path at tap 14 with I = Q = 31 and an earlier one at tap 8   accumulators, set by an add whose sum passes a rail and cleared  (measurement 0 is the DR23 input
               with I = Q = 14 (N = 4, fp_shift 2, fp_thresh 2^26,            by the sub-burst's first add. It is drained with the tap, the    at the ports, 2 clips and leaves
               spread_max 31, early 3, guard 1) clamps tap 14 in every        fold keeps a flag for the measurement, and the check rejects a   the rail, 1 ends on both rails
               sub-burst: ENG[14] reads 536,739,848 instead of 790,401,786,   measurement in which any lane clipped as SATURATED, in the       without a clip and is accepted);
               ENG[8] passes the lowered threshold, and the result is         place of a saturated peak. A flag on a drained word at a rail    model tests of the rule and of
               ACCEPT at tap 8, 6 samples (10.9 ns) early. N = 31 gives the   was not taken, because an accumulator can clip and leave the     this example
               same. Releases 1.3 and 1.4 have the same fault. At the ports   rail again before the window ends.
               (N = 1, L = 120, fp_shift 1, paths of 31 per chip at tap 16
               and 16 at tap 10) lane 16 clamps, ENG[10] passes
               floor(E_max / 2), and TS is six taps early.
DR24  low      A sum that ends exactly at 2^32 - 1 without clipping (N =      The specification says that ENG cannot tell the two apart, so    model test of the limit, case
               128 at tap 12) is rejected, while the documents spoke only     both are rejected, and the code table reads "the peak reached    saturated measurement 0 (exactly
               of a clipped peak.                                             2^32 - 1".                                                       2^32 - 1, no clipping)
DR25  low      The specification said that the early-window reads still run   It now says that SATURATED does not change which early-window    case saturated measurements 2
               for a SATURATED reject; with UNOBSERVABLE, SPREAD,             reads are made.                                                  and 3 in the bench's run
               SAMPLE_LOST or NO_PATH also true they are skipped, as before.                                                                   test=saturated
DR26  low      A decision that ignores bit 31 of the peak passed every bench  Case saturated gains a measurement with E_max = 2^31 - 1         case saturated measurement 4; the
               run, since no case held E_max at 2^31 - 1.                     exactly, accepted.                                               decision with bit 31 ignored fails
                                                                                                                                               it
===== ======== ============================================================== ================================================================ ====================================

Release 1.5: three defects at the ports
---------------------------------------

The change (en kept high in flush without sample groups, the done toggle that copies the status pair, and the lanes' clip flag with SATURATED on a clipped lane) was reviewed against the requirements, the specification, the interface specification and the change. Cases were worked through the RTL by hand, and the bench's runs and one further run at the ports, in which ring_clk stops during a measurement, were simulated. The cases worked without a fault: a gap that starts right after group LASTG and one in the middle of flush (the last add comes five cycles after LASTG either way), the last add with and without a sample group (the tail counts P - 1 - c and P - c groups), a period that would end in flush (the validity rule leaves at least 39 groups after it), the stale groups that flush pushes in (none reaches a lane, and the span still covers LASTG's loads), a keystream word offered in the tail, a core reset in flush, the sixth-edge rule (the copy lands by the fourth ring edge after the last beat), the toggle flipping only in tail, idle or a core reset (monitored in eight bench runs), a ring reset when the toggle changes, two measurement ends within one ring period (impossible, since N x P is at least 137 core cycles), a clip in the last add of a window, the clip flag drained before the next first add clears it (about 48 against at least 51 enabled cycles), a sum that ends on a rail, and the order of SAMPLE_LOST, NO_PATH and SATURATED. Timing of en through flush_q was left to the flow and sign-off.

===== ======== ============================================================== ================================================================ ====================================
Id    Severity Failing case                                                   Fix                                                              Covered by
===== ======== ============================================================== ================================================================ ====================================
DR27  medium   ring_clk stops during measurement B, while B and C end (the    None in the RTL. The interface specification states that the     not covered by the bench; the
               toggle flips twice), and runs again during D with the core     rule needs ring_clk running from the last beat to the capture,   integration notes list it
               busy. The ring sees neither a toggle change nor busy low, so a and that after a stop the pair follows at the next measurement
               capture at the 13th ring edge after C's last beat reads A's    end or idle. Simulated on a scratch copy of the bench, which was
               last_status 0x02 instead of C's 0x03, until D ends.            not committed.
DR28  low      The core is idle, so the ring copies at every edge, and        None: the pair is status only. The interface specification       not covered (reasoned only); the
               core_rst_n is asserted at a ring edge, or ring_clk starts      states that such a capture may read a mix of two pairs.          integration notes list it
               again at the core edge that writes a result. The copy flops
               can take a mix of the two pairs, and one capture reads it.
               Release 1.4's copy enable had the same exposure.
===== ======== ============================================================== ================================================================ ====================================
