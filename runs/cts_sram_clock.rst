SRAM clocks and write-pin hold
==============================

An earlier trial of the stock tree had left hold into the A_DIN pins of COH and ENG at -0.25 ns at the fast corner after 100 repair iterations. We looked for the cause on the same placement with two trees built from the same stitched database, and compared them with the designed tree of run cts-trunk.

Cause
-----

The SRAM's Liberty asks for a long hold on its write pins, longer at the slow corner than at the fast one:

============ =============== ===============
Pin          slow_1p08V_125C fast_1p32V_m55C
============ =============== ===============
A_DIN, A_BM  0.91 ns         0.36 ns
A_ADDR       0.85 ns         0.34 ns
============ =============== ===============

A register's clock-to-output is 0.13 ns at the fast corner and 0.33 ns at the slow one, so every write pin needs delay in its path, about one sg13g2_dlygate4sd3_1 (0.25 ns fast), as long as the SRAM is clocked no later than the registers that write it. Any lateness of the SRAM clock adds to that.

The stock tree (root at the core_clk pin, default arguments) puts the six SRAMs on the tree it builds for the clock gates and then balances that tree against the free-running registers with delay buffers::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 128 sinks.
  [INFO CTS-0036]  inserted 93 delay buffers

That clocks the SRAMs with the registers, and after their read data registers:

  u_back.u_mem_coh.u_macro     A_CLK at 2.165 ns, read register clock at 2.087 ns
  u_back.u_mem_eng.u_macro     A_CLK at 2.184 ns, read register clock at 2.064 ns

Fix
---

The designed tree takes the SRAM clock pins off the net before the tree is built and hangs each one on the net that clocks its read data gate (flow/post_cts.tcl). That net is a gate and a leaf buffer ahead of the read data registers and of the fold's write data registers. The SRAM clock then arrives first, which gives the read path its margin and the write pins most of their hold.

Figures
-------

Placement parasitics after the post-tree repair, func mode:

============================== ================ ================
Figure                         Stock tree       Designed tree
============================== ================ ================
core_clk insertion, slow       2.120 ns         1.688 ns
A_CLK against read register    +0.08 to +0.12   -0.45 to -0.60
Clock-path OCV, worst path     0.144 ns         0.075 ns
Hold buffers inserted          328              176
A_DIN hold, fast / slow        +0.034 / +0.124  +0.030 / +0.168
A_ADDR hold, fast / slow       +0.033 / +0.183  +0.108 / +0.391
Setup WNS, slow                +0.157 ns        +0.120 ns
============================== ================ ================

Both trees meet hold at the write pins here; the flow's repair settles the stock tree with almost twice the buffers. The -0.25 ns of the earlier trial was not reproduced. The designed tree's spread (0.400 ns against 0.319) costs it 0.04 ns of setup at this stage, which routing more than recovers (run route-first).

Not checked
-----------

The trials ran to the tree only, on placement parasitics.
