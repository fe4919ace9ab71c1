# srr_rx

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of a UWB access-control SoC. It derotates four complex samples a cycle from the AFE front end with an NCO, correlates them in 24 lanes against a ternary template expanded from the chip's keystream, folds each sub-burst into six 256x32 SRAMs, and releases a timestamp only when its consistency check finds no early-energy injection or timing spread; otherwise a reject code leaves. It is hardened flat on IHP SG13G2 at 137.0 MHz, with a configuration ring on its own 20 MHz clock.

**Status: release 1.4, an ECO on release 1.3 that rejects a saturated energy peak, is signed off: ``make signoff`` from a clean checkout gave SIGNOFF PASS for release 1.3 and for the ECO, and every own script passed on both (run release-1.4b, below).** The whole sign-off run of run tree-balance (commit 4cfa519) gave SIGNOFF PASS on the filled GDS with the workload's power at 19.66 mW against the 23.0 mW goal, and recorded its figures in runs/signoff.csv. Run release-1.3 rebuilt that database byte for byte from a clean checkout of the commit, gave SIGNOFF PASS with the release bars, and the project's own scripts passed there (floorplan targets, scan shift, four-state reset on the RTL and on the final netlist, gating share, enable and broadcast report, port bound). Release 1.2 (commit 7ba29a1) drew 27.05 mW.

| Placement by unit | Routed |
|---|---|
| ![Placement of srr_rx by unit](doc/figures/placed.png) | ![Routed srr_rx](doc/figures/routed.png) |

