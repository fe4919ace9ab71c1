tree-trim: removing the tree buffers left without load
======================================================

The power map of tree-balance stopped on two clock nets that sign-off's SPEF does not hold: clknet_leaf_8_clock_tree and clknet_leaf_12_clock_tree. Their drivers, two sg13g2_buf_8 of the free-running tree, drive no load. The deep-branch correction had moved every gate below them one level up, and nothing removed the buffers. They draw about 20 uW and serve no register.

Commit 4ac71f5 made the correction remove a buffer that its moves leave without load. Run tree-trim took tree-balance's placement and ran the flow from the clock tree to the filled GDS (40 min). The clock-tree stage removed both buffers::

  clkbuf_leaf_12_clock_tree removed, its net clknet_leaf_12_clock_tree has no load left
  clkbuf_leaf_8_clock_tree removed, its net clknet_leaf_8_clock_tree has no load left

The correction then made 28 moves (26 in tree-balance), since the measured lags changed once the buffers had gone. The whole sign-off run gave SIGNOFF FAIL on electrical alone::

  fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_back.u_mem_raw0.u_macro/A_CLK 0.3815 ns (at most 0.38)
  figures: ... power_mw=19.638 ... setup_slack_ns=0.6017 hold_slack_ns=0.0437 ...

RAW0's clock pin moves up with its read gate, as in tree-balance, where the same pin read 0.308 ns. The routing around the changed branches loaded that net more, and the pin ended 1.5 ps over the SRAM's limit at the fast corner. Setup came out 0.23 ns better than tree-balance's, and power 0.03 mW lower.

The change was backed out (commit 1aa87cf), so that main builds release 1.3's database (tree-balance's), which keeps the two buffers. A fix would keep an SRAM's clock pin off a net where it reaches its slew limit, or give the pin its own buffer, in the same stage. That was not run. The density rules, the own scripts and the views were not run on this database.
