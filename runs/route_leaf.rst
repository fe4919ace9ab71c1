Route with split leaf nets
==========================

Clock tree to GDS (``make gds route-report``, 8 threads, 50 min) with the fixes of run route-slew: a 65% slew margin at global route, and the long leaf nets of the free-running trees split in two. Then ``signoff run signoff/srr_rx.toml -j 8 --only timing,layout --out build/route/signoff_tl`` (5 min).

The split touched the three leaf nets of the core's free-running tree and the ring's one::

  clknet_4_13_0_clock_tree_regs: 6 loads split into groups of 3
  clknet_1_1_1_ring_clk_regs: 7 loads split into groups of 4
  clknet_0_u_back.u_check.u_energy.product_clk: 16 loads split into groups of 8

Global route found more SRAM nets inside the wider margin (129 slew violations, 104 buffers in 87 nets) and took 7.4 min. Detailed route ended at 0 markers.

Sign-off
--------

The clock-pin slew item passed again, and slack held (setup +0.403 ns, hold +0.031 ns). The SRAM slew moved to two other pins::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_back.u_mem_raw0.u_macro/A_DIN[18] 0.635 ns (at most 0.5952), u_back.u_mem_raw3.u_macro/A_DIN[18] 0.6341 ns (at most 0.5952)

Diagnosis
---------

Each bit of the RAW write data is one net to all four RAW SRAMs, about 1 mm of wire that crosses the south row to reach the north row's pins through the channels or over the macros on Metal5. Its detour is decided by the detailed router, so the global-route estimate misses it by a varying amount, and a wider margin only moves the miss to another bit. Two margins (50 and 65%) have now failed this way.

Fix
---

Each SRAM input that logic drives (A_DIN, A_ADDR, A_MEN, A_WEN and A_REN, 258 pins) gets an sg13g2_buf_2 of its own 10 um below its pin, placed ahead of the post-tree repair (flow/post_cts.tcl). The long wires then end on buffer inputs, whose limit is 2.5 ns, and each SRAM pin sees a stub of a few micrometres. The delay helps hold at those pins, and setup there has over 4 ns to spare.