Run tree-balance: the six SRAMs in two rows at the north-east with their read registers in the rows below their pins, the six lane groups below them in two rows from group 5 at the west to group 0 at the east, the fold and the check between the lanes and the SRAMs, the configuration ring in a block at the west edge beside its pins, input conditioning around it at the south-west, and the keystream, sequencer and result along the middle of the south edge, where every wide interface sits. Decap cells fill the rows' gaps, which is why the routed picture is blue.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample rate | 548 MS/s in real time | 548.02 MS/s | bench workload in tree-balance's whole run |
| Drain and fold of a sub-burst | at most 80 cycles | 53 cycles | bench workload (fold_max), tree-balance |
| Result latency | at most 400 cycles | 243 cycles | bench workload, tree-balance |
| Workload power (goal of release 1.3) | at most 23.0 mW, typical corner | 19.66 mW (clock network 6.57, registers 8.59, logic 3.76, SRAMs 0.74); 27.05 mW in 1.2 | tree-balance, sign-off |
| Setup, slow corner, both modes | met | +0.375 ns func, +3.655 ns shift | tree-balance, sign-off |
| Hold, slow and fast, both modes | met | +0.044 ns (fast, func and shift), +0.135 ns (slow) | tree-balance, sign-off |
| Enable and broadcast paths, own groups, no exception | reported | enable +2.175 ns, broadcast +5.544 ns, lane broadcast +1.888 ns at slow; hold +0.182, +0.230 and +0.253 ns at fast; no exception covers them | make check-enable-report on tree-balance with sign-off's parasitics |
| Flops behind clock gates | at least 85% | 97.4% (3,906 of 4,009) on the synthesized and on the final netlist | make check-gating and check-gating-final, tree-balance and release-1.3 |
| Static IR drop | at most 3% per rail | 0.058% (0.70 mV), fed at rows every 150 um | tree-balance, sign-off |
| Slew, capacitance, fanout | within limits | met; worst SRAM output 13.2 fF of 64, worst SRAM pin slew 0.498 ns of 0.595 at the slow corner (RAW0's clock pin), worst clock slew at the registers 95 ps of 150 | tree-balance, sign-off |
| DRC and LVS | clean | 0 markers with the kit's main rules on the filled GDS, LVS clean; density and extra rules (862 rules) in a run of their own on tree-balance's GDS: every rule passes but TopMetal2's global minimum, which belongs to the SoC (Activ 39.1%, Metal1 to Metal5 38.8 to 45.3%, TopMetal1 32.2%) | tree-balance, sign-off |
| Die area (outline at RTL freeze) | at most 1,705,000 um2 | 1,704,712 um2 (1,645.92 x 1,035.72 um) | tree-balance, sign-off |
| Placed cells | about 31,000 | 34,051 (27,598 logic cells without buffers and ties), and 49,060 decap cells | tree-balance, sign-off |
| Utilization | 52% sets the outline | 50.9% of a 1,630.56 x 1,020.60 um core (52.2% in 1.2, whose clock tree was buf_16) | tree-balance, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 97.8% branches; 29 of 30, 19 of 20 (survivor 4 is caught by make check-sram-access, survivor 100 changes no SRAM pin or port) | tree-balance, sign-off |
| Scan | 8 chains, every flop | 8 chains of 4,009 flops, shifted through, each ending on a register with a reset | make check-scan and check-xprop in tree-balance and release-1.3 |
| Sign-off | SIGNOFF PASS and the own scripts | SIGNOFF PASS (runs/signoff.csv), the release bars and every own script | tree-balance, repeated by release-1.3 |

Power is sign-off's, on the bench's workload at the typical corner, without glitch power, since the activity comes from a simulation without cell delays. The sample span adds two registers and no unregistered logic, so it leaves the glitch estimate where it was. Every figure in this table and in runs/ names the run that made it; runs/README.rst has the table of runs. The SRAMs are black boxes to DRC and LVS, which check only their edges.

## Release 1.3

Release 1.3 is commit 4cfa519. A clean clone of it with an empty build folder was built and judged in run release-1.3 (runs/release_1_3.rst): ``make signoff`` gave SIGNOFF PASS with the record check equal to tree-balance's figures, every own script passed, and its GDS and final netlist are byte-identical to tree-balance's. ``make handoff`` wrote the views and their checks passed, ``make handoff-bad`` rejected every bad input, ``signoff run --release`` passed on the same database, and ``.ci/run`` passed on a second clean clone.

It brings the workload power from 27.05 to 19.66 mW (runs/power_map.rst, runs/tree_balance.rst; the specification's power section has the plan):

- The clock tree below the trunk is built from sg13g2_buf_8, where the tree builder had chosen sg13g2_buf_16 for all 1,184 nodes, each driving at most 8 clock pins. The clock network fell from 11.58 to 6.57 mW.
- The derotator's four stages and the delay line load only in the sample span, sub-burst cycles 0 to WDLY + L + 2, the only samples that any lane reads. The NCO phase keeps every enabled cycle. Registers fell from 10.38 to 8.59 mW and logic from 4.34 to 3.76 mW.
- Input conditioning keeps its own copy of the sequencer's idle state, set down among the NCO registers, so the sequencer's state no longer crosses 750 um ahead of the NCO adder; that path went from +0.572 to +0.987 ns.
- The clock-tree corrections follow the smaller buffers: the splits of long leaf nets stay buf_16, and a deep gated branch climbs one measured level at a time, with its SRAMs (design review DR19 to DR22). Run span-tree, a buf_4 tree before those fixes, missed hold by 0.223 ns and clock slew by 111 ps (runs/span_tree.rst).
- Own checks: make power-report (the power map), make power-estimate (a stage's power on a sign-off run's activity), make check-span (the span against the sequencer's state in every cycle of the bench's runs) and make check-sram-access (every SRAM access against the specification's schedule; it catches surviving mutant 4). CI runs the last two with their bad inputs.

Worst setup is now +0.375 ns (the fold's ENG write data) against +0.572 ns in 1.2, and hold +0.044 ns against +0.014 ns. The clock's arrival at sign-off's reference register at the slow corner rose from 1.66 to 1.89 ns, and sign-off's skew from 0.39 to 0.69 ns.

Release 1.2 is commit 7ba29a1 (run release-1.2, runs/release_1_2.rst) and release 1.0 commit 548418b (run release-1.0); both stay buildable from their commits. Release 1.1 (commit d866c24) is withdrawn, because one of its scan outputs was unknown after reset (runs/release_1_1.rst).

Still open:

- Two buf_8 of the free-running clock tree (clkbuf_leaf_8_clock_tree and clkbuf_leaf_12_clock_tree) drive no load, left by the tree correction's moves; they draw about 20 uW. A run that removed them (tree-trim, commit 4ac71f5, backed out in 1aa87cf) put RAW0's clock pin at 0.3815 ns of slew at the fast corner against its 0.38 ns limit, so 1.3 keeps them.
- RAW0's clock pin is the SRAM pin nearest its slew limit (0.498 of 0.595 ns at the slow corner), since the tree correction moved it up with its gate onto a longer net.
- TopMetal2's global density minimum (TM2.c) cannot be met by the block, whose TopMetal2 belongs to the SoC; the SoC must draw it.
- Sign-off's timing does not see the fill. Our estimate (make fill-estimate), which counts the fill as grounded, takes the worst setup path from +0.375 to +0.093 ns (u_front.g_group[1].u_group.drain_q[22]) and hold from +0.044 to +0.043 ns.
- What no run covers is listed in the verification note (not covered) and the integration notes (known limits): the kit's extra DRC rules and density rules run only outside the release bars, static IR drop only, capture mode not timed, survivor 100 shown equal at every pin by simulation rather than proved, and the decap capacitance resting on our own simulation.
- Assumptions: the SoC feeds the supplies from TopMetal2 rows every 150 um, draws TopMetal2 fill over the block, drives core_clk at least three times faster than ring_clk, and restarts the keystream at a measurement boundary after a core reset.

Later commits change only documents, run records, own checks outside the block's build, the back-out of tree-trim's change and the ECO below, whose scripts leave release 1.3's build as it was, so main builds the released database. Hand-off views: ``make -j4 handoff-1.3`` on the released database writes into build/handoff_1.3/views, and from ECO 1 on ``make -j4 handoff HANDOFF_RUN=name`` writes the ECO's views into build/handoff/views. Each set holds the GDS with its fill, the abstract LEF, Liberty in func at the slow, typical and fast corners and in shift at the slow and fast corners, the Verilog and CDL netlists, SPEF at three corners, the SDC of each mode, the input transitions, the pin order, the enable and broadcast report, the reference model, the IR-drop feed points and a manifest with every file's sha256, the commit, the run and each check's verdict. It then checks the Liberty views against flat timing and for their pin limits, the LEF against the GDS, the pin order and the clocks, and the netlist against the RTL. The integration notes describe the views. The project needs the `signoff` command and the machine's tools listed under Using it.

## Release 1.4: ECO 1, a saturated peak rejected

Release 1.4 is an ECO on release 1.3 (commit 4cfa519): a measurement whose energy profile peak E_max has saturated at 2^32 - 1 is rejected with the new result code 0x06 SATURATED, after SAMPLE_LOST and NO_PATH and before every condition that uses fp_p (eco/README.rst). Its scripts are those of commit 6c1cec1. Run eco-7 built it and its whole sign-off run gave SIGNOFF PASS with its figures recorded (runs/eco_stage.rst), and run release-1.4b repeated both levels from a clean checkout of 6c1cec1 (runs/release_1_4b.rst).

| Target | Requirement or bound | eco-7 (tree-balance) |
|---|---|---|
| Cells added, removed | the plan's fix: 17 and none | 17 and none |
| Start cells moved or resized | none | none |
| Nets rerouted | the plan's 52: the 17 new nets and the 35 that gain loads | 52 |
| Ports, pins, pin order, outline, clock tree, placement | kept | kept (sign-off's frozen check) |
| Setup, slow corner, both modes | met | +0.375 ns func, +3.652 ns shift (+0.375, +3.655) |
| Hold, slow and fast, both modes | met | +0.044 ns fast, +0.138 ns slow (+0.044, +0.135) |
| Enable, broadcast and lane broadcast groups, no exception | reported | setup +2.175, +5.544, +1.888 ns at slow; hold +0.182, +0.230, +0.253 ns at fast (the same) |
| Flops behind clock gates | at least 85% | 97.4% (3,906 of 4,009), synthesized and final netlist; no register added |
| Workload power | at most 23.0 mW | 19.665 mW (19.663) |
| Static IR drop | at most 3% per rail | 0.058% (0.058%) |
| DRC and LVS | clean | 0 markers, LVS clean |
| Fill estimate (make fill-estimate) | setup not negative | +0.089 ns setup, +0.043 ns hold (+0.093, +0.043) |
| Placed cells | about 31,000 | 34,068 (34,051) |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 97.8% branches; 29 of 30, 19 of 20 (the same) |
| Scan | 8 chains, every flop | 8 chains shifted through, four-state run of the final netlist passed |
| Sign-off | SIGNOFF PASS and the own scripts | SIGNOFF PASS; every own script passed |

Figures in brackets are tree-balance's, and runs/eco_stage.rst has the comparison in full.

![The ECO's cells and nets](doc/figures/eco.png)

Run eco-7: the fix's NAND4 cells beside the peak register under the SRAMs, its NOR cells on the way, and the cells that take the old next state beside the code registers in the middle of the block.

Run release-1.4b rebuilt both databases from a clean clone of 6c1cec1 with an empty build folder: ``make signoff`` gave SIGNOFF PASS for release 1.3 (record 19 of 19) and for the ECO, with the ECO's netlist, DEF, database and GDS byte-identical to eco-7's and the same recorded figures, and every own script passed on both. In the same clone ``make handoff`` wrote the views and its checks passed, ``make handoff-bad`` rejected every bad input and ``make views-diff`` found the LEF and pin order equal to release 1.3's; ``.ci/run`` passed on a clean clone of the commit that records eco-7. Release 1.4 is the commit that records run release-1.4b, whose scripts are 6c1cec1's. Run release-1.4 (runs/release_1_4.rst) had rebuilt the first form of the ECO, with the copied cones, which was not signed off.

The hand-off views of eco-7 (``make -j4 handoff HANDOFF_RUN=eco-7``) passed their four checks. Against release 1.3's views (``make handoff-1.3``, ``make views-diff``) the LEF and the pin order are byte-identical and the Liberty views keep every pin and arc, with arcs moved by at most 2.46 ps; the integration notes list what changes for the SoC.

- The frozen RTL, testbench, cases and scripts are as in 1.3, and main still builds 1.3's database. The change is the patch eco/saturated.patch (specification, interface, RTL, model, generator, bench), which ``make eco-copy`` applies to a copy in build/eco1/src before it writes the cases there. CI applies it, runs the model tests and the ECO configuration's lock, design and bench on the copy.
- The review (doc/design_review.rst, DR23 to DR26) found one fault that the change does not cover and that 1.3 has too: a lane accumulator that clips at its rail lowers its tap's ENG without saturating it, which can move fp_p ahead of the true first path (DR23, high, open).
- The ECO stage (``make eco-gds``: flow/eco.mk, flow/eco_plan.py, flow/eco.tcl) starts from 1.3's final database. The plan finds the changed registers (code[0] to code[2]) by comparing the two RTL trees, synthesizes the fix module eco/saturated_fix.sv, which takes 1.3's next code and the peak register, and derives the targets. The stage sizes the fix's cells for their nets, places them where every pin can be reached without moving another net's wire, routes the 52 nets whose pins change, gives every other net its start wire back, keeps clock_trunk from the router, and fills. Equivalence and rtl judge the old logic and the fix together against the patched RTL. The first ECO runs copied the patched RTL's whole cones (174 cells added, 108 removed) and missed nets_rerouted with three different methods (453 against 412 at best); runs/eco_stage.rst records every stage run.
- ``make eco-signoff`` runs the ECO's whole sign-off (signoff/srr_rx_eco1.toml, with its [frozen] table and goals) with --record and the own scripts on the ECO's database. ``make signoff`` runs both levels. ``make figure-eco`` draws the picture above.
- Open: DR23. The new nets may pass a clock net at single spacing, because the trunk rule's spacing is relaxed for the router (sign-off's DRC passes them). Not run on the ECO: the density and extra DRC rules, make power-report.

## Using it

```
make test              # what CI runs: model tests, case check, bench with coverage and mutants,
                       # flow through placement with its checks and the early sign-off run, own checks
make bench             # the testbench runs through signoff
make place             # synthesis, floorplan and placement into build/flow
make gds               # clock tree, routing, final database and the GDS with its density fill
make signoff           # the block to GDS, the whole sign-off run, the own scripts and the reports
make -j4 handoff HANDOFF_RUN=name   # hand-off views, their manifest and their checks into build/handoff
make -j4 handoff-bad   # each check of the views fed its bad input, after make handoff
make paths-report      # worst paths and the setup-slack histogram on sign-off's parasitics
make sram-report       # loads, slews, slacks, buffers and register distances at each SRAM's pins
make ports-report      # each port's first cell, its distance from the pin and the port net, against the bound
make fill-estimate     # the density fill's capacitance added to sign-off's SPEF, and the slack with it
make power-report      # power map of a sign-off run by group, unit, clock gate, tree part and SRAM
make power-estimate    # a flow stage's power on a sign-off run's activity (POWER_STAGE, POWER_ACTIVITY)
make eco-copy          # ECO 1: the patch applied to a copy of the sources in build/eco1/src
make eco-bench         # the ECO configuration's lock, design and bench on the copy
make eco-gds           # the patched RTL's synthesis, the plan and the ECO stage on release 1.3's database
make eco-signoff       # the ECO's whole sign-off run, recorded, with the own scripts and reports
make check-span        # the sample span against the sequencer's state in the bench's runs
make check-sram-access # every SRAM access against the specification's schedule in the bench's runs
make check-scan        # scan shift simulation on the final netlist
make power-sources     # IR-drop feed points from the routed database into signoff/srr_rx.power.toml
make figure figure-place            # the two pictures above from the routed database
make decap-capacitance # the kit's decap cells simulated with its device models
```

The project needs the machine's tools: the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ngspice, ImageMagick (for the pictures) and Python 3 (standard library only). `build/` is the work folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and its unit tests |
| tests/ | the case generator and its generated cases (tests/cases/), the bad inputs of the own checks, the four-state reset bench, and the wrappers that run the testbench beside a checker (span, SRAM access, power map) |
| flow/ | constraints, ORFS configuration and hook scripts |
| scripts/ | the project's own checks and the test entry |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, verification |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |
