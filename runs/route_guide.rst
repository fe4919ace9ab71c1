SRAM pin registers held at their pins
=====================================

The whole flow from synthesis to GDS (``make gds``, 8 threads, 33 min) with three changes against run route-cap, then the whole sign-off run (``signoff run signoff/srr_rx.toml -j 8 --record``, 11 min) and the timing and SRAM pin reports (``make paths-report sram-report``). The database was not kept (run route-read replaced it), and its record in runs/signoff.csv was overwritten by route-read's.

- flow/place_guide.tcl, run ahead of global placement, set each SRAM's pin registers into the rows below its pins and held them fixed through global placement: the read data registers, the read gate with read_q, and every register whose logic reaches only that SRAM's inputs (the COH and ENG write data, the bank enables, seg_q and the check's eng_tap). 273 registers in all, none more than 19 um from its pin's column.
- flow/route.tcl dropped the slew margin of 65% and the capacitance margin of 50% at global-route repair, and kept the hold margin of 0.06 ns.
- flow/post_cts.tcl buffered an SRAM input only when its net spanned more than 50 um (157 of 258 inputs).
- flow/decap.tcl placed decap cells ahead of detailed routing (12,973 cells, 153,674 um2, 20.4% of the whitespace).

The placer took the fixed registers in without trouble, and the slack at placement rose from +0.472 to +0.743 ns (ideal clocks). Global routing with repair took 2.4 min, against 43 min with route-cap's margins in run release, and detailed routing ended with 0 markers after the antenna rounds.

Result
------

Sign-off passed (SIGNOFF PASS, 29 checks), but the database was worse than route-cap's in setup, hold and SRAM input slew::

  Worst setup paths, one per endpoint
       0.169  core_clk      u_back.u_fold.first_seg_q$_DFF_PN0_/Q    u_back.u_fold.coh_wdata[19]$_DFF_PN0_/D
  Worst hold paths, one per endpoint
       0.016  core_clk      u_back.u_fold.seg_q[0]$_DFF_PN0_/Q       u_back.u_mem_coh.u_macro/A_ADDR[5]
  Load on A_DOUT and slew at the inputs
    u_back.u_mem_raw1             11.4 A_DOUT[27]           0.577 A_ADDR[6]

- The COH write data registers sat under their pins, spread along 400 um. first_seg_q, a single scan flop, drove the select of all 32 saturating adders into them over a 125 fF net (0.81 ns clock to output), and setup fell from +0.489 to +0.169 ns.
- seg_q sat beside COH's address pins, so the path into A_ADDR was a few microns of wire. Hold repair brought it to 0.06 ns on the global-route estimate, and extraction at the fast corner read +0.016 ns.
- Without their buffers, the address and enable gates beside the pins drove the SRAM inputs at up to 0.577 ns against the limit of 0.595 ns.

The read side worked as intended: every A_DOUT load fell to 11.4 fF or less (49.4 fF in route-cap) and the read paths gained 0.1 to 0.5 ns.

============================== ================== ==================
Figure                         route-cap          route-guide
============================== ================== ==================
Setup WNS, func slow           +0.489 ns          +0.169 ns
Hold WNS, fast                 +0.043 ns          +0.016 ns
SRAM output load, worst        49.4 fF (RAW0)     11.4 fF (RAW1)
SRAM input slew, worst         0.100 ns (RAW1)    0.577 ns (RAW1)
Read path setup, worst         +1.339 ns (RAW0)   +1.610 ns (RAW2)
Placed cells                   34,029             33,826
Decap cells                    none               12,973
============================== ================== ==================

Fix
---

Run route-read holds only the read side at the pins (read data registers, read gate and read_q) and leaves the launching registers to the placer, which had kept COH's and ENG's within 79 and 116 um of their pins in route-cap. Every SRAM input that logic drives gets its buffer again, and the slew and capacitance margins stay off.
