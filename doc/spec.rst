srr_rx specification
====================

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of the UWB access-control SoC. It takes four complex samples a cycle from the AFE digital front end, removes the carrier offset with an NCO, and correlates the samples against a ternary template expanded from the chip's keystream in a bank of lanes, one lane per delay hypothesis. After each sub-burst the lanes are folded into six SRAMs. After the final segment a consistency check decides whether the first path is genuine, and one 64-bit result word leaves the block: a timestamp, or a reject code.

The block is hardened flat on IHP SG13G2. core_clk runs at 137.0 MHz, so the bank correlates 548 MS/s in real time. Configuration arrives over a daisy-chained register ring on ring_clk, which is asynchronous to core_clk. The ports, the configuration ring and the outcomes of colliding requests are given in the interface specification. This document gives the function bit-exactly, the timeline, the clocking and the floorplan. The reference model (model/srr_model.py) follows it.

Sizes
-----

LANES is the one size parameter. It must be a multiple of 4 from 24 to 32, because the broadcast registers serve groups of four lanes. It was planned at 32 and set to 24 after the first synthesis, which came out about 15% over the planned 31,000 placed cells (run trial-32) (the run table's sizing note). The search window is LANES x 1.825 ns = 43.8 ns.

=========== ===================================== =========
Name        Definition                            LANES=24
=========== ===================================== =========
LANES       lanes, one per delay hypothesis (tap) 24
WDLY        ceil((LANES-1)/4)                     6
OFF         4 x WDLY - (LANES-1)                  1
N           segments x sub-bursts per segment     1 to 256
L           8 x sb_words, window cycles           8 to 120
P           sb_period, enabled cycles             137 to 1023
=========== ===================================== =========

Normal operation
----------------

A measurement has 1 to 8 segments of 1 to 32 sub-bursts each, so N = nseg x nsb sub-bursts in all, numbered j = 0 to N-1 in time (j = seg x nsb + sb). Every sub-burst occupies P enabled cycles and uses sb_words keystream words, so the keystream engine owes W = N x sb_words words for the measurement.

The sample pin registers load every cycle. smp_valid_q follows smp_valid, and smp_data_q loads when smp_valid is high. Every stage after them, up to the accumulators, advances on one enable::

  en = (smp_valid_q | flush_q) & fifo_ne_q

fifo_ne_q is a register. It is high when the keystream FIFO holds a word or the expander holds a word it has not finished, and it is also high once the running measurement owes no more keystream words. When en is low the NCO, the derotator, the template pipeline, the delay line and the accumulators all hold in that same cycle.

flush_q is a register of the sequencer, high while the final window is carried from the pin register to the lanes. That starts after the last sample group that reaches any lane and ends with the last add, five enabled cycles later. In those cycles en is high with or without a sample group, so a gap in smp_valid after that group cannot hold the final window in the pipeline. The enabled cycles that count the measurement's time (n below, the sub-burst cycles and the rest of the final period) are the cycles with a sample group, en & smp_valid_q, in flush as everywhere else. A sample group pushed into the pipeline by a flush cycle without one is never read by a lane.

A measurement starts in the first cycle in which en is high while the block is idle with a valid configuration. Its first sample group is the one captured by the pin register at the edge that opened that cycle. That is the first sample group captured after the edge at which the measurement's first keystream word transfers. The enabled cycles of the measurement are numbered n = 0, 1, 2 and so on, and the samples x[m] with m = 4n + i, where i = 0 to 3 is the sample's place in the group. Sub-burst j occupies enabled cycles n = jP to jP + P - 1. The measurement's sampling ends with the last enabled cycle of sub-burst N-1. Drain, fold, check and result run on their own busy enables, and flush does not wait for sample groups, so a gap in the sample stream never delays them.

Samples that arrive while the block is idle with an empty FIFO are ignored. A sample group that arrives during the sampling phase while fifo_ne_q is low is lost: the measurement goes on and its result is the reject code SAMPLE_LOST. Samples arriving once the sampling phase has ended are ignored.

Input conditioning
------------------

smp_data holds four samples, I0, Q0, I1, Q1, I2, Q2, I3, Q3 from bit 0 upward, each 6-bit two's complement. Sample i of the group has I at bits 12i+5 to 12i and Q at bits 12i+11 to 12i+6.

The NCO phase is 16 bits. Sample m of the measurement has the phase::

  phi[m] = (nco_phase + m x nco_freq) mod 2^16

with nco_freq taken as an unsigned 16-bit step (a negative frequency is its two's complement). The NCO advances by 4 x nco_freq each enabled cycle, and is loaded with nco_phase while the block is idle.

The sine table has 65 entries of 7 bits, S[a] = round(63 x sin(2 pi a / 256)) for a = 0 to 64, rounding half away from zero. With b = phi[15:8], q = b[7:6] and a = b[5:0]::

  sin(b) =  S[a]      for q = 0
            S[64-a]   for q = 1
           -S[a]      for q = 2
           -S[64-a]   for q = 3
  cos(b) = sin((b + 64) mod 256)

Both lie in -63 to 63. Each sample is derotated by the conjugate phase, in 16 products a cycle::

  yI = I x cos + Q x sin
  yQ = Q x cos - I x sin
  dI = sat7(floor((yI + 16) / 32))
  dQ = sat7(floor((yQ + 16) / 32))

sat7 clamps to -64 to 63. The sum of the two products is rounded half up at bit 5, which gives a gain of 63/32, and then saturated. Saturation binds once the rotated component of a sample exceeds about 32.5 in magnitude. The derotated sample d[m] = (dI, dQ) is 14 bits.

Template
--------

Keystream words are taken in arrival order. Sub-burst j uses words j x sb_words to j x sb_words + sb_words - 1, and each word gives eight window cycles. Window cycle w of the sub-burst uses nibble e = word[4r+3:4r] of word w/8, with r = w mod 8. The nibble gives four ternary chips c[4w+i], i = 0 to 3:

- every chip is 0, except
- chip e[1:0] is +1, or -1 when e[2] is set, and
- when e[3] is set, chip e[1:0] XOR 2 has the opposite sign.

So one pulse, or a pair of opposite pulses two samples apart, sits in every group of four chips. A sub-burst's template has 4L chips.

Lanes and taps
--------------

Lane k, for k = 0 to LANES-1, accumulates the correlation of sub-burst j at tap k::

  C_j[k] = sum over w = 0..L-1, i = 0..3 of c_j[4w+i] x d[4jP + 4(WDLY + w) + i + k - (LANES-1)]

that is, tap k starts at sample 4jP + OFF + k. A path that arrives D samples after the start of the sub-burst peaks at tap k = D - OFF. A higher tap is a later arrival, so the lowest tap above threshold is the earliest path. The window starts WDLY enabled cycles into the sub-burst, so that the oldest sample that lane 0 reads, d[4jP + OFF], belongs to the same measurement (the delay line keeps old samples while the block is idle).

The lane adds one cycle's term, the sum of four ternary-weighted samples, into its 14-bit I and Q accumulators, each clamped to -8192 to 8191 after every add. The first add of a sub-burst replaces the accumulator instead of adding to it. A lane clips in sub-burst j when one of its later adds gives a sum outside -8192 to 8191 on I or on Q, before the clamp. A sum that ends exactly on -8192 or 8191 is not a clip. The lane keeps a clip flag beside its accumulators, set by such an add and cleared by the first add, and the flag is drained with the tap (check, below). Outside the window the lanes hold, so C_j[k] stays in the accumulators from the end of the window until the next sub-burst's first add, which is at least 2 x LANES + 2 enabled cycles later.

The delay line holds LANES+3 derotated samples and shifts four a cycle. Its newest four positions feed lane LANES-1 and its oldest feed lane 0, so lane 0 stands at the east end of the lane strip, next to the fold.

Profile fold
------------

After the last add of sub-burst j the lanes are drained in tap order, k = 0 first, one tap every two cycles, and each tap updates the memories. With CI and CQ the accumulator's I and Q, sign-extended to 16 bits, and e = CI^2 + CQ^2 (at most 2^27):

============= ================== ===================================================================
SRAM          Word address       Update
============= ================== ===================================================================
COH           seg x 32 + k       {Q, I}: written as {CQ, CI} by the segment's first sub-burst, otherwise each half becomes sat16(old + new), clamped to -32768 to 32767
ENG           k                  written as e by the measurement's first sub-burst (j = 0), otherwise min(old + e, 2^32 - 1)
RAW[r]        (j mod 8) x 32 + k {CQ, CI}, with r = (j mod 32) / 8
============= ================== ===================================================================

Every word that the check or the read-out reads has been written in the same measurement, so no result depends on an earlier measurement or on the memories' power-up contents.

During the fold the block also finds the sub-burst's own first path, fp_j, the lowest tap with e >= fp_thresh. A sub-burst with no such tap has no fp_j. Over the measurement it keeps the lowest and highest fp_j and whether any sub-burst had one.

The fold time runs from the cycle after the last add at the lanes up to and including the cycle whose closing edge makes the last SRAM write of that sub-burst. It must not exceed 80 cycles, and is 53 with LANES = 24 (2 x LANES + 5). The block records the longest fold of the measurement (fold_max, 7 bits), which the ring reads (interface specification, status fields).

Each SRAM is single-ported, so COH and ENG are read on one cycle and written three cycles later, with reads and writes on alternate cycles. Every SRAM read is captured by a register at the macro's DOUT pins with no logic in between, because the slow-corner access time is 5.1 to 5.4 ns of the 7.299 ns period.

Check
-----

After the final sub-burst's fold the check runs these steps. The order of the reads is free as long as the outcome is as stated.

1. Peak: E_max is the largest ENG[k] over k = 0 to LANES-1.
2. Profile first path: fp_p is the lowest tap with ENG[k] >= floor(E_max / 2^fp_shift), and E_fp = ENG[fp_p]. When E_max is 0, fp_p is 0.
3. Early threshold: ET = floor(floor(E_fp / 2^early_shift) / N), the early-window energy that one sub-burst may carry.
4. Early window: the taps k with fp_p - early <= k < fp_p - guard. For every stored sub-burst, the last min(N, 32) of the measurement, and every tap in the window, the check reads the RAW word and forms e = I^2 + Q^2 of its two 16-bit halves. E_early is the largest such e.

The outcome is the first of these that holds:

===== ================= ==============================================================
Code  Name              Condition
===== ================= ==============================================================
0x01  SAMPLE_LOST       a sample group was lost during the sampling phase
0x02  NO_PATH           no sub-burst had a first path fp_j
0x06  SATURATED         E_max = 2^32 - 1, or a lane clipped in a sub-burst of the measurement
0x03  UNOBSERVABLE      fp_p < early: part of the early window lies before tap 0
0x04  SPREAD            ``max(abs(fp_max - fp_p), abs(fp_min - fp_p)) > spread_max``
0x05  EARLY_ENERGY      E_early > ET
0x00  ACCEPT            none of the above
===== ================= ==============================================================

ENG saturates at 2^32 - 1, so a saturated peak is clipped and the threshold of step 2 lies below the one that the true peak would give. fp_p may then fall on a tap ahead of the true first path, which shortens the measured distance. A clipped lane does the same from below: its tap's ENG is lower than the true sum without reaching 2^32 - 1, so a strong path's tap can fall under an earlier, weaker tap's threshold, or lower E_max and with it the threshold. SATURATED therefore comes before every condition that uses fp_p. ENG cannot tell a sum that ends exactly at 2^32 - 1 from a clipped one, so both are rejected. The lanes' clip flag does tell a clip from a sum that ends on a rail, and only the clip is rejected. SATURATED does not change which early-window reads are made, so a SATURATED reject leaves the check at the same cycle as the measurement would have without it. Because e is at most 2^27, E_max can reach 2^32 - 1 only when N is at least 32, while a lane can clip in any sub-burst whose path gives about 8192 / (4 x L) per sample or more.

Taps below 0 or at LANES and above are never read. An accepted result carries the timestamp::

  TS = (4 x T0 + OFF + fp_p - ant_delay) mod 2^56

in sample periods of 1/548 us. T0 is the value of the core cycle counter in the first enabled cycle of the measurement. The counter is 54 bits wide, reads 0 in the cycle after the core's internal reset is released and advances every cycle. With the two-stage reset synchronizer, T0 is the number of the rising edge of core_clk that captured the measurement's first sample group, minus 2, counting as edge 1 the first edge that samples core_rst_n high.

The result word is {code[7:0], TS[55:0]}. When the code is not ACCEPT the lower 56 bits are zero, so a rejected measurement never releases a timestamp.

The result latency, from the arrival at the pins of the last sample group that reaches any lane to the first cycle of res_valid, must not exceed 400 cycles. The last such group is the one of enabled cycle (N-1)P + WDLY + L - 1. The budget with LANES = 24:

======================================== ==========
Step                                     Cycles
======================================== ==========
Pin register to the lanes                about 6
Final fold                               53
Peak and first-path reads                2 x LANES + 8 = 56
Early-window reads, two words a cycle    at most 128
Decision and result register             about 8
Total                                    about 251
======================================== ==========

The division for ET runs during the early-window reads.

Read-out
--------

With readout set, the result word is followed by the profile, two 32-bit words a beat, the first word of each pair in bits 31 to 0: the COH words of segments 0 to nseg-1, taps 0 to LANES-1, then the ENG words of taps 0 to LANES-1. That is (nseg + 1) x LANES / 2 beats. ks_ready stays low until the last beat has been taken, so a new measurement cannot start while the SRAMs are being read.

Configuration
-------------

The core works from a shadow of the configuration, loaded from the ring's update register by a request and acknowledge handshake (interface specification, update handshake). It loads only while no measurement, check or read-out is pending and no keystream word has been accepted. A loaded configuration is valid when:

- sb_words >= 1,
- sb_period >= 137 and 8 x sb_words + 2 x LANES + 2 <= sb_period,
- 1 <= early <= 8 and guard < early.

An invalid configuration is kept, flagged in the ring status (cfg_ok low), and holds ks_ready low, so no measurement starts until a valid one is loaded. The second rule leaves the drain 2 x LANES + 2 cycles between the end of one window and the first add of the next. With readout set, the profile follows every result word, rejects included.

Resets
------

core_rst_n and ring_rst_n are asserted asynchronously and released through a two-stage reset synchronizer in their own domain. In test_mode the internal resets follow the pins.

A core reset alone clears the FIFO, the sequencer, the fold, check and result state, the status pair (last_status and fold_max), the result port (res_valid low) and the shadow's valid flag. ks_ready is low during the reset and stays low until the ring's next update has been loaded, because the keystream engine must be restarted at a measurement boundary before that update. A request that was pending at the ring is served after the reset, and counts as that update. The ring's registers are untouched.

A ring reset alone clears the ring's shift register, its request and its sticky status bit. The update register has no functional reset, so a load that the core is making at that moment reads stable data. The core's shadow and any running measurement are untouched.

Clocks and modes
----------------

=========== ============ ============ =====================
Clock       func         shift        Uncertainty setup/hold
=========== ============ ============ =====================
core_clk    7.299 ns     50 ns        220 / 50 ps
ring_clk    50 ns        50 ns        1000 / 50 ps
=========== ============ ============ =====================

We constrain core_clk at 7.299 ns rather than 7.30 ns, because 548 MS/s at four samples a cycle needs the full 137.0 MHz. Modes are func (test_mode = 0, scan_en = 0) and shift (test_mode = 1, scan_en = 1, both clocks at 20 MHz in phase). Corners are slow_1p08V_125C with maximum RC, typ_1p20V_25C and fast_1p32V_m40C with minimum RC, with the SRAM's fast_1p32V_m55C view at the fast corner, and 5% OCV early and late on cells and nets from synthesis on.

In func the clocks are asynchronous. Every crossing is a two-stage synchronizer or data qualified by one, bounded by set_max_delay -ignore_clock_latency of at most one core_clk period with set_false_path -hold:

- ring request into the core, core acknowledge into the ring;
- the update register into the shadow, qualified by the synchronized request;
- cfg_ok, busy and done_toggle into the ring, each through its own synchronizer;
- last_status and fold_max into the ring's copy, qualified by the synchronized busy flag and by a change of the synchronized done_toggle. The core writes the pair only with a measurement's result, while busy, and flips done_toggle when busy falls, so the pair is stable from that flip until the next measurement's result, which lies at least N x P cycles later.

The handshake's safety assumes core_clk is at least three times faster than ring_clk, which holds in func (137 against 20 MHz).

Register banks with an enable sit behind a clock gate. The pin registers that load every cycle and a few others run free, and at least 85% of flops must be gated. The enable en reaches every gated flop in one cycle. Its paths and the template broadcast paths are reported in their own path groups, with no multicycle or false path.

The derotator's four stages and the delay line's slots are gated by en & sample_span_q, where sample_span_q is a register of the sequencer (power, below). The NCO phase register, the template pipeline and the lanes keep their enables. Because sample_span_q is a register, en still reaches these gates in one cycle and their paths stay in the enable group.

Full scan runs in 8 chains over every flop of both domains, stitched by location. A chain that changes clock gets a lockup latch. Clock gates take scan_en on their test pin. No chain ends on a synchronizer's first stage, and every chain ends on a register with a reset, so that each scan output is known after reset. Where the place order ends on a register without one (the shadow's configuration registers), the nearest register before it with a reset and the same clock moves to the end.

Floorplan
---------

The core is a 1.6:1 rectangle with the long edge south, sized at 52% utilization of cells and SRAMs. Before RTL freeze it is sized from the estimate: standard cells 0.50 mm2 and six SRAMs of 416.64 x 118.78 um (0.297 mm2), so the core is 0.797 / 0.52 = 1.533 mm2, about 1,566 x 979 um. At RTL freeze the outline is derived again from the frozen netlist's placed cell area.

- The SRAMs sit in two rows of three, flush with the core's north and east edges, unrotated, with their pins (bottom edge, Metal2) facing south. The north row holds RAW0, RAW1 and RAW2 from west to east, the south row RAW3, COH and ENG, so COH and ENG lie above the fold and check. A 50 um row of standard cells between the rows holds the north row's read registers. Channels between macros are at least 40 um and carry soft placement blockages.
- Each SRAM's read data registers, its read gate and read_q are set into the rows below its pins before global placement (flow/place_guide.tcl) and held fixed through it, so every read data register lies within 50 um of its A_DOUT pin. The registers that launch into an SRAM stay with the placer, because most of them serve several SRAMs and, held at the pins, the COH write data registers cost the fold 0.32 ns of setup (run route-guide).
- The lanes form one strip below the SRAMs, lane LANES-1 at the west end and lane 0 at the east end, with the delay line along the strip. Input conditioning sits at the south-west next to the sample pins.
- The template expander and sequencer sit at the middle of the strip above the keystream pins. The template and its controls reach each group of four lanes through one register stage per group.
- Drain, fold and check lie east of centre between the strip and COH/ENG, and the result register near res_data.
- The ring_clk registers and clock gates (the shift register, its pin registers, capture and update control, the update register and the ring's synchronizers) are set into a block at the west edge beside the ring pins before global placement (flow/place_guide.tcl), found by tracing each clock pin back to ring_clk, and held fixed through it. Each cell is followed by a gap of its own width for the ring's logic. The shadow stays with the placer, so each crossing's length lies between the update register and the shadow, inside the crossing's one-period bound.
- Every port's own buffer is moved beside its pin after global placement (flow/place_release.tcl). The flow holds each data port's first cell within 50 um of its pin with at most 15 fF on the port net inside the block, and each clock port's root buffer within 25 um with at most 25 fF, most of it the buf_16's own input. A port net of a few micrometres keeps the timing views close to flat timing and the pin's load small for the SoC. make ports-report checks the bound on the routed block.
- The wide interfaces are on the south edge, in the SoC spine's order from west to east: smp_data (I0, Q0 to I3, Q3, LSB first), smp_valid, ks_data, ks_valid, ks_ready, res_data, res_valid, res_ready, core_clk, core_rst_n. The ring and scan pins are on the west edge. The pin order file is flow/srr_rx.pins.
- Signals use Metal1 to Metal5. The grid is on Metal5 and TopMetal1: TopMetal1 straps, 2.2 um every 50.4 um, are the block's VDD and VSS pins and feed the Metal1 rails directly, and Metal5 straps cross the SRAMs' Metal4 supply pins in a macro grid and climb to TopMetal1. Over the standard cells Metal5 would run parallel to the rails and only take signal tracks, so it carries no core straps there. TopMetal2 is left to the SoC. Static IR drop must stay within 3% on each rail; the strap pitch sets it, since the drop is mostly along the rails between straps.
- Decap cells (sg13g2_decap_8 and sg13g2_decap_4) go into every gap of the rows after the last repair and before detailed routing (flow/decap.tcl), each gap keeping eight sites for an ECO buffer, and fill cells take the rest. Decap cells carry Activ and fill cells little, and no Activ fill may lie over a cell, so the decap cells are what brings Activ to the kit's 35% minimum (39.4% in run fill-decap, 34.1% when only selected gaps took them). In fill-decap that is 48,208 cells, about 1.67 nF at the typical corner by our own simulation of the cells (the kit states no capacitance for them).
- make gds draws the block's own density fill into the GDS after KLayout's merge (flow/fill.py), on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 at the kit filler's distances, outside the SRAMs. TopMetal2 is left to the SoC, which must fill it over the block.

Clock tree
----------

The core_clk tree is built in the flow's clock-tree stage (flow/cts.tcl before the tree builder, flow/post_cts.tcl after it). From the core_clk pin a root buffer (sg13g2_buf_16) drives one trunk wire, at double width and spacing, to a second buf_16 on the lane strip's centre line, midway across the core_clk registers. The tree builder builds only below that trunk end, with clusters of at most 8 sinks and buffers at most 100 um apart, because Liberty limits every net, the clock included, to a fanout of 8. It builds from sg13g2_buf_8 alone, which is sized to that load (power, below). Each clock gate (sg13g2_slgcp_1) gets a tree of its own below its output. ring_clk gets its own tree below a root buffer that the flow places beside its pin, to keep the port's own net short, because the hand-off timing views see that net only as a load. The tree builder moves the driver of each net in its list to the root of the tree that it builds, so the buffer is held FIRM (in run route-read, before that, it ended about 480 um east with 100.5 fF on the port's net).

The tree builder balances these branches coarsely, so four corrections follow it:

- The six SRAM clock pins are taken off the net before the tree is built, since the builder would give them a late tree of their own. Each is then hung on the clock net of the gate that clocks its read-data registers, so the SRAM clock arrives a gate and a leaf buffer ahead of those registers. The read path gains that time, and the write pins keep their hold.
- The free-running registers (those without a gate, among them the smp_valid and ks_valid pin registers) get a tree about 0.4 ns earlier than the gated ones. Delay buffers go ahead of that tree's root until its registers reach the mean slow-corner arrival within 0.06 ns.
- Gates whose registers are spread widely (the shadow, the ring copies, the fold) get deep branches. Such a gate is moved one level up its own branch when that level's delay is less than twice the lag of its registers behind the mean, where the net above has room under the fanout limit, and an SRAM clocked from the gate's net moves with it. The lags are measured again after every round of moves, because a level of buf_8 takes about 0.18 ns (0.12 ns with the buf_16 of release 1.2) and a moved gate loads the net it joins.
- A clock net left with more than 8 loads is split west to east into groups of 8, and a leaf net over 400 um long into two halves, each group behind a buf_16 at its centre, because a half can still span 500 um.
- In shift both clocks come from the tester in phase, and the ring's registers beside their pin would be clocked about 0.6 ns ahead of the core_clk registers, which the ring-to-shadow paths cannot absorb as hold. Buffers go between the ring's root buffer and its tree until the ring's registers reach the core_clk registers' mean arrival at the slow corner.

Where a ring_clk register feeds a core_clk register, a delay cell (sg13g2_dlygate4sd3_1) sits at the core register's input. In shift both clocks come from the tester in phase, and the ring's tree is delayed to the core's mean arrival (clock tree, above). The delay cell gives those paths their hold against the spread of the core's branches, and it costs nothing against the crossing's one-period bound in func. The scan chain through the ring's registers enters and leaves them through lockup latches (sg13g2_dllrq_1, reset tied high), so no other chain changes clock.

Timing repair sees the propagated tree from this stage on, after the constraints are read again so that the port budgets count from the mean arrival. It carries a setup margin of 0.1 ns and a hold margin of 0.03 ns, and the repair at global route keeps 0.06 ns of hold in hand, because extraction at the fast corner reads about 0.03 ns less hold than the global-route estimate (runs route-outline and route-read). The slew and capacitance margins of earlier runs are gone: the SRAM inputs each have a cell of their own and the read registers sit at the SRAM outputs, which were the nets that needed them. That cell is a delay cell (sg13g2_dlygate4sd3_1), because the SRAM asks about 0.35 ns of hold at the fast corner and a write data register placed beside it missed hold after extraction where repair had seen 0.06 ns to spare (run ring-west). The write paths have over 4 ns of setup slack, so the delay costs nothing. The setup margin was set from the first routed runs, which closed 0.40 ns above the slack at the tree and 0.48 ns above the one at global route. The repair at global route, the last stage that repairs, keeps 0.5 ns of setup instead. On long nets the estimate there reads better than sign-off's extraction (the worst path of run fill-decap by 0.25 ns), and the block's fill, which sign-off does not extract, costs up to about 0.22 ns more by our estimate (run chain-end). In run tree-balance the clock reaches sign-off's reference register of core_clk 1.89 ns after the pin at the slow corner and 0.80 ns at the fast one, and sign-off reads 0.69 ns of skew (1.66 ns, 0.74 ns and 0.39 ns in chain-end with the buf_16 tree).

Power
-----

The power figure is sign-off's: the bench's workload run on the final netlist with extracted parasitics at the typical corner. The workload runs two measurements of 40 sub-bursts with P = 137 and sb_words = 8, so the lanes add in 64 of every 137 enabled cycles, and en is high in about 75% of all cycles. Release 1.2 (run chain-end) drew 27.05 mW: clock network 11.58 mW, registers 10.38, logic 4.34, SRAMs 0.74 and leakage 0.05. The power map of that run (make power-report, run record power-map) shows where it went, and the target is at most 23.0 mW.

The changes, with what each was expected to save:

- Clock tree buffers. Left to choose, the tree builder put an sg13g2_buf_16 at every node of every branch, 1,184 of them, while a node drives at most 8 clock pins and about 100 um of wire. A buf_16 takes about four times the internal energy of a buf_4 per edge and presents 17 fF of input against 3.7 fF, and the buffers drew 11.1 mW. The tree below the trunk is now built from buf_8 alone. On chain-end's placement and activity the flow's estimate at the clock-tree stage put the clock network at 5.2 mW with buf_4 and 11.6 mW with buf_16. On the new placement a buf_4 tree drew 2.1 mW less than a buf_8 tree, but its levels took 0.25 ns each against 0.18 ns, the mean insertion delay at the slow corner rose to 2.5 ns against 2.0 ns, and its clock slews reached 166 ps at the slow corner against 94 ps. The buf_8 tree keeps the timing margins of release 1.2 within reach for most of the saving.
- Sample span. The lanes read, in sub-burst j, only the samples of its cycles 0 to WDLY + L - 1 (lanes and taps, above). The lanes' first sum finds cycle 0's group in the oldest tap, and their last sum, four enabled cycles after the window's last cycle, reads values loaded up to three cycles after it (the accumulator adds it a cycle later). The derotator stages (angle, table, products, saturation) and the delay line slots therefore load only in sub-burst cycles 0 to WDLY + L + 2, and hold in the rest of the period, in the tail of the final sub-burst and until the measurement ends. sample_span_q opens when the sub-burst count steps to cycle 0 and when the sequencer returns to idle, and closes after the enabled cycle in which the last-add marker has moved three stages past window_end. In the workload the span covers 73 of the 137 enabled cycles, so these 626 registers, their branches of the tree and the derotator's logic behind them run about 47% less. That was expected to save about 2 mW. The NCO phase register keeps en, since every sample advances the phase, and the pin registers keep theirs.
- Idle flag. The NCO's choice between nco_phase and the running phase read the sequencer's state register across about 750 um of wire ahead of the 16-bit phase adder, the worst setup path of release 1.2 (+0.572 ns, +0.321 ns with the fill's capacitance). Input conditioning now keeps its own copy of the idle state, a register loaded every cycle with the sequencer's next state. The flow sets it down in the middle of the NCO registers after global placement (flow/place_release.tcl), so the long wire ends at its input and the adder starts from a local register.

Judged on the map and left as they are:

- The lane sum and accumulator registers are already gated by the window (sum_en and acc_en), and the drain, fold, check and result registers by their busy enables.
- The template pipeline (22 registers) and the six broadcast registers (12 each) load on every en cycle. Outside the window they load zeros, and gating them by the span would save little.
- The free-running 54-bit cycle counter gives the timestamp and must run.
- The derotator's products toggle only when their input registers change, so the span also stops them; no separate operand isolation is needed. The tap and broadcast wires across the strip toggle only when the slots shift.
- The SRAMs draw 0.74 mW in all, and each is selected only in the cycles of its accesses.

Run tree-balance, released as 1.3, drew 19.66 mW in sign-off, with 6.57 mW in the clock network, 8.59 in the registers, 3.76 in the logic and 0.74 in the SRAMs. The derotator's stages and the delay line now open in 40.2% of all cycles instead of 75.4%.

RTL freeze
----------

The RTL is frozen at commit 35cc7f6 (LANES = 24), after the first routed runs and the whole sign-off run called for no RTL change. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit. The power change of release 1.3 (commit 6bee2df, the sample span and the local idle flag) took its reason from the power map of release 1.2 (power, above). The change of release 1.5 (commit 9ddf653: flush without sample groups, the done toggle of the status pair, the lanes' clip flag, and the SATURATED code of release 1.4's ECO) took its reasons from three failing cases at the ports and from design review DR23.

At freeze the routed block's placed standard-cell area is 567,247 um2 (run route-margin), and the six SRAMs take 296,931 um2. 52% utilization then asks for a core of (567,247 + 296,931) / 0.52 = 1,661,880 um2, which at 1.6:1 is 1,631 x 1,019 um. On the site grid and whole rows the core is 1,630.56 x 1,020.60 um and the die 1,645.92 x 1,035.72 um. The flow uses this outline from run route-outline on; the estimate's core of 1,566 x 979 um, in which the routed block filled 56.4%, is no longer used.

Timing plan
-----------

Placed slack is timed with ideal clocks, so it is not the sign-off figure. The propagated tree adds skew, and 5% OCV on the unshared part of the clock paths costs about 0.14 ns at an insertion delay of 1.8 ns, on top of the 220 ps. Following the reference paper on design uncertainty and the frequency gap (section 8, methods for removing paths from the uncertainty window, and section 9, the uncertainty lifecycle), the sign-off uncertainty stays in every stage, and the flow carries an internal setup margin from placement through global route. It is sized at the first clock-tree run and removed only for sign-off.

The binding paths are expected to be, in order: the lane's accumulate with clear, the SRAM read into its pin register, en to the clock gates across the block, the template broadcast into the group registers, the drain mux, and the squarers. The lane's four-term sum is registered ahead of the accumulate, so the accumulate with clear is one 14-bit saturating add.

Implementation
--------------

========================= ===================================================================
Module                    Job
========================= ===================================================================
srr_rx                    top: reset synchronizers, the four units
srr_front                 input conditioning, keystream, sequencer, template, delay line, lane groups
srr_input                 sample pin registers, NCO, sine table, derotator
srr_keystream             keystream pin registers, 4-word FIFO, ks_ready
srr_sequencer             measurement state, sub-burst counters, en, window flags, cycle counter
srr_template              nibble expansion and the template register
srr_delay_line            LANES+3 derotated samples
srr_lane_group            broadcast register stage, four lanes, first drain mux stage
srr_lane                  four-term sum, saturating accumulator and its clip flag
srr_back                  drain, fold, check, result and the six SRAMs
srr_drain                 second drain mux stage
srr_fold                  COH, ENG and RAW updates, sub-burst first path, clip flag of the measurement
srr_check                 peak, first path, early window, decision
srr_divider               ET division
srr_energy                squarer pair, I^2 + Q^2 in three stages
srr_result                result word, read-out, result port
srr_ring                  ring shift and update registers, handshake, status capture (ring_clk)
srr_shadow                core side of the handshake, shadow registers, validity
srr_sram                  SRAM wrapper with its read data register
srr_clock_gate            clock gate wrapper (sg13g2_slgcp_1)
srr_sync                  two-stage synchronizer
srr_reset_sync            reset synchronizer with the test-mode bypass
========================= ===================================================================

The drain reads tap k by presenting k on drain_sel. Each lane group registers its own lane's accumulators, and srr_drain registers the group's word, so the tap's {Q, I} arrives two cycles after drain_sel.
