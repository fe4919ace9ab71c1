Runs
====

One line per run that decided something. Slack is the slow corner in func mode; before the clock tree it is timed with ideal clocks, so it is not a sign-off figure. Hold is the worst over both modes and corners. Routed figures are sign-off's (route-first from a saved copy judged by the whole run without decks, route-margin by the whole run). Cells are placed instances without fill. DRC counts the sign-off deck's markers. A commit marked < is the flow as it was before that commit, which holds the scripts in their state after the run; next is the commit that lands these rows. route-final was judged by sign-off's timing, layout and decks groups only. route-outline, route-cap, route-guide, route-read, the three ring runs, lift-fill, fill-decap, chain-end, span-tree, tree-balance and tree-trim were judged by the whole run, fill-read, fill-decap's, chain-end's and tree-balance's density by sign-off's DRC with the density and extra rules alone, and release, release-1.0, release-1.1, release-1.2, release-1.3, release-1.4, release-1.4b and release-1.5 are ``make signoff`` on a clean checkout (release-1.4's of fdecec9, whose scripts 54a9fe0 keeps, and release-1.4b's of 6c1cec1). power-map (runs/power_map.rst) is no run of the flow but the power map of chain-end's sign-off outputs. bench-faults (runs/bench_faults.rst) is no run of the flow either, but the testbench's runs on copies of the sources with one constant of the RTL's package moved. The eco runs are ECO 1's stage on tree-balance's database. eco-decap to eco-spacing, eco-hold and eco-keep were stopped at the flow's final report or judged by the router alone (N drt: the detailed router's own count), so they carry no sign-off figure. eco-1 was judged by a whole run on a saved copy of its results, eco-2 by a whole run stopped after LVS had failed, before it wrote its figures (its slack checks passed), and eco-3 by the ECO configuration's whole run with --record. From eco-4 on the stage adds the 17-cell fix in place of the copied cones. eco-4 was judged by sign-off's equivalence, frozen, electrical and slack checks on a saved copy (sign-off 4), eco-fix-hold and eco-late by the router alone, eco-5 at the flow's final report, and eco-6 and eco-7 by the ECO configuration's whole run. port-mend is the main flow on release 1.5's corrected RTL (commit 9ddf653), judged by the whole run with --record, and release-1.5 repeated it from a clean checkout of 1187e38. The scripts of route-guide, ring-west, ring-ports and lift-fill were never committed as they ran, and their records describe them.

============= ======== ===== ========== ======== ======== ========= ========= ======= ===== ====== =================================
Run           Commit   LANES Stage      WNS (ns) TNS (ns) Hold (ns) Overflow  DRC     Util  Cells  Record
============= ======== ===== ========== ======== ======== ========= ========= ======= ===== ====== =================================
trial-32      dbe9464  32    placement  +0.406   0.000    not run   not run   not run 56.8% 35,565 trial_lanes32.rst
place-24      5ae61c5  24    placement  +0.298   0.000    not run   0 (trial) not run 52.1% 30,938 place_lanes24.rst
cts-trunk     <381ca7d 24    clock tree +0.120   0.000    +0.030    n/a       n/a     n/a   n/a    cts_trunk.rst, cts_sram_clock.rst
route-first   <381ca7d 24    routed     +0.344   0.000    -0.007    0         not run 56.2% 33,316 route_first.rst
route-margin  381ca7d  24    whole run  +0.523   0.000    +0.023    0         0       56.4% 33,450 route_margin.rst
route-slew    <65deb42 24    routed     +0.623   0.000    +0.025    0         not run 56.4% n/a    route_slew.rst
route-leaf    <65deb42 24    routed     +0.403   0.000    +0.031    0         not run 56.4% n/a    route_leaf.rst
route-final   65deb42  24    tl+decks   +0.441   0.000    +0.028    0         0       56.5% 33,699 route_final.rst
route-outline <bdd4e20 24    whole run  +0.497   0.000    +0.007    0         0       52.4% 33,986 route_outline.rst
route-cap     bdd4e20  24    whole run  +0.489   0.000    +0.043    0         0       52.4% 34,029 route_cap.rst
release       f354a20  24    clean run  +0.489   0.000    +0.043    0         0       52.4% 34,029 release.rst
route-guide   none     24    whole run  +0.169   0.000    +0.016    0         0       52.4% 33,826 route_guide.rst
route-read    21c8d71  24    whole run  +0.596   0.000    +0.027    0         0       52.2% 33,820 route_read.rst
release-1.0   548418b  24    clean run  +0.596   0.000    +0.027    0         0       52.2% 33,820 release_1_0.rst
ring-west     none     24    whole run  +0.189   0.000    -0.252    0         0       52.1% 33,802 ring_lift.rst
ring-ports    none     24    whole run  +0.347   0.000    -0.146    0         0       52.1% 33,734 ring_lift.rst
ring-lift     5603184  24    whole run  +0.166   0.000    +0.011    0         0       52.1% 33,697 ring_lift.rst
fill-read     none     24    density    n/a      n/a      n/a       n/a       2 rules 52.2% 33,820 fill_density.rst
lift-fill     none     24    whole run  +0.166   0.000    +0.011    0         0       52.1% 33,697 fill_density.rst
fill-decap    d866c24  24    whole run  +0.172   0.000    +0.009    0         0       52.1% 33,697 fill_density.rst
release-1.1   d866c24  24    clean run  +0.172   0.000    +0.009    0         0       52.1% 33,697 release_1_1.rst
chain-end     7ba29a1  24    whole run  +0.572   0.000    +0.014    0         0       52.2% 33,718 chain_end.rst
release-1.2   7ba29a1  24    clean run  +0.572   0.000    +0.014    0         0       52.2% 33,718 release_1_2.rst
span-tree     <12ab045 24    whole run  +0.083   0.000    -0.223    0         0       50.6% 34,346 span_tree.rst
tree-balance  a2c61ff  24    whole run  +0.375   0.000    +0.044    0         0       50.9% 34,051 tree_balance.rst
tree-trim     4ac71f5  24    whole run  +0.602   0.000    +0.044    0         0       50.9% 34,007 tree_trim.rst
release-1.3   4cfa519  24    clean run  +0.375   0.000    +0.044    0         0       50.9% 34,051 release_1_3.rst
eco-decap     none     24    ECO stage  n/a      n/a      n/a       n/a       0 drt   n/a   n/a    eco_stage.rst
eco-rule      none     24    ECO stage  n/a      n/a      n/a       n/a       0 drt   n/a   n/a    eco_stage.rst
eco-reroute   none     24    ECO stage  n/a      n/a      n/a       n/a       0 drt   n/a   n/a    eco_stage.rst
eco-spacing   none     24    ECO stage  n/a      n/a      n/a       n/a       0 drt   n/a   n/a    eco_stage.rst
eco-1         43d6927  24    whole run  +0.392   0.000    +0.045    0         0       50.9% 34,117 eco_stage.rst
eco-hold      none     24    ECO stage  n/a      n/a      n/a       n/a       110 drt n/a   n/a    eco_stage.rst
eco-keep      none     24    final rpt  n/a      n/a      n/a       n/a       0 drt   n/a   n/a    eco_stage.rst
eco-2         605a984  24    whole run  n/a      n/a      n/a       0         not run n/a   n/a    eco_stage.rst
eco-3         fdecec9  24    whole run  +0.391   0.000    +0.044    0         0       50.9% 34,117 eco_stage.rst
release-1.4   54a9fe0  24    clean run  +0.391   0.000    +0.044    0         0       50.9% 34,117 release_1_4.rst
eco-4         none     24    sign-off 4 +0.042   0.000    +0.045    n/a       n/a     n/a   n/a    eco_stage.rst
eco-fix-hold  none     24    ECO stage  n/a      n/a      n/a       n/a       39 drt  n/a   n/a    eco_stage.rst
eco-5         none     24    final rpt  n/a      n/a      n/a       n/a       0 drt   n/a   n/a    eco_stage.rst
eco-late      none     24    ECO stage  n/a      n/a      n/a       n/a       2 drt   n/a   n/a    eco_stage.rst
eco-6         554a99e  24    whole run  +0.375   0.000    +0.044    0         0       50.9% 34,068 eco_stage.rst
eco-7         6c1cec1  24    whole run  +0.375   0.000    +0.044    0         0       50.9% 34,068 eco_stage.rst
release-1.4b  6c1cec1  24    clean run  +0.375   0.000    +0.044    0         0       50.9% 34,068 release_1_4b.rst
port-mend     9ddf653  24    whole run  +0.645   0.000    +0.049    0         0       51.3% 34,355 port_mend.rst
release-1.5   1187e38  24    clean run  +0.645   0.000    +0.049    0         0       51.3% 34,355 release_1_5.rst
============= ======== ===== ========== ======== ======== ========= ========= ======= ===== ====== =================================

Sizing
------

LANES was planned at 32 and may be set from 24 to 32 after the first synthesis, to come nearest 31,000 placed cells. The trial at 32 lanes placed 35,565 cells before the clock tree, repair and hold buffers (run trial-32). A lane with its share of its group's broadcast and drain registers costs about 450 placed cells, so the final count at 32 lanes would have been near 38,000, at 28 near 36,000 and at 24 near 34,000 after the tree and hold repair. We set LANES to 24, the setting nearest the plan, and the placed count at 24 lanes is 30,938 before the tree (run place-24). The overrun against the plan's size table comes from input conditioning (about 4,750 cells against 3,000, mostly the 16 products), the check (about 3,800 against 2,500) and the synthesis script, which maps for speed.

Signoff history
---------------

signoff.csv holds the figures of the whole run on tree-balance (``--record``), which gave SIGNOFF PASS on the filled GDS with the workload's power at 19.66 mW; release-1.3 matched them. Before it chain-end had recorded its figures the same way, also with SIGNOFF PASS. fill-decap had recorded its figures the same way, also with SIGNOFF PASS, before its release (release-1.1) failed the four-state run of the final netlist. lift-fill had recorded ring-lift's figures with its fill the same way, also with SIGNOFF PASS, before the kit's density deck found its Activ short of the minimum. Before them route-read recorded its figures with SIGNOFF PASS. Before it, route-cap's whole run had recorded them, also with SIGNOFF PASS. The whole run on route-margin had failed on electrical (SRAM input slew and one clock fanout, fixed in route-final), and the one on route-outline on electrical again (one SRAM output over its capacitance limit, fixed in route-cap).
