Run chain-end: scan chains end on a register with a reset, and the last setup repair keeps 0.5 ns
==================================================================================================

Release 1.1 failed one of the project's own scripts. In the four-state run of the final netlist scan_out[6] and scan_out[5] stayed unknown after reset::

  unknown at 94.900 ns: ks_ready 0 res_valid 0 ring_so 0 scan_out 0xx00000
  XPROP FAIL: a control output was unknown in 428 of 428 core cycles

Chains 6 and 5 ended on u_shadow.cfg[101] and u_shadow.cfg[67]. The shadow's configuration registers have no reset (their RESET_B is on a tie cell), and the stitcher orders each chain by place, so nothing kept them off a chain's end once the ring's block had moved the shadow's registers to where those chains end (runs/release_1_1.rst).

The same run also carried the worst setup path that the fill could erode. The sequencer's state_q[0] (an sg13g2_sdfrbpq_1) drove a 756 um net into input conditioning, and the path into nco_q[15] closed at +0.172 ns in sign-off. Our estimate with the fill counted as grounded took it to about -0.05 ns (runs/fill_density.rst).

Causes
------

- The stitcher had a rule for synchronizer first stages at chain ends and none for registers without a reset.
- The flow's estimate at global route read the state_q[0] path at +0.424 ns and its net at 102 fF, where sign-off's extraction read +0.172 ns and 158 fF. We timed fill-decap's database after global route (5_1_grt.odb, ``estimate_parasitics -global_routing``, both corners loaded as in the flow) to see this. The last setup repair kept 0.1 ns, so it never looked at that path.

Fixes
-----

- flow/scan_stitch.tcl looks at each chain's last register after ordering. If its RESET_B is driven by a tie cell, the nearest register before it in the chain that has a reset, has the same clock and belongs to no synchronizer pair is moved to the end. The stitch stops with an error if a chain has no such register. In this run it moved u_front.u_input.round_i_q[23] behind u_shadow.cfg[67] and round_i_q[29] behind u_shadow.cfg[101]::

    chain end: u_front.u_input.round_i_q\[23\]$_DFF_PN0_ moved to the end, after u_shadow.cfg\[67\]$_DFF_P_, which has no reset
    chain end: u_front.u_input.round_i_q\[29\]$_DFF_PN0_ moved to the end, after u_shadow.cfg\[101\]$_DFF_P_, which has no reset

- flow/route.tcl sets the setup margin of the repair at global route, the last repair, to 0.5 ns (0.1 ns at the clock tree as before). The repair found 531 endpoints under it, resized 129 cells up, inserted 36 buffers and swapped pins on 19 cells in 28 s. Seven endpoints stayed under 0.5 ns in its own estimate (worst +0.497 ns, a recovery check of u_ring.fold_max_q[6]). Hold repair at that stage then added 10 buffers, as against 9 in fill-decap.

The placement is fill-decap's (the same commit's placement stage, copied). The flow ran from the clock tree to the filled GDS in 40 min on 8 threads.

Results
-------

The whole sign-off run with ``--record`` gave SIGNOFF PASS (29 checks passed)::

  PASS  slack        39 of 39 items passed, 115 s
  PASS  lvs          10 of 10 items passed, 471 s
  PASS  drc          3 of 3 items passed, 505 s
  PASS  ir           2 of 2 items passed, 679 s
  figures: ... power_mw=27.053 period_ns=7.299 setup_slack_ns=0.57185 hold_slack_ns=0.013844 ...
  SIGNOFF PASS srr_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own scripts on the same database and sign-off's parasitics all passed: the four-state run of the final netlist (``XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all 428 core cycles``), scan shift through all 8 chains (4,007 flops), the floorplan targets, the gating share on the final netlist, the enable and broadcast report, and the path, SRAM and port reports (no port over the bound)::

  Group      Endpoints Gate enables Registers Setup slow  Hold slow Setup fast  Hold fast
  enable            98           73        25      3.094      0.414      5.588      0.120
  broadcast         60            0        60      5.377      0.955      6.455      0.318
  lanes           1104           48      1056      2.111      0.781      5.176      0.262

