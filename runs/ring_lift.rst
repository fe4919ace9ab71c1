Runs ring-west, ring-ports and ring-lift: the ring and the ports at their pins
===============================================================================

In route-read the ring_clk registers sat in the east half beside the shadow and the check, up to 900 um from their pins. ring_so's buffer stood 1,078 um from its pin with 175 fF on the port net, and ring_clock_root, placed beside the ring_clk pin, had ended 480 um east, so the pin carried 100.5 fF. The ring ports' Liberty views differed from flat timing by up to 17 ps against the check's 20 ps. Three runs moved the ring and the ports to their pins. ring-lift is kept.

Why the ring clock's root moved
-------------------------------

We loaded route-read's placed database (3_place.odb) and ran the clock-tree stage's commands one at a time, printing ring_clock_root's place after each.

======================================== ====================== =========
Step                                     Location (um)          Status
======================================== ====================== =========
flow/cts.tcl, root set beside the pin    7.68, 109.62           PLACED
repair_clock_inverters                   7.68, 109.62           PLACED
clock_tree_synthesis                     495.57, 192.85         PLACED
detailed_placement                       487.68, 189.00         PLACED
======================================== ====================== =========

The same happened without -repair_clock_nets, and clock_trunk_end, the driver of the core's listed tree net, moved 34 um north in the same step. clock_tree_synthesis moves the driver of each net in its -clk_nets list to the root of the tree that it builds. With the root set FIRM before the tree builder, it stayed at 7.68, 109.62 um through the tree and the legalization. flow/cts.tcl now does that, and sets the buffer to its row's orientation, since a FIRM cell is not flipped by the legalizer.

Changes
-------

- flow/place_guide.tcl finds every cell whose clock pin traces back to ring_clk (284 registers and clock gates) and sets them into a block 240 um wide from 20 um inside the west edge, centred on the ring pins, each cell followed by a gap of its own width. A register and the register that its output loads directly (a shift register bit and its update bit) sit side by side. The block is held FIRM through global placement and released after it. 47 rows from 64.3 to 241.9 um, around the ring pins' middle at 167.0 um.
- flow/cts.tcl holds ring_clock_root FIRM beside its pin.
- flow/place_release.tcl moves each port's buffer beside its pin after global placement (158 buffers). The legalizer then puts each within 31 um of its pin.
- flow/post_cts.tcl delays the ring's tree to the core_clk registers' mean arrival (7 buf_16 after the root in ring-lift), and puts a delay cell rather than a buffer at each SRAM input. Both came from ring-west's misses below.

Runs
----

================================ ============= ============= ============= =============
Figure (sign-off)                route-read    ring-west     ring-ports    ring-lift
================================ ============= ============= ============= =============
Flow                             21c8d71       ring, root    and ports     and tree, SRAM
Setup, func slow (ns)            +0.596        +0.189        +0.347        +0.166
Hold, func fast (ns)             +0.027        -0.054        -0.074        +0.011
Hold, func slow (ns)             +0.222        -0.124        -0.146        +0.157
Hold, shift slow (ns)            +0.222        -0.252        -0.146        +0.157
Port skew (ns)                   0.189         0.543 (fail)  0.138         0.124
ring_clk arrival, slow (ns)      1.513         1.095         1.058         1.763
core_clk arrival, slow (ns)      1.754         1.684         1.663         1.663
Wire length (m)                  1.511         1.608         1.608         1.610
Placed cells                     33,820        33,802        33,734        33,697
Power (mW)                       27.21         27.01         26.96         27.02
Sign-off                         PASS          FAIL          FAIL          all but record
================================ ============= ============= ============= =============

ring-west moved the ring and held its root. The whole run failed in three ways.

::

  fail hold/func/fast_1p32V_m40C: -0.054054 ns (at least 0), u_back.u_fold.coh_wdata[9]$_DFF_PN0_/Q to u_back.u_mem_coh.u_macro/A_DIN[9]
  fail hold/shift/slow_1p08V_125C: -0.2524 ns (at least 0), u_ring.upd_data[51]$_DFF_P_/Q to u_shadow.cfg[51]$_DFF_P_/D; 53 of 8397 endpoints miss
  fail port_skew/func/slow_1p08V_125C/core_clk: 0.54311 ns (at most 0.5), u_shadow.cfg[67]$_DFF_P_/CLK at 2.227, mean 1.684