=================================== ================ ================ ============================================
Figure                              fill-decap       chain-end        Cause
=================================== ================ ================ ============================================
Setup, func, slow                   +0.172 ns        +0.572 ns        setup margin at global route
Setup, shift, slow                  +3.682 ns        +3.904 ns
Hold, fast, both modes              +0.009 ns        +0.014 ns        worst is now scan_in[7] into smp_data_q[25]
Hold, slow                          +0.161 ns        +0.161 ns
Endpoints under 0.365 ns (5%)       1                0
state_q[0] net, slow                158 fF, 0.998 ns 116 fF, 0.734 ns repair at global route
Four-state run, final netlist       fail             pass             chain ends
Placed cells                        33,697           33,718           36 buffers and 10 hold buffers at global route
Decap cells                         48,208           48,175
Utilization                         52.1%            52.2%
Wire length                         1.610 m          1.610 m
Power, typical, workload            27.05 mW         27.05 mW
IR drop, worst rail                 0.075%           0.073%
Worst SRAM output load              11.4 fF          11.9 fF
=================================== ================ ================ ============================================

The worst setup path is still state_q[0] into nco_q[15], now at +0.572 ns, and 0 endpoints lie within 5% of the period. The longest crossing is ring_clk to core_clk at 2.371 ns (u_ring.upd_data[84] to u_shadow.cfg[84]) against the 7.299 ns bound (2.360 ns in fill-decap).

Fill estimate
-------------

The estimate of runs/fill_density.rst was scratch work in the build folder. Its scripts are now flow/fill_measure.py (KLayout: how close the fill lies to each signal wire), flow/fill_spef.py (added capacitance per um from the pattern rules, each net's routed length per layer from the DEF, and copies of sign-off's SPEF with it) and flow/report_fill.tcl, run by ``make fill-estimate``. Sign-off writes its SPEF at nominal values and puts the corner factor (1.12 slow, 0.88 fast) in C_UNIT, and the added capacitance takes that factor too. On an unfilled GDS (6_1_merged.gds) the measurement stops with ``holds no fill on datatype 22``.

On chain-end's database, filled GDS, DEF and sign-off's SPEF (3 min)::

  Metal2: 0.0051 fF/um added (0.0026 beside, 0.0025 above and below)
  Metal3: 0.0152 fF/um added (0.0051 beside, 0.0101 above and below)
  Metal4: 0.0195 fF/um added (0.0096 beside, 0.0099 above and below)
  Metal5: 0.0171 fF/um added (0.0097 beside, 0.0074 above and below)
  .../fill/slow_1p08V_125C.spef: 33806 nets, 24.746 pF added
  Check                       Sign-off With fill  Endpoint with fill
  setup slow func                0.572     0.321  u_front.u_input.nco_q[15]$_DFF_PN0_/D
  hold fast func                 0.014     0.015  u_front.u_input.smp_data_q[25]$_DFF_PN0_/SCD
  hold fast shift                0.014     0.015  u_front.u_input.smp_data_q[25]$_DFF_PN0_/SCD

No fill lies within 0.42 um of drawn metal on Metal1 to Metal5 or within 3.05 um on TopMetal1. The per-layer figures equal fill-decap's within 0.0002 fF/um. The worst setup endpoint with the fill is again nco_q[15], at +0.321 ns, and hold does not get worse. The fill counts as grounded, which overstates floating fill, and sign-off's timing still does not see it. This is an estimate.

Density
-------

Sign-off's DRC with the density and the kit's extra rules ran on this run's filled GDS in a run of its own (a scratch configuration like fill-decap's, with files.gds and files.odb on chain-end's, ``signoff run ... -j 3 --only drc``, 30 min)::

  FAIL  drc          3 of 4 items passed, 1805 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (822.96, 517.86) in srr_rx

As in fill-decap, every rule of the main, extra and density decks passed except TopMetal2's global minimum, which the block cannot meet because TopMetal2 belongs to the SoC. The density deck's global figures, from that run's log:

========== ========== ========= ==============
Layer      fill-decap chain-end Limits
========== ========== ========= ==============
Activ      39.41      39.42     35 to 55
GatPoly    24.99      24.99     15 minimum
Metal1     40.81      40.81     35 to 60
Metal2     38.77      38.81     35 to 60
Metal3     40.37      40.39     35 to 60
Metal4     45.27      45.29     35 to 60
Metal5     40.13      40.06     35 to 60
TopMetal1  32.22      32.22     25 to 70
TopMetal2  0.00       0.00      25 to 70
========== ========== ========= ==============

Not checked
-----------

- The setup margin was not tried at other values. 0.5 ns covers the 0.25 ns by which global route read the worst path better than sign-off, plus the fill estimate's 0.25 ns on it.
- No extraction with the fill was run.