- Shift hold. In shift both clocks come from the tester in phase. With the ring beside its pin, its registers were clocked at 1.07 ns and the shadow at 2.46 ns at the slow corner, and the crossing's delay cell left the update register's paths 0.25 ns short. In route-read the ring's long root wire had put it within 0.24 ns of the core by chance. The ring's tree now gets buffers after its root until its registers reach the core_clk registers' mean (0.651 ns ahead, then -0.011 ns after seven buf_16 in ring-lift). Extracted, the ring's mean trails core_clk's by 0.100 ns at the slow corner.
- SRAM hold. COH's write data register sat beside the SRAM, and one buf_2 gave a data path of 0.19 ns against a hold time of 0.352 ns at the fast corner. Repair at global route had closed it with 0.06 ns to spare, but the extracted slack was -0.054 ns (-0.124 ns at the slow corner). The write paths had at least 4 ns of setup slack in route-read, so each SRAM input's buffer became a delay cell (sg13g2_dlygate4sd3_1). In ring-lift the SRAM inputs' worst hold is +0.083 ns at the fast corner (ENG A_DIN[2]), against +0.070 in route-read.
- Port skew. Sign-off counted the shadow register cfg[67] among core_clk's port registers, and it was clocked 0.54 ns after their mean, on the shadow's deep branch. We did not trace which port it serves. It did not recur in ring-ports or ring-lift, where the port registers spread 0.14 and 0.12 ns.

ring-ports added the port buffers at their pins. Its only misses were the SRAM holds, and ring-lift, from ring-ports' placement with the two fixes in the clock-tree stage, passed every check but the record, whose figures were still route-read's.

Ports
-----

make ports-report on route-read's database fails on 15 ports, and on ring-lift's on none. Distances run from the pin's centre to the boundary cell's pin. Capacitance is the port net inside the block at the slow corner, without the constraints' output load.

================ ======================== ======================== ============================
Port             route-read               ring-lift                Boundary cell in ring-lift
================ ======================== ======================== ============================
ring_clk         579.1 um, 100.5 fF       20.1 um, 18.1 fF         ring_clock_root, buf_16
ring_so          1,078.1 um, 175.0 fF     11.9 um, 1.0 fF          output buffer, buf_1
ring_shift       62.0 um, 8.4 fF          15.2 um, 3.4 fF          hold delay cell
scan_en          387.3 um, 54.8 fF        11.9 um, 3.7 fF          input buffer, buf_1
smp_data[47]     118.8 um, 25.7 fF        16.8 um, 3.4 fF          hold delay cell
res_data[1]      58.3 um, 8.2 fF          within the bound         output buffer, buf_1
core_clk         19.6 um, 18.1 fF         19.6 um, 18.4 fF         clock_root, buf_16
================ ======================== ======================== ============================

By group in ring-lift the farthest boundary cell is 29.2 um (sample bus), 39.4 um (keystream), 27.7 um (result), 15.2 um (ring pins), 12.9 um (scan pins) and 30.3 um (resets), and no data port's net exceeds 7.7 fF. The flow's bound, checked by the report, is 50 um and 15 fF for a data port and 25 um and 25 fF for a clock port, whose root buf_16 presents 16.2 fF of its own.

Crossings
---------

From make paths-report, slow corner, func. The bound is one core_clk period, 7.299 ns, without clock latency.

==================== ============================== ==============================
Direction            route-read                     ring-lift
==================== ============================== ==============================
ring_clk to core_clk 1.292 ns (upd_data[54])        2.360 ns (upd_data[83])
core_clk to ring_clk 0.991 ns                       0.935 ns
==================== ============================== ==============================

The update register now sits at the west edge and the shadow where its loads pull it, so the longest crossing grew by 1.07 ns and keeps 4.61 ns of its bound.

Ring ports' views
-----------------

From the views' check against flat timing (make handoff), slack difference of the Liberty view from flat timing in ps, worst over both modes.

================ ========================= =========================
Port group       route-read, setup / hold  ring-lift, setup / hold
================ ========================= =========================
ring_in          +15 / -17                 +1 / -1
ring_out         -14 / +13                 0 / 0
largest, any     17 (ring_in)              1 (res_ready)
================ ========================= =========================

The ring inputs' hold at the slow corner is +0.675 ns in the view and +0.676 ns flat in ring-lift. Every check of the views passed when they were written from ring-lift's database.

Setup cost
----------

Setup fell from +0.596 ns in route-read to +0.166 ns. The ring's block takes the south-west corner above the sample pins, where input conditioning sat, so input conditioning wraps around it and reaches 650 um east, and the wire length grew by 6.6%.

- The worst path is the sequencer's state_q[0] into the NCO's nco_q[15] (+0.166 ns). state_q[0] is an sg13g2_sdfrbpq_1 driving 158 fF at a slew of 1.0 ns, so its clock-to-output is 1.02 ns. Repair at global route closed it with its 0.1 ns margin on the estimate.
- Next come cfg[82] into the check's path gate (+0.460 ns), whose shadow branch is nine levels deep because the shadow's registers lie between the ring at the west edge and their loads, and the ENG read data into the fold (+0.520 ns).

Setup is met at every corner in both modes, so we kept ring-lift over route-read, whose ring and ports miss the bound. ring-west and ring-ports were not kept because they miss hold. Buffering state_q[0]'s net by ECO, or a ring block that leaves the sample corner to input conditioning, would be the next moves for setup, and neither was run.

Not checked
-----------

- Each figure above is from one run per setting, and the settings were not swept. Placement differs between runs in more than the ring, so part of each difference is the placer's.
- The tree builder's move of a listed net's driver was seen in this design only, and was not looked up in its source.
